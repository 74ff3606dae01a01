#!/usr/bin/env bash
# Checks of every landing: function checks, the flow at full size, and the
# project's own checks of the placed and routed design. Prints 'N passed, N failed'.
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
flow_jobs=${FLOW_JOBS:-3}
parallel=${CI_PARALLEL:-4}

# Every level that CI lays out, which the flow gate reads too, and each lane's views
levels=$(cat flow/levels) || exit 1
flow_targets=
for level in $levels; do
  flow_targets+=" $level-final"
  case $level in lane*) flow_targets+=" $level-views" ;; esac
done
flow_targets=${FLOW_TARGETS:-$flow_targets}

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

report() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "== $name: pass ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAIL ($seconds s), last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log" | sed 's/^/   | /'
  fi
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$out/$name.log" 2>&1
  report "$name" $? $((SECONDS - start))
}

# Steps of a batch run side by side, at most $parallel at a time, each with
# its own log; the batch reports them in the order given once all have ended
batch=()
batch_pids=()
start_step() {
  local name=$1
  shift
  while [ "$(running)" -ge "$parallel" ]; do
    sleep 2
  done
  (
    start=$SECONDS
    "$@" > "$out/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "$out/$name.result"
  ) &
  batch+=("$name")
  batch_pids+=($!)
}
running() {
  local count=0 pid
  for pid in "${batch_pids[@]}"; do
    kill -0 "$pid" 2> /dev/null && count=$((count + 1))
  done
  echo $count
}
end_batch() {
  local pid name
  for pid in "${batch_pids[@]}"; do
    wait "$pid"
  done
  for name in "${batch[@]}"; do
    read -r status seconds < "$out/$name.result" || { status=1; seconds=0; }
    report "$name" "$status" "$seconds"
  done
  batch=()
  batch_pids=()
}

# Sign-off verdicts: only SIGNOFF PASS, OPEN or PARTIAL let a step pass
signoff_check() {
  signoff run "$@" | tail -n 1 | grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)"
}

step model-tests make test-model
step b1-sources make plumbago_b1-source

# Function checks run beside the flow. The mutant runs go one level after
# the other, since each mutant proof can take tens of GB, and the benches of
# the faster top, B1 and the eight-lane derivative beside them. The faster
# top's RTL differs from the base top's in the output buffer alone, which the
# formal step proves equal at its ports, revision B0 has the base's RTL, and
# the derivative has it at eight lanes, so CI runs the benches of those three
# and leaves their coverage and mutants to make signoff.
(
  for level in plumbago lane; do
    signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-$level > "$out/$level-function.log" 2>&1
    echo $? > "$out/$level-function.rc"
  done
) &
mutant_job=$!
(
  for level in plumbago_fast plumbago_b1 plumbago8; do
    signoff run signoff/$level.toml --only lock,design,bench --out build/signoff/ci-$level > "$out/$level-function.log" 2>&1
    echo $? > "$out/$level-function.rc"
  done
) &
bench_job=$!

# The flow: independent levels side by side, a pinned thread count each
step flow make -j "$flow_jobs" THREADS="$threads" $flow_targets

# Floorplan checks, proofs and the flow gate
for level in $levels; do
  start_step $level-floorplan-check make $level-check
done
start_step formal make formal
start_step flow-gate bash scripts/flow_gate.sh
end_batch

# Own checks and equivalence
start_step own-checks make THREADS=2 check-scan-lane check-scan-plumbago check-xcheck check-targets-plumbago check-targets-plumbago_eco check-flat-timing check-bad-inputs
start_step own-checks-fast make THREADS=2 check-scan-lane_fast check-scan-plumbago_fast check-xcheck-fast check-targets-plumbago_fast check-flat-timing-fast
start_step own-checks-b0 make THREADS=2 checks-b0
start_step own-checks-b1 make THREADS=2 checks-b1
start_step own-checks-8 make THREADS=2 checks-8
# B1 against the patched RTL, with the spare flops that hold its new
# registers renamed to their RTL names in the checker's copy of the netlist
for level in lane plumbago plumbago_eco lane_b0 plumbago_b0 plumbago_b1 plumbago8; do
  start_step $level-equivalence make THREADS=2 $level-equivalence
done
end_batch

# Early sign-off of each level
for level in lane plumbago lane_fast plumbago_fast lane_b0 plumbago_b0 plumbago8; do
  start_step $level-early signoff_check signoff/$level.toml --early build/$level/4_place.def --out build/signoff/ci-$level-early
done
for level in plumbago_eco plumbago_b1; do
  start_step $level-early signoff_check signoff/$level.toml --early build/$level/7_final.def --out build/signoff/ci-$level-early
done
end_batch

wait "$mutant_job" "$bench_job"

# B1's final netlist against the patched RTL by sign-off's equiv and rtl
# checks as well, once the mutant runs have left the memory free
step plumbago_b1-signoff-equiv signoff_check signoff/plumbago_b1.toml --only equiv,rtl --out build/signoff/ci-plumbago_b1-equiv
for name in lane-function plumbago-function plumbago_fast-function plumbago_b1-function plumbago8-function; do
  if [ "$(cat "$out/$name.rc")" = 0 ] && tail -n 1 "$out/$name.log" | grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)"; then
    report "$name" 0 "-"
  else
    report "$name" 1 "-"
  fi
  tail -n 15 "$out/$name.log" | sed 's/^/   | /'
done

echo
[ ${#failures[@]} -gt 0 ] && echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
