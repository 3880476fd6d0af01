#!/usr/bin/env bash
# Whole sign-off from a clean build: every stage to GDS, then the sign-off command, the hand-off
# views and the project's own checks side by side, each run whatever the others give, with a
# closing count.
set -u
cd "$(dirname "$0")/.."
out=build/signoff
mkdir -p $out
rm -f $out/*.result $out/*.summary

step() {
  local name=$1
  shift
  local start=$SECONDS
  {
    echo "=== $name: $*"
    if "$@" > "$out/$name.log" 2>&1; then
      echo "pass $name ($((SECONDS - start)) s)"
      echo pass > "$out/$name.result"
    else
      echo "FAIL $name ($((SECONDS - start)) s, $out/$name.log)"
      echo fail > "$out/$name.result"
    fi
    tail -n 40 "$out/$name.log"
  } > "$out/$name.summary"
}

# LAYOUT
step flow make final
cat $out/flow.summary

# SIGN-OFF COMMAND, VIEWS AND OWN CHECKS
# They only read the final database and the stage reports, so they run in three lanes at once:
# the command on eight cores, the idle power netlist build and the RC correlation on four, and the
# other checks and the views on three.
steps=(command power correlation floorplan slvt gating utilization insertion margins scan xcheck views view_check)
final=build/flow/final/hmt_final.odb
power_lane() {
  step power make own-power STAGE=$final OWN_THREADS=4
  step correlation make rc-correlation OWN_THREADS=4
}
check_lane() {
  step floorplan make check CHECK_ODB=$final
  step slvt make own-slvt STAGE=$final OWN_THREADS=3
  step gating make own-gating STAGE=$final OWN_THREADS=3
  step utilization make own-utilization STAGE=$final OWN_THREADS=3
  step insertion make own-insertion STAGE=$final OWN_THREADS=3
  step margins make own-margins
  step scan make scan-sim NETLIST=build/flow/final/hmt_final.v SCAN_THREADS=3
  step xcheck bash tests/xcheck/run_xcheck.sh
  step views make views THREADS=3
  step view_check make own-views OWN_THREADS=3
}
step command signoff run signoff/hmt.toml -j 8 --out $out/hmt &
power_lane &
check_lane &
wait

# COUNT
passed=0
failed=0
if [ "$(cat $out/flow.result)" = pass ]; then
  passed=1
else
  failed=1
fi
for name in "${steps[@]}"; do
  cat "$out/$name.summary" 2>/dev/null || echo "FAIL $name (no summary)"
  if [ "$(cat "$out/$name.result" 2>/dev/null)" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
