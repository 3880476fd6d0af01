// Move sequencer: accepts move requests, runs the move slots and owns the table port and command queue.
module hmt_sequencer
  import hmt_pkg::*;
#(
  parameter int MOVES = 8
) (
  input  logic clk,
  input  logic [MOVES-1:0] slot_clk,
  input  logic rst,
  input  logic scan_en,

  // CONFIGURATION
  input  logic cfg_moves_enable,

  // MOVE REQUEST
  input  logic mv_valid,
  input  logic [PAGE_W-1:0] mv_page,
  input  logic [TILE_W-1:0] mv_new_home,

  // ANSWERS
  input  logic [LANES-1:0] ans_valid,
  input  logic [LANES-1:0][HDR_W-1:0] ans_hdr,

  // LANE DECISIONS AND QUEUES
  input  logic [LANES-1:0] dec_valid,
  input  logic [LANES-1:0][KIND_W-1:0] dec_kind,
  input  logic [LANES-1:0][SLOT_W-1:0] dec_slot,
  input  logic [LANES-1:0][3:0] oq_wr_count,
  input  logic [LANES-1:0][3:0] oq_rd_count,

  // HOLD BUFFER
  input  logic [MOVES-1:0] hb_nonempty,
  output logic hold_drain,
  output logic [MOVES-1:0][1:0] rel_mode,
  output logic [MOVES-1:0][TILE_W-1:0] rel_home,

  // FORWARDING TABLE PORT
  output logic sq_req,
  output logic [1:0] sq_bank,
  output logic [FT_SET_W-1:0] sq_set,
  output logic sq_write,
  output logic [FT_WAYS-1:0] sq_way_mask,
  output logic [ENTRY_W-1:0] sq_wdata,
  input  logic sq_rvalid,
  input  logic [ENTRY_W-1:0] sq_rdata0,
  input  logic [ENTRY_W-1:0] sq_rdata1,

  // TRANSFER PATH
  input  logic [MOVES-1:0] xf_page_reserved,
  input  logic [MOVES-1:0] xf_dir_sent,
  input  logic [MOVES-1:0] xf_data_sent,
  output logic [MOVES-1:0] sq_freeze_sent,
  output logic [MOVES-1:0] sq_freeze_acked,
  output logic [MOVES-1:0] sq_granted,

  // MOVE TABLE
  output logic [MOVES-1:0] mt_active,
  output logic [MOVES-1:0][PHASE_W-1:0] mt_phase,
  output logic [MOVES-1:0][PAGE_W-1:0] mt_page,
  output logic [MOVES-1:0][TILE_W-1:0] mt_old_home,
  output logic [MOVES-1:0][TILE_W-1:0] mt_new_home,
  output logic [MOVES-1:0][EPOCH_W-1:0] mt_epoch,

  // COMMANDS
  output logic cmd_valid,
  output logic [HDR_W-1:0] cmd_hdr,
  input  logic cmd_ready,

  // STATUS
  output logic [MOVES-1:0] slots_busy,
  output logic move_done,
  output logic move_refused,
  output logic [LANES-1:0] answer_dropped,

  // ROOT GATE ENABLES
  output logic [MOVES-1:0] slot_clock_enable_next
);

  // SLOT SIGNALS
  logic [MOVES-1:0] slot_ready;
  logic [MOVES-1:0] slot_busy_next;
  logic [MOVES-1:0] slot_drain_wait;
  logic [MOVES-1:0] slot_start;
  logic [MOVES-1:0] slot_proceed;
  logic [MOVES-1:0] slot_abandon;
  logic [MOVES-1:0] slot_held;
  logic [MOVES-1:0] slot_write_request;
  logic [MOVES-1:0][ENTRY_W-1:0] slot_write_word;
  logic [MOVES-1:0] slot_write_grant;
  logic [MOVES-1:0] slot_command_request;
  logic [MOVES-1:0] slot_command_is_grant;
  logic [MOVES-1:0] slot_command_take;
  logic [MOVES-1:0] slot_expect_freeze_ack;
  logic [MOVES-1:0] slot_expect_dir_ack;
  logic [MOVES-1:0] slot_expect_data_ack;
  logic [MOVES-1:0] slot_freeze_ack;
  logic [MOVES-1:0] slot_dir_ack;
  logic [MOVES-1:0] slot_data_ack;
  logic [MOVES-1:0] slot_way;
  logic [MOVES-1:0] slot_has_way;

  assign mt_active = slots_busy;

  always_comb begin
    for (int s = 0; s < MOVES; s++) begin
      slots_busy[s] = (mt_phase[s] != PHASE_FREE);
    end
  end

  // HOLD DECISIONS IN L4
  logic [MOVES-1:0] hold_pending;

  always_comb begin
    hold_pending = '0;
    for (int n = 0; n < LANES; n++) begin
      for (int s = 0; s < MOVES; s++) begin
        if (dec_valid[n] && (dec_kind[n] == DECIDE_HOLD) && (dec_slot[n] == SLOT_W'(s))) begin
          hold_pending[s] = 1'b1;
        end
      end
    end
  end

  assign slot_held = hb_nonempty | hold_pending;

  // HOLD DRAIN
  // Requests that meet a non-empty list are held behind it, so a list fed faster than it is
  // released never empties. While a slot waits only for its list, L1 issues no class 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_drain <= 1'b0;
    end else begin
      hold_drain <= |slot_drain_wait;
    end
  end

  // ALLOCATION CONTEXT
  // The context holds the page of the one move that waits for its slot or is in ALLOC.
  logic context_valid;
  logic context_active;
  logic context_read_sent;
  logic context_data_valid;
  logic [SLOT_W-1:0] context_slot;
  logic [PAGE_W-1:0] context_page;
  logic [TILE_W-1:0] context_new_home;
  logic [TILE_W-1:0] context_default_home;

  // MOVE REQUEST ACCEPT
  logic page_in_table;
  logic alloc_busy;
  logic any_ready;
  logic [SLOT_W-1:0] ready_slot;
  logic accept;

  always_comb begin
    page_in_table = 1'b0;
    alloc_busy = context_valid;
    for (int s = 0; s < MOVES; s++) begin
      if (mt_active[s] && (mt_page[s] == mv_page)) begin
        page_in_table = 1'b1;
      end

      if (mt_phase[s] == PHASE_ALLOC) begin
        alloc_busy = 1'b1;
      end
    end
  end

  // lowest ready slot
  always_comb begin
    any_ready = 1'b0;
    ready_slot = '0;
    for (int s = MOVES - 1; s >= 0; s--) begin
      if (slot_ready[s]) begin
        any_ready = 1'b1;
        ready_slot = SLOT_W'(s);
      end
    end
  end

  assign accept = mv_valid && cfg_moves_enable && !alloc_busy && !page_in_table && any_ready;

  // ALLOCATION DECISION
  // set read registered before the compare
  logic [ENTRY_W-1:0] read_word0;
  logic [ENTRY_W-1:0] read_word1;
  logic [FT_WAYS-1:0][ENTRY_W-1:0] read_words;
  logic read_clk;

  hmt_clock_gate u_read_gate (
    .clk(clk),
    .enable(sq_rvalid),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word0 <= sq_rdata0;
    read_word1 <= sq_rdata1;
  end

  assign read_words[0] = read_word0;
  assign read_words[1] = read_word1;

  logic [FT_WAYS-1:0] way_hit;
  logic [FT_WAYS-1:0] way_reserved;
  logic [FT_WAYS-1:0] way_free;
  logic [FT_WAYS-1:0] way_stable;

  logic [MOVES-1:0] slot_same_set;

  always_comb begin
    for (int s = 0; s < MOVES; s++) begin
      slot_same_set[s] = (ft_bank(mt_page[s]) == ft_bank(context_page)) && (ft_set(mt_page[s]) == ft_set(context_page));
    end
  end

  for (genvar w = 0; w < FT_WAYS; w++) begin : g_way
    assign way_reserved[w] = |(slot_has_way & slot_same_set & (w == 0 ? ~slot_way : slot_way));
    assign way_hit[w] = read_words[w][FT_VALID] && (read_words[w][FT_TAG_LSB +: FT_TAG_W] == ft_tag(context_page));
    assign way_free[w] = !read_words[w][FT_VALID] && !way_reserved[w];
    assign way_stable[w] = read_words[w][FT_VALID] && (read_words[w][FT_PHASE] == ENTRY_STABLE) && !way_reserved[w];
  end

  logic decide;
  logic hit;
  logic chosen_way;
  logic [TILE_W-1:0] hit_home;
  logic [EPOCH_W-1:0] hit_epoch;
  logic [TILE_W-1:0] current_home;
  logic [EPOCH_W-1:0] next_epoch;
  logic cancel;
  logic refuse;
  logic evict;
  logic victim_way;
  logic [FT_TAG_W-1:0] victim_tag;
  logic [PAGE_W-1:0] victim_page;
  logic proceed;

  assign decide = context_active && context_data_valid;
  assign hit = |way_hit;
  assign hit_home = way_hit[0] ? read_word0[FT_NEW_HOME_LSB +: TILE_W] : read_word1[FT_NEW_HOME_LSB +: TILE_W];
  assign hit_epoch = way_hit[0] ? read_word0[FT_EPOCH_LSB +: EPOCH_W] : read_word1[FT_EPOCH_LSB +: EPOCH_W];

  // a hit way first, then an invalid way that no slot holds, way 0 first
  assign chosen_way = hit ? !way_hit[0] : !way_free[0];

  assign current_home = hit ? hit_home : context_default_home;
  assign next_epoch = hit ? hit_epoch + 8'd1 : 8'd1;

  // A request can be older than the last commit of its page, so a move to where the page
  // already lives is dropped here and its held requests go to that home.
  assign cancel = (hit || (|way_free)) && (current_home == context_new_home);
  assign refuse = !hit && !(|way_free);
  assign proceed = decide && !cancel && !refuse;

  assign victim_way = !way_stable[0];
  assign evict = decide && refuse && (|way_stable);
  assign victim_tag = victim_way ? read_word1[FT_TAG_LSB +: FT_TAG_W] : read_word0[FT_TAG_LSB +: FT_TAG_W];
  assign victim_page = {victim_tag, ft_set(context_page), ft_bank(context_page)};

  // CONTEXT REGISTERS
  logic context_load;
  logic [PAGE_W-1:0] context_page_next;
  logic context_valid_next;
  logic context_active_next;
  logic [SLOT_W-1:0] context_slot_next;
  logic read_request;
  logic consume;

  always_comb begin
    consume = 1'b0;
    for (int s = 0; s < MOVES; s++) begin
      if (context_valid && !context_active && slot_ready[s] && (context_slot == SLOT_W'(s))) begin
        consume = 1'b1;
      end
    end
  end

  assign context_load = accept || evict;
  assign context_page_next = evict ? victim_page : mv_page;

  always_comb begin
    context_valid_next = context_valid;
    context_active_next = context_active;
    context_slot_next = context_slot;

    if (accept) begin
      context_valid_next = 1'b1;
      context_slot_next = ready_slot;
    end

    if (consume) begin
      context_active_next = 1'b1;
    end

    // an eviction waits for the same slot to become free again
    if (decide) begin
      context_valid_next = evict;
      context_active_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      context_valid <= 1'b0;
      context_active <= 1'b0;
      context_read_sent <= 1'b0;
      context_data_valid <= 1'b0;
      context_slot <= '0;
    end else begin
      context_valid <= context_valid_next;
      context_active <= context_active_next;
      context_slot <= context_slot_next;

      if (consume) begin
        context_read_sent <= 1'b0;
      end else if (read_request) begin
        context_read_sent <= 1'b1;
      end

      if (sq_rvalid) begin
        context_data_valid <= 1'b1;
      end else if (decide) begin
        context_data_valid <= 1'b0;
      end
    end
  end

  logic context_clk;

  hmt_clock_gate u_context_gate (
    .clk(clk),
    .enable(context_load),
    .scan_en(scan_en),
    .gated_clk(context_clk)
  );

  always_ff @(posedge context_clk) begin
    context_page <= context_page_next;
    context_new_home <= evict ? default_home(victim_page) : mv_new_home;
    context_default_home <= default_home(context_page_next);
  end

  // SLOT CLOCK ENABLES
  // A slot is clocked while busy, and from the cycle before the context starts it.
  always_comb begin
    for (int s = 0; s < MOVES; s++) begin
      slot_clock_enable_next[s] = slot_busy_next[s] || (context_valid_next && (context_slot_next == SLOT_W'(s)));
    end
  end

  // DECISION REGISTER
  // The outcome reaches the slot a cycle after the compare. The slot is still in ALLOC then,
  // so no move request is accepted in between.
  logic outcome_proceed;
  logic outcome_abandon;
  logic [SLOT_W-1:0] outcome_slot;
  logic outcome_way;
  logic [TILE_W-1:0] outcome_home;
  logic [EPOCH_W-1:0] outcome_epoch;
  logic outcome_to_default;
  logic outcome_redirect;
  logic outcome_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      outcome_proceed <= 1'b0;
      outcome_abandon <= 1'b0;
      move_refused <= 1'b0;
    end else begin
      outcome_proceed <= proceed;
      outcome_abandon <= decide && (cancel || refuse);
      move_refused <= decide && refuse;
    end
  end

  hmt_clock_gate u_outcome_gate (
    .clk(clk),
    .enable(decide),
    .scan_en(scan_en),
    .gated_clk(outcome_clk)
  );

  always_ff @(posedge outcome_clk) begin
    outcome_slot <= context_slot;
    outcome_way <= chosen_way;
    outcome_home <= current_home;
    outcome_epoch <= next_epoch;
    outcome_to_default <= (context_new_home == context_default_home);
    outcome_redirect <= hit;
  end

  // SLOT ALLOCATION SIGNALS
  always_comb begin
    for (int s = 0; s < MOVES; s++) begin
      slot_start[s] = consume && (context_slot == SLOT_W'(s));
      slot_proceed[s] = outcome_proceed && (outcome_slot == SLOT_W'(s));
      slot_abandon[s] = outcome_abandon && (outcome_slot == SLOT_W'(s));
    end
  end

  // TABLE PORT
  // The ALLOC read goes first, then the writes, lowest slot first.
  logic any_write;
  logic table_load;
  logic [MOVES-1:0] write_first;
  logic [PAGE_W-1:0] write_page;
  logic write_way;
  logic [ENTRY_W-1:0] write_word;
  logic [MOVES-1:0] slot_in_commit;

  assign read_request = context_active && !context_read_sent;
  assign any_write = |slot_write_request;
  assign table_load = read_request || any_write;

  always_comb begin
    write_first = '0;
    for (int s = MOVES - 1; s >= 0; s--) begin
      if (slot_write_request[s]) begin
        write_first = '0;
        write_first[s] = 1'b1;
      end
    end
  end

  always_comb begin
    write_page = '0;
    write_way = 1'b0;
    write_word = '0;
    for (int s = 0; s < MOVES; s++) begin
      write_page = write_page | ({PAGE_W{write_first[s]}} & mt_page[s]);
      write_way = write_way | (write_first[s] & slot_way[s]);
      write_word = write_word | ({ENTRY_W{write_first[s]}} & slot_write_word[s]);
      slot_in_commit[s] = (mt_phase[s] == PHASE_COMMIT);
    end
  end

  assign slot_write_grant = read_request ? '0 : write_first;
  assign move_done = |(slot_write_grant & slot_in_commit);

  always_ff @(posedge clk) begin
    if (rst) begin
      sq_req <= 1'b0;
    end else begin
      sq_req <= table_load;
    end
  end

  logic table_clk;

  hmt_clock_gate u_table_gate (
    .clk(clk),
    .enable(table_load),
    .scan_en(scan_en),
    .gated_clk(table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (read_request) begin
      sq_write <= 1'b0;
      sq_bank <= ft_bank(context_page);
      sq_set <= ft_set(context_page);
      sq_way_mask <= '0;
    end else begin
      sq_write <= 1'b1;
      sq_bank <= ft_bank(write_page);
      sq_set <= ft_set(write_page);
      sq_way_mask <= write_way ? 2'b10 : 2'b01;
      sq_wdata <= write_word;
    end
  end

  // ANSWER REGISTERS
  logic [LANES-1:0] answer_valid;
  logic [LANES-1:0][HDR_OPCODE_W-1:0] answer_opcode;
  logic [LANES-1:0][SLOT_W-1:0] answer_slot;
  logic [LANES-1:0][EPOCH_W-1:0] answer_epoch;
  logic answer_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_valid <= '0;
    end else begin
      answer_valid <= ans_valid;
    end
  end

  hmt_clock_gate u_answer_gate (
    .clk(clk),
    .enable(|ans_valid),
    .scan_en(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    for (int n = 0; n < LANES; n++) begin
      answer_opcode[n] <= hdr_opcode(ans_hdr[n]);
      answer_slot[n] <= hdr_slot(ans_hdr[n]);
      answer_epoch[n] <= hdr_epoch(ans_hdr[n]);
    end
  end

  // ANSWER CHECK
  // An answer counts only for the phase that waits for it and with the slot's epoch.
  // When two lanes bring the same answer in one cycle, the lower lane's is taken.
  logic [LANES-1:0] answer_is_freeze_ack;
  logic [LANES-1:0] answer_is_dir_ack;
  logic [LANES-1:0] answer_is_data_ack;
  logic [LANES-1:0] slot_matches [MOVES];
  logic [LANES-1:0] slot_first [MOVES];
  logic [LANES-1:0] answer_taken;

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      answer_is_freeze_ack[n] = (answer_opcode[n] == OP_FREEZE_ACK);
      answer_is_dir_ack[n] = (answer_opcode[n] == OP_DIR_ACK);
      answer_is_data_ack[n] = (answer_opcode[n] == OP_DATA_ACK);
    end
  end

  for (genvar s = 0; s < MOVES; s++) begin : g_answer
    always_comb begin
      for (int n = 0; n < LANES; n++) begin
        slot_matches[s][n] = answer_valid[n]
                           && (answer_slot[n] == SLOT_W'(s))
                           && (answer_epoch[n] == mt_epoch[s])
                           && ((answer_is_freeze_ack[n] && slot_expect_freeze_ack[s])
                             || (answer_is_dir_ack[n] && slot_expect_dir_ack[s])
                             || (answer_is_data_ack[n] && slot_expect_data_ack[s]));
      end
    end

    assign slot_first[s] = slot_matches[s] & (~slot_matches[s] + 1'b1);
    assign slot_freeze_ack[s] = |(slot_first[s] & answer_is_freeze_ack);
    assign slot_dir_ack[s] = |(slot_first[s] & answer_is_dir_ack);
    assign slot_data_ack[s] = |(slot_first[s] & answer_is_data_ack);
  end

  always_comb begin
    answer_taken = '0;
    for (int s = 0; s < MOVES; s++) begin
      answer_taken = answer_taken | slot_first[s];
    end
  end

  assign answer_dropped = answer_valid & ~answer_taken;

  // COMMAND QUEUE
  // Each slot has at most one command waiting; the head register holds the one that leaves next.
  logic any_command;
  logic [MOVES-1:0] command_first;
  logic [SLOT_W-1:0] command_slot;
  logic command_load;
  logic command_next_is_grant;
  logic [TILE_W-1:0] command_next_dst;
  logic [PAGE_W-1:0] command_next_page;
  logic [EPOCH_W-1:0] command_next_epoch;
  logic [TILE_W-1:0] command_next_tile;
  logic command_is_grant;
  logic [TILE_W-1:0] command_dst;
  logic [PAGE_W-1:0] command_page;
  logic [EPOCH_W-1:0] command_epoch;
  logic [SLOT_W-1:0] command_slot_field;
  logic [TILE_W-1:0] command_tile;

  assign any_command = |slot_command_request;

  always_comb begin
    command_first = '0;
    command_slot = '0;
    for (int s = MOVES - 1; s >= 0; s--) begin
      if (slot_command_request[s]) begin
        command_first = '0;
        command_first[s] = 1'b1;
        command_slot = SLOT_W'(s);
      end
    end
  end

  always_comb begin
    command_next_is_grant = 1'b0;
    command_next_dst = '0;
    command_next_page = '0;
    command_next_epoch = '0;
    command_next_tile = '0;
    for (int s = 0; s < MOVES; s++) begin
      command_next_is_grant = command_next_is_grant | (command_first[s] & slot_command_is_grant[s]);
      command_next_dst = command_next_dst | ({TILE_W{command_first[s]}} & mt_old_home[s]);
      command_next_page = command_next_page | ({PAGE_W{command_first[s]}} & mt_page[s]);
      command_next_epoch = command_next_epoch | ({EPOCH_W{command_first[s]}} & mt_epoch[s]);
      command_next_tile = command_next_tile | ({TILE_W{command_first[s]}} & mt_new_home[s]);
    end
  end

  assign command_load = any_command && (!cmd_valid || cmd_ready);
  assign slot_command_take = command_load ? command_first : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
    end else if (command_load) begin
      cmd_valid <= 1'b1;
    end else if (cmd_ready) begin
      cmd_valid <= 1'b0;
    end
  end

  // The load follows the egress arbiter's ready late in the cycle, so the command register
  // takes a register enable rather than a clock gate.
  always_ff @(posedge clk) begin
    if (command_load) begin
      command_is_grant <= command_next_is_grant;
      command_dst <= command_next_dst;
      command_page <= command_next_page;
      command_epoch <= command_next_epoch;
      command_slot_field <= command_slot;
      command_tile <= command_next_tile;
    end
  end

  // FREEZE and GRANT go to the old home and carry the page, the slot, the epoch and the new home.
  assign cmd_hdr = {{HDR_TXN_W{1'b0}}, 1'b0, command_tile, command_slot_field, command_epoch, command_page, 6'd0, 6'd0, command_dst, command_is_grant ? OP_GRANT : OP_FREEZE};

  // RELEASE CONTROL
  assign rel_home = mt_new_home;

  // SLOTS
  for (genvar s = 0; s < MOVES; s++) begin : g_slot
    hmt_move_slot u_slot (
      .clk(slot_clk[s]),
      .rst(rst),
      .scan_en(scan_en),
      .start(slot_start[s]),
      .start_page(context_page),
      .start_new_home(context_new_home),
      .alloc_proceed(slot_proceed[s]),
      .alloc_abandon(slot_abandon[s]),
      .alloc_way(outcome_way),
      .alloc_current_home(outcome_home),
      .alloc_epoch(outcome_epoch),
      .alloc_to_default(outcome_to_default),
      .alloc_redirect(outcome_redirect),
      .ready(slot_ready[s]),
      .busy_next(slot_busy_next[s]),
      .drain_wait(slot_drain_wait[s]),
      .oq_wr_count(oq_wr_count),
      .oq_rd_count(oq_rd_count),
      .held(slot_held[s]),
      .write_request(slot_write_request[s]),
      .write_word(slot_write_word[s]),
      .write_grant(slot_write_grant[s]),
      .command_request(slot_command_request[s]),
      .command_is_grant(slot_command_is_grant[s]),
      .command_take(slot_command_take[s]),
      .expect_freeze_ack(slot_expect_freeze_ack[s]),
      .expect_dir_ack(slot_expect_dir_ack[s]),
      .expect_data_ack(slot_expect_data_ack[s]),
      .freeze_ack(slot_freeze_ack[s]),
      .dir_ack(slot_dir_ack[s]),
      .data_ack(slot_data_ack[s]),
      .page_reserved(xf_page_reserved[s]),
      .directory_sent(xf_dir_sent[s]),
      .data_sent(xf_data_sent[s]),
      .freeze_sent(sq_freeze_sent[s]),
      .freeze_acked(sq_freeze_acked[s]),
      .granted(sq_granted[s]),
      .phase(mt_phase[s]),
      .page(mt_page[s]),
      .old_home(mt_old_home[s]),
      .new_home(mt_new_home[s]),
      .epoch(mt_epoch[s]),
      .way(slot_way[s]),
      .has_way(slot_has_way[s]),
      .release_mode(rel_mode[s])
    );
  end

endmodule
