#!/usr/bin/env bash
set -u
out=$1
cd "$(dirname "$0")/../.."
mkdir -p "$out"
run=scripts/own/openroad_args.sh
cases=tests/cases/own
missed=0

# BAD INPUTS
if ! $run $cases/make_bad.tcl "$out" > "$out/make_bad.log" 2>&1 || [ ! -s "$out/bad_design.odb" ]; then
  echo "FAIL the bad inputs could not be built, see $out/make_bad.log"
  exit 1
fi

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

database=$out/bad_design.odb
expect_fail slvt 'SLVT is 31.37%' $run scripts/own/slvt_share.tcl "$database"
expect_fail gating '14.29% of flops' $run scripts/own/clock_gating.tcl "$database"
expect_fail utilization 'above the routability bar' $run scripts/own/utilization.tcl "$database"
expect_fail insertion 'clk reaches a sink' $run scripts/own/clock_insertion.tcl "$database" $cases/bad_design.sdc
expect_fail power 'idle power is 100.00%' $run scripts/own/idle_power.tcl "$database" \
  "$out/bad_idle.vcd" bench/dut "$out/bad_full.vcd" bench/dut $cases/bad_design.sdc

# Stage reports with one fault each
margins=$cases/margins
expect_fail margins 'cts worst setup slack -400.00 ps misses' tclsh scripts/own/stage_margins.tcl $margins/missed
expect_fail margins_line 'grt report .* has no worst slack max line' tclsh scripts/own/stage_margins.tcl $margins/no_line
expect_fail margins_value 'place report .* has an unreadable line' tclsh scripts/own/stage_margins.tcl $margins/unreadable

# Platform copy with kit dont-use patterns dropped and the layer ranges widened
setup=$cases/setup_bad
expect_fail setup 'DONT_USE_CELLS in .* misses the kit.s dont-use pattern SDF' tclsh scripts/own/check_setup.tcl $setup
expect_fail setup_stage_list 'dont_use_cells in .* misses the kit.s dont-use pattern' tclsh scripts/own/check_setup.tcl $setup
expect_fail setup_layers 'MAX_ROUTING_LAYER M8 lies above the kit.s M7' tclsh scripts/own/check_setup.tcl $setup

# MISSING INPUTS
missing=$out/missing.odb
expect_fail slvt_missing 'no database' $run scripts/own/slvt_share.tcl "$missing"
expect_fail gating_missing 'no database' $run scripts/own/clock_gating.tcl "$missing"
expect_fail utilization_missing 'no database' $run scripts/own/utilization.tcl "$missing"
expect_fail insertion_missing 'no database' $run scripts/own/clock_insertion.tcl "$missing"
expect_fail power_missing 'no file' $run scripts/own/idle_power.tcl "$database" \
  "$out/missing.vcd" bench/dut "$out/bad_full.vcd" bench/dut $cases/bad_design.sdc
expect_fail margins_missing 'place has no report' tclsh scripts/own/stage_margins.tcl "$out/missing"
expect_fail setup_missing 'no file' tclsh scripts/own/check_setup.tcl "$out/missing_platform"

# A scope that matches nothing leaves every pin without activity
expect_fail power_scope 'take their activity' $run scripts/own/idle_power.tcl "$database" \
  "$out/bad_idle.vcd" bench/other "$out/bad_full.vcd" bench/other $cases/bad_design.sdc

if [ $missed -ne 0 ]; then
  echo "own self-test: $missed checks did not fail"
  exit 1
fi
echo "own self-test: every check failed on its bad input"
