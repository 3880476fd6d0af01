// Access profiler that samples owned lookups, counts accessors per page and requests moves.
module hmt_profiler
  import hmt_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // DECISION REGISTERS OF THE LANES
  input  logic [LANES-1:0] dec_valid,
  input  logic [LANES-1:0] dec_owned,
  input  logic [LANES-1:0][HDR_W-1:0] dec_hdr,
  input  logic [LANES-1:0][TILE_W-1:0] dec_home,
  input  logic [LANES-1:0] decision_next_valid,

  // CONFIGURATION
  input  logic cfg_sample_enable,
  input  logic cfg_moves_enable,
  input  logic [PF_COUNT_W-1:0] cfg_threshold,

  // MOVE REQUEST
  output logic mv_valid,
  output logic [PAGE_W-1:0] mv_page,
  output logic [TILE_W-1:0] mv_old_home,
  output logic [TILE_W-1:0] mv_new_home,

  // STATUS
  output logic sample_pulse,
  output logic sample_dropped_pulse,
  output logic pf_sweep_done,
  output logic profiler_clock_enable_next
);

  localparam int QUEUE_DEPTH = 2;

  // Queued and bypassed entries are always valid and zero above the second count, so only the
  // fields between are stored.
  localparam int FIELDS_W = PF_COUNT1_LSB + PF_COUNT_W - PF_TAG_LSB;

  function automatic logic [ENTRY_W-1:0] valid_entry(input logic [FIELDS_W-1:0] fields);
    logic [ENTRY_W-1:0] entry;
    entry = '0;
    entry[PF_VALID] = 1'b1;
    entry[PF_TAG_LSB +: FIELDS_W] = fields;
    return entry;
  endfunction

  // SAMPLER
  logic [1:0] sample_count;
  logic [1:0] start_lane;
  logic [LANES-1:0] lookup_owned;
  logic [LANES-1:0][1:0] lane_position;
  logic [LANES-1:0][1:0] lookups_ahead;
  logic [LANES-1:0] lane_sampled;
  logic sample_found;
  logic [2:0] owned_total;
  logic [PAGE_W-1:0] found_page;
  logic [TILE_W-1:0] found_requester;
  logic [TILE_W-1:0] found_home;

  assign lookup_owned = dec_valid & dec_owned & {LANES{cfg_sample_enable}};

  // The lane order of this cycle starts at start_lane, and the lookup that brings the count to four is taken
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_position[i] = 2'(i) - start_lane;
    end
    for (int i = 0; i < LANES; i++) begin
      lookups_ahead[i] = '0;
      for (int j = 0; j < LANES; j++) begin
        if (lookup_owned[j] && (lane_position[j] < lane_position[i])) begin
          lookups_ahead[i] = lookups_ahead[i] + 2'd1;
        end
      end
      lane_sampled[i] = lookup_owned[i] & (3'(sample_count) + 3'(lookups_ahead[i]) == 3'd3);
    end
  end

  always_comb begin
    owned_total = '0;
    for (int i = 0; i < LANES; i++) begin
      owned_total = owned_total + 3'(lookup_owned[i]);
    end
  end

  always_comb begin
    found_page = '0;
    found_requester = '0;
    found_home = '0;
    for (int i = 0; i < LANES; i++) begin
      if (lane_sampled[i]) begin
        found_page = found_page | hdr_page(dec_hdr[i]);
        found_requester = found_requester | hdr_src(dec_hdr[i]);
        found_home = found_home | dec_home[i];
      end
    end
  end

  assign sample_found = |lane_sampled;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_count <= '0;
      start_lane <= '0;
    end else if (|lookup_owned) begin
      sample_count <= sample_count + owned_total[1:0];
      start_lane <= start_lane + 2'd1;
    end
  end

  // P0 SAMPLE REGISTER
  logic sample_valid;
  logic [PAGE_W-1:0] sample_page;
  logic [TILE_W-1:0] sample_requester;
  logic [TILE_W-1:0] sample_home;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= sample_found;
    end
  end

  always_ff @(posedge clk) begin
    sample_page <= found_page;
    sample_requester <= found_requester;
    sample_home <= found_home;
  end

  assign sample_pulse = sample_valid;

  // P1 READ REGISTER
  logic read_valid;
  logic [PAGE_W-1:0] read_page;
  logic [TILE_W-1:0] read_requester;
  logic [TILE_W-1:0] read_home;
  logic [1:0] read_bank;
  logic [PF_ROW_W-1:0] read_row;
  logic read_match_update;
  logic [QUEUE_DEPTH-1:0] read_match_queue;
  logic read_skip;
  logic [PF_BANKS-1:0] bank_read;

  // P2 UPDATE REGISTER
  logic update_valid;
  logic [PAGE_W-1:0] update_page;
  logic [TILE_W-1:0] update_requester;
  logic [TILE_W-1:0] update_home;
  logic update_bypass;
  logic [PF_BANKS-1:0] update_from_bank;
  logic [FIELDS_W-1:0] update_bypass_fields;
  logic [1:0] update_bank;
  logic [PF_ROW_W-1:0] update_row;
  logic [ENTRY_W-1:0] update_result;

  // WRITE-BACK QUEUES
  logic queue_valid [PF_BANKS][QUEUE_DEPTH];
  logic [PF_ROW_W-1:0] queue_row [PF_BANKS][QUEUE_DEPTH];
  logic [FIELDS_W-1:0] queue_fields [PF_BANKS][QUEUE_DEPTH];
  logic queue_turn [PF_BANKS];
  logic queue_load [PF_BANKS][QUEUE_DEPTH];
  logic queue_pop [PF_BANKS][QUEUE_DEPTH];

  // BYPASS MATCH IN P0
  // The sample is compared in P0 with what P2 and the queue will hold in its P1 cycle, to keep the compares off the queue control path
  logic [1:0] sample_bank;
  logic [PF_ROW_W-1:0] sample_row;
  logic sample_follows_read;
  logic [QUEUE_DEPTH-1:0] sample_follows_queue;

  assign sample_bank = pf_bank(sample_page);
  assign sample_row = pf_row(sample_page);
  assign sample_follows_read = read_valid & (read_bank == sample_bank) & (read_row == sample_row);

  always_comb begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (queue_load[sample_bank][k]) begin
        sample_follows_queue[k] = (update_row == sample_row);
      end else begin
        sample_follows_queue[k] = queue_valid[sample_bank][k] & ~queue_pop[sample_bank][k] & (queue_row[sample_bank][k] == sample_row);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_page <= sample_page;
    read_requester <= sample_requester;
    read_home <= sample_home;
    read_match_update <= sample_follows_read;
    read_match_queue <= sample_follows_queue;
  end

  assign read_bank = pf_bank(read_page);
  assign read_row = pf_row(read_page);

  // BYPASS IN P1
  logic [FIELDS_W-1:0] bypass_fields;

  assign read_skip = read_match_update | (|read_match_queue);

  // The update in P2 is newer than any queued copy of the same row
  always_comb begin
    if (read_match_update) begin
      bypass_fields = update_result[PF_TAG_LSB +: FIELDS_W];
    end else if (read_match_queue[0]) begin
      bypass_fields = queue_fields[read_bank][0];
    end else begin
      bypass_fields = queue_fields[read_bank][1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_page <= read_page;
    update_requester <= read_requester;
    update_home <= read_home;
    update_bypass <= read_skip;
    update_from_bank <= bank_read;
    update_bypass_fields <= bypass_fields;
  end

  assign update_bank = pf_bank(update_page);
  assign update_row = pf_row(update_page);

  // SWEEP
  logic sweeping;
  logic [PF_ROW_W-1:0] sweep_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping <= 1'b1;
      sweep_row <= '0;
    end else if (sweeping) begin
      sweep_row <= sweep_row + 1'b1;
      if (sweep_row == PF_ROW_W'(PF_SWEEP_ROWS - 1)) begin
        sweeping <= 1'b0;
      end
    end
  end

  assign pf_sweep_done = ~sweeping;

  // BANK PORTS
  logic [PF_BANKS-1:0] bank_write;
  logic [PF_BANKS-1:0] bank_pop_slot;
  logic [PF_BANKS-1:0] bank_enable;
  logic [PF_BANKS-1:0] bank_write_enable;
  logic [PF_BANKS-1:0][PF_ROW_W-1:0] bank_address;
  logic [PF_BANKS-1:0][ENTRY_W-1:0] bank_write_data;
  logic [PF_BANKS-1:0][ENTRY_W-1:0] bank_read_data;

  // A bank writes back only in a cycle in which its read port is not needed
  always_comb begin
    for (int b = 0; b < PF_BANKS; b++) begin
      bank_read[b] = read_valid & ~read_skip & (read_bank == 2'(b));
      bank_write[b] = ~bank_read[b] & (queue_valid[b][0] | queue_valid[b][1]);
      bank_pop_slot[b] = queue_valid[b][queue_turn[b]] ? queue_turn[b] : ~queue_turn[b];
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        queue_pop[b][k] = bank_write[b] & (bank_pop_slot[b] == 1'(k));
      end
      bank_enable[b] = sweeping | bank_read[b] | bank_write[b];
      bank_write_enable[b] = sweeping | ~bank_read[b];
      if (sweeping) begin
        bank_address[b] = sweep_row;
      end else if (bank_read[b]) begin
        bank_address[b] = read_row;
      end else begin
        bank_address[b] = queue_row[b][bank_pop_slot[b]];
      end
      bank_write_data[b] = sweeping ? '0 : valid_entry(queue_fields[b][bank_pop_slot[b]]);
    end
  end

  for (genvar b = 0; b < PF_BANKS; b++) begin : g_bank
    hmt_sram_256x64 u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .enable(bank_enable[b]),
      .write(bank_write_enable[b]),
      .address(bank_address[b]),
      .write_data(bank_write_data[b]),
      .read_data(bank_read_data[b])
    );
  end

  // P2 ENTRY UPDATE
  logic [ENTRY_W-1:0] old_entry;
  logic old_hit;
  logic [TILE_W-1:0] old_tile0;
  logic [TILE_W-1:0] old_tile1;
  logic [PF_COUNT_W-1:0] old_count0;
  logic [PF_COUNT_W-1:0] old_count1;
  logic [TILE_W-1:0] new_tile0;
  logic [TILE_W-1:0] new_tile1;
  logic [PF_COUNT_W-1:0] new_count0;
  logic [PF_COUNT_W-1:0] new_count1;

  always_comb begin
    old_entry = update_bypass ? valid_entry(update_bypass_fields) : '0;
    for (int b = 0; b < PF_BANKS; b++) begin
      old_entry = old_entry | (update_from_bank[b] ? bank_read_data[b] : '0);
    end
  end

  assign old_hit = old_entry[PF_VALID] & (old_entry[PF_TAG_LSB +: PF_TAG_W] == pf_tag(update_page));
  assign old_tile0 = old_entry[PF_TILE0_LSB +: TILE_W];
  assign old_tile1 = old_entry[PF_TILE1_LSB +: TILE_W];
  assign old_count0 = old_entry[PF_COUNT0_LSB +: PF_COUNT_W];
  assign old_count1 = old_entry[PF_COUNT1_LSB +: PF_COUNT_W];

  // Both counts are halved before an increment past the maximum, so that old accessors age
  always_comb begin
    new_tile0 = old_tile0;
    new_tile1 = old_tile1;
    new_count0 = old_count0;
    new_count1 = old_count1;
    if (~old_hit) begin
      new_tile0 = update_requester;
      new_count0 = PF_COUNT_W'(1);
      new_tile1 = '0;
      new_count1 = '0;
    end else if (old_tile0 == update_requester) begin
      if (&old_count0) begin
        new_count0 = {1'b1, {(PF_COUNT_W - 1){1'b0}}};
        new_count1 = old_count1 >> 1;
      end else begin
        new_count0 = old_count0 + 1'b1;
      end
    end else if (old_tile1 == update_requester) begin
      if (&old_count1) begin
        new_count1 = {1'b1, {(PF_COUNT_W - 1){1'b0}}};
        new_count0 = old_count0 >> 1;
      end else begin
        new_count1 = old_count1 + 1'b1;
      end
    end else if (old_count0 < old_count1) begin
      new_tile0 = update_requester;
      new_count0 = PF_COUNT_W'(1);
    end else begin
      new_tile1 = update_requester;
      new_count1 = PF_COUNT_W'(1);
    end
  end

  always_comb begin
    update_result = '0;
    update_result[PF_VALID] = 1'b1;
    update_result[PF_TAG_LSB +: PF_TAG_W] = pf_tag(update_page);
    update_result[PF_TILE0_LSB +: TILE_W] = new_tile0;
    update_result[PF_COUNT0_LSB +: PF_COUNT_W] = new_count0;
    update_result[PF_TILE1_LSB +: TILE_W] = new_tile1;
    update_result[PF_COUNT1_LSB +: PF_COUNT_W] = new_count1;
  end

  // QUEUE PLACEMENT IN P2
  logic [QUEUE_DEPTH-1:0] place_match;
  logic [QUEUE_DEPTH-1:0] place_free;
  logic [QUEUE_DEPTH-1:0] place_slot;
  logic update_dropped;

  always_comb begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      place_match[k] = queue_valid[update_bank][k] & (queue_row[update_bank][k] == update_row);
      place_free[k] = ~queue_valid[update_bank][k] | queue_pop[update_bank][k];
    end
    if (|place_match) begin
      place_slot = place_match;
    end else if (place_free[0]) begin
      place_slot = 2'b01;
    end else begin
      place_slot = {place_free[1], 1'b0};
    end
  end

  assign update_dropped = update_valid & ~(|place_slot);

  // QUEUE ENTRIES
  logic [PF_BANKS-1:0][QUEUE_DEPTH-1:0] queue_clk;

  always_comb begin
    for (int b = 0; b < PF_BANKS; b++) begin
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        queue_load[b][k] = update_valid & (update_bank == 2'(b)) & place_slot[k];
      end
    end
  end

  for (genvar b = 0; b < PF_BANKS; b++) begin : g_queue
    for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_slot
      hmt_clock_gate u_gate (
        .clk(clk),
        .enable(queue_load[b][k]),
        .scan_en(scan_en),
        .gated_clk(queue_clk[b][k])
      );

      logic [PF_ROW_W-1:0] row;
      logic [FIELDS_W-1:0] fields;

      always_ff @(posedge queue_clk[b][k]) begin
        row <= update_row;
        fields <= update_result[PF_TAG_LSB +: FIELDS_W];
      end

      assign queue_row[b][k] = row;
      assign queue_fields[b][k] = fields;

      always_ff @(posedge clk) begin
        if (rst) begin
          queue_valid[b][k] <= 1'b0;
        end else begin
          queue_valid[b][k] <= (queue_valid[b][k] & ~queue_pop[b][k]) | queue_load[b][k];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_turn[b] <= 1'b0;
      end else if (bank_write[b]) begin
        queue_turn[b] <= ~bank_pop_slot[b];
      end
    end
  end

  // P3 MOVE CHECK REGISTER
  // The leading candidate is chosen a cycle after the update, to keep the compares off the macro read path
  logic check_valid;
  logic [PAGE_W-1:0] check_page;
  logic [TILE_W-1:0] check_home;
  logic [TILE_W-1:0] check_tile0;
  logic [TILE_W-1:0] check_tile1;
  logic [PF_COUNT_W-1:0] check_count0;
  logic [PF_COUNT_W-1:0] check_count1;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
      sample_dropped_pulse <= 1'b0;
    end else begin
      check_valid <= update_valid & ~update_dropped;
      sample_dropped_pulse <= update_dropped;
    end
  end

  always_ff @(posedge clk) begin
    check_page <= update_page;
    check_home <= update_home;
    check_tile0 <= new_tile0;
    check_tile1 <= new_tile1;
    check_count0 <= new_count0;
    check_count1 <= new_count1;
  end

  // LEADING CANDIDATE AND MOVE REQUEST
  logic lead_is_tile1;
  logic [TILE_W-1:0] lead_tile;
  logic [PF_COUNT_W-1:0] lead_count;
  logic move_wanted;

  // A tie keeps the current home, and otherwise candidate 0 leads
  assign lead_is_tile1 = (check_count1 > check_count0) | ((check_count1 == check_count0) & (check_tile1 == check_home));
  assign lead_tile = lead_is_tile1 ? check_tile1 : check_tile0;
  assign lead_count = lead_is_tile1 ? check_count1 : check_count0;

  // The leading count is at least one after an update, so a threshold of zero acts as one
  assign move_wanted = check_valid & cfg_moves_enable & (lead_tile != check_home) & (lead_count >= cfg_threshold);

  always_ff @(posedge clk) begin
    if (rst) begin
      mv_valid <= 1'b0;
    end else begin
      mv_valid <= move_wanted;
    end
  end

  always_ff @(posedge clk) begin
    mv_page <= check_page;
    mv_old_home <= check_home;
    mv_new_home <= lead_tile;
  end

  // ROOT CLOCK ENABLE
  logic queue_busy;

  always_comb begin
    queue_busy = 1'b0;
    for (int b = 0; b < PF_BANKS; b++) begin
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        queue_busy = queue_busy | queue_valid[b][k];
      end
    end
  end

  // A sample in P3 always has its entry in a write-back queue, so queue_busy keeps P3 and the move request clocked too
  assign profiler_clock_enable_next = sweeping | (|decision_next_valid) | (|dec_valid) | sample_valid | read_valid | update_valid | queue_busy;

endmodule
