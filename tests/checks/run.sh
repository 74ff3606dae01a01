#!/usr/bin/env bash
# Each check on its bad input: it must exit non-zero and name the fault.
# Run through make (check-bad-inputs), which gives SIM_RUN, PNR_RUN, VIEWER_RUN and the paths.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/checks
out=${CHECKS_BUILD:-$root/build/checks}/bad
mkdir -p "$out"
passed=0
failed=0

# expect NAME PATTERN COMMAND...: COMMAND must fail and print PATTERN
expect() {
  local name=$1 pattern=$2
  shift 2
  local log=$out/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q -- "$pattern" "$log"; then
    echo "ok   $name: $(grep -m1 -- "$pattern" "$log")"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, no '$pattern' in $log"
    failed=$((failed + 1))
  fi
}

cd "$root"

# Scan shift
expect scan_broken_chain "chain 1 (2 flops) shifted" \
  python3 scripts/scan_shift.py --level lane --chains 2 --netlist lane="$here/scan_broken_lane.v" --out "$out/scan_broken"
expect scan_no_chains "has no scan chains" \
  python3 scripts/scan_shift.py --level lane --netlist lane="$here/scan_no_chains.v" --out "$out/scan_none"
expect scan_missing_netlist "is missing" \
  python3 scripts/scan_shift.py --level lane --netlist lane="$here/absent.v" --out "$out/scan_missing"

# Four-state reset check
expect xcheck_unreset_irq "irq unknown" \
  python3 scripts/xcheck.py --runs netlist --top-netlist "$here/xcheck_unreset_top.v" --lane-netlist "" --out "$out/xcheck"

# Flat timing: a path into the lane that misses setup, and a missing lane netlist
flat_env=(env LEVEL=plumbago DESIGN=plumbago FLOW_DIR="$here/flat" LEVEL_BUILD="$here/flat/plumbago"
  LANE_BUILD="$here/flat/lane" TOP_STAGE=4_place MODE=func CHECKS_BUILD="$out/flat" THREADS=1)
mkdir -p "$out/flat"
expect flat_setup_into_lane "FLAT FAIL: setup in func at slow" \
  "${flat_env[@]}" LANE_STAGE=4_place $PNR_RUN scripts/flat_timing.tcl
expect flat_missing_lane "FLAT FAIL: .* is missing" \
  "${flat_env[@]}" LANE_STAGE=6_route $PNR_RUN scripts/flat_timing.tcl

# Targets: macros, pin edge and SLVT share of a two-cell lane
mkdir -p "$out/targets/lane"
expect targets_bad_lane "TARGETS FAIL lane" \
  env LEVEL=lane DESIGN=lane LEVEL_BUILD="$out/targets/lane" BLOCK_LEFS= BLOCK_LIBS= STAGE=4_place \
  TARGETS_DEF="$here/targets_bad_lane.def" CHECKS_BUILD="$out/targets" THREADS=1 \
  $PNR_RUN scripts/measure_targets.tcl

# ECO revision: two stream pins swapped, clk moved, a clock sink resized, and
# the stream's budget under 52%, each on the built ECO layout
eco_env=(env LEVEL=plumbago_eco DESIGN=plumbago FLOW_DIR="$FLOW_DIR" LEVEL_BUILD="$root/build/plumbago_eco"
  BASE_BUILD="$root/build/plumbago" BLOCK_LEFS="$root/build/lane/views/lane.lef"
  BLOCK_LIBS="$root/build/lane/views/lane_ss.lib" STAGE=7_final CHECKS_BUILD="$out/eco" THREADS=4)
mkdir -p "$out/eco"
cp "${CHECKS_BUILD:-$root/build/checks}/targets_lane.rpt" "$out/eco/" 2>/dev/null
python3 "$here/eco_bad_def.py" "$root/build/plumbago_eco/7_final.def" "$out/eco"
expect eco_floorplan_order "MISS pins: stream pin" \
  "${eco_env[@]}" CHECK_DEF="$out/eco/order.def" $VIEWER_RUN scripts/check_floorplan.tcl
expect eco_floorplan_moved "MISS pins: clk moved" \
  "${eco_env[@]}" CHECK_DEF="$out/eco/moved.def" $VIEWER_RUN scripts/check_floorplan.tcl
expect eco_floorplan_clock_sink "MISS clock: an instance on net" \
  "${eco_env[@]}" CHECK_DEF="$out/eco/sink.def" $VIEWER_RUN scripts/check_floorplan.tcl
expect eco_targets_order "TARGETS MISS plumbago_eco: pins: stream pin" \
  "${eco_env[@]}" TARGETS_DEF="$out/eco/order.def" $PNR_RUN scripts/measure_targets.tcl
expect eco_targets_budget "TARGETS MISS plumbago_eco: budget" \
  "${eco_env[@]}" TARGETS_SDC="$here/eco_short_budget.sdc" $PNR_RUN scripts/measure_targets.tcl

# Faster top: clk one track off the base top's place, and a wider die, each on
# the built floorplan of the faster top
fast_env=(env LEVEL=plumbago_fast DESIGN=plumbago FLOW_DIR="$FLOW_DIR" LEVEL_BUILD="$root/build/plumbago_fast"
  BLOCK_LEFS="$root/build/lane_fast/views/lane.lef" BLOCK_LIBS="$root/build/lane_fast/views/lane_ss.lib"
  STAGE=2_floorplan CHECKS_BUILD="$out/fast" THREADS=4)
mkdir -p "$out/fast"
cp "${CHECKS_BUILD:-$root/build/checks}/targets_lane_fast.rpt" "$out/fast/" 2>/dev/null
python3 "$here/fast_bad_def.py" "$root/build/plumbago_fast/2_floorplan.def" "$out/fast"
expect fast_floorplan_moved "MISS pins: clk is {" \
  "${fast_env[@]}" CHECK_DEF="$out/fast/moved.def" $VIEWER_RUN scripts/check_floorplan.tcl
expect fast_floorplan_outline "MISS outline: die area" \
  "${fast_env[@]}" CHECK_DEF="$out/fast/outline.def" $VIEWER_RUN scripts/check_floorplan.tcl
expect fast_targets_moved "TARGETS MISS plumbago_fast: pins: clk is" \
  "${fast_env[@]}" TARGETS_DEF="$out/fast/moved.def" $PNR_RUN scripts/measure_targets.tcl

# Release check: a release list whose sum for the base top differs from the build
expect release_wrong_sum "FAIL plumbago: build/plumbago/7_final.gds is" \
  python3 scripts/release_check.py --release 9.9 --list "$here/release_bad.rst"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
