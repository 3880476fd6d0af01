// Transfer path: directory and drain buffers between the old home on drain_in and the new home on drain_out.
module hmt_xfer
  import hmt_pkg::*;
#(
  parameter int MOVES = 8
) (
  input  logic clk,
  input  logic xfer_clk,
  input  logic rst,
  input  logic scan_en,
  input  logic ready_for_traffic,

  // DRAIN IN
  input  logic drain_in_valid,
  input  logic [DRAIN_TAG_W-1:0] drain_in_tag,
  input  logic [FLIT_W-1:0] drain_in_data,
  output logic drain_in_credit,

  // DRAIN OUT
  output logic drain_out_valid,
  output logic [DRAIN_TAG_W-1:0] drain_out_tag,
  output logic [FLIT_W-1:0] drain_out_data,
  input  logic drain_out_credit,

  // MOVE TABLE
  input  logic [MOVES-1:0] mt_active,
  input  logic [MOVES-1:0][PHASE_W-1:0] mt_phase,
  input  logic [MOVES-1:0][PAGE_W-1:0] mt_page,
  input  logic [MOVES-1:0][TILE_W-1:0] mt_old_home,
  input  logic [MOVES-1:0][TILE_W-1:0] mt_new_home,
  input  logic [MOVES-1:0][EPOCH_W-1:0] mt_epoch,
  input  logic [MOVES-1:0] slot_clock_enable_next,

  // SEQUENCER FLAGS
  input  logic [MOVES-1:0] sq_freeze_sent,
  input  logic [MOVES-1:0] sq_freeze_acked,
  input  logic [MOVES-1:0] sq_granted,

  // STATUS
  output logic [MOVES-1:0] xf_page_reserved,
  output logic [MOVES-1:0] xf_dir_sent,
  output logic [MOVES-1:0] xf_data_sent,
  output logic stray_flit,
  output logic xfer_clock_enable_next
);

  // SIZES
  localparam int ROW_W = 7;
  localparam int FILL_W = 8;
  localparam logic [FILL_W-1:0] PAGE_FULL = FILL_W'(DATA_FLITS);
  localparam logic [4:0] DIRECTORY_FULL = 5'(DIR_FLITS);

  // ROOT GATE ENABLE
  // Flits are taken and sent only for busy slots, and a slot stays busy until its last flit
  // has left the pipeline, so the path idles while every slot is free.
  assign xfer_clock_enable_next = (|mt_active) || (|slot_clock_enable_next);

  // INPUT PIN REGISTERS
  // The last bit of an incoming flit is not kept, because the flits of a page are counted.
  logic in_valid;
  logic [DRAIN_LAST-1:0] in_tag;
  logic [FLIT_W-1:0] in_data;
  logic in_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= drain_in_valid;
    end
  end

  hmt_clock_gate u_in_gate (
    .clk(clk),
    .enable(drain_in_valid),
    .scan_en(scan_en),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_tag <= drain_in_tag[DRAIN_LAST-1:0];
    in_data <= drain_in_data;
  end

  // DRAIN IN CREDITS
  // Every flit leaves the input register the cycle after it arrives, so its credit goes back at once.
  logic [2:0] credit_owed;
  logic credit_return;

  assign credit_return = ready_for_traffic && (credit_owed != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_owed <= 3'(DRAIN_IN_CREDITS);
      drain_in_credit <= 1'b0;
    end else begin
      credit_owed <= credit_owed - {2'd0, credit_return} + {2'd0, in_valid};
      drain_in_credit <= credit_return;
    end
  end

  // DRAIN OUT CREDITS
  logic out_credit_pin;
  logic [CREDIT_W-1:0] out_credits;
  logic issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_credit_pin <= 1'b0;
      out_credits <= '0;
    end else begin
      out_credit_pin <= drain_out_credit & ready_for_traffic;
      if (out_credit_pin && !issue && (out_credits != CREDIT_W'(CREDIT_MAX))) begin
        out_credits <= out_credits + 1'b1;
      end else if (!out_credit_pin && issue) begin
        out_credits <= out_credits - 1'b1;
      end
    end
  end

  // SLOT STATE
  logic [MOVES-1:0] slot_alloc;
  logic [MOVES-1:0] descriptor_seen;
  logic [MOVES-1:0][4:0] directory_count;
  logic [MOVES-1:0] burst_done;

  always_comb begin
    for (int s = 0; s < MOVES; s++) begin
      slot_alloc[s] = (mt_phase[s] == PHASE_ALLOC);
    end
  end

  // PAGE RESERVATION
  logic [1:0] page_release;
  logic [1:0] page_busy;
  logic [1:0][SLOT_W-1:0] page_owner;
  logic [1:0][FILL_W-1:0] page_fill;

  hmt_drain_reserve #(
    .MOVES(MOVES)
  ) u_reserve (
    .clk(xfer_clk),
    .rst(rst),
    .request(sq_freeze_acked),
    .clear(slot_alloc),
    .page_release(page_release),
    .page_busy(page_busy),
    .page_owner(page_owner),
    .reserved(xf_page_reserved)
  );

  // FLIT CHECK
  // A flit counts only for a slot that waits for its kind; any other is dropped and counted.
  logic [SLOT_W-1:0] in_slot;
  logic [1:0] in_kind;
  logic slot_wants_descriptor;
  logic slot_wants_directory;
  logic slot_granted;
  logic [3:0] directory_index;
  logic [1:0] data_page_match;
  logic data_page;
  logic [ROW_W-1:0] data_fill;
  logic take_descriptor;
  logic take_directory;
  logic take_data;

  assign in_slot = in_tag[DRAIN_SLOT_LSB +: SLOT_W];
  assign in_kind = in_tag[DRAIN_KIND_LSB +: 2];

  always_comb begin
    slot_wants_descriptor = 1'b0;
    slot_wants_directory = 1'b0;
    slot_granted = 1'b0;
    directory_index = '0;
    for (int s = 0; s < MOVES; s++) begin
      if (in_slot == SLOT_W'(s)) begin
        slot_wants_descriptor = sq_freeze_sent[s] && !descriptor_seen[s];
        slot_wants_directory = sq_freeze_sent[s] && (directory_count[s] != DIRECTORY_FULL);
        slot_granted = sq_granted[s];
        directory_index = 4'(directory_count[s]);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      data_page_match[p] = page_busy[p] && (page_owner[p] == in_slot) && (page_fill[p] != PAGE_FULL);
    end
  end

  assign data_page = data_page_match[1];
  assign data_fill = data_page ? page_fill[1][ROW_W-1:0] : page_fill[0][ROW_W-1:0];

  assign take_descriptor = in_valid && (in_kind == FLIT_DESCRIPTOR) && slot_wants_descriptor;
  assign take_directory = in_valid && (in_kind == FLIT_DIRECTORY) && slot_wants_directory;
  assign take_data = in_valid && (in_kind == FLIT_DATA) && slot_granted && (|data_page_match);
  assign stray_flit = in_valid && !take_descriptor && !take_directory && !take_data;

  // SLOT AND PAGE COUNTS
  always_ff @(posedge xfer_clk) begin
    if (rst) begin
      descriptor_seen <= '0;
      directory_count <= '0;
    end else begin
      for (int s = 0; s < MOVES; s++) begin
        if (slot_alloc[s]) begin
          descriptor_seen[s] <= 1'b0;
          directory_count[s] <= '0;
        end else if (in_slot == SLOT_W'(s)) begin
          if (take_descriptor) begin
            descriptor_seen[s] <= 1'b1;
          end

          if (take_directory) begin
            directory_count[s] <= directory_count[s] + 5'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge xfer_clk) begin
    if (rst) begin
      page_fill <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (!page_busy[p]) begin
          page_fill[p] <= '0;
        end else if (take_data && (data_page == p[0])) begin
          page_fill[p] <= page_fill[p] + 1'b1;
        end
      end
    end
  end

  // DRAIN OUT SCHEDULE
  // One burst at a time, the lowest ready slot first: a page of data once it is whole and its
  // slot is in DRAIN, or the descriptor and directory of a slot in DIR. A slot is never ready
  // for both. A page leaves in 128 cycles when credits allow.
  logic out_busy;
  logic out_is_data;
  logic [SLOT_W-1:0] out_slot;
  logic out_page;
  logic [ROW_W-1:0] out_index;
  logic [1:0] data_ready;
  logic [MOVES-1:0] slot_data_ready;
  logic [MOVES-1:0] directory_ready;
  logic start_data;
  logic start_directory;
  logic start_page;
  logic [SLOT_W-1:0] start_slot;
  logic out_last;
  logic issue_last;
  logic read_blocked;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      data_ready[p] = page_busy[p] && (page_fill[p] == PAGE_FULL);
    end

    for (int s = 0; s < MOVES; s++) begin
      slot_data_ready[s] = 1'b0;
      for (int p = 0; p < 2; p++) begin
        if (data_ready[p] && (page_owner[p] == SLOT_W'(s)) && (mt_phase[s] == PHASE_DRAIN)) begin
          slot_data_ready[s] = 1'b1;
        end
      end

      directory_ready[s] = (mt_phase[s] == PHASE_DIR) && (directory_count[s] == DIRECTORY_FULL) && !burst_done[s];
    end
  end

  // lowest ready slot and the page it owns
  logic ready_is_data;

  always_comb begin
    start_slot = '0;
    ready_is_data = 1'b0;
    for (int s = MOVES - 1; s >= 0; s--) begin
      if (slot_data_ready[s] || directory_ready[s]) begin
        start_slot = SLOT_W'(s);
        ready_is_data = slot_data_ready[s];
      end
    end
  end

  assign start_page = page_busy[1] && (page_owner[1] == start_slot);
  assign start_data = !out_busy && (|slot_data_ready) && ready_is_data;
  assign start_directory = !out_busy && (|directory_ready) && !ready_is_data;

  assign out_last = out_is_data ? (out_index == ROW_W'(DATA_FLITS - 1)) : (out_index == ROW_W'(DIR_FLITS));

  // the descriptor is a group of one and carries the last bit too
  assign issue_last = out_last || (!out_is_data && (out_index == '0));

  // A directory read gives way to a directory write in the same cycle, because the four macros
  // have one port. The descriptor and data reads never meet a write.
  assign read_blocked = !out_is_data && (out_index != '0) && take_directory;
  assign issue = out_busy && (out_credits != '0) && !read_blocked;

  always_ff @(posedge xfer_clk) begin
    if (rst) begin
      out_busy <= 1'b0;
      burst_done <= '0;
    end else begin
      if (start_data || start_directory) begin
        out_busy <= 1'b1;
      end else if (issue && out_last) begin
        out_busy <= 1'b0;
      end

      for (int s = 0; s < MOVES; s++) begin
        if (slot_alloc[s]) begin
          burst_done[s] <= 1'b0;
        end else if (issue && out_last && !out_is_data && (out_slot == SLOT_W'(s))) begin
          burst_done[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge xfer_clk) begin
    if (start_data) begin
      out_is_data <= 1'b1;
      out_page <= start_page;
      out_slot <= start_slot;
      out_index <= '0;
    end else if (start_directory) begin
      out_is_data <= 1'b0;
      out_slot <= start_slot;
      out_index <= '0;
    end else if (issue) begin
      out_index <= out_index + 1'b1;
    end
  end

  always_comb begin
    for (int s = 0; s < MOVES; s++) begin
      xf_dir_sent[s] = issue && out_last && !out_is_data && (out_slot == SLOT_W'(s));
      xf_data_sent[s] = issue && out_last && out_is_data && (out_slot == SLOT_W'(s));
    end

    for (int p = 0; p < 2; p++) begin
      page_release[p] = issue && out_last && out_is_data && (out_page == p[0]);
    end
  end

  // MACRO INPUT REGISTERS
  // The buffers sit between the drain pins, so their inputs and outputs are registered.
  logic directory_enable;
  logic directory_write;
  logic [ROW_W-1:0] directory_address;
  logic [3:0] drain_enable;
  logic [3:0] drain_write;
  logic [3:0][5:0] drain_address;
  logic [FLIT_W-1:0] write_data;
  logic read_directory;
  logic read_data;
  logic write_clk;

  assign read_directory = issue && !out_is_data && (out_index != '0);
  assign read_data = issue && out_is_data;

  always_ff @(posedge xfer_clk) begin
    if (rst) begin
      directory_enable <= 1'b0;
      drain_enable <= '0;
    end else begin
      directory_enable <= take_directory || read_directory;
      for (int m = 0; m < 4; m++) begin
        drain_enable[m] <= (take_data && (data_page == m[1]) && (data_fill[6] == m[0]))
                         || (read_data && (out_page == m[1]) && (out_index[6] == m[0]));
      end
    end
  end

  always_ff @(posedge xfer_clk) begin
    if (take_directory) begin
      directory_write <= 1'b1;
      directory_address <= {in_slot, directory_index};
    end else if (read_directory) begin
      directory_write <= 1'b0;
      directory_address <= {out_slot, 4'(out_index - 1'b1)};
    end

    for (int m = 0; m < 4; m++) begin
      if (take_data && (data_page == m[1]) && (data_fill[6] == m[0])) begin
        drain_write[m] <= 1'b1;
        drain_address[m] <= data_fill[5:0];
      end else if (read_data && (out_page == m[1]) && (out_index[6] == m[0])) begin
        drain_write[m] <= 1'b0;
        drain_address[m] <= out_index[5:0];
      end
    end
  end

  hmt_clock_gate u_write_gate (
    .clk(xfer_clk),
    .enable(take_directory || take_data),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= in_data;
  end

  // DIRECTORY BUFFER
  // Row slot * 16 + index; the four macros side by side hold one 256-bit flit.
  logic [FLIT_W-1:0] directory_read;

  for (genvar k = 0; k < 4; k++) begin : g_directory
    hmt_sram_128x64 u_sram (
      .clk(xfer_clk),
      .scan_en(scan_en),
      .enable(directory_enable),
      .write(directory_write),
      .address(directory_address),
      .write_data(write_data[64 * k +: 64]),
      .read_data(directory_read[64 * k +: 64])
    );
  end

  // DRAIN BUFFER
  // Page p uses macros 2p and 2p + 1, flits 0 to 63 in the first.
  logic [3:0][FLIT_W-1:0] drain_read;

  for (genvar m = 0; m < 4; m++) begin : g_drain
    hmt_sram_64x256 u_sram (
      .clk(xfer_clk),
      .scan_en(scan_en),
      .enable(drain_enable[m]),
      .write(drain_write[m]),
      .address(drain_address[m]),
      .write_data(write_data),
      .read_data(drain_read[m])
    );
  end

  // READ PIPELINE
  // Issue, macro input register, macro read, read register, then the drain_out pins.
  typedef struct packed {
    logic valid;
    logic [DRAIN_TAG_W-1:0] tag;
    logic descriptor;
    logic directory;
    logic [1:0] macro;
  } read_step_t;

  read_step_t issue_step;
  read_step_t macro_step;
  read_step_t data_step;
  logic [1:0] issue_kind;

  assign issue_kind = out_is_data ? FLIT_DATA : ((out_index == '0) ? FLIT_DESCRIPTOR : FLIT_DIRECTORY);

  always_comb begin
    issue_step.valid = issue;
    issue_step.tag = {issue_last, issue_kind, out_slot};
    issue_step.descriptor = !out_is_data && (out_index == '0);
    issue_step.directory = !out_is_data && (out_index != '0);
    issue_step.macro = {out_page, out_index[6]};
  end

  always_ff @(posedge xfer_clk) begin
    if (rst) begin
      macro_step <= '0;
      data_step <= '0;
    end else begin
      macro_step <= issue_step;
      data_step <= macro_step;
    end
  end

  // DESCRIPTOR
  logic [FLIT_W-1:0] descriptor;

  always_comb begin
    descriptor = '0;
    for (int s = 0; s < MOVES; s++) begin
      if (data_step.tag[DRAIN_SLOT_LSB +: SLOT_W] == SLOT_W'(s)) begin
        descriptor[55:0] = {mt_epoch[s], mt_new_home[s], mt_old_home[s], mt_page[s]};
      end
    end
  end

  // READ REGISTER
  logic read_valid;
  logic [DRAIN_TAG_W-1:0] read_tag;
  logic [FLIT_W-1:0] read_flit;
  logic read_clk;

  always_ff @(posedge xfer_clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= data_step.valid;
    end
  end

  hmt_clock_gate u_read_gate (
    .clk(xfer_clk),
    .enable(data_step.valid),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_tag <= data_step.tag;
    if (data_step.descriptor) begin
      read_flit <= descriptor;
    end else if (data_step.directory) begin
      read_flit <= directory_read;
    end else begin
      read_flit <= drain_read[data_step.macro];
    end
  end

  // OUTPUT PIN REGISTERS
  logic out_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_out_valid <= 1'b0;
    end else begin
      drain_out_valid <= read_valid & ready_for_traffic;
    end
  end

  hmt_clock_gate u_out_gate (
    .clk(clk),
    .enable(read_valid),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    drain_out_tag <= read_tag;
    drain_out_data <= read_flit;
  end

endmodule
