#!/usr/bin/env bash
# Proves the start_row hold mutant of the pointer chase equal to the RTL at its ports, and fails a bad copy.
# usage: bash tests/formal/chase_start_row.sh OUT_DIR   (from the project's root; exit 0 only if both go as they must)
set -u
out=${1:?usage: chase_start_row.sh OUT_DIR}
mkdir -p "$out"
out=$(cd "$out" && pwd)
source=$out/source
rm -rf "$source" "$out/prove" "$out/reach" "$out/bad"
rm -f "$out/prove.log" "$out/reach.log" "$out/bad.log"
mkdir -p "$source"

rtl=rtl/lane/pointer_chase.sv
cp "$rtl" tests/formal/chase_start_row.sby tests/formal/chase_start_row_miter.sv "$source/"

# Changed copies
# Both copies are renamed pointer_chase_copy so that the miter can hold them
# beside the RTL, and each is then checked against the renamed RTL, line by line.
rename='s/^module pointer_chase (/module pointer_chase_copy (/'
sed "$rename" "$rtl" > "$source/chase_renamed.sv"
if [ "$(diff "$rtl" "$source/chase_renamed.sv" | grep -c '^>')" != 1 ]; then
  echo "CHASE FORMAL FAIL: the module line of $rtl is not where the rename expects it"
  exit 1
fi

# Mutant: bit 0 of start_row toggles in every cycle without vector_done
hold_line='    end'
mutant_line='    end else start_row[0] <= ~start_row[0];'
sed -e "$rename" -e "/^    if (vector_done) begin\$/,/^$hold_line\$/s/^$hold_line\$/$mutant_line/" \
  "$rtl" > "$source/chase_mutant.sv"

# Bad copy: bit 0 inverted on the loaded value, which the start read shows
load_line='      start_row  <= start_pointer[11:5];'
bad_line="      start_row  <= start_pointer[11:5] ^ 7'd1;"
sed -e "$rename" -e "s/^      start_row  <= start_pointer\[11:5\];\$/$bad_line/" \
  "$rtl" > "$source/chase_bad.sv"

# Compare each copy with the renamed RTL with a line of context either side, so
# that an edit which lands in another block is caught
check_copy() {
  local expected changes
  expected=$(printf ' %s\n-%s\n+%s\n %s' "$2" "$3" "$4" "$5")
  changes=$(diff -U1 "$source/chase_renamed.sv" "$source/$1" | sed 1,3d)
  if [ "$changes" != "$expected" ]; then
    echo "CHASE FORMAL FAIL: $1 does not differ from $rtl in exactly the one line it should"
    diff "$source/chase_renamed.sv" "$source/$1" | head -n 8
    exit 1
  fi
}
check_copy chase_mutant.sv '      start_slot <= start_pointer[4:0];' "$hold_line" "$mutant_line" '  end'
check_copy chase_bad.sv '    if (vector_done) begin' "$load_line" "$bad_line" '      start_slot <= start_pointer[4:0];'

# Proofs, one task at a time
run_task() {
  (cd "$source" && timeout 120 sby -f -j 1 -d "$out/$1" chase_start_row.sby "$1") > "$out/$1.log" 2>&1
}

status=0

run_task prove
prove_status=$?
count=$(grep -c 'FLAVOR "assert"' "$out/prove/model/design.il" 2>/dev/null)
if [ $prove_status -eq 0 ] && grep -q "DONE (PASS, rc=0)" "$out/prove.log" &&
   grep -q "successful proof by k-induction" "$out/prove.log" && [ "$count" = 12 ]; then
  echo "mutant: all $count assertions (9 ports, 3 invariants) proved by k-induction, see $out/prove.log"
else
  echo "CHASE FORMAL FAIL: the mutant is not proved (exit $prove_status, ${count:-no} assertions of 12), see $out/prove.log"
  grep -E "failed assertion|DONE" "$out/prove.log" | head -n 4
  status=1
fi

run_task reach
reach_status=$?
reached=$(grep -c "Reached cover statement" "$out/reach.log")
cases=$(grep -c 'FLAVOR "cover"' "$out/reach/model/design.il" 2>/dev/null)
if [ $reach_status -eq 0 ] && grep -q "DONE (PASS, rc=0)" "$out/reach.log" && [ "$cases" = 2 ] &&
   [ "$reached" = "$cases" ]; then
  echo "mutant: both cases reached (start_row parted, a block chased with it parted), see $out/reach.log"
else
  echo "CHASE FORMAL FAIL: a case is not reached (exit $reach_status), see $out/reach.log"
  grep -E "Unreached cover|DONE" "$out/reach.log" | head -n 4
  status=1
fi

run_task bad
bad_status=$?
if [ $bad_status -eq 2 ] && grep -q "DONE (FAIL, rc=2)" "$out/bad.log" &&
   grep -q "failed assertion chase_start_row_miter\.read_row .* step" "$out/bad.log"; then
  failed=$(grep "failed assertion .* step" "$out/bad.log" |
    sed 's/.*failed assertion chase_start_row_miter\.//; s/ at .* step/ at step/' | paste -sd ',' | sed 's/,/, /g')
  echo "bad copy: fails its proof at the ports, as it must ($failed)"
else
  echo "CHASE FORMAL FAIL: the bad copy did not fail at chase_read_row (exit $bad_status), see $out/bad.log"
  status=1
fi

exit $status
