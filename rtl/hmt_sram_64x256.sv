// Wrapper of one fakeram7_64x256 macro that keeps it idle during scan shift.
module hmt_sram_64x256 (
  input  logic clk,
  input  logic scan_en,
  input  logic enable,
  input  logic write,
  input  logic [5:0] address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // MACRO
  fakeram7_64x256 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(enable & ~scan_en)
  );

endmodule
