// Forwarding table of four banks with two ways each and its sweep after reset.
module hmt_ftable
  import hmt_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // BANK PORTS
  input  logic [FT_BANKS-1:0] bank_enable,
  input  logic [FT_BANKS-1:0] bank_write,
  input  logic [FT_BANKS-1:0][FT_WAYS-1:0] bank_way_mask,
  input  logic [FT_BANKS-1:0][FT_SET_W-1:0] bank_set,
  input  logic [ENTRY_W-1:0] bank_write_data,

  // RESULTS
  output logic [FT_BANKS-1:0][ENTRY_W-1:0] bank_read0,
  output logic [FT_BANKS-1:0][ENTRY_W-1:0] bank_read1,

  output logic sweep_done
);

  // SWEEP
  logic [FT_SET_W-1:0] sweep_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_row <= '0;
      sweep_done <= 1'b0;
    end else if (~sweep_done) begin
      sweep_row <= sweep_row + 1'b1;
      sweep_done <= (sweep_row == FT_SET_W'(FT_SWEEP_ROWS - 1));
    end
  end

  // BANKS
  for (genvar b = 0; b < FT_BANKS; b++) begin : g_bank
    logic [FT_WAYS-1:0][ENTRY_W-1:0] way_read;

    for (genvar w = 0; w < FT_WAYS; w++) begin : g_way
      logic way_enable;
      logic way_write;

      assign way_enable = ~sweep_done | (bank_enable[b] & (~bank_write[b] | bank_way_mask[b][w]));
      assign way_write = ~sweep_done | (bank_enable[b] & bank_write[b] & bank_way_mask[b][w]);

      hmt_sram_128x64 u_sram (
        .clk(clk),
        .scan_en(scan_en),
        .enable(way_enable),
        .write(way_write),
        .address(sweep_done ? bank_set[b] : sweep_row),
        .write_data(sweep_done ? bank_write_data : '0),
        .read_data(way_read[w])
      );
    end

    assign bank_read0[b] = way_read[0];
    assign bank_read1[b] = way_read[1];
  end

endmodule
