#!/usr/bin/env bash
# Build and run the lane_front unit bench: random stalls with the full ring and with a
# 64-word ring (wrap and pacing), then a steady run for the cycle counts
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
seed=${1:-1}
out=${FRONT_BUILD:-$root/build/front}
mkdir -p "$out"

python3 "$root/tests/unit/front_vectors.py" --seed "$seed" --out "$out/cases.txt"

run() {
  local name=$1
  shift
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --top-module front_tb -GSEED="$seed" -GCASES="\"$out/cases.txt\"" "$@" \
    --Mdir "$out/$name" -o front_tb \
    "$root"/sim/macros/*.v "$root"/sim/cells/*.v "$root"/rtl/common/*.sv \
    "$root"/rtl/lane/lane_front.sv "$root"/rtl/lane/lane_receive.sv \
    "$root"/rtl/lane/bit_reader.sv "$root"/rtl/lane/block_header.sv \
    "$root"/rtl/lane/table_builder.sv "$root"/rtl/lane/huffman_decoder.sv \
    "$root"/tests/unit/front_harness.sv "$root"/tests/unit/front_tb.sv > "$out/$name.log" 2>&1
  echo "== $name"
  "$out/$name/front_tb" | grep -v '^- '
}

run random -GRING_WORDS=1024
run small_ring -GRING_WORDS=64
run steady -GRING_WORDS=1024 -GSTEADY=1
