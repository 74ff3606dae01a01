#!/usr/bin/env bash
# Each check on its bad input: it must exit non-zero and name the fault.
# Run through make (check-bad-inputs), which gives SIM_RUN, PNR_RUN, VIEWER_RUN, GDS_RUN and the paths.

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

# seen NAME EARLIER PATTERN: the log of the earlier run EARLIER must also print PATTERN
seen() {
  local name=$1 pattern=$3
  local log=$out/$2.log
  if grep -q -- "$pattern" "$log"; then
    echo "ok   $name: $(grep -m1 -- "$pattern" "$log")"
    passed=$((passed + 1))
  else
    echo "FAIL $name: no '$pattern' in $log"
    failed=$((failed + 1))
  fi
}

# accept NAME PATTERN COMMAND...: COMMAND must pass and print PATTERN
accept() {
  local name=$1 pattern=$2
  shift 2
  local log=$out/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q -- "$pattern" "$log"; then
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
expect scan_spare_off_chain "spare flop spare_g0_0_0_flop is in no chain" \
  python3 scripts/scan_shift.py --level lane_b0 --chains 2 --netlist lane_b0="$here/scan_spare_lane.v" --out "$out/scan_spare"

# Four-state reset check
expect xcheck_unreset_irq "irq unknown" \
  python3 scripts/xcheck.py --runs netlist --top-netlist "$here/xcheck_unreset_top.v" --lane-netlist "" --out "$out/xcheck"

# Four-state check of revision B1: the patched RTL, made here from rtl/ and
# eco/rtl.patch, with IRQ_ENABLE bit 6 left out of the register bus reset
b1_rtl=$out/xcheck_b1_source
rm -rf "$b1_rtl" && mkdir -p "$b1_rtl" && cp -r rtl "$b1_rtl/"
patch -s -d "$b1_rtl" -p1 --no-backup-if-mismatch < eco/rtl.patch
sed -i "s/^      irq_enable   <= '0;\$/      irq_enable[5:0] <= '0;/" "$b1_rtl/rtl/top/register_file.sv"
expect xcheck_b1_unreset_enable "XCHECK FAIL rtl: IRQ_ENABLE bit 6 unknown" \
  python3 scripts/xcheck.py --runs rtl --registers --out "$out/xcheck_b1" \
  --rtl "$b1_rtl"/rtl/common/*.sv "$b1_rtl"/rtl/lane/*.sv "$b1_rtl"/rtl/top/*.sv

# Flat timing: a path into the lane that misses setup, and a missing lane netlist
flat_env=(env LEVEL=plumbago DESIGN=plumbago FLOW_DIR="$here/flat" LEVEL_BUILD="$here/flat/plumbago"
  LANE_BUILD="$here/flat/lane" TOP_STAGE=4_place MODE=func CHECKS_BUILD="$out/flat" THREADS=1)
mkdir -p "$out/flat"
expect flat_setup_into_lane "FLAT FAIL: setup in func at slow" \
  "${flat_env[@]}" LANE_STAGE=4_place $PNR_RUN scripts/flat_timing.tcl
expect flat_missing_lane "FLAT FAIL: .* is missing" \
  "${flat_env[@]}" LANE_STAGE=6_route $PNR_RUN scripts/flat_timing.tcl
# The budget reference: a register that the flat netlist lacks, and a line without a register
expect flat_reference_missing_register "FLAT FAIL: reference register pin no_such_register/CLK is not in the flat netlist" \
  "${flat_env[@]}" FLOW_DIR="$here/flat_budget" LANE_STAGE=4_place REFERENCE="$here/flat_budget/missing_register.txt" \
  $PNR_RUN scripts/flat_timing.tcl
expect flat_reference_unread_line "FLAT FAIL: .*unread_line.txt: unread line 'core_clk'" \
  "${flat_env[@]}" FLOW_DIR="$here/flat_budget" LANE_STAGE=4_place REFERENCE="$here/flat_budget/unread_line.txt" \
  $PNR_RUN scripts/flat_timing.tcl

# Targets: macros, pin edge and SLVT share of a two-cell lane
mkdir -p "$out/targets/lane"
expect targets_bad_lane "TARGETS FAIL lane" \
  env LEVEL=lane DESIGN=lane LEVEL_BUILD="$out/targets/lane" BLOCK_LEFS= BLOCK_LIBS= STAGE=4_place \
  TARGETS_DEF="$here/targets_bad_lane.def" CHECKS_BUILD="$out/targets" THREADS=1 \
  $PNR_RUN scripts/measure_targets.tcl

# Targets of revision B0: the same lane, which has no spares
mkdir -p "$out/targets/lane_b0"
expect targets_no_spares "TARGETS MISS lane_b0: spares: no spare_\* cells" \
  env LEVEL=lane_b0 DESIGN=lane LEVEL_BUILD="$out/targets/lane_b0" BLOCK_LEFS= BLOCK_LIBS= STAGE=4_place \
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

# Revision B0: a spare inverter one site off and no longer fixed, and a spare
# flop's D off its tie, on the built placement of the B0 lane
b0_env=(env LEVEL=lane_b0 DESIGN=lane FLOW_DIR="$FLOW_DIR" LEVEL_BUILD="$root/build/lane_b0"
  BLOCK_LEFS= BLOCK_LIBS= STAGE=4_place CHECKS_BUILD="$out/b0" THREADS=4)
mkdir -p "$out/b0"
python3 "$here/b0_bad_def.py" "$root/build/lane_b0/4_place.def" "$out/b0"
expect b0_floorplan_unfixed "MISS spares: spare_.* is PLACED, not fixed" \
  "${b0_env[@]}" CHECK_DEF="$out/b0/spares.def" $VIEWER_RUN scripts/check_floorplan.tcl
seen b0_floorplan_tie b0_floorplan_unfixed "MISS spares: flop spare_.* has D off its tie"

# Revision B1: a cell one site off, on a copy of the built B1 layout. Before
# B1 is built, B0's own layout stands in for it, which the check must take as
# an unchanged B1.
b1_def=$root/build/plumbago_b1/7_final.def
[ -f "$b1_def" ] || b1_def=$root/build/plumbago_b0/7_final.def
b1_env=(env LEVEL=plumbago_b1 DESIGN=plumbago FLOW_DIR="$FLOW_DIR" LEVEL_BUILD="$out/b1"
  BASE_BUILD="$root/build/plumbago_b0" BLOCK_LEFS="$root/build/lane_b0/views/lane.lef"
  BLOCK_LIBS="$root/build/lane_b0/views/lane_ss.lib" STAGE=7_final CHECKS_BUILD="$out/b1" THREADS=4)
mkdir -p "$out/b1"
python3 "$here/b1_bad_def.py" "$b1_def" "$out/b1"
expect b1_floorplan_moved "MISS cells: .*, where B0 has {" \
  "${b1_env[@]}" CHECK_DEF="$out/b1/moved.def" $VIEWER_RUN scripts/check_floorplan.tcl

# B1's register names for the equivalence run: the ECO's list of spare flops
# without one register, with one flop for two registers, and with a flop that
# the netlist lacks, against a small netlist; the whole list must pass
names_out=$out/names
mkdir -p "$names_out"
names_list() {
  for counter in streams_failed block_crc_errors stream_crc_errors decode_errors format_errors; do
    echo "flag of $counter: spare_flag_$counter"
    echo "counted event of $counter: spare_counted_$counter"
  done
  echo "IRQ_STATUS bit 6: spare_status, clear mask bit 6: spare_mask"
  echo "write data bit 6: spare_write"
  echo "IRQ_ENABLE bit 6: spare_enable"
}
names_list > "$names_out/whole.txt"
names_list | grep -v "counted event of decode_errors" > "$names_out/missing.txt"
names_list | sed 's/spare_counted_format_errors/spare_flag_format_errors/' > "$names_out/twice.txt"
{
  echo "module plumbago (clk);"
  echo "  input clk;"
  for flop in $(sed 's/, /\n/' "$names_out/whole.txt" | sed 's/.*: //'); do
    echo "  SDFHx1_ASAP7_75t_L $flop (.CLK(clk));"
  done
  echo "endmodule"
} > "$names_out/net.v"
grep -v spare_enable "$names_out/net.v" > "$names_out/net_short.v"
spare_names=(python3 "$FLOW_DIR/plumbago_b1/spare_names.py")
expect names_missing "lacks counted event of decode_errors" \
  "${spare_names[@]}" "$names_out/missing.txt" "$names_out/net.v" "$names_out/out.v"
expect names_twice "one flop holds two registers" \
  "${spare_names[@]}" "$names_out/twice.txt" "$names_out/net.v" "$names_out/out.v"
expect names_not_in_netlist "0 scan flops named spare_enable" \
  "${spare_names[@]}" "$names_out/whole.txt" "$names_out/net_short.v" "$names_out/out.v"
accept names_whole "14 spare flops renamed" \
  "${spare_names[@]}" "$names_out/whole.txt" "$names_out/net.v" "$names_out/out.v"

# GDS layers: small layouts of the kit's cells, with a gate shape added to the
# top cell and with one cell moved, and a change on M2 and M3, which must pass
mkdir -p "$out/gds"
$GDS_RUN -r "$here/gds_bad_copies.py" -rd cells="$PLATFORM_DIR/gds/asap7sc7p5t_28_L_220121a.gds" \
  -rd out="$out/gds" > "$out/gds_copies.log" 2>&1
gds_compare=($GDS_RUN -r scripts/gds_layers.py -rd layers="$PLATFORM_DIR/KLayout/asap7.lyp" -rd base="$out/gds/base.gds")
expect gds_gate_shape "GDS FAIL: 7/0 Gate drawing is below M1" "${gds_compare[@]}" -rd revised="$out/gds/base_layer.gds"
expect gds_moved_cell "GDS FAIL: 18/0 V0 drawing is below M1" "${gds_compare[@]}" -rd revised="$out/gds/moved.gds"
accept gds_metal_change "GDS LAYER 30/0 M3 drawing: differs" "${gds_compare[@]}" -rd revised="$out/gds/metal.gds"

# Eight-lane derivative: the m_axis pins at the middle of the south edge, as
# the rule for eight lanes had them, and a second channel with rows, each on a
# copy of the derivative's built placement. These cases need
# build/plumbago8/4_place.def and fail, not skip, without it.
p8_def=$root/build/plumbago8/4_place.def
p8_env=(env LEVEL=plumbago8 DESIGN=plumbago FLOW_DIR="$FLOW_DIR" LEVEL_BUILD="$root/build/plumbago8"
  BLOCK_LEFS="$root/build/lane_b0/views/lane.lef" BLOCK_LIBS="$root/build/lane_b0/views/lane_ss.lib"
  STAGE=4_place CHECKS_BUILD="$out/p8" THREADS=4)
mkdir -p "$out/p8"
rm -f "$out/p8"/*.def
if [ -f "$p8_def" ]; then
  python3 "$here/p8_bad_def.py" "$p8_def" "$out/p8"
else
  echo "FAIL p8_inputs: $p8_def is missing, so the derivative's cases below can't run (make plumbago8-place)"
  failed=$((failed + 1))
fi
cp "${CHECKS_BUILD:-$root/build/checks}/targets_lane_b0.rpt" "$out/p8/" 2>/dev/null
expect p8_floorplan_middle "MISS pins: m_axis_.* is not beside the output channel on the south edge" \
  "${p8_env[@]}" CHECK_DEF="$out/p8/middle.def" $VIEWER_RUN scripts/check_floorplan.tcl
seen p8_floorplan_middle_base p8_floorplan_middle "MISS pins: m_axis_.* is {.*}, where plumbago has {"
expect p8_targets_middle "TARGETS MISS plumbago8: pins: 75 of 75 stream_out pins are off the south edge span" \
  "${p8_env[@]}" TARGETS_DEF="$out/p8/middle.def" $PNR_RUN scripts/measure_targets.tcl
expect p8_floorplan_two_channels "MISS channels: 2 channels have rows (south 0, south 2)" \
  "${p8_env[@]}" CHECK_DEF="$out/p8/two_channels.def" $VIEWER_RUN scripts/check_floorplan.tcl
expect p8_targets_two_channels "TARGETS MISS plumbago8: channels: 2 channels have rows (south 0, south 2)" \
  "${p8_env[@]}" TARGETS_DEF="$out/p8/two_channels.def" $PNR_RUN scripts/measure_targets.tcl

# The derivative's RTL read without its define has seven lanes
expect xcheck_8_no_define "XCHECK FAIL rtl: 7 lanes, 8 expected" \
  python3 scripts/xcheck.py --runs rtl --lanes 8 --out "$out/xcheck_8"

# Flow gate: made-up final reports of every level in flow/levels with every
# item met, which must pass, and a copy with router violations and an overflow
# in the derivative's layout report, which must fail and name the derivative
gate=$out/gate
rm -rf "$gate"
for level in $(cat flow/levels); do
  mkdir -p "$gate/good/$level/reports" "$gate/good/$level/logs"
  printf '%s 0\n' macro_faults placement_faults unconnected_supply_pins power_grid_faults \
    unrouted_nets wiring_faults router_violations overflow_markers > "$gate/good/$level/reports/7_final_layout.rpt"
  for mode in func shift; do
    echo "unconstrained_endpoints 0" > "$gate/good/$level/reports/7_final_${mode}_endpoints.rpt"
    for name in 7_final_$mode 7_final_${mode}_ff; do
      printf 'setup_wns_ps 12.0\nhold_wns_ps 3.0\n' > "$gate/good/$level/reports/$name.rpt"
      echo "read $root/flow/$level/$mode.sdc" > "$gate/good/$level/logs/$name.log"
    done
  done
done
cp -r "$gate/good" "$gate/bad"
sed -i 's/^router_violations 0$/router_violations 17/; s/^overflow_markers 0$/overflow_markers 1/' \
  "$gate/bad/plumbago8/reports/7_final_layout.rpt"
accept flow_gate_met "pass plumbago8:flow:router_violations" bash scripts/flow_gate.sh --build "$gate/good"
expect flow_gate_p8_router "FAIL plumbago8:flow:router_violations  17" bash scripts/flow_gate.sh --build "$gate/bad"
seen flow_gate_p8_overflow flow_gate_p8_router "FAIL plumbago8:flow:overflow  1"

# Release check: a release list whose sum for the base top differs from the build
expect release_wrong_sum "FAIL plumbago: build/plumbago/7_final.gds is" \
  python3 scripts/release_check.py --release 9.9 --list "$here/release_bad.rst"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
