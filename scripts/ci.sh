#!/usr/bin/env bash
# Continuous integration steps, each counted as passed or failed
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: passed"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "--- $name: FAILED"
  fi
}

config=signoff/bullace_acq.toml
logs=build/flow/logs/sky130hd/bullace_acq/base
results=build/flow/results/sky130hd/bullace_acq/base

step model-self-test python3 model/test_model.py
step slack-check-spoiled bash -c '! python3 scripts/check_slack.py tests/cases/check_slack --pending /dev/null'
step route-check-spoiled bash -c '! python3 scripts/check_slack.py tests/cases/check_slack_route --pending /dev/null'
step signoff-function signoff run $config --only lock,design,bench,mutants,coverage --out build/ci/function
step synthesis make synth
step equivalence make equivalence
step layout make route
step slack python3 scripts/check_slack.py $logs
step floorplan-check make check
step floorplan-check-spoiled make check-cases
step signoff-early signoff run $config --early $results/6_final.def --out build/ci/early

echo
echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
