// Wrapper of one fakeram7_128x64 macro that keeps it idle during scan shift.
module hmt_sram_128x64 (
  input  logic clk,
  input  logic scan_en,
  input  logic enable,
  input  logic write,
  input  logic [6:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // MACRO
  fakeram7_128x64 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(enable & ~scan_en)
  );

endmodule
