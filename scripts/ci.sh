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

# FUNCTION
step bench signoff run signoff/hmt.toml --only lock,design,bench --out build/ci/bench
step xcheck bash tests/xcheck/run_xcheck.sh

# FLOW THROUGH PLACEMENT
step place make place
step floorplan make check
step early signoff run signoff/hmt.toml --early build/flow/place/hmt_place.odb --out build/ci/early

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
