#!/usr/bin/env bash
set -u
out=$1
cd "$(dirname "$0")/../.."
mkdir -p "$out"
run=scripts/own/openroad_args.sh
cases=tests/cases/own
missed=0

# Each case expects a non-zero exit and a FAIL line with the given text
expect_fail() {
  local name=$1 text=$2
  shift 2
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL.*$text" "$out/$name.log"; then
    echo "pass $name: $(grep -m 1 '^FAIL' "$out/$name.log")"
  else
    echo "FAIL $name: exit $status, no FAIL line with '$text' (see $out/$name.log)"
    missed=$((missed + 1))
  fi
}

# DAMAGED VIEWS
# Copies of the run's views, one with a LEF pin moved east onto M4 and one with a Liberty setup
# arc 50 ps late. They are checked against the run's final database at the slow corner.
views=${FLOW:-build/flow}/views
final=${FLOW:-build/flow}/final
if tclsh $cases/damage_views.tcl "$views" "$out/views" > "$out/damage_views.log" 2>&1; then
  expect_fail views_lef 'mesh_in0_valid is on M4 at the east edge' env CORNERS=slow $run scripts/own/check_views.tcl \
    "$out/views/lef" "$final/hmt_final.odb" "$final/hmt_final.spef"
  expect_fail views_model 'drain_in_data.100. setup_rising rise is' env CORNERS=slow $run scripts/own/check_views.tcl \
    "$out/views/model" "$final/hmt_final.odb" "$final/hmt_final.spef"
else
  echo "FAIL the damaged views could not be made from $views, see $out/damage_views.log"
  missed=$((missed + 1))
fi
expect_fail views_missing 'no file' env CORNERS=slow $run scripts/own/check_views.tcl \
  "$out/missing_views" "$final/hmt_final.odb" "$final/hmt_final.spef"

if [ $missed -ne 0 ]; then
  echo "view self-test: $missed checks did not fail"
  exit 1
fi
echo "view self-test: every check failed on its bad input"
