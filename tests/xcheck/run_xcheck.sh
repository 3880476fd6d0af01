#!/bin/bash
# Four-state reset check of hmt under Icarus, then the same check on a planted unknown output.
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$ROOT/build/tb/xcheck
CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH=$ROOT/tests/xcheck/hmt_xcheck_tb.sv
mkdir -p "$OUT/planted"

for tool in iverilog vvp jq; do
  command -v $tool > /dev/null || { echo "xcheck: FAIL, $tool is not installed"; exit 1; }
done
[ -f "$CELLS" ] || { echo "xcheck: FAIL, no cell models at $CELLS"; exit 1; }

# The kit ships sequential models for RVT only. The LVT cells have the same function, so a
# run-time copy with the LVT names serves the LVT clock gate of the wrapper.
LVT_CELLS=$OUT/asap7sc7p5t_SEQ_LVT_TT.v
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$CELLS" > "$LVT_CELLS"

RTL=$(cd "$ROOT" && jq -r '.files[]' design.json | sed "s|^|$ROOT/|")
MACROS=$(ls "$ROOT"/rtl/macros/*.sv)

# Builds and runs one design, and prints the verdict line of its simulation.
simulate() {
  local name=$1
  shift
  if ! iverilog -g2012 -o "$OUT/$name.vvp" -s hmt_xcheck_tb "$@" $MACROS -l "$CELLS" -l "$LVT_CELLS" "$BENCH" \
       > "$OUT/$name.build.log" 2>&1; then
    echo "BUILD FAILED, see $OUT/$name.build.log"
    return
  fi
  timeout 300 vvp -n "$OUT/$name.vvp" > "$OUT/$name.log" 2>&1
  grep -E "^XCHECK (PASS|FAIL)" "$OUT/$name.log" | tail -1
}

# DESIGN AS IT STANDS
clean=$(simulate clean $RTL)
echo "xcheck design: ${clean:-no verdict, see $OUT/clean.log}"

# PLANTED UNKNOWN
# The copy renames the top and wraps it, so that drain_in_credit comes from a register with no reset.
sed -E 's/^module hmt([ #(]|$)/module hmt_core\1/' "$ROOT/rtl/hmt.sv" > "$OUT/planted/hmt_core.sv"
DECLARATIONS="input logic clk
input logic rst_n
input logic pclk
input logic preset_n"
for lane in 0 1 2 3; do
  DECLARATIONS="$DECLARATIONS
input logic mesh_in${lane}_valid
input logic [1:0] mesh_in${lane}_vc
input logic [95:0] mesh_in${lane}_hdr
output logic [2:0] mesh_in${lane}_credit
output logic mesh_out${lane}_valid
output logic [1:0] mesh_out${lane}_vc
output logic [95:0] mesh_out${lane}_hdr
input logic [1:0] mesh_out${lane}_credit"
done
DECLARATIONS="$DECLARATIONS
input logic drain_in_valid
input logic [5:0] drain_in_tag
input logic [255:0] drain_in_data
output logic drain_in_credit
output logic drain_out_valid
output logic [5:0] drain_out_tag
output logic [255:0] drain_out_data
input logic drain_out_credit
input logic apb_psel
input logic apb_penable
input logic apb_pwrite
input logic [11:0] apb_paddr
input logic [31:0] apb_pwdata
output logic [31:0] apb_prdata
output logic apb_pready
output logic apb_pslverr
input logic scan_en
input logic [15:0] scan_in
output logic [15:0] scan_out"
{
  echo "// Planted fault for the four-state check: drain_in_credit from a register that is never reset."
  echo "module hmt ("
  echo "$DECLARATIONS" | sed 's/^/  /; $!s/$/,/'
  echo ");"
  echo "  logic drain_in_credit_stale;"
  echo "  wire drain_in_credit_core;"
  echo "  always_ff @(posedge clk)"
  echo "    drain_in_credit_stale <= drain_in_credit_stale;"
  echo "  assign drain_in_credit = drain_in_credit_stale;"
  echo "  hmt_core core ("
  echo "$DECLARATIONS" | awk '{print $NF}' | sed -E 's/^(.*)$/    .\1(\1)/; s/\.drain_in_credit\(drain_in_credit\)/.drain_in_credit(drain_in_credit_core)/; $!s/$/,/'
  echo "  );"
  echo "endmodule"
} > "$OUT/planted/hmt_planted.sv"
PLANTED_RTL=$(echo "$RTL" | grep -v '/rtl/hmt\.sv$')
planted=$(simulate planted $PLANTED_RTL "$OUT/planted/hmt_core.sv" "$OUT/planted/hmt_planted.sv")
echo "xcheck planted unknown on drain_in_credit: ${planted:-no verdict, see $OUT/planted.log}"

case "$planted" in
  "XCHECK FAIL"*) echo "xcheck: the check fails on the planted unknown, as it must" ;;
  "BUILD FAILED"*) echo "xcheck: FAIL, the check could not run"; exit 1 ;;
  *) echo "xcheck: FAIL, the check did not catch the planted unknown"; exit 1 ;;
esac
case "$clean" in
  "XCHECK PASS"*) echo "xcheck: PASS"; exit 0 ;;
  *) echo "xcheck: FAIL, the design has unknown control outputs after reset"; exit 1 ;;
esac
