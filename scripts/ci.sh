#!/usr/bin/env bash
# Continuous integration steps, each counted as passed or failed
set -uo pipefail
cd "$(dirname "$0")/.."

# Step names given as arguments pick the steps to run
selected=" $* "
passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  if [ "$selected" != "  " ] && [[ "$selected" != *" $name "* ]]; then
    return
  fi
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: passed, $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "--- $name: FAILED, $((SECONDS - start)) s"
  fi
}

# Long steps that share nothing with the flow run beside it, each with its
# own log, and count when they are collected at the end
pending_names=()
pending_pids=()
background() {
  local name="$1"
  shift
  if [ "$selected" != "  " ] && [[ "$selected" != *" $name "* ]]; then
    return
  fi
  mkdir -p "$work"
  echo "=== $name (in the background)"
  ( start=$SECONDS; "$@" > "$work/$name.log" 2>&1; code=$?; echo "$((SECONDS - start))" > "$work/$name.seconds"; exit $code ) &
  pending_names+=("$name")
  pending_pids+=("$!")
}

collect() {
  local index
  for index in "${!pending_names[@]}"; do
    local name=${pending_names[$index]}
    echo "=== $name"
    if wait "${pending_pids[$index]}"; then
      passed=$((passed + 1))
      tail -n 30 "$work/$name.log"
      echo "--- $name: passed, $(cat "$work/$name.seconds") s"
    else
      failed=$((failed + 1))
      failures="$failures $name"
      tail -n 60 "$work/$name.log"
      echo "--- $name: FAILED, $(cat "$work/$name.seconds" 2>/dev/null || echo '?') s"
    fi
  done
}

config=signoff/bullace_acq.toml
work=${CI_WORK:-build/ci}
logs=build/flow/logs/sky130hd/bullace_acq/base
results=build/flow/results/sky130hd/bullace_acq/base

step model-self-test python3 model/test_model.py
step reset-split make reset-split
step reset-split-spoiled make reset-split-cases
step slack-check-spoiled bash -c '! python3 scripts/check_slack.py tests/cases/check_slack --pending /dev/null'
step route-check-spoiled bash -c '! python3 scripts/check_slack.py tests/cases/check_slack_route --pending /dev/null'
background signoff-function signoff run $config --only lock,design,bench,mutants,coverage --out $work/function
step synthesis make synth
step equivalence make equivalence
step layout make route
step equivalence-routed make equivalence-routed
step slack python3 scripts/check_slack.py $logs
step floorplan-check make check
step floorplan-check-spoiled make check-cases
step signoff-early signoff run $config --early $results/6_final.def --out $work/early
background signoff-layout signoff run $config --only placement,macros,grid,routing --out $work/layout

# The twelve-lane derivative on the updated kit: synthesis, its proof, the
# banned-cell check on the netlist and the bench. Its layout and whole
# sign-off are left to make signoff.
l12_config=signoff/bullace_acq_l12.toml
step l12-synthesis make l12-synth
step l12-equivalence make l12-equivalence
step l12-banned make l12-banned
step l12-banned-spoiled make l12-banned-cases
background l12-function signoff run $l12_config --only lock,design,bench --out $work/l12_function

collect

echo
echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
