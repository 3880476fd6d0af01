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
  input  logic [MOVES-1:0] mt_active,
  input  logic [MOVES-1:0][PAGE_W-1:0] mt_page,
  input  logic [MOVES-1:0][1:0] rel_mode,
  input  logic [MOVES-1:0][TILE_W-1:0] rel_home,
  input  logic [MOVES-1:0] slot_clock_enable_next,
  input  logic hold_drain,

  // RELEASE
  output logic rel_valid,
  output logic [HDR_W-1:0] rel_hdr,
  input  logic rel_ready,

  // STATUS
  output logic [MOVES-1:0] hb_nonempty,
  output logic [COUNT_W-1:0] hold_free_count,
  output logic [COUNT_W-1:0] hold_in_use,
  output logic holdbuf_clock_enable_next
);

  // SIZES
  // Every request in a slot's list is for that slot's page, so an entry keeps the header
  // without its page bits and the release takes the page from the move table.
  localparam int STORED_W = HDR_W - PAGE_W;
  localparam int LOW_W = HDR_PAGE_LSB;
  localparam int BANKS = LANES;
  localparam int BANK_ENTRIES = ENTRIES / BANKS;
  localparam int BANK_COUNT_W = $clog2(BANK_ENTRIES + 1);
  localparam logic [1:0] RELEASE_REDIRECT = 2'd1;

  // ROOT GATE ENABLE
  // A lane decides hold only for a slot that was busy in the lookup's L3 cycle, and a slot
  // with held requests stays busy, so the buffer idles while every slot is free.
  assign holdbuf_clock_enable_next = (|mt_active) || (|slot_clock_enable_next);

  // STORAGE
  logic [ENTRIES-1:0][STORED_W-1:0] entry_data;
  logic [ENTRIES-1:0][INDEX_W-1:0] entry_next;

  // FREE ENTRIES
  // Entry e belongs to bank e mod 4. The writers of one cycle take banks in turn from a
  // rotating start, one each, and a bank gives its lowest free entry, so every entry is
  // written from one bank bus and no search of the whole buffer lies on the write path.
  logic [ENTRIES-1:0] entry_free;
  logic [BANKS-1:0][BANK_COUNT_W-1:0] bank_free_count;
  logic [1:0] bank_start;
  logic [COUNT_W-1:0] free_count;
  logic [COUNT_W-1:0] usable_free;

  // LISTS
  logic [MOVES-1:0][INDEX_W-1:0] list_head;
  logic [MOVES-1:0][INDEX_W-1:0] list_tail;
  logic [MOVES-1:0][COUNT_W-1:0] list_count;

  // LOWEST FREE ENTRY PER BANK
  logic [BANK_ENTRIES-1:0] bank_free [BANKS];
  logic [BANK_ENTRIES-1:0] bank_pick [BANKS];
  logic [INDEX_W-1:0] bank_entry [BANKS];

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    for (genvar r = 0; r < BANK_ENTRIES; r++) begin : g_row
      assign bank_free[k][r] = entry_free[r * BANKS + k];
    end

    assign bank_pick[k] = bank_free[k] & (~bank_free[k] + 1'b1);

    always_comb begin
      bank_entry[k] = '0;
      for (int r = 0; r < BANK_ENTRIES; r++) begin
        if (bank_pick[k][r]) begin
          bank_entry[k] = INDEX_W'(r * BANKS + k);
        end
      end
    end
  end

  // WRITERS IN LANE ORDER
  logic [LANES-1:0] hold;
  logic [LANES-1:0][1:0] hold_bank;
  logic [LANES-1:0][INDEX_W-1:0] hold_entry;
  logic [2:0] consumed;

  always_comb begin
    consumed = '0;
    for (int n = 0; n < LANES; n++) begin
      hold[n] = dec_valid[n] && (dec_kind[n] == DECIDE_HOLD);
      hold_bank[n] = bank_start + consumed[1:0];
      hold_entry[n] = bank_entry[hold_bank[n]];
      consumed = consumed + {2'd0, hold[n]};
    end
  end

  // STORED PART OF EACH HEADER
  logic [STORED_W-1:0] hold_stored [LANES];

  for (genvar n = 0; n < LANES; n++) begin : g_stored
    assign hold_stored[n] = {dec_hdr[n][HDR_W-1:HDR_PAGE_LSB + PAGE_W], dec_hdr[n][LOW_W-1:0]};
  end

  // BANK BUSES
  logic [BANKS-1:0] bank_write;
  logic [STORED_W-1:0] bank_data [BANKS];

  for (genvar k = 0; k < BANKS; k++) begin : g_bus
    always_comb begin
      bank_write[k] = 1'b0;
      bank_data[k] = '0;
      for (int n = 0; n < LANES; n++) begin
        if (hold[n] && (hold_bank[n] == 2'(k))) begin
          bank_write[k] = 1'b1;
          bank_data[k] = hold_stored[n];
        end
      end
    end
  end

  // LINKS
  // A writer links behind an earlier writer of its slot in this cycle, else behind the tail.
  logic [LANES-1:0] link_valid;
  logic [LANES-1:0][INDEX_W-1:0] link_from;
  logic [LANES-1:0] same_slot_before;

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      same_slot_before[n] = 1'b0;
      link_from[n] = '0;
      for (int s = 0; s < MOVES; s++) begin
        if ((dec_slot[n] == SLOT_W'(s)) && (list_count[s] != '0)) begin
          link_from[n] = list_tail[s];
        end
      end

      for (int m = 0; m < LANES; m++) begin
        if ((m < n) && hold[m] && (dec_slot[m] == dec_slot[n])) begin
          same_slot_before[n] = 1'b1;
          link_from[n] = hold_entry[m];
        end
      end

      link_valid[n] = 1'b0;
      for (int s = 0; s < MOVES; s++) begin
        if (hold[n] && (dec_slot[n] == SLOT_W'(s)) && (same_slot_before[n] || (list_count[s] != '0))) begin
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
        if (hold[n] && (dec_slot[n] == SLOT_W'(s))) begin
          append_first[s] = hold_entry[n];
        end
      end

      for (int n = 0; n < LANES; n++) begin
        if (hold[n] && (dec_slot[n] == SLOT_W'(s))) begin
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
  logic release_load;

  always_comb begin
    for (int s = 0; s < MOVES; s++) begin
      releasable[s] = (rel_mode[s] != 2'd0) && (list_count[s] != '0);
    end
  end

  assign releasable_above = releasable & release_above;
  assign release_candidates = (|releasable_above) ? releasable_above : releasable;
  assign release_first = release_candidates & (~release_candidates + 1'b1);
  assign release_at_or_below = (release_first << 1) - 1'b1;

  assign release_load = (|releasable) && (!rel_valid || rel_ready);

  // RELEASE READ
  logic [INDEX_W-1:0] release_entry;
  logic [PAGE_W-1:0] release_page;
  logic release_redirect;
  logic [TILE_W-1:0] release_home;
  logic [STORED_W-1:0] release_data;
  logic [INDEX_W-1:0] release_next;
  logic [HDR_W-1:0] release_header;

  always_comb begin
    release_entry = '0;
    release_page = '0;
    release_redirect = 1'b0;
    release_home = '0;
    for (int s = 0; s < MOVES; s++) begin
      release_entry = release_entry | ({INDEX_W{release_first[s]}} & list_head[s]);
      release_page = release_page | ({PAGE_W{release_first[s]}} & mt_page[s]);
      release_redirect = release_redirect | (release_first[s] && (rel_mode[s] == RELEASE_REDIRECT));
      release_home = release_home | ({TILE_W{release_first[s]}} & rel_home[s]);
    end
  end

  always_comb begin
    release_data = '0;
    release_next = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (release_entry == INDEX_W'(e)) begin
        release_data = entry_data[e];
        release_next = entry_next[e];
      end
    end
  end

  assign release_header = {release_data[STORED_W-1:LOW_W], release_page, release_data[LOW_W-1:0]};

  // RELEASE REGISTER
  logic [MOVES-1:0] rel_owner;
  logic release_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      rel_valid <= 1'b0;
      release_above <= '1;
    end else begin
      if (release_load) begin
        rel_valid <= 1'b1;
        release_above <= ~release_at_or_below;
      end else if (rel_ready) begin
        rel_valid <= 1'b0;
      end
    end
  end

  hmt_clock_gate u_release_gate (
    .clk(clk),
    .enable(release_load),
    .scan_en(scan_en),
    .gated_clk(release_clk)
  );

  always_ff @(posedge release_clk) begin
    rel_owner <= release_first;
    rel_hdr <= release_redirect ? hdr_redirect(release_header, release_home) : release_header;
  end

  // A request is held until egress takes it, so it still counts in its slot's list.
  always_comb begin
    for (int s = 0; s < MOVES; s++) begin
      hb_nonempty[s] = (list_count[s] != '0) || (rel_valid && rel_owner[s]);
    end
  end

  // LIST UPDATE
  logic [MOVES-1:0] pop;

  assign pop = release_load ? release_first : '0;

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

        if ((list_count[s] - COUNT_W'(pop[s])) == '0) begin
          if (append_count[s] != '0) begin
            list_head[s] <= append_first[s];
          end
        end else if (pop[s]) begin
          list_head[s] <= release_next;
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

    assign write = bank_write[e % BANKS] && bank_pick[e % BANKS][e / BANKS];

    always_comb begin
      link = 1'b0;
      link_to = '0;
      for (int n = 0; n < LANES; n++) begin
        if (link_valid[n] && (link_from[n] == INDEX_W'(e))) begin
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
      stored <= bank_data[e % BANKS];
    end

    assign entry_data[e] = stored;

    always_ff @(posedge clk) begin
      if (link) begin
        entry_next[e] <= link_to;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_free[e] <= 1'b1;
      end else if (release_load && (release_entry == INDEX_W'(e))) begin
        entry_free[e] <= 1'b1;
      end else if (write) begin
        entry_free[e] <= 1'b0;
      end
    end
  end

  // FREE COUNTS
  // Rotation sends at most ceil(H / 4) of the next H holds to any one bank, so four times the
  // smallest bank count is a number of entries that holds can always find.
  logic [BANKS-1:0][BANK_COUNT_W-1:0] bank_free_next;
  logic [BANK_COUNT_W-1:0] fewest_free;

  always_comb begin
    fewest_free = '1;
    for (int k = 0; k < BANKS; k++) begin
      bank_free_next[k] = bank_free_count[k] - BANK_COUNT_W'(bank_write[k])
                        + BANK_COUNT_W'(release_load && (release_entry[1:0] == 2'(k)));
      if (bank_free_next[k] < fewest_free) begin
        fewest_free = bank_free_next[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_start <= '0;
      bank_free_count <= {BANKS{BANK_COUNT_W'(BANK_ENTRIES)}};
      free_count <= COUNT_W'(ENTRIES);
      usable_free <= COUNT_W'(ENTRIES);
    end else begin
      bank_start <= bank_start + consumed[1:0];
      bank_free_count <= bank_free_next;
      free_count <= free_count - COUNT_W'(consumed) + COUNT_W'(release_load);
      usable_free <= COUNT_W'({fewest_free, 2'b00});
    end
  end

  // STATUS
  assign hold_free_count = hold_drain ? '0 : usable_free;
  assign hold_in_use = COUNT_W'(ENTRIES) - free_count;

endmodule
