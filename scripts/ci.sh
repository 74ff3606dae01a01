#!/usr/bin/env bash
# Checks of every landing: function checks, the flow at full size, and the
# project's own checks of the placed and routed design. Prints 'N passed, N failed'.
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
flow_targets=${FLOW_TARGETS:-"lane-final lane-views plumbago-final plumbago_eco-final lane_fast-final lane_fast-views plumbago_fast-final"}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log" | sed 's/^/   | /'
  fi
}

# Sign-off verdicts: only SIGNOFF PASS, OPEN or PARTIAL let a step pass
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)"' _ "$@"
}

step model-tests make test-model

# Function checks run beside the flow, one level after the other, since each
# mutant proof can take tens of GB. The faster top's RTL differs from the
# base top's in the output buffer alone, which the formal step proves equal
# at its ports, so CI runs its bench and leaves its coverage and mutants to
# make signoff.
(
  for level in plumbago lane; do
    signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-$level > "$out/$level-function.log" 2>&1
    echo $? > "$out/$level-function.rc"
  done
  signoff run signoff/plumbago_fast.toml --only lock,design,bench --out build/signoff/ci-plumbago_fast > "$out/plumbago_fast-function.log" 2>&1
  echo $? > "$out/plumbago_fast-function.rc"
) &
function_job=$!

step flow make THREADS="$threads" $flow_targets
step lane-floorplan-check make lane-check
step plumbago-floorplan-check make plumbago-check
step plumbago_eco-floorplan-check make plumbago_eco-check
step lane_fast-floorplan-check make lane_fast-check
step plumbago_fast-floorplan-check make plumbago_fast-check
step formal make formal
step flow-gate bash scripts/flow_gate.sh
step own-checks make THREADS="$threads" check-scan-lane check-scan-plumbago check-xcheck check-targets-plumbago check-targets-plumbago_eco check-flat-timing check-bad-inputs
step own-checks-fast make THREADS="$threads" check-scan-lane_fast check-scan-plumbago_fast check-xcheck-fast check-targets-plumbago_fast check-flat-timing-fast
step lane-equivalence make lane-equivalence
step plumbago-equivalence make plumbago-equivalence
step plumbago_eco-equivalence make plumbago_eco-equivalence
signoff_step lane-early signoff/lane.toml --early build/lane/4_place.def --out build/signoff/ci-lane-early
signoff_step plumbago-early signoff/plumbago.toml --early build/plumbago/4_place.def --out build/signoff/ci-plumbago-early
signoff_step plumbago_eco-early signoff/plumbago_eco.toml --early build/plumbago_eco/7_final.def --out build/signoff/ci-plumbago_eco-early
signoff_step lane_fast-early signoff/lane_fast.toml --early build/lane_fast/4_place.def --out build/signoff/ci-lane_fast-early
signoff_step plumbago_fast-early signoff/plumbago_fast.toml --early build/plumbago_fast/4_place.def --out build/signoff/ci-plumbago_fast-early

wait "$function_job"
for name in lane-function plumbago-function plumbago_fast-function; do
  echo "== $name"
  if [ "$(cat "$out/$name.rc")" = 0 ] && tail -n 1 "$out/$name.log" | grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)"; then
    passed=$((passed + 1))
    echo "   pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL"
  fi
  tail -n 15 "$out/$name.log" | sed 's/^/   | /'
done

echo
[ ${#failures[@]} -gt 0 ] && echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
