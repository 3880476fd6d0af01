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
  input  logic [LANES-1:0][FT_TAG_W-1:0] lookup_tag,
  output logic [LANES-1:0] lookup_grant,

  // LANE RESULTS
  output logic [LANES-1:0] lookup_hit,
  output logic [LANES-1:0] lookup_phase,
  output logic [LANES-1:0][TILE_W-1:0] lookup_old_home,
  output logic [LANES-1:0][TILE_W-1:0] lookup_new_home,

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
  output logic [FT_BANKS-1:0][FT_TAG_W-1:0] bank_tag,
  input  logic [FT_BANKS-1:0] bank_hit,
  input  logic [FT_BANKS-1:0] bank_phase,
  input  logic [FT_BANKS-1:0][TILE_W-1:0] bank_old_home,
  input  logic [FT_BANKS-1:0][TILE_W-1:0] bank_new_home,
  input  logic [FT_BANKS-1:0][ENTRY_W-1:0] bank_read0,
  input  logic [FT_BANKS-1:0][ENTRY_W-1:0] bank_read1
);

  // ARBITRATION
  // The sequencer takes its bank whenever it asks, and the lanes share each bank round robin.
  logic [FT_BANKS-1:0] sequencer_select;
  logic [FT_BANKS-1:0][LANES-1:0] bank_requests;
  logic [FT_BANKS-1:0][LANES-1:0] bank_grants;

  for (genvar b = 0; b < FT_BANKS; b++) begin : g_arbiter
    logic [LANES-1:0] requests;
    logic [LANES-1:0] priority_mask;
    logic [LANES-1:0] masked;
    logic [LANES-1:0] candidates;
    logic [LANES-1:0] grant;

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

    assign bank_requests[b] = requests;
    assign bank_grants[b] = grant;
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
  logic [FT_BANKS-1:0][FT_TAG_W-1:0] l2_tag;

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
    logic [FT_TAG_W-1:0] granted_tag;

    hmt_clock_gate u_request_gate (
      .clk(clk),
      .enable((bank_requests[b] != '0) | sequencer_select[b]),
      .scan_en(scan_en),
      .gated_clk(request_clk)
    );

    always_comb begin
      granted_set = '0;
      granted_tag = '0;
      for (int n = 0; n < LANES; n++) begin
        if (bank_grants[b][n]) begin
          granted_set = granted_set | lookup_set[n];
          granted_tag = granted_tag | lookup_tag[n];
        end
      end
    end

    logic [FT_SET_W-1:0] request_set;
    logic request_write;
    logic [FT_WAYS-1:0] request_way_mask;
    logic [LANES-1:0] request_lane;
    logic [FT_TAG_W-1:0] request_tag;

    always_ff @(posedge request_clk) begin
      request_set <= sequencer_select[b] ? sq_set : granted_set;
      request_write <= sequencer_select[b] & sq_write;
      request_way_mask <= sequencer_select[b] ? sq_way_mask : {FT_WAYS{1'b1}};
      request_lane <= bank_grants[b];
      request_tag <= granted_tag;
    end

    assign bank_set[b] = request_set;
    assign bank_write[b] = request_write;
    assign bank_way_mask[b] = request_way_mask;
    assign l2_lane[b] = request_lane;
    assign l2_tag[b] = request_tag;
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

  for (genvar b = 0; b < FT_BANKS; b++) begin : g_bank_tag
    logic tag_clk;

    hmt_clock_gate u_tag_gate (
      .clk(clk),
      .enable(l2_lookup[b]),
      .scan_en(scan_en),
      .gated_clk(tag_clk)
    );

    logic [FT_TAG_W-1:0] compare_tag;

    always_ff @(posedge tag_clk) begin
      compare_tag <= l2_tag[b];
    end

    assign bank_tag[b] = compare_tag;
  end

  // RESULT RETURN
  for (genvar n = 0; n < LANES; n++) begin : g_return
    logic [FT_BANKS-1:0] select;
    logic hit;
    logic phase;
    logic [TILE_W-1:0] old_home;
    logic [TILE_W-1:0] new_home;

    for (genvar b = 0; b < FT_BANKS; b++) begin : g_bank
      assign select[b] = l3_lane[b][n];
    end

    always_comb begin
      hit = 1'b0;
      phase = 1'b0;
      old_home = '0;
      new_home = '0;
      for (int b = 0; b < FT_BANKS; b++) begin
        if (select[b]) begin
          hit = hit | bank_hit[b];
          phase = phase | bank_phase[b];
          old_home = old_home | bank_old_home[b];
          new_home = new_home | bank_new_home[b];
        end
      end
    end

    assign lookup_hit[n] = hit;
    assign lookup_phase[n] = phase;
    assign lookup_old_home[n] = old_home;
    assign lookup_new_home[n] = new_home;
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
