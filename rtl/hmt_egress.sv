// Lane output queues and the per-port arbiters that feed the mesh output registers.
module hmt_egress
  import hmt_pkg::*;
(
  input  logic clk,
  input  logic queue_clk,
  input  logic rst,
  input  logic scan_en,
  input  logic ready_for_traffic,

  // LANE DECISIONS
  input  logic [LANES-1:0] dec_valid,
  input  logic [LANES-1:0][KIND_W-1:0] dec_kind,
  input  logic [LANES-1:0][HDR_W-1:0] dec_hdr,
  input  logic [LANES-1:0] decision_next_valid,

  // PASS BUFFERS
  input  logic [LANES-1:0][1:0] pass_valid,
  input  logic [LANES-1:0][1:0][HDR_W-1:0] pass_hdr,
  output logic [LANES-1:0][1:0] pass_pop,

  // HOLD RELEASE AND COMMANDS
  input  logic rel_valid,
  input  logic [HDR_W-1:0] rel_hdr,
  output logic rel_ready,
  input  logic cmd_valid,
  input  logic [HDR_W-1:0] cmd_hdr,
  output logic cmd_ready,

  // MESH OUTPUT PINS
  output logic [LANES-1:0] mesh_out_valid,
  output logic [LANES-1:0][CLASS_W-1:0] mesh_out_vc,
  output logic [LANES-1:0][HDR_W-1:0] mesh_out_hdr,
  input  logic [LANES-1:0][1:0] mesh_out_credit,

  // QUEUE STATUS
  output logic [LANES-1:0][2:0] oq_free,
  output logic [LANES-1:0][3:0] oq_wr_count,
  output logic [LANES-1:0][3:0] oq_rd_count,

  output logic queue_clock_enable_next
);

  localparam int SOURCES = 3 * LANES + 2;
  localparam int REL_SOURCE = 3 * LANES;
  localparam int CMD_SOURCE = 3 * LANES + 1;

  // OUTPUT QUEUES
  // An empty queue is bypassed, so that a decision can leave in the cycle after it is registered.
  // The head of a queue is kept in a register beside the entries, so that the arbiters start
  // from registers and not from a read pointer.
  logic [LANES-1:0][OUT_QUEUE_DEPTH-1:0][HDR_W-1:0] queue_hdr;
  logic [LANES-1:0][2:0] queue_read;
  logic [LANES-1:0][2:0] queue_write;
  logic [LANES-1:0][2:0] queue_count;
  logic [LANES-1:0] queue_empty;
  logic [LANES-1:0] queue_arrival;
  logic [LANES-1:0] queue_push;
  logic [LANES-1:0] queue_pop;
  logic [LANES-1:0] head_valid;
  logic [LANES-1:0][HDR_W-1:0] head_hdr;
  logic [LANES-1:0] head_taken;
  logic [LANES-1:0][HDR_W-1:0] stored_head;

  for (genvar n = 0; n < LANES; n++) begin : g_queue
    logic [2:0] read_after;
    logic head_load;
    logic [HDR_W-1:0] head_next;
    logic [HDR_W-1:0] head_register;

    assign queue_empty[n] = (queue_count[n] == 3'd0);
    assign queue_arrival[n] = dec_valid[n] & (dec_kind[n] != DECIDE_HOLD);
    assign queue_push[n] = queue_arrival[n] & ~(queue_empty[n] & head_taken[n]);
    assign queue_pop[n] = head_taken[n] & ~queue_empty[n];
    assign head_valid[n] = ~queue_empty[n] | queue_arrival[n];
    assign head_hdr[n] = queue_empty[n] ? dec_hdr[n] : stored_head[n];
    assign oq_free[n] = 3'(OUT_QUEUE_DEPTH) - queue_count[n];

    // head after this cycle
    assign read_after = (queue_read[n] == 3'(OUT_QUEUE_DEPTH - 1)) ? 3'd0 : queue_read[n] + 3'd1;
    assign head_load = (queue_empty[n] & queue_push[n]) | queue_pop[n];
    assign head_next = (queue_count[n] > 3'd1) ? queue_hdr[n][read_after] : dec_hdr[n];

    // The head loads in most busy cycles, and its load follows the port arbiter late in the
    // cycle, so it takes a register enable rather than a clock gate.
    always_ff @(posedge queue_clk) begin
      if (head_load) begin
        head_register <= head_next;
      end
    end

    assign stored_head[n] = head_register;

    for (genvar i = 0; i < OUT_QUEUE_DEPTH; i++) begin : g_entry
      logic entry_clk;

      hmt_clock_gate u_entry_gate (
        .clk(queue_clk),
        .enable(queue_arrival[n] & (queue_write[n] == 3'(i))),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      logic [HDR_W-1:0] entry_hdr;

      always_ff @(posedge entry_clk) begin
        entry_hdr <= dec_hdr[n];
      end

      assign queue_hdr[n][i] = entry_hdr;
    end

    always_ff @(posedge queue_clk) begin
      if (rst) begin
        queue_read[n] <= '0;
        queue_write[n] <= '0;
        queue_count[n] <= '0;
        oq_wr_count[n] <= '0;
        oq_rd_count[n] <= '0;
      end else begin
        if (queue_push[n]) begin
          queue_write[n] <= (queue_write[n] == 3'(OUT_QUEUE_DEPTH - 1)) ? 3'd0 : queue_write[n] + 3'd1;
        end
        if (queue_pop[n]) begin
          queue_read[n] <= read_after;
        end
        queue_count[n] <= queue_count[n] + 3'(queue_push[n]) - 3'(queue_pop[n]);
        if (queue_arrival[n]) begin
          oq_wr_count[n] <= oq_wr_count[n] + 4'd1;
        end
        if (head_taken[n]) begin
          oq_rd_count[n] <= oq_rd_count[n] + 4'd1;
        end
      end
    end
  end

  assign queue_clock_enable_next = (|decision_next_valid) | (|queue_arrival) | ~(&queue_empty);

  // SOURCES
  // Lane queue heads come first, then the class-1 and class-2 pass buffers, the hold release and the command.
  logic [SOURCES-1:0] source_valid;
  logic [SOURCES-1:0][HDR_W-1:0] source_hdr;
  logic [SOURCES-1:0] source_response;

  for (genvar n = 0; n < LANES; n++) begin : g_source
    assign source_valid[n] = head_valid[n];
    assign source_hdr[n] = head_hdr[n];
    assign source_response[n] = 1'b0;
    assign source_valid[LANES + n] = pass_valid[n][0];
    assign source_hdr[LANES + n] = pass_hdr[n][0];
    assign source_response[LANES + n] = 1'b1;
    assign source_valid[2 * LANES + n] = pass_valid[n][1];
    assign source_hdr[2 * LANES + n] = pass_hdr[n][1];
    assign source_response[2 * LANES + n] = 1'b0;
  end

  assign source_valid[REL_SOURCE] = rel_valid;
  assign source_hdr[REL_SOURCE] = rel_hdr;
  assign source_response[REL_SOURCE] = 1'b0;
  assign source_valid[CMD_SOURCE] = cmd_valid;
  assign source_hdr[CMD_SOURCE] = cmd_hdr;
  assign source_response[CMD_SOURCE] = 1'b0;

  // CREDIT PORT REGISTERS
  logic [LANES-1:0][1:0] credit_return;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= '0;
    end else begin
      credit_return <= mesh_out_credit & {(2 * LANES){ready_for_traffic}};
    end
  end

  // QUEUE LENGTH ORDER
  // A lane head waits while a lane with a longer queue asks for the same port, so the queues even
  // out and aligned traffic meets no port conflict. A head that has waited three cycles with a
  // credit is exempt until it leaves, so that a short queue is never starved.
  logic [LANES-1:0][LANES-1:0] port_lane_requests;
  logic [LANES-1:0] head_waiting;
  logic [LANES-1:0][1:0] head_losses;
  logic [LANES-1:0][1:0] head_losses_next;
  logic [LANES-1:0][3:0] queue_total;
  logic [LANES-1:0][LANES-1:0] queue_behind;  // head of lane n waits for a request of lane m
  logic [LANES-1:0][LANES-1:0] queue_behind_next;

  for (genvar n = 0; n < LANES; n++) begin : g_waiting
    logic [LANES-1:0] port_column;
    for (genvar p = 0; p < LANES; p++) begin : g_port
      assign port_column[p] = port_lane_requests[p][n];
    end
    assign head_waiting[n] = (|port_column) & ~head_taken[n];
  end

  for (genvar n = 0; n < LANES; n++) begin : g_losses
    assign head_losses_next[n] = head_taken[n] ? 2'd0 : (head_waiting[n] & (head_losses[n] != 2'd3)) ? head_losses[n] + 2'd1 : head_losses[n];
    assign queue_total[n] = 4'(queue_count[n]) + 4'(queue_arrival[n]);
  end

  // The compare is made on the counts before this cycle's grants, and the grants only select
  // among its outcomes, to keep it off the path into the output registers.
  for (genvar n = 0; n < LANES; n++) begin : g_behind
    for (genvar m = 0; m < LANES; m++) begin : g_other
      if (m == n) begin : g_self
        assign queue_behind_next[n][m] = 1'b0;
      end else begin : g_pair
        logic [4:0] difference;
        logic longer_same;
        logic longer_by_two;
        logic not_shorter;
        logic longer_next;

        assign difference = 5'(queue_total[m]) - 5'(queue_total[n]);
        assign longer_same = ~difference[4] & (difference != 5'd0);
        assign longer_by_two = ~difference[4] & (difference > 5'd1);
        assign not_shorter = ~difference[4];

        always_comb begin
          case ({head_taken[m], head_taken[n]})
            2'b10: longer_next = longer_by_two;
            2'b01: longer_next = not_shorter;
            default: longer_next = longer_same;
          endcase
        end

        assign queue_behind_next[n][m] = longer_next & (head_losses_next[n] != 2'd3);
      end
    end
  end

  always_ff @(posedge queue_clk) begin
    if (rst) begin
      head_losses <= '0;
      queue_behind <= '0;
    end else begin
      head_losses <= head_losses_next;
      queue_behind <= queue_behind_next;
    end
  end

  // PORTS
  logic [LANES-1:0][SOURCES-1:0] port_grants;

  for (genvar p = 0; p < LANES; p++) begin : g_port
    logic [SOURCES-1:0] requests;
    logic [SOURCES-1:0] eligible;
    logic [SOURCES-1:0] priority_mask;
    logic [SOURCES-1:0] response_eligible;
    logic [SOURCES-1:0] home_eligible;
    logic [SOURCES-1:0] response_masked;
    logic [SOURCES-1:0] home_masked;
    logic [SOURCES-1:0] response_candidates;
    logic [SOURCES-1:0] home_candidates;
    logic take_response;
    logic last_response;  // class of the port's last message
    logic [SOURCES-1:0] candidates;
    logic [SOURCES-1:0] grant;
    logic [HDR_W-1:0] grant_hdr;
    logic grant_response;
    logic send;
    logic [CREDIT_W-1:0] response_credits;
    logic [CREDIT_W-1:0] home_credits;
    logic hdr_clk;

    // Requests with a credit of their class
    always_comb begin
      for (int i = 0; i < SOURCES; i++) begin
        requests[i] = source_valid[i] & (egress_port(hdr_dst(source_hdr[i])) == 2'(p)) & (source_response[i] ? (response_credits != '0) : (home_credits != '0));
      end
    end

    assign port_lane_requests[p] = requests[LANES-1:0];

    // Lane heads behind a longer queue wait
    always_comb begin
      eligible = requests;
      for (int n = 0; n < LANES; n++) begin
        eligible[n] = requests[n] & ((requests[LANES-1:0] & queue_behind[n]) == '0);
      end
    end

    // Round robin in each credit group, and the groups in turn
    // A source asks only while its class has a credit, so one pointer over both groups would move
    // past every source of the other group at each grant and start that group from its lowest
    // source again. Each group therefore keeps its own pointer, and when both groups ask, the one
    // that did not send last is taken.
    always_comb begin
      logic found;
      response_eligible = eligible & source_response;
      home_eligible = eligible & ~source_response;
      response_masked = response_eligible & priority_mask;
      home_masked = home_eligible & priority_mask;
      response_candidates = (response_masked != '0) ? response_masked : response_eligible;
      home_candidates = (home_masked != '0) ? home_masked : home_eligible;
      take_response = (response_eligible != '0) && ((home_eligible == '0) || !last_response);
      candidates = take_response ? response_candidates : home_candidates;
      grant = '0;
      found = 1'b0;
      for (int i = 0; i < SOURCES; i++) begin
        if (candidates[i] && !found) begin
          grant[i] = 1'b1;
          found = 1'b1;
        end
      end
    end

    always_comb begin
      grant_hdr = '0;
      grant_response = 1'b0;
      for (int i = 0; i < SOURCES; i++) begin
        if (grant[i]) begin
          grant_hdr = grant_hdr | source_hdr[i];
          grant_response = grant_response | source_response[i];
        end
      end
    end

    assign send = (requests != '0);
    assign port_grants[p] = grant;

    // the pointer moves in the winner's group only
    always_ff @(posedge clk) begin
      if (rst) begin
        priority_mask <= '0;
        last_response <= 1'b0;
      end else if (send) begin
        for (int i = 0; i < SOURCES; i++) begin
          if (source_response[i] == grant_response) begin
            priority_mask[i] <= (grant & SOURCES'((1 << i) - 1)) != '0;
          end
        end
        last_response <= grant_response;
      end
    end

    // OUTPUT REGISTERS
    always_ff @(posedge clk) begin
      if (rst) begin
        mesh_out_valid[p] <= 1'b0;
        mesh_out_vc[p] <= CLASS_HOME;
      end else begin
        mesh_out_valid[p] <= send & ready_for_traffic;
        mesh_out_vc[p] <= grant_response ? CLASS_RESPONSE : CLASS_HOME;
      end
    end

    hmt_clock_gate u_hdr_gate (
      .clk(clk),
      .enable(send),
      .scan_en(scan_en),
      .gated_clk(hdr_clk)
    );

    logic [HDR_W-1:0] hdr_register;

    always_ff @(posedge hdr_clk) begin
      hdr_register <= grant_hdr;
    end

    assign mesh_out_hdr[p] = hdr_register;

    // CREDIT COUNTERS
    always_ff @(posedge clk) begin
      if (rst) begin
        response_credits <= '0;
        home_credits <= '0;
      end else begin
        response_credits <= response_credits + CREDIT_W'(credit_return[p][0]) - CREDIT_W'(send & grant_response);
        home_credits <= home_credits + CREDIT_W'(credit_return[p][1]) - CREDIT_W'(send & !grant_response);
      end
    end
  end

  // GRANTS BACK TO SOURCES
  // Each source asks only the port of its destination, so at most one port grants it.
  logic [SOURCES-1:0] source_taken;

  always_comb begin
    source_taken = '0;
    for (int p = 0; p < LANES; p++) begin
      source_taken = source_taken | port_grants[p];
    end
  end

  for (genvar n = 0; n < LANES; n++) begin : g_taken
    assign head_taken[n] = source_taken[n];
    assign pass_pop[n][0] = source_taken[LANES + n];
    assign pass_pop[n][1] = source_taken[2 * LANES + n];
  end

  assign rel_ready = source_taken[REL_SOURCE];
  assign cmd_ready = source_taken[CMD_SOURCE];

endmodule
