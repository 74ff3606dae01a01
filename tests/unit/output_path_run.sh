#!/bin/bash
# Builds and runs the output path and register file testbenches with Verilator.
# Usage: output_path_run.sh BUILD_DIR [SEED]
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:?build folder}
seed=${2:-1}
mkdir -p "$build"

python3 "$root/tests/unit/output_path_vectors.py" "$build/vectors" --seed "$seed"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module output_path_tb -Mdir "$build/output_path_tb" \
  "$root/rtl/common/reset_sync.sv" \
  "$root/rtl/top/axis_output_buffer.sv" \
  "$root/rtl/top/output_spine.sv" \
  "$root/rtl/top/block_merger.sv" \
  "$root/rtl/top/byte_packer.sv" \
  "$root/rtl/top/output_path.sv" \
  "$root/tests/unit/output_path_tb.sv" > "$build/output_path_tb.build.log"
"$build/output_path_tb/Voutput_path_tb" +vectors="$build/vectors" +verilator+seed+"$seed"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module output_path_register_tb -Mdir "$build/output_path_register_tb" \
  "$root/rtl/common/reset_sync.sv" \
  "$root/rtl/top/event_counters.sv" \
  "$root/rtl/top/register_file.sv" \
  "$root/tests/unit/output_path_register_tb.sv" > "$build/output_path_register_tb.build.log"
"$build/output_path_register_tb/Voutput_path_register_tb" +verilator+seed+"$seed"
