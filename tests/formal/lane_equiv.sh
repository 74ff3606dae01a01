#!/usr/bin/env bash
# Proves a changed copy of rtl/lane/lane.sv equal to the lane as written: the
# whole lane, with every submodule, is read twice (once with the copy in place
# of lane.sv), flattened, matched register by register and net by net, and each
# matched pair proved equal over two cycles of its input cone, assuming only
# that the other matched pairs are equal. When every pair is proved, the two
# lanes give the same outputs for every input sequence from equal states. The
# SRAMs and the clock gate cell are black boxes, each shared by name.
#
# usage: tests/formal/lane_equiv.sh COPY.sv OUTDIR   (from the project's root)
# exit 0: proved; exit 1: a pair is unproven or the run failed.
set -u
copy=$1
out=$2
mkdir -p "$out"

gold=$(python3 -c "import json; print(' '.join(json.load(open('designs/lane.json'))['files']))")
case " $gold " in
  *" rtl/lane/lane.sv "*) ;;
  *) echo "LANE EQUIV FAIL: designs/lane.json does not list rtl/lane/lane.sv"; exit 1 ;;
esac
gate=$(echo " $gold " | sed "s# rtl/lane/lane.sv # $copy #")
models="sim/cells/ICGx1_ASAP7_75t_L.v $(ls sim/macros/*.v | tr '\n' ' ')"
boxes=""
for name in ICGx1_ASAP7_75t_L fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64; do
  boxes="$boxes --blackboxed-module $name"
done

cat > "$out/lane_equiv.ys" <<EOF
# Written by tests/formal/lane_equiv.sh
read_slang $models $gold --top lane $boxes
hierarchy -top lane
proc; flatten; memory -nomap; memory_map; opt_clean
rename lane gold
design -stash gold
read_slang $models $gate --top lane $boxes
hierarchy -top lane
proc; flatten; memory -nomap; memory_map; opt_clean
rename lane gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_struct
equiv_simple -seq 2
equiv_status -assert
EOF

TMPDIR=/tmp timeout 1800 yosys -q -l "$out/lane_equiv.log" "$out/lane_equiv.ys" > /dev/null 2>&1
status=$?
if [ $status -eq 0 ] && grep -q "Equivalence successfully proven" "$out/lane_equiv.log"; then
  grep "are proven and" "$out/lane_equiv.log" | tail -n 1
  exit 0
fi
grep -E "unproven|ERROR" "$out/lane_equiv.log" | tail -n 3
echo "LANE EQUIV FAIL: $copy (exit $status), see $out/lane_equiv.log"
exit 1
