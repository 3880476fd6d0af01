// Hold buffer: requests held for moving pages, one first-in first-out list per move slot.
module hmt_holdbuf
  import hmt_pkg::*;
#(
  parameter int MOVES = 8,
  localparam int ENTRIES = 4 * MOVES + 16,
  localparam int INDEX_W = $clog2(ENTRIES),
  localparam int COUNT_W = $clog2(ENTRIES + 1)
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // HOLD DECISIONS
  input  logic [LANES-1:0] dec_valid,
  input  logic [LANES-1:0][KIND_W-1:0] dec_kind,
  input  logic [LANES-1:0][SLOT_W-1:0] dec_slot,
  input  logic [LANES-1:0][HDR_W-1:0] dec_hdr,

  // SLOTS
  input  logic [MOVES-1:0][PAGE_W-1:0] mt_page,
  input  logic [MOVES-1:0][1:0] rel_mode,
  input  logic [MOVES-1:0][TILE_W-1:0] rel_home,
  input  logic hold_drain,

  // RELEASE
  output logic rel_valid,
  output logic [HDR_W-1:0] rel_hdr,
  input  logic rel_ready,

  // STATUS
  output logic [MOVES-1:0] hb_nonempty,
  output logic [COUNT_W-1:0] hold_free_count,
  output logic [COUNT_W-1:0] hold_in_use
);

  // SIZES
  // Every request in a slot's list is for that slot's page, so an entry keeps the header
  // without its page bits and the release takes the page from the move table.
  localparam int STORED_W = HDR_W - PAGE_W;
  localparam int LOW_W = HDR_PAGE_LSB;
  localparam logic [1:0] RELEASE_REDIRECT = 2'd1;

  // STORAGE
  logic [ENTRIES-1:0][STORED_W-1:0] entry_data;
  logic [ENTRIES-1:0][INDEX_W-1:0] entry_next;

  // FREE ENTRIES
  // Free entries are kept as a list of indices in a ring. The writers of a cycle take the
  // next ones in lane order, and a released entry goes in at the end a cycle after its release.
  logic [ENTRIES-1:0][INDEX_W-1:0] free_list;
  logic [INDEX_W-1:0] free_read;
  logic [INDEX_W-1:0] free_write;
  logic [ENTRIES-1:0] pick_select;
  logic [INDEX_W-1:0] pick_index;
  logic read_load;
  logic freed;
  logic [INDEX_W-1:0] freed_entry;
  logic [COUNT_W-1:0] free_count;
  logic [COUNT_W-1:0] usable_free;

  // LISTS
  logic [MOVES-1:0][INDEX_W-1:0] list_head;
  logic [MOVES-1:0][INDEX_W-1:0] list_tail;
  logic [MOVES-1:0][COUNT_W-1:0] list_count;

  // INPUT STAGE
  // The decision registers sit at the lanes, across the floorplan, so hold decisions are
  // registered here before they are written. A request in this stage counts as held.
  logic [LANES-1:0] hold;
  logic [LANES-1:0][SLOT_W-1:0] hold_slot;
  logic [STORED_W-1:0] hold_stored [LANES];

  always_ff @(posedge clk) begin
    for (int n = 0; n < LANES; n++) begin
      if (rst) begin
        hold[n] <= 1'b0;
      end else begin
        hold[n] <= dec_valid[n] && (dec_kind[n] == DECIDE_HOLD);
      end
    end
  end

  for (genvar n = 0; n < LANES; n++) begin : g_stage
    logic stage_clk;
    logic [SLOT_W-1:0] stage_slot;
    logic [STORED_W-1:0] stage_stored;

    hmt_clock_gate u_stage_gate (
      .clk(clk),
      .enable(dec_valid[n] && (dec_kind[n] == DECIDE_HOLD)),
      .scan_en(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_slot <= dec_slot[n];
      stage_stored <= {dec_hdr[n][HDR_W-1:HDR_PAGE_LSB + PAGE_W], dec_hdr[n][LOW_W-1:0]};
    end

    assign hold_slot[n] = stage_slot;
    assign hold_stored[n] = stage_stored;
  end

  // WRITERS IN LANE ORDER
  logic [LANES-1:0][1:0] hold_rank;
  logic [2:0] consumed;

  always_comb begin
    consumed = '0;
    for (int n = 0; n < LANES; n++) begin
      hold_rank[n] = consumed[1:0];
      consumed = consumed + {2'd0, hold[n]};
    end
  end

  // ENTRY PICKS
  // The next free entries are picked a cycle ahead and kept decoded, so that the entry gates'
  // enables start at registers. The ring places ahead of the read pointer are read from
  // registers alone, and this cycle's writer count only selects among them.
  localparam int AHEAD = 2 * LANES;

  logic [INDEX_W:0] read_sum;
  logic [INDEX_W-1:0] free_read_next;
  logic [AHEAD-1:0][INDEX_W-1:0] ring_ahead;
  logic [LANES:0] consumed_is;
  logic [LANES-1:0][INDEX_W-1:0] pick_entry_next;
  logic [LANES-1:0][INDEX_W-1:0] pick_entry;
  logic [LANES-1:0][ENTRIES-1:0] pick_free;

  assign read_sum = {1'b0, free_read} + (INDEX_W + 1)'(consumed);
  assign free_read_next = (read_sum >= (INDEX_W + 1)'(ENTRIES)) ? INDEX_W'(read_sum - (INDEX_W + 1)'(ENTRIES)) : read_sum[INDEX_W-1:0];

  always_comb begin
    for (int j = 0; j < AHEAD; j++) begin
      logic [INDEX_W:0] position;
      position = {1'b0, free_read} + (INDEX_W + 1)'(j);
      if (position >= (INDEX_W + 1)'(ENTRIES)) begin
        position = position - (INDEX_W + 1)'(ENTRIES);
      end
      ring_ahead[j] = free_list[position[INDEX_W-1:0]];
    end
  end

  for (genvar c = 0; c <= LANES; c++) begin : g_consumed
    assign consumed_is[c] = (consumed == 3'(c));
  end

  // No pick bypasses this cycle's ring write. The entries that held requests take were in the
  // ring and counted when their lookups issued, and the write goes in behind all of them.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      pick_entry_next[k] = '0;
      for (int c = 0; c <= LANES; c++) begin
        pick_entry_next[k] = pick_entry_next[k] | ({INDEX_W{consumed_is[c]}} & ring_ahead[k + c]);
      end
    end
  end

  // after reset the ring holds every entry in order from its start
  logic [LANES-1:0][ENTRIES-1:0] pick_free_next;
  logic [LANES-1:0][INDEX_W-1:0] pick_entry_reset;
  logic [LANES-1:0][ENTRIES-1:0] pick_free_reset;

  for (genvar k = 0; k < LANES; k++) begin : g_pick
    assign pick_entry_reset[k] = INDEX_W'(k);

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign pick_free_next[k][e] = (pick_entry_next[k] == INDEX_W'(e));
      assign pick_free_reset[k][e] = (k == e);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_entry <= pick_entry_reset;
      pick_free <= pick_free_reset;
    end else begin
      pick_entry <= pick_entry_next;
      pick_free <= pick_free_next;
    end
  end

  logic [LANES-1:0][INDEX_W-1:0] hold_entry;
  logic [ENTRIES-1:0] hold_select [LANES];

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      hold_entry[n] = pick_entry[hold_rank[n]];
      hold_select[n] = pick_free[hold_rank[n]];
    end
  end

  // LINKS
  // A writer links behind an earlier writer of its slot in this cycle, else behind the tail.
  // Link targets are kept one-hot, so no entry compares an index on this path.
  logic [ENTRIES-1:0] tail_select [MOVES];
  logic [ENTRIES-1:0] link_select [LANES];
  logic [LANES-1:0] link_valid;
  logic [LANES-1:0] same_slot_before;

  always_comb begin
    for (int s = 0; s < MOVES; s++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        tail_select[s][e] = (list_tail[s] == INDEX_W'(e));
      end
    end
  end

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      same_slot_before[n] = 1'b0;
      link_select[n] = '0;
      for (int s = 0; s < MOVES; s++) begin
        if ((hold_slot[n] == SLOT_W'(s)) && (list_count[s] != '0)) begin
          link_select[n] = tail_select[s];
        end
      end

      for (int m = 0; m < LANES; m++) begin
        if ((m < n) && hold[m] && (hold_slot[m] == hold_slot[n])) begin
          same_slot_before[n] = 1'b1;
          link_select[n] = hold_select[m];
        end
      end

      link_valid[n] = 1'b0;
      for (int s = 0; s < MOVES; s++) begin
        if (hold[n] && (hold_slot[n] == SLOT_W'(s)) && (same_slot_before[n] || (list_count[s] != '0))) begin
          link_valid[n] = 1'b1;
        end
      end
    end
  end

  // APPENDS PER SLOT
  logic [MOVES-1:0][2:0] append_count;
  logic [MOVES-1:0][INDEX_W-1:0] append_first;
  logic [MOVES-1:0][INDEX_W-1:0] append_last;

  always_comb begin
    for (int s = 0; s < MOVES; s++) begin
      append_count[s] = '0;
      append_first[s] = '0;
      append_last[s] = '0;
      for (int n = LANES - 1; n >= 0; n--) begin
        if (hold[n] && (hold_slot[n] == SLOT_W'(s))) begin
          append_first[s] = hold_entry[n];
        end
      end

      for (int n = 0; n < LANES; n++) begin
        if (hold[n] && (hold_slot[n] == SLOT_W'(s))) begin
          append_count[s] = append_count[s] + 3'd1;
          append_last[s] = hold_entry[n];
        end
      end
    end
  end

  // RELEASE CHOICE
  // Round robin over the slots that may release, starting above the last one served.
  logic [MOVES-1:0] releasable;
  logic [MOVES-1:0] release_above;
  logic [MOVES-1:0] releasable_above;
  logic [MOVES-1:0] release_candidates;
  logic [MOVES-1:0] release_first;
  logic [MOVES-1:0] release_at_or_below;

  always_comb begin
    for (int s = 0; s < MOVES; s++) begin
      releasable[s] = (rel_mode[s] != 2'd0) && (list_count[s] != '0);
    end
  end

  assign releasable_above = releasable & release_above;
  assign release_candidates = (|releasable_above) ? releasable_above : releasable;
  assign release_first = release_candidates & (~release_candidates + 1'b1);
  assign release_at_or_below = (release_first << 1) - 1'b1;

  // RELEASE PIPELINE
  // A release is chosen and taken off its list in one cycle and read out in a later one, so
  // the choice and the wide entry read lie in different cycles. Picks wait in two places
  // and are taken while one is empty, so neither the lists nor the picks follow the egress grant.
  localparam int PICKS = 2;

  logic [PICKS-1:0] queued_valid;
  logic [PICKS-1:0][MOVES-1:0] queued_owner;
  logic [PICKS-1:0][ENTRIES-1:0] queued_select;
  logic [PICKS-1:0][INDEX_W-1:0] queued_index;
  logic queue_write;
  logic queue_read;
  logic pick_valid;
  logic [MOVES-1:0] pick_owner;
  logic pick_load;

  assign pick_valid = queued_valid[queue_read];
  assign pick_owner = queued_owner[queue_read];
  assign pick_select = queued_select[queue_read];
  assign pick_index = queued_index[queue_read];

  assign pick_load = (|releasable) && !(&queued_valid);

  // PICK STAGE
  logic [INDEX_W-1:0] head_entry;
  logic [ENTRIES-1:0] head_select;

  always_comb begin
    head_entry = '0;
    for (int s = 0; s < MOVES; s++) begin
      head_entry = head_entry | ({INDEX_W{release_first[s]}} & list_head[s]);
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      head_select[e] = (head_entry == INDEX_W'(e));
    end
  end

  // every slot reads its own head's successor, so the choice does not feed a wide read
  logic [MOVES-1:0][INDEX_W-1:0] head_after;

  always_comb begin
    for (int s = 0; s < MOVES; s++) begin
      head_after[s] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (list_head[s] == INDEX_W'(e)) begin
          head_after[s] = entry_next[e];
        end
      end
    end
  end

  // A pick and a read name the same place only when the queue is empty or full, and then one of
  // them cannot happen.
  always_ff @(posedge clk) begin
    if (rst) begin
      queued_valid <= '0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      release_above <= '1;
    end else begin
      if (pick_load) begin
        queued_valid[queue_write] <= 1'b1;
        queue_write <= !queue_write;
        release_above <= ~release_at_or_below;
      end

      if (read_load) begin
        queued_valid[queue_read] <= 1'b0;
        queue_read <= !queue_read;
      end
    end
  end

  for (genvar p = 0; p < PICKS; p++) begin : g_queued
    always_ff @(posedge clk) begin
      if (pick_load && (queue_write == 1'(p))) begin
        queued_owner[p] <= release_first;
        queued_select[p] <= head_select;
        queued_index[p] <= head_entry;
      end
    end
  end

  // READ STAGE
  logic [PAGE_W-1:0] release_page;
  logic release_redirect;
  logic [TILE_W-1:0] release_home;
  logic [STORED_W-1:0] release_data;
  logic [HDR_W-1:0] release_header;

  always_comb begin
    release_page = '0;
    release_redirect = 1'b0;
    release_home = '0;
    for (int s = 0; s < MOVES; s++) begin
      release_page = release_page | ({PAGE_W{pick_owner[s]}} & mt_page[s]);
      release_redirect = release_redirect | (pick_owner[s] && (rel_mode[s] == RELEASE_REDIRECT));
      release_home = release_home | ({TILE_W{pick_owner[s]}} & rel_home[s]);
    end
  end

  // the picked entry is kept decoded, so the wide read starts at a register
  always_comb begin
    release_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      release_data = release_data | ({STORED_W{pick_select[e]}} & entry_data[e]);
    end
  end

  assign release_header = {release_data[STORED_W-1:LOW_W], release_page, release_data[LOW_W-1:0]};

  // a release to the home the request already names leaves it unchanged
  logic release_rewrite;

  assign release_rewrite = release_redirect && (release_home != hdr_dst(release_header));

  // RELEASE OUTPUT
  // Read requests wait in two places for egress. A place is written only while it is empty at
  // the start of the cycle, so the read and its wide load never follow the egress grant.
  localparam int OUTS = 2;

  logic [OUTS-1:0] out_valid;
  logic [OUTS-1:0][MOVES-1:0] out_owner;
  logic [OUTS-1:0][HDR_W-1:0] out_hdr;
  logic out_write;
  logic out_read;
  logic [HDR_W-1:0] read_hdr;

  assign read_load = pick_valid && !out_valid[out_write];
  assign read_hdr = release_rewrite ? hdr_redirect(release_header, release_home) : release_header;

  assign rel_valid = out_valid[out_read];
  assign rel_hdr = out_hdr[out_read];

  // a place is written only while empty and taken only while full, so the two never meet
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= '0;
      out_write <= 1'b0;
      out_read <= 1'b0;
    end else begin
      if (read_load) begin
        out_valid[out_write] <= 1'b1;
        out_write <= !out_write;
      end

      if (rel_valid && rel_ready) begin
        out_valid[out_read] <= 1'b0;
        out_read <= !out_read;
      end
    end
  end

  for (genvar p = 0; p < OUTS; p++) begin : g_out
    logic out_clk;

    hmt_clock_gate u_out_gate (
      .clk(clk),
      .enable(read_load && (out_write == 1'(p))),
      .scan_en(scan_en),
      .gated_clk(out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_owner[p] <= pick_owner;
      out_hdr[p] <= read_hdr;
    end
  end

  // A request is held until egress takes it, so it still counts in its slot's list.
  logic [MOVES-1:0] queued_slots;

  always_comb begin
    queued_slots = '0;
    for (int p = 0; p < PICKS; p++) begin
      queued_slots = queued_slots | ({MOVES{queued_valid[p]}} & queued_owner[p]);
    end
  end

  logic [MOVES-1:0] out_slots;

  always_comb begin
    out_slots = '0;
    for (int p = 0; p < OUTS; p++) begin
      out_slots = out_slots | ({MOVES{out_valid[p]}} & out_owner[p]);
    end
  end

  always_comb begin
    for (int s = 0; s < MOVES; s++) begin
      hb_nonempty[s] = (list_count[s] != '0) || queued_slots[s] || out_slots[s];
      for (int n = 0; n < LANES; n++) begin
        if (hold[n] && (hold_slot[n] == SLOT_W'(s))) begin
          hb_nonempty[s] = 1'b1;
        end
      end
    end
  end

  // LIST UPDATE
  logic [MOVES-1:0] pop;
  logic [MOVES-1:0] count_zero;
  logic [MOVES-1:0] count_one;
  logic [MOVES-1:0] empty_after_pop;

  assign pop = pick_load ? release_first : '0;

  always_comb begin
    for (int s = 0; s < MOVES; s++) begin
      count_zero[s] = (list_count[s] == '0);
      count_one[s] = (list_count[s] == COUNT_W'(1));
    end
  end

  assign empty_after_pop = count_zero | (count_one & pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      list_count <= '0;
      list_head <= '0;
      list_tail <= '0;
    end else begin
      for (int s = 0; s < MOVES; s++) begin
        list_count[s] <= list_count[s] - COUNT_W'(pop[s]) + COUNT_W'(append_count[s]);

        if (append_count[s] != '0) begin
          list_tail[s] <= append_last[s];
        end

        if (empty_after_pop[s]) begin
          if (append_count[s] != '0) begin
            list_head[s] <= append_first[s];
          end
        end else if (pop[s]) begin
          list_head[s] <= head_after[s];
        end
      end
    end
  end

  // ENTRY WRITES
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic write;
    logic link;
    logic [INDEX_W-1:0] link_to;
    logic entry_clk;
    logic [STORED_W-1:0] stored;

    logic [STORED_W-1:0] write_data;

    always_comb begin
      write = 1'b0;
      write_data = '0;
      for (int n = 0; n < LANES; n++) begin
        if (hold[n] && hold_select[n][e]) begin
          write = 1'b1;
          write_data = hold_stored[n];
        end
      end
    end

    always_comb begin
      link = 1'b0;
      link_to = '0;
      for (int n = 0; n < LANES; n++) begin
        if (link_valid[n] && link_select[n][e]) begin
          link = 1'b1;
          link_to = hold_entry[n];
        end
      end
    end

    hmt_clock_gate u_entry_gate (
      .clk(clk),
      .enable(write),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign entry_data[e] = stored;

    always_ff @(posedge clk) begin
      if (link) begin
        entry_next[e] <= link_to;
      end
    end

  end

  // FREE COUNTS
  // The holds of the input stage already own their entries, and the lanes no longer count
  // them as lookups in flight, so they are taken off the free count given to the lanes.
  logic [2:0] consumed_next;

  always_comb begin
    consumed_next = '0;
    for (int n = 0; n < LANES; n++) begin
      consumed_next = consumed_next + 3'(dec_valid[n] && (dec_kind[n] == DECIDE_HOLD));
    end
  end

  // An entry returns to the ring and to the counts in the cycle after its request is loaded for
  // release, so neither follows the egress grant. The lanes see one entry fewer for that cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      freed <= 1'b0;
    end else begin
      freed <= read_load;
    end
  end

  always_ff @(posedge clk) begin
    freed_entry <= pick_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_read <= '0;
      free_write <= '0;
    end else begin
      free_read <= free_read_next;
      if (freed) begin
        free_write <= (free_write == INDEX_W'(ENTRIES - 1)) ? '0 : free_write + 1'b1;
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_free_list
    always_ff @(posedge clk) begin
      if (rst) begin
        free_list[e] <= INDEX_W'(e);
      end else if (freed && (free_write == INDEX_W'(e))) begin
        free_list[e] <= freed_entry;
      end
    end
  end

  // the decisions arrive late from the lanes, so they only select among counts made here
  logic [COUNT_W-1:0] free_after;
  logic [LANES:0][COUNT_W-1:0] usable_option;
  logic [COUNT_W-1:0] usable_next;

  assign free_after = free_count - COUNT_W'(consumed) + COUNT_W'(freed);

  for (genvar c = 0; c <= LANES; c++) begin : g_usable
    assign usable_option[c] = free_after - COUNT_W'(c);
  end

  always_comb begin
    usable_next = '0;
    for (int c = 0; c <= LANES; c++) begin
      usable_next = usable_next | ({COUNT_W{consumed_next == 3'(c)}} & usable_option[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= COUNT_W'(ENTRIES);
      usable_free <= COUNT_W'(ENTRIES);
    end else begin
      free_count <= free_after;
      usable_free <= usable_next;
    end
  end

  // STATUS
  assign hold_free_count = hold_drain ? '0 : usable_free;
  assign hold_in_use = COUNT_W'(ENTRIES) - free_count;

endmodule
