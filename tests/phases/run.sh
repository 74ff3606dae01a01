#!/usr/bin/env bash
# Lane phase timing on the workload and incompressible cases: run.sh [build folder]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(mkdir -p "${1:-$root/build/phases}" && cd "${1:-$root/build/phases}" && pwd)
export PYTHONDONTWRITEBYTECODE=1

# Design and bench sources and defines as the sign-off bench lists them;
# DESIGN=designs/plumbago8.json runs the eight-lane derivative
design=${DESIGN:-designs/plumbago.json}
mapfile -t sources < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(design["files"] + design["bench"]["files"]))' "$root/$design")
mapfile -t defines < <(python3 -c '
import json, sys
print("\n".join("-D" + define for define in json.load(open(sys.argv[1])).get("defines", [])))' "$root/$design")

cd "$root"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -j 4 --top-module plumbago_tb --Mdir "$out/obj" -o plumbago_tb "${defines[@]}" \
  sim/macros/*.v sim/cells/*.v "${sources[@]}" tests/phases/lane_phase_monitor.sv \
  > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

# The bench reads tests/cases below its working folder, so the longer random case runs
# from a folder of its own under the same case name.
python3 tests/phases/long_case.py "$out/long"

status=0
bench() {
  local name=$1 folder=$2 test=$3
  echo "== $name"
  (cd "$folder" && "$out/obj/plumbago_tb" +test="$test" +period_ns=0.952) > "$out/$name.log" 2>&1 || status=1
  grep -E '^(FIGURE|BENCH)' "$out/$name.log" || status=1
  grep -q '^BENCH PASS' "$out/$name.log" || status=1
}

bench workload "$root" workload
bench incompressible "$root" incompressible
bench long_incompressible "$out/long" incompressible

logs=("$out/workload.log@24" "$out/incompressible.log@7" "$out/long_incompressible.log@21")
python3 tests/phases/phase_table.py "${logs[@]}" | tee "$out/phases.txt"
python3 tests/phases/phase_table.py "${logs[@]}" --list > "$out/blocks.txt"
exit $status
