// Bank crossbar between the lanes, the sequencer and the four forwarding-table banks.
module hmt_xbar
  import hmt_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // LANE REQUESTS
  input  logic [LANES-1:0] lookup_request,
  input  logic [LANES-1:0][1:0] lookup_bank,
  input  logic [LANES-1:0][FT_SET_W-1:0] lookup_set,
  output logic [LANES-1:0] lookup_grant,

  // LANE RESULTS
  output logic [LANES-1:0][ENTRY_W-1:0] lookup_way0,
  output logic [LANES-1:0][ENTRY_W-1:0] lookup_way1,

  // SEQUENCER PORT
  input  logic sq_req,
  input  logic [1:0] sq_bank,
  input  logic [FT_SET_W-1:0] sq_set,
  input  logic sq_write,
  input  logic [FT_WAYS-1:0] sq_way_mask,
  input  logic [ENTRY_W-1:0] sq_wdata,
  output logic sq_rvalid,
  output logic [ENTRY_W-1:0] sq_rdata0,
  output logic [ENTRY_W-1:0] sq_rdata1,

  // BANK PORTS
  output logic [FT_BANKS-1:0] bank_enable,
  output logic [FT_BANKS-1:0] bank_write,
  output logic [FT_BANKS-1:0][FT_WAYS-1:0] bank_way_mask,
  output logic [FT_BANKS-1:0][FT_SET_W-1:0] bank_set,
  output logic [ENTRY_W-1:0] bank_write_data,
  input  logic [FT_BANKS-1:0][ENTRY_W-1:0] bank_read0,
  input  logic [FT_BANKS-1:0][ENTRY_W-1:0] bank_read1
);

  // SAME SET PAIRS
  logic [LANES-1:0][LANES-1:0] same_set;

  for (genvar n = 0; n < LANES; n++) begin : g_same_set
    for (genvar m = 0; m < LANES; m++) begin : g_other
      assign same_set[n][m] = (lookup_set[n] == lookup_set[m]);
    end
  end

  // ARBITRATION
  // The sequencer takes its bank whenever it asks, and the lanes share each bank round robin.
  // Lanes that ask for the winner's set in the same cycle share its read.
  logic [FT_BANKS-1:0] sequencer_select;
  logic [FT_BANKS-1:0][LANES-1:0] bank_requests;
  logic [FT_BANKS-1:0][LANES-1:0] bank_winners;
  logic [FT_BANKS-1:0][LANES-1:0] bank_grants;

  for (genvar b = 0; b < FT_BANKS; b++) begin : g_arbiter
    logic [LANES-1:0] requests;
    logic [LANES-1:0] priority_mask;
    logic [LANES-1:0] masked;
    logic [LANES-1:0] candidates;
    logic [LANES-1:0] grant;
    logic [LANES-1:0] share;

    assign sequencer_select[b] = sq_req & (sq_bank == 2'(b));

    for (genvar n = 0; n < LANES; n++) begin : g_lane
      assign requests[n] = lookup_request[n] & (lookup_bank[n] == 2'(b)) & ~sequencer_select[b];
    end

    // Priority masks hold the lanes after the last one granted
    assign masked = requests & priority_mask;
    assign candidates = (masked != '0) ? masked : requests;

    always_comb begin
      logic found;
      grant = '0;
      found = 1'b0;
      for (int n = 0; n < LANES; n++) begin
        if (candidates[n] && !found) begin
          grant[n] = 1'b1;
          found = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        priority_mask <= '0;
      end else if (grant != '0) begin
        for (int n = 0; n < LANES; n++) begin
          priority_mask[n] <= (grant & LANES'((1 << n) - 1)) != '0;
        end
      end
    end

    for (genvar n = 0; n < LANES; n++) begin : g_share
      assign share[n] = requests[n] & (|(grant & same_set[n]));
    end

    assign bank_requests[b] = requests;
    assign bank_winners[b] = grant;
    assign bank_grants[b] = grant | share;
  end

  always_comb begin
    lookup_grant = '0;
    for (int b = 0; b < FT_BANKS; b++) begin
      lookup_grant = lookup_grant | bank_grants[b];
    end
  end

  // BANK REQUEST REGISTERS
  logic [FT_BANKS-1:0] l2_lookup;
  logic [FT_BANKS-1:0] l2_sequencer;
  logic [FT_BANKS-1:0][LANES-1:0] l2_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_lookup <= '0;
      l2_sequencer <= '0;
    end else begin
      for (int b = 0; b < FT_BANKS; b++) begin
        l2_lookup[b] <= (bank_grants[b] != '0);
        l2_sequencer[b] <= sequencer_select[b];
      end
    end
  end

  for (genvar b = 0; b < FT_BANKS; b++) begin : g_bank_request
    logic request_clk;
    logic [FT_SET_W-1:0] granted_set;

    hmt_clock_gate u_request_gate (
      .clk(clk),
      .enable((bank_requests[b] != '0) | sequencer_select[b]),
      .scan_en(scan_en),
      .gated_clk(request_clk)
    );

    always_comb begin
      granted_set = '0;
      for (int n = 0; n < LANES; n++) begin
        if (bank_winners[b][n]) begin
          granted_set = granted_set | lookup_set[n];
        end
      end
    end

    logic [FT_SET_W-1:0] request_set;
    logic request_write;
    logic [FT_WAYS-1:0] request_way_mask;
    logic [LANES-1:0] request_lane;

    always_ff @(posedge request_clk) begin
      request_set <= sequencer_select[b] ? sq_set : granted_set;
      request_write <= sequencer_select[b] & sq_write;
      request_way_mask <= sequencer_select[b] ? sq_way_mask : {FT_WAYS{1'b1}};
      request_lane <= bank_grants[b];
    end

    assign bank_set[b] = request_set;
    assign bank_write[b] = request_write;
    assign bank_way_mask[b] = request_way_mask;
    assign l2_lane[b] = request_lane;
  end

  assign bank_enable = l2_lookup | l2_sequencer;

  // SEQUENCER WRITE DATA
  logic write_data_clk;

  hmt_clock_gate u_write_data_gate (
    .clk(clk),
    .enable(sq_req & sq_write),
    .scan_en(scan_en),
    .gated_clk(write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    bank_write_data <= sq_wdata;
  end

  // L3 REGISTERS
  logic [FT_BANKS-1:0][LANES-1:0] l3_lane;
  logic [FT_BANKS-1:0] l3_sequencer_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      l3_lane <= '0;
      l3_sequencer_read <= '0;
    end else begin
      for (int b = 0; b < FT_BANKS; b++) begin
        l3_lane[b] <= l2_lookup[b] ? l2_lane[b] : '0;
        l3_sequencer_read[b] <= l2_sequencer[b] & ~bank_write[b];
      end
    end
  end

  // RESULT RETURN
  // Both ways go back to the lane, which compares its own tag, so that lanes sharing a read
  // can look up different pages of the set.
  for (genvar n = 0; n < LANES; n++) begin : g_return
    logic [FT_BANKS-1:0] select;

    for (genvar b = 0; b < FT_BANKS; b++) begin : g_bank
      assign select[b] = l3_lane[b][n];
    end

    always_comb begin
      lookup_way0[n] = '0;
      lookup_way1[n] = '0;
      for (int b = 0; b < FT_BANKS; b++) begin
        if (select[b]) begin
          lookup_way0[n] = lookup_way0[n] | bank_read0[b];
          lookup_way1[n] = lookup_way1[n] | bank_read1[b];
        end
      end
    end
  end

  always_comb begin
    sq_rvalid = |l3_sequencer_read;
    sq_rdata0 = '0;
    sq_rdata1 = '0;
    for (int b = 0; b < FT_BANKS; b++) begin
      if (l3_sequencer_read[b]) begin
        sq_rdata0 = sq_rdata0 | bank_read0[b];
        sq_rdata1 = sq_rdata1 | bank_read1[b];
      end
    end
  end

endmodule
