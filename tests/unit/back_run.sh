#!/usr/bin/env bash
# Builds and runs the lane_back unit testbench: back_run.sh [build folder] [seed]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/back}
seed=${2:-1}
mkdir -p "$out"

python3 "$root/tests/unit/back_vectors.py" "$out/vectors.txt" --seed "$seed" > "$out/vectors.log"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -j 2 --top-module back_tb --Mdir "$out/obj" -o back_tb \
  "$root"/rtl/common/sram_256x64.sv "$root"/rtl/common/sram_256x128.sv \
  "$root"/rtl/common/regfile_128x64.sv "$root"/rtl/common/regfile_64x64.sv \
  "$root"/sim/macros/fakeram_256x64.v "$root"/sim/macros/fakeram_256x128.v \
  "$root"/sim/macros/fakeregfile_128x64.v "$root"/sim/macros/fakeregfile_64x64.v \
  "$root"/rtl/lane/crc32_bytes.sv "$root"/rtl/lane/pointer_chase.sv \
  "$root"/rtl/lane/block_drain.sv "$root"/rtl/lane/lane_send.sv "$root"/rtl/lane/lane_back.sv \
  "$root"/tests/unit/back_tb.sv > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

"$out/obj/back_tb" +vectors="$out/vectors.txt" +seed="$seed" | tee "$out/run.log"
