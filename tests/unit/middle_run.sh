#!/bin/sh
# Build and run the lane_middle unit testbench; extra arguments go to the simulation.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/middle}
mkdir -p "$out"

python3 "$root/tests/unit/middle_vectors.py" --out "$out/vectors.txt"

verilator --binary --timing -Wno-fatal -j 2 --top-module middle_tb -Mdir "$out/obj" \
  "$root/sim/macros/fakeram_256x64.v" \
  "$root/sim/macros/fakeregfile_128x64.v" \
  "$root/sim/cells/ICGx1_ASAP7_75t_L.v" \
  "$root/rtl/common/sram_256x64.sv" \
  "$root/rtl/common/regfile_128x64.sv" \
  "$root/rtl/common/clock_gate.sv" \
  "$root/rtl/lane/mtf_decoder.sv" \
  "$root/rtl/lane/symbol_counts.sv" \
  "$root/rtl/lane/vector_builder.sv" \
  "$root/rtl/lane/lane_middle.sv" \
  "$root/tests/unit/middle_tb.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

"$out/obj/Vmiddle_tb" +vectors="$out/vectors.txt" "$@"
