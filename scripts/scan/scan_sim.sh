#!/usr/bin/env bash
set -euo pipefail
trap 'echo "scan_sim: stopped at line $LINENO"; echo "SCAN FAIL"' ERR

netlist=$1
work=$2
threads=${SCAN_THREADS:-3}
clocks=clk,clk,clk,clk,clk,clk,clk,clk,clk,clk,clk,clk,clk,clk,clk,pclk
here=$(dirname "$0")

if [ ! -f "$netlist" ]; then
  echo "scan_sim: no netlist at $netlist"
  echo "SCAN FAIL"
  exit 1
fi
mkdir -p "$work"

# CELL MODELS
python3 "$here/cell_models.py" "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$work/asap7_cells.sv"

# CHAINS FROM THE NETLIST
python3 "$here/trace_chains.py" "$netlist" --cells "$work/asap7_cells.sv" --macros rtl/macros \
  --clocks "$clocks" --out "$work"

# BUILD
start=$(date +%s)
verilator --binary --timing --top-module scan_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j "$threads" --build-jobs "$threads" -Mdir "$work/obj" -I"$work" \
  "$here/scan_tb.sv" "$work/asap7_cells.sv" rtl/macros/*.sv "$netlist" > "$work/build.log" 2>&1 \
  || { tail -n 20 "$work/build.log"; false; }
built=$(date +%s)
echo "scan_sim: built in $((built - start)) s"

# SHIFT
"$work/obj/Vscan_tb" | tee "$work/scan.log"
echo "scan_sim: simulated in $(($(date +%s) - built)) s"
if ! grep -qx "SCAN PASS" "$work/scan.log" || grep -q "SCAN FAIL" "$work/scan.log"; then
  echo "SCAN FAIL"
  exit 1
fi
