#!/usr/bin/env bash
# Whole sign-off from a clean build: every stage to GDS, the sign-off command in both modes,
# then the project's own checks, each run whatever the last one gave, with a closing count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "build/signoff/$name.log" 2>&1; then
    echo "pass $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($((SECONDS - start)) s, build/signoff/$name.log)"
    failed=$((failed + 1))
  fi
  tail -n 40 "build/signoff/$name.log"
}

# LAYOUT AND HAND-OFF VIEWS
step flow make final
step views make views

# SIGN-OFF COMMAND
step command signoff run signoff/hmt.toml --out build/signoff/hmt

# OWN CHECKS
step floorplan make check CHECK_ODB=build/flow/final/hmt_final.odb
step slvt make own-slvt STAGE=build/flow/final/hmt_final.odb
step gating make own-gating STAGE=build/flow/final/hmt_final.odb
step utilization make own-utilization STAGE=build/flow/final/hmt_final.odb
step insertion make own-insertion STAGE=build/flow/final/hmt_final.odb
step power make own-power STAGE=build/flow/final/hmt_final.odb
step margins make own-margins
step correlation make rc-correlation
step scan make scan-sim NETLIST=build/flow/final/hmt_final.v
step xcheck bash tests/xcheck/run_xcheck.sh

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
