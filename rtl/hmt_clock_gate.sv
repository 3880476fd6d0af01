// Wrapper of one integrated clock gate cell, forced open during scan shift.
module hmt_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The flow sizes each gate by its load and splits leaf gates by placement cluster
  ICGx2_ASAP7_75t_L u_cell (
    .GCLK(gated_clk),
    .ENA(enable),
    .SE(scan_en),
    .CLK(clk)
  );

endmodule
