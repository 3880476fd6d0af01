#!/usr/bin/env bash
set -uo pipefail

netlist=$1
work=$2
chain=$3
shift 3
scripts=scripts/scan
failed=0

if [ ! -f "$netlist" ]; then
  echo "scan selftest: no netlist at $netlist"
  echo "SCAN SELFTEST FAIL"
  exit 1
fi

# CHAIN ORDER OF THE INTACT NETLIST
mkdir -p "$work/intact"
if ! python3 $scripts/cell_models.py "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$work/intact/asap7_cells.sv" \
  || ! python3 $scripts/trace_chains.py "$netlist" --cells "$work/intact/asap7_cells.sv" --macros rtl/macros \
       --clocks clk,clk,clk,clk,clk,clk,clk,clk,clk,clk,clk,clk,clk,clk,clk,pclk --out "$work/intact" > "$work/intact/trace.log"; then
  cat "$work/intact/trace.log"
  echo "SCAN SELFTEST FAIL"
  exit 1
fi

# ONE BROKEN COPY PER FAULT
# A copy passes the self-test only when the simulation fails on it for the
# fault's own reason and, once it runs, passes every other chain.
for fault in "$@"; do
  case=$work/$fault
  rm -rf "$case"
  mkdir -p "$case"
  if ! python3 tests/cases/scan/break_netlist.py "$netlist" "$work/intact/chains.txt" "$case/hmt_broken.v" \
       --fault "$fault" --chain "$chain" > "$case/break.log"; then
    cat "$case/break.log"
    echo "selftest $fault: the broken netlist was not made"
    failed=1
    continue
  fi
  expect=$(sed -n 's/^expect //p' "$case/break.log")
  bash $scripts/scan_sim.sh "$case/hmt_broken.v" "$case/sim" > "$case/sim.log" 2>&1
  status=$?
  passes=$(grep -c "^chain .* PASS$" "$case/sim.log")
  runs=$(grep -c "^chain .*  \(PASS\|FAIL\)" "$case/sim.log")
  if [ "$status" -ne 0 ] && [ "$(tail -n 1 "$case/sim.log")" = "SCAN FAIL" ] && grep -Eq "$expect" "$case/sim.log" \
     && { [ "$runs" -eq 0 ] || [ "$passes" -eq 15 ]; }; then
    echo "selftest $fault: failed as expected, $(grep -E "$expect" "$case/sim.log" | head -n 1)"
  else
    echo "selftest $fault: UNEXPECTED, exit $status, $passes chains passed, expected a line matching $expect"
    tail -n 20 "$case/sim.log"
    failed=1
  fi
  rm -f "$case/hmt_broken.v"
done

if [ "$failed" -ne 0 ]; then
  echo "SCAN SELFTEST FAIL"
  exit 1
fi
echo "SCAN SELFTEST PASS"
