// One move slot: its phase, its move table fields and its steps through the move protocol.
module hmt_move_slot
  import hmt_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // ALLOCATION
  input  logic start,
  input  logic [PAGE_W-1:0] start_page,
  input  logic [TILE_W-1:0] start_new_home,
  input  logic alloc_proceed,
  input  logic alloc_abandon,
  input  logic alloc_way,
  input  logic [TILE_W-1:0] alloc_current_home,
  input  logic [EPOCH_W-1:0] alloc_epoch,
  input  logic alloc_to_default,
  input  logic alloc_redirect,
  output logic ready,
  output logic busy_next,
  output logic drain_wait,

  // FREEZE WAIT
  input  logic [LANES-1:0][3:0] oq_wr_count,
  input  logic [LANES-1:0][3:0] oq_rd_count,

  // HELD REQUESTS
  input  logic held,

  // TABLE WRITES
  output logic write_request,
  output logic [ENTRY_W-1:0] write_word,
  input  logic write_grant,

  // COMMANDS
  output logic command_request,
  output logic command_is_grant,
  input  logic command_take,

  // ANSWERS
  output logic expect_freeze_ack,
  output logic expect_dir_ack,
  output logic expect_data_ack,
  input  logic freeze_ack,
  input  logic dir_ack,
  input  logic data_ack,

  // TRANSFER PATH
  input  logic page_reserved,
  input  logic directory_sent,
  input  logic data_sent,
  output logic freeze_sent,
  output logic freeze_acked,
  output logic granted,

  // MOVE TABLE
  output logic [PHASE_W-1:0] phase,
  output logic [PAGE_W-1:0] page,
  output logic [TILE_W-1:0] old_home,
  output logic [TILE_W-1:0] new_home,
  output logic [EPOCH_W-1:0] epoch,
  output logic way,
  output logic has_way,
  output logic [1:0] release_mode
);

  // RELEASE MODES
  localparam logic [1:0] RELEASE_KEEP = 2'd0;
  localparam logic [1:0] RELEASE_REDIRECT = 2'd1;
  localparam logic [1:0] RELEASE_PASS = 2'd2;

  // RETIRE AND REUSE WAIT
  localparam logic [1:0] WAIT_CYCLES = 2'd2;

  // STATE
  logic [1:0] wait_count;
  logic abandoned;
  logic abandon_redirect;
  logic to_default;
  logic [LANES-1:0][3:0] snapshot;
  logic [LANES-1:0] lane_done;
  logic entry_written;
  logic freeze_pending;
  logic grant_pending;
  logic burst_sent;
  logic data_acked;

  logic [PHASE_W-1:0] phase_next;
  logic [1:0] wait_next;
  logic abandoned_next;
  logic entry_written_next;
  logic freeze_pending_next;
  logic freeze_sent_next;
  logic freeze_acked_next;
  logic grant_pending_next;
  logic granted_next;
  logic burst_sent_next;
  logic data_acked_next;
  logic [LANES-1:0] lane_done_next;

  // FREEZE WAIT
  logic [LANES-1:0] lane_reached;
  logic lanes_clear;

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      lane_reached[n] = lane_done[n] | (oq_rd_count[n] == snapshot[n]);
    end
  end

  assign lanes_clear = &lane_reached;

  // REQUESTS TO THE COMMON LOGIC
  assign ready = (phase == PHASE_FREE) && (wait_count == 2'd0);

  assign write_request = ((phase == PHASE_FREEZE) && lanes_clear && !entry_written)
                       || ((phase == PHASE_COMMIT) && data_acked && !held);

  assign command_request = freeze_pending | grant_pending;
  assign command_is_grant = !freeze_pending;

  assign expect_freeze_ack = (phase == PHASE_FREEZE) && freeze_sent;
  assign expect_dir_ack = (phase == PHASE_DIR) && burst_sent;
  assign expect_data_ack = (phase == PHASE_COMMIT) && !data_acked;

  // the slot waits for nothing but its held requests
  assign drain_wait = held && (((phase == PHASE_COMMIT) && data_acked)
                            || ((phase == PHASE_RETIRE) && (wait_count == 2'd0))
                            || ((phase == PHASE_ALLOC) && abandoned));

  assign has_way = !abandoned && (phase != PHASE_FREE) && (phase != PHASE_ALLOC);

  // RELEASE MODE
  // A refused or early-ended slot keeps its held requests, in ALLOC and in RETIRE alike, until the
  // lookups that compared the move table before it entered have left the output queues, since
  // they may be older requests for its page.
  always_comb begin
    release_mode = RELEASE_KEEP;
    if (abandoned) begin
      if (lanes_clear) begin
        release_mode = abandon_redirect ? RELEASE_REDIRECT : RELEASE_PASS;
      end
    end else if ((phase == PHASE_DRAIN) || (phase == PHASE_COMMIT) || (phase == PHASE_RETIRE)) begin
      release_mode = RELEASE_REDIRECT;
    end
  end

  // TABLE WORD
  // A move back to the default home clears the entry at commit, so a lookup misses and passes.
  logic [ENTRY_W-1:0] entry_word;

  assign entry_word = {15'd0, epoch, phase == PHASE_FREEZE, new_home, old_home, ft_tag(page), 1'b1};
  assign write_word = ((phase == PHASE_COMMIT) && to_default) ? '0 : entry_word;

  // NEXT STATE
  always_comb begin
    phase_next = phase;
    wait_next = wait_count;
    abandoned_next = abandoned;
    entry_written_next = entry_written;
    freeze_pending_next = freeze_pending;
    freeze_sent_next = freeze_sent;
    freeze_acked_next = freeze_acked;
    grant_pending_next = grant_pending;
    granted_next = granted;
    burst_sent_next = burst_sent;
    data_acked_next = data_acked;
    lane_done_next = lane_reached;

    if (wait_count != 2'd0) begin
      wait_next = wait_count - 2'd1;
    end

    // commands leave one at a time, the freeze first
    if (command_take && freeze_pending) begin
      freeze_pending_next = 1'b0;
      freeze_sent_next = 1'b1;
    end

    if (command_take && !freeze_pending) begin
      grant_pending_next = 1'b0;
      granted_next = 1'b1;
    end

    // grant once a drain page is reserved
    if (freeze_acked && page_reserved && !granted && !grant_pending) begin
      grant_pending_next = 1'b1;
    end

    if (directory_sent) begin
      burst_sent_next = 1'b1;
    end

    case (phase)
      PHASE_FREE: begin
        if (start) begin
          phase_next = PHASE_ALLOC;
          abandoned_next = 1'b0;
          entry_written_next = 1'b0;
          freeze_pending_next = 1'b0;
          freeze_sent_next = 1'b0;
          freeze_acked_next = 1'b0;
          grant_pending_next = 1'b0;
          granted_next = 1'b0;
          burst_sent_next = 1'b0;
          data_acked_next = 1'b0;
        end
      end

      // The lanes hold every request in ALLOC, so an abandoned move leaves through RETIRE,
      // where they hold only behind a held request, and no late hold is stranded.
      PHASE_ALLOC: begin
        // lanes whose queue is already empty at the snapshot are done
        if (alloc_proceed || alloc_abandon) begin
          for (int n = 0; n < LANES; n++) begin
            lane_done_next[n] = (oq_rd_count[n] == oq_wr_count[n]);
          end
        end

        if (alloc_proceed) begin
          phase_next = PHASE_FREEZE;
        end

        if (alloc_abandon) begin
          abandoned_next = 1'b1;
        end

        if (abandoned && !held) begin
          phase_next = PHASE_RETIRE;
          wait_next = WAIT_CYCLES;
        end
      end

      PHASE_FREEZE: begin
        if (write_grant) begin
          entry_written_next = 1'b1;
          freeze_pending_next = 1'b1;
        end

        if (freeze_ack) begin
          phase_next = PHASE_DIR;
          freeze_acked_next = 1'b1;
        end
      end

      PHASE_DIR: begin
        if (dir_ack) begin
          phase_next = PHASE_DRAIN;
        end
      end

      PHASE_DRAIN: begin
        if (data_sent) begin
          phase_next = PHASE_COMMIT;
        end
      end

      PHASE_COMMIT: begin
        if (data_ack) begin
          data_acked_next = 1'b1;
        end

        if (write_grant) begin
          phase_next = PHASE_RETIRE;
          wait_next = WAIT_CYCLES;
        end
      end

      PHASE_RETIRE: begin
        if ((wait_count == 2'd0) && !held) begin
          phase_next = PHASE_FREE;
          wait_next = WAIT_CYCLES;
        end
      end

      default: begin
        phase_next = PHASE_FREE;
      end
    endcase
  end

  // the root gate must stay open while the slot is busy or counting
  assign busy_next = (phase_next != PHASE_FREE) || (wait_next != 2'd0);

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_FREE;
      wait_count <= 2'd0;
      abandoned <= 1'b0;
      entry_written <= 1'b0;
      freeze_pending <= 1'b0;
      freeze_sent <= 1'b0;
      freeze_acked <= 1'b0;
      grant_pending <= 1'b0;
      granted <= 1'b0;
      burst_sent <= 1'b0;
      data_acked <= 1'b0;
      lane_done <= '0;
    end else begin
      phase <= phase_next;
      wait_count <= wait_next;
      abandoned <= abandoned_next;
      entry_written <= entry_written_next;
      freeze_pending <= freeze_pending_next;
      freeze_sent <= freeze_sent_next;
      freeze_acked <= freeze_acked_next;
      grant_pending <= grant_pending_next;
      granted <= granted_next;
      burst_sent <= burst_sent_next;
      data_acked <= data_acked_next;
      lane_done <= lane_done_next;
    end
  end

  // PAGE REGISTER
  logic page_clk;

  hmt_clock_gate u_page_gate (
    .clk(clk),
    .enable(start),
    .scan_en(scan_en),
    .gated_clk(page_clk)
  );

  always_ff @(posedge page_clk) begin
    page <= start_page;
  end

  // MOVE FIELDS
  // The table read, its registered compare and the registered outcome keep a slot in ALLOC for
  // more than three cycles, so the write counts taken at its outcome already include every
  // lookup that compared the table before the slot entered it.
  logic fields_clk;

  hmt_clock_gate u_fields_gate (
    .clk(clk),
    .enable(start | alloc_proceed | alloc_abandon),
    .scan_en(scan_en),
    .gated_clk(fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    if (start) begin
      new_home <= start_new_home;
    end

    if (alloc_abandon) begin
      new_home <= alloc_current_home;
      abandon_redirect <= alloc_redirect;
    end

    if (alloc_proceed) begin
      old_home <= alloc_current_home;
      epoch <= alloc_epoch;
      way <= alloc_way;
      to_default <= alloc_to_default;
    end

    if (alloc_proceed || alloc_abandon) begin
      snapshot <= oq_wr_count;
    end
  end

endmodule
