#!/usr/bin/env bash
# Builds and runs the input_path testbench for 8 and 5 lanes over several seeds.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/input_path}
mkdir -p "$work"

sources=(
  "$root/rtl/top/axis_skid.sv"
  "$root/rtl/top/marker_scanner.sv"
  "$root/rtl/top/candidate_filter.sv"
  "$root/rtl/top/block_dispatcher.sv"
  "$root/rtl/top/block_resolver.sv"
  "$root/rtl/top/input_path.sv"
  "$root/tests/unit/input_path_lane_stub.sv"
  "$root/tests/unit/input_path_tb.sv"
)

failed=0
for seed in 7 11 23; do
  python3 "$root/tests/unit/input_path_vectors.py" --out "$work/vectors_$seed" --seed "$seed" > "$work/vectors_$seed.log"
done

for lanes in 8 5; do
  verilator --binary --timing -Wno-fatal -j 2 --top-module input_path_tb -Mdir "$work/obj_$lanes" \
    -GNUM_LANES="$lanes" "${sources[@]}" > "$work/build_$lanes.log" 2>&1
  for seed in 7 11 23; do
    log="$work/run_${lanes}_$seed.log"
    "$work/obj_$lanes/Vinput_path_tb" +vectors="$work/vectors_$seed" +verilator+seed+"$seed" > "$log" 2>&1 || true
    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" || echo "0 passed, 1 failed")
    echo "lanes $lanes seed $seed: $result"
    if ! echo "$result" | grep -q ' 0 failed$'; then
      failed=$((failed + 1))
    fi
  done
done

echo "$((6 - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
