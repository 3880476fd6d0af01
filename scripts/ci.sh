#!/usr/bin/env bash
# Landing checks, each run whatever the last one gave, with a closing count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "pass $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (build/ci/$name.log)"
    failed=$((failed + 1))
  fi
  tail -n 25 "build/ci/$name.log"
}

# Waits for a check started in the background and prints its log
finish() {
  local pid=$1
  local log=$2
  local status=0
  wait "$pid" || status=$?
  cat "$log"
  return "$status"
}

# FUNCTION
# The bench, coverage and mutants take about ten minutes on four threads, so they run beside
# the flow, which leaves most of its threads idle in synthesis and the power grid.
signoff run signoff/hmt.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/function \
  > build/ci/function-run.log 2>&1 &
function_pid=$!
step xcheck bash tests/xcheck/run_xcheck.sh

# FLOW THROUGH PLACEMENT
step place make place
step floorplan make check
step floorplan-selftest make check-selftest
step early signoff run signoff/hmt.toml --early build/flow/place/hmt_place.odb --out build/ci/early
step function finish "$function_pid" build/ci/function-run.log

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
