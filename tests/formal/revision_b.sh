#!/usr/bin/env bash
# Proves revision B's register rules on the patched register file and counters, and fails a bad copy.
# usage: bash tests/formal/revision_b.sh OUT_DIR   (from the project's root; exit 0 only if both go as they must)
set -u
out=${1:?usage: revision_b.sh OUT_DIR}
mkdir -p "$out"
out=$(cd "$out" && pwd)
source=$out/source
rm -rf "$out/rtl" "$source" "$out/prove" "$out/reach" "$out/bad"
rm -f "$out/prove.log" "$out/reach.log" "$out/bad.log"
mkdir -p "$out/rtl/top" "$source"

# Patched copies
cp rtl/top/event_counters.sv rtl/top/register_file.sv "$out/rtl/top/"
if ! patch -s -p1 --batch --forward --no-backup-if-mismatch -r - -d "$out" -i "$PWD/eco/rtl.patch"; then
  echo "REVISION B FORMAL FAIL: eco/rtl.patch does not apply to rtl/top"
  exit 1
fi
cp "$out/rtl/top/event_counters.sv" "$out/rtl/top/register_file.sv" rtl/common/reset_sync.sv "$source/"
cp tests/formal/revision_b.sby tests/formal/revision_b_clocks.sv tests/formal/revision_b_registers.sv "$source/"

# Bad copy: bit 6 set whenever an error counter reads all ones, so it can never be cleared
good_set='assign set   = {|last_count, '
bad_set='assign set   = {\&streams_failed || \&block_crc_errors || \&stream_crc_errors || \&decode_errors || \&format_errors, '
sed "s/$good_set/$bad_set/" "$source/event_counters.sv" > "$source/event_counters_bad.sv"
lines=$(diff "$source/event_counters.sv" "$source/event_counters_bad.sv" | grep -c '^>')
if [ "$lines" != 1 ]; then
  echo "REVISION B FORMAL FAIL: the bad copy differs from the patched event_counters.sv in $lines lines, not 1"
  exit 1
fi

# Proofs, one task at a time
run_task() {
  (cd "$source" && timeout 90 sby -f -j 2 -d "$out/$1" revision_b.sby "$1") > "$out/$1.log" 2>&1
}

status=0

run_task prove
prove_status=$?
if [ $prove_status -eq 0 ] && grep -q "DONE (PASS, rc=0)" "$out/prove.log" &&
   grep -q "successful proof by k-induction" "$out/prove.log"; then
  count=$(grep -c 'FLAVOR "assert"' "$out/prove/model/design.il")
  echo "patched copy: all $count assertions proved by k-induction, see $out/prove.log"
else
  echo "REVISION B FORMAL FAIL: the patched copy is not proved (exit $prove_status), see $out/prove.log"
  grep -E "failed assertion|DONE" "$out/prove.log" | head -n 4
  status=1
fi

run_task reach
reach_status=$?
reached=$(grep -c "Reached cover statement" "$out/reach.log")
cases=$(grep -c 'FLAVOR "cover"' "$out/reach/model/design.il" 2>/dev/null)
if [ $reach_status -eq 0 ] && grep -q "DONE (PASS, rc=0)" "$out/reach.log" && [ "$reached" = "$cases" ]; then
  echo "patched copy: all $cases cases reached, see $out/reach.log"
else
  echo "REVISION B FORMAL FAIL: a case is not reached (exit $reach_status), see $out/reach.log"
  grep -E "Unreached cover|DONE" "$out/reach.log" | head -n 4
  status=1
fi

run_task bad
bad_status=$?
if [ $bad_status -eq 2 ] && grep -q "DONE (FAIL, rc=2)" "$out/bad.log" && grep -q "failed assertion" "$out/bad.log"; then
  failed=$(grep -m 1 "failed assertion" "$out/bad.log" | sed 's/.*failed assertion revision_b_registers\.//; s/ at .*step/ at step/')
  echo "bad copy: fails its proof, as it must ($failed)"
else
  echo "REVISION B FORMAL FAIL: the bad copy did not fail its proof (exit $bad_status), see $out/bad.log"
  status=1
fi

exit $status
