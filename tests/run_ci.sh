#!/usr/bin/env bash
# Landing checks: sign-off's function groups, the partition through global placement,
# early sign-off of both levels, the floorplan checker and the model's unit tests.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="build/ci/${name}.log"
  mkdir -p build/ci
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log"
  fi
}

# A sign-off verdict line must be PASS, OPEN or PARTIAL; anything else fails the step.
verdict() {
  local out=$1
  shift
  signoff run "$@" --out "$out" 2>&1 | tee "$out.log"
  tail -n 1 "$out.log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

step lock signoff lock
step function_top verdict build/ci/signoff_top_function signoff/group_switch.toml --only ${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}
step function_pair verdict build/ci/signoff_pair_function signoff/port_pair.toml --only lock,design,coverage
step model_tests python3 -m pytest -q model
step flow_partition make ci-flow
step early_pair verdict build/ci/signoff_pair_early signoff/port_pair.toml --early build/port_pair/3_place.odb
step early_top verdict build/ci/signoff_top_early signoff/group_switch.toml --early build/group_switch/1_synth.v
step floorplan_check make check-floorplan
step floorplan_check_bad make check-floorplan-bad
step reset_xcheck make check-reset
step own_checks_bad make check-misc-bad
step flat_checks_bad make check-flat-bad
step abstract_check_bad make check-abstract-bad
step lib_tables make check-lib-tables

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
