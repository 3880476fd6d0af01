// One ingress lane, from the mesh port register to the registered lookup decision.
module hmt_lane
  import hmt_pkg::*;
#(
  parameter int MOVES = 8
) (
  input  logic clk,
  input  logic lane_clk,
  input  logic rst,
  input  logic scan_en,
  input  logic ready_for_traffic,
  input  logic [CLUSTER_W-1:0] cfg_cluster,

  // MESH INPUT PINS
  input  logic mesh_in_valid,
  input  logic [CLASS_W-1:0] mesh_in_vc,
  input  logic [HDR_W-1:0] mesh_in_hdr,
  output logic [2:0] mesh_in_credit,
  output logic request_lagging,
  input  logic request_credit_allow,

  // ADMISSION
  input  logic hold_admit,
  input  logic [2:0] oq_free,
  output logic [2:0] lookups_in_flight,

  // BANK REQUEST AND RESULT
  output logic lookup_request,
  output logic [1:0] lookup_bank,
  output logic [FT_SET_W-1:0] lookup_set,
  input  logic lookup_grant,
  input  logic [ENTRY_W-1:0] lookup_way0,
  input  logic [ENTRY_W-1:0] lookup_way1,

  // MOVE TABLE
  input  logic [MOVES-1:0] mt_active,
  input  logic [MOVES-1:0][PAGE_W-1:0] mt_page,
  input  logic [MOVES-1:0][PHASE_W-1:0] mt_phase,
  input  logic [MOVES-1:0][TILE_W-1:0] mt_old_home,
  input  logic [MOVES-1:0][TILE_W-1:0] mt_new_home,
  input  logic [MOVES-1:0] slot_held,

  // DECISION
  output logic dec_valid,
  output logic [KIND_W-1:0] dec_kind,
  output logic [SLOT_W-1:0] dec_slot,
  output logic dec_owned,
  output logic [TILE_W-1:0] dec_home,
  output logic [HDR_W-1:0] dec_hdr,
  output logic decision_next_valid,

  // ANSWERS
  output logic ans_valid,
  output logic [HDR_W-1:0] ans_hdr,

  // PASS BUFFERS
  output logic [1:0] pass_valid,
  output logic [1:0][HDR_W-1:0] pass_hdr,
  input  logic [1:0] pass_pop,

  output logic class_error,
  output logic lane_clock_enable_next
);

  // PORT REGISTERS
  logic port_valid;
  logic [CLASS_W-1:0] port_class;
  logic [HDR_W-1:0] port_hdr;
  logic port_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_class <= CLASS_REQUEST;
    end else begin
      port_valid <= mesh_in_valid & ready_for_traffic;
      port_class <= mesh_in_vc;
    end
  end

  hmt_clock_gate u_port_gate (
    .clk(clk),
    .enable(mesh_in_valid),
    .scan_en(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_hdr <= mesh_in_hdr;
  end

  // CLASS SPLIT
  logic port_request;
  logic port_response;
  logic port_answer;
  logic [1:0] pass_push;

  assign port_request = port_valid & (port_class == CLASS_REQUEST);
  assign port_response = port_valid & (port_class == CLASS_RESPONSE);
  assign port_answer = port_response & (hdr_opcode(port_hdr) >= OP_FREEZE_ACK) & (hdr_opcode(port_hdr) <= OP_DATA_ACK);
  assign pass_push[0] = port_response & ~port_answer;
  assign pass_push[1] = port_valid & (port_class == CLASS_HOME);
  assign class_error = port_valid & (port_class == 2'd3);

  assign ans_valid = port_answer;
  assign ans_hdr = port_hdr;

  // LANE QUEUE
  // An empty queue is bypassed, so that a request in the port register is decoded in the next cycle.
  logic [LANE_QUEUE_DEPTH-1:0][HDR_W-1:0] queue_hdr;
  logic [1:0] queue_read;
  logic [1:0] queue_write;
  logic [2:0] queue_count;
  logic queue_empty;
  logic queue_push;
  logic queue_pop;
  logic issue;

  assign queue_empty = (queue_count == 3'd0);
  assign queue_push = port_request & ~(queue_empty & issue);
  assign queue_pop = issue & ~queue_empty;

  for (genvar i = 0; i < LANE_QUEUE_DEPTH; i++) begin : g_queue_entry
    logic entry_clk;

    hmt_clock_gate u_entry_gate (
      .clk(lane_clk),
      .enable(port_request & (queue_write == 2'(i))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [HDR_W-1:0] entry_hdr;

    always_ff @(posedge entry_clk) begin
      entry_hdr <= port_hdr;
    end

    assign queue_hdr[i] = entry_hdr;
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // L1 DECODE AND ADMISSION
  logic head_valid;
  logic [HDR_W-1:0] head_hdr;
  logic [PAGE_W-1:0] head_page;
  logic [TILE_W-1:0] head_home;
  logic head_owned;
  logic admit;

  assign head_valid = ~queue_empty | port_request;
  assign head_hdr = queue_empty ? port_hdr : queue_hdr[queue_read];
  assign head_page = hdr_page(head_hdr);
  assign head_home = default_home(head_page);
  assign head_owned = (tile_cluster(head_home) == cfg_cluster);
  assign admit = hold_admit & (oq_free > lookups_in_flight);

  assign lookup_request = head_valid & admit & head_owned;
  assign lookup_bank = ft_bank(head_page);
  assign lookup_set = ft_set(head_page);

  // Requests for pages of other clusters take no bank cycle
  assign issue = head_valid & admit & (~head_owned | lookup_grant);

  // L2 REGISTERS
  logic l2_valid;
  logic [HDR_W-1:0] l2_hdr;
  logic l2_owned;
  logic [TILE_W-1:0] l2_home;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= issue;
    end
  end

  always_ff @(posedge lane_clk) begin
    l2_hdr <= head_hdr;
    l2_owned <= head_owned;
    l2_home <= head_home;
  end

  // MOVE TABLE COMPARE
  logic [MOVES-1:0] l2_match;

  always_comb begin
    for (int s = 0; s < MOVES; s++) begin
      l2_match[s] = mt_active[s] & (mt_page[s] == hdr_page(l2_hdr));
    end
  end

  // L3 REGISTERS
  logic l3_valid;
  logic [HDR_W-1:0] l3_hdr;
  logic l3_owned;
  logic [TILE_W-1:0] l3_home;
  logic [MOVES-1:0] l3_match;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      l3_valid <= 1'b0;
    end else begin
      l3_valid <= l2_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    l3_hdr <= l2_hdr;
    l3_owned <= l2_owned;
    l3_home <= l2_home;
    l3_match <= l2_match;
  end

  // MOVE TABLE RESULT
  logic [MOVES-1:0] l3_slot_select;
  logic l3_slot_hit;
  logic [SLOT_W-1:0] l3_slot;
  logic [PHASE_W-1:0] l3_slot_phase;
  logic [TILE_W-1:0] l3_slot_old_home;
  logic [TILE_W-1:0] l3_slot_new_home;

  // At most one slot holds a page, so the select is one-hot
  assign l3_slot_select = l3_match & mt_active;
  assign l3_slot_hit = |l3_slot_select;

  always_comb begin
    l3_slot = '0;
    l3_slot_phase = '0;
    l3_slot_old_home = '0;
    l3_slot_new_home = '0;
    for (int s = 0; s < MOVES; s++) begin
      if (l3_slot_select[s]) begin
        l3_slot = l3_slot | SLOT_W'(s);
        l3_slot_phase = l3_slot_phase | mt_phase[s];
        l3_slot_old_home = l3_slot_old_home | mt_old_home[s];
        l3_slot_new_home = l3_slot_new_home | mt_new_home[s];
      end
    end
  end

  // TAG COMPARE
  logic [FT_WAYS-1:0] way_hit;
  logic table_hit;
  logic table_phase;
  logic [TILE_W-1:0] table_old_home;
  logic [TILE_W-1:0] table_new_home;

  assign way_hit[0] = lookup_way0[FT_VALID] & (lookup_way0[FT_TAG_LSB +: FT_TAG_W] == ft_tag(hdr_page(l3_hdr)));
  assign way_hit[1] = lookup_way1[FT_VALID] & (lookup_way1[FT_TAG_LSB +: FT_TAG_W] == ft_tag(hdr_page(l3_hdr)));
  assign table_hit = |way_hit;
  assign table_phase = way_hit[0] ? lookup_way0[FT_PHASE] : lookup_way1[FT_PHASE];
  assign table_old_home = way_hit[0] ? lookup_way0[FT_OLD_HOME_LSB +: TILE_W] : lookup_way1[FT_OLD_HOME_LSB +: TILE_W];
  assign table_new_home = way_hit[0] ? lookup_way0[FT_NEW_HOME_LSB +: TILE_W] : lookup_way1[FT_NEW_HOME_LSB +: TILE_W];

  // L4 REGISTERS
  logic l4_valid;
  logic [HDR_W-1:0] l4_hdr;
  logic l4_owned;
  logic [TILE_W-1:0] l4_home;
  logic l4_table_hit;
  logic l4_table_phase;
  logic [TILE_W-1:0] l4_table_old_home;
  logic [TILE_W-1:0] l4_table_new_home;
  logic l4_slot_hit;
  logic [MOVES-1:0] l4_slot_select;
  logic [SLOT_W-1:0] l4_slot;
  logic [PHASE_W-1:0] l4_slot_phase;
  logic [TILE_W-1:0] l4_slot_old_home;
  logic [TILE_W-1:0] l4_slot_new_home;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      l4_valid <= 1'b0;
    end else begin
      l4_valid <= l3_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    l4_hdr <= l3_hdr;
    l4_owned <= l3_owned;
    l4_home <= l3_home;
    l4_table_hit <= table_hit;
    l4_table_phase <= table_phase;
    l4_table_old_home <= table_old_home;
    l4_table_new_home <= table_new_home;
    l4_slot_hit <= l3_slot_hit;
    l4_slot_select <= l3_slot_select;
    l4_slot <= l3_slot;
    l4_slot_phase <= l3_slot_phase;
    l4_slot_old_home <= l3_slot_old_home;
    l4_slot_new_home <= l3_slot_new_home;
  end

  // DECISION
  logic slot_holding_phase;
  logic slot_holds;
  logic slot_redirect_phase;
  logic [TILE_W-1:0] table_home;
  logic [KIND_W-1:0] decide_kind;
  logic [TILE_W-1:0] decide_home;

  assign slot_holding_phase = (l4_slot_phase == PHASE_ALLOC) | (l4_slot_phase == PHASE_FREEZE) | (l4_slot_phase == PHASE_DIR);
  assign slot_redirect_phase = (l4_slot_phase == PHASE_DRAIN) | (l4_slot_phase == PHASE_COMMIT) | (l4_slot_phase == PHASE_RETIRE);
  assign slot_holds = slot_holding_phase | (|(l4_slot_select & slot_held));

  // A MOVING entry without a slot keeps the old home
  assign table_home = ~l4_table_hit ? l4_home : (l4_table_phase == ENTRY_STABLE) ? l4_table_new_home : l4_table_old_home;

  always_comb begin
    if (~l4_owned) begin
      decide_kind = DECIDE_PASS;
      decide_home = hdr_dst(l4_hdr);
    end else if (l4_slot_hit & slot_holds) begin
      decide_kind = DECIDE_HOLD;
      decide_home = slot_redirect_phase ? l4_slot_new_home : l4_slot_old_home;
    end else if (l4_slot_hit & (l4_slot_new_home != hdr_dst(l4_hdr))) begin
      decide_kind = DECIDE_REDIRECT;
      decide_home = l4_slot_new_home;
    end else if (l4_slot_hit) begin
      decide_kind = DECIDE_PASS;
      decide_home = l4_slot_new_home;
    end else if (table_home != hdr_dst(l4_hdr)) begin
      decide_kind = DECIDE_REDIRECT;
      decide_home = table_home;
    end else begin
      decide_kind = DECIDE_PASS;
      decide_home = table_home;
    end
  end

  // DECISION REGISTERS
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= l4_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    dec_kind <= decide_kind;
    dec_slot <= l4_slot;
    dec_owned <= l4_owned;
    dec_home <= decide_home;
    dec_hdr <= (decide_kind == DECIDE_REDIRECT) ? hdr_redirect(l4_hdr, decide_home) : l4_hdr;
  end

  assign decision_next_valid = l4_valid;
  assign lookups_in_flight = 3'(l2_valid) + 3'(l3_valid) + 3'(l4_valid) + 3'(dec_valid);

  // PASS BUFFERS
  // Index 0 holds class 1 and index 1 class 2, each first in, first out.
  logic [1:0][PASS_DEPTH-1:0][HDR_W-1:0] pass_entry;
  logic [1:0] pass_read;
  logic [1:0] pass_write;
  logic [1:0][1:0] pass_count;

  for (genvar c = 0; c < 2; c++) begin : g_pass
    for (genvar i = 0; i < PASS_DEPTH; i++) begin : g_entry
      logic entry_clk;

      hmt_clock_gate u_entry_gate (
        .clk(lane_clk),
        .enable(pass_push[c] & (pass_write[c] == 1'(i))),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      logic [HDR_W-1:0] entry_hdr;

      always_ff @(posedge entry_clk) begin
        entry_hdr <= port_hdr;
      end

      assign pass_entry[c][i] = entry_hdr;
    end

    always_ff @(posedge lane_clk) begin
      if (rst) begin
        pass_read[c] <= 1'b0;
        pass_write[c] <= 1'b0;
        pass_count[c] <= '0;
      end else begin
        if (pass_push[c]) begin
          pass_write[c] <= ~pass_write[c];
        end
        if (pass_pop[c]) begin
          pass_read[c] <= ~pass_read[c];
        end
        pass_count[c] <= pass_count[c] + 2'(pass_push[c]) - 2'(pass_pop[c]);
      end
    end

    assign pass_valid[c] = (pass_count[c] != 2'd0);
    assign pass_hdr[c] = pass_entry[c][pass_read[c]];
  end

  // CREDIT RETURN
  // Each class owes its buffer depth after reset and one credit per freed entry.
  logic [2:0][2:0] credit_owed;
  logic [2:0][1:0] credit_freed;
  logic [2:0] credit_send;

  assign credit_freed[0] = 2'(issue);
  assign credit_freed[1] = 2'(port_answer) + 2'(pass_pop[0]);
  assign credit_freed[2] = 2'(pass_pop[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_owed[0] <= 3'(LANE_QUEUE_DEPTH);
      credit_owed[1] <= 3'(PASS_DEPTH);
      credit_owed[2] <= 3'(PASS_DEPTH);
      mesh_in_credit <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        credit_owed[c] <= credit_owed[c] + 3'(credit_freed[c]) - 3'(credit_send[c]);
      end
      mesh_in_credit <= credit_send;
    end
  end

  // Class-0 credits return in the same cycle in every lane. A lane with a queued request and no
  // credit to return stops the others, so the lanes drain together and conflict-free traffic stays
  // aligned. A lane refused by the issue rules never stops the others, so one blocked port does
  // not throttle class 0 on every lane.
  assign request_lagging = (credit_owed[0] == 3'd0) & ~queue_empty & admit;

  assign credit_send[0] = ready_for_traffic & (credit_owed[0] != 3'd0) & request_credit_allow;
  assign credit_send[1] = ready_for_traffic & (credit_owed[1] != 3'd0);
  assign credit_send[2] = ready_for_traffic & (credit_owed[2] != 3'd0);

  // ROOT GATE ENABLE
  assign lane_clock_enable_next = mesh_in_valid | port_valid | ~queue_empty | l2_valid | l3_valid | l4_valid | dec_valid | (|pass_count);

endmodule
