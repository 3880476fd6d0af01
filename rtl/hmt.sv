// Home-slice migration tracker of one eight-tile cluster.
module hmt
  import hmt_pkg::*;
#(
  parameter int MOVES = 4
) (
  input  logic clk,
  input  logic rst_n,

  // MESH INPUT PORTS
  input  logic mesh_in0_valid,
  input  logic [1:0] mesh_in0_vc,
  input  logic [95:0] mesh_in0_hdr,
  output logic [2:0] mesh_in0_credit,
  input  logic mesh_in1_valid,
  input  logic [1:0] mesh_in1_vc,
  input  logic [95:0] mesh_in1_hdr,
  output logic [2:0] mesh_in1_credit,
  input  logic mesh_in2_valid,
  input  logic [1:0] mesh_in2_vc,
  input  logic [95:0] mesh_in2_hdr,
  output logic [2:0] mesh_in2_credit,
  input  logic mesh_in3_valid,
  input  logic [1:0] mesh_in3_vc,
  input  logic [95:0] mesh_in3_hdr,
  output logic [2:0] mesh_in3_credit,

  // MESH OUTPUT PORTS
  output logic mesh_out0_valid,
  output logic [1:0] mesh_out0_vc,
  output logic [95:0] mesh_out0_hdr,
  input  logic [1:0] mesh_out0_credit,
  output logic mesh_out1_valid,
  output logic [1:0] mesh_out1_vc,
  output logic [95:0] mesh_out1_hdr,
  input  logic [1:0] mesh_out1_credit,
  output logic mesh_out2_valid,
  output logic [1:0] mesh_out2_vc,
  output logic [95:0] mesh_out2_hdr,
  input  logic [1:0] mesh_out2_credit,
  output logic mesh_out3_valid,
  output logic [1:0] mesh_out3_vc,
  output logic [95:0] mesh_out3_hdr,
  input  logic [1:0] mesh_out3_credit,

  // DRAIN PORTS
  input  logic drain_in_valid,
  input  logic [5:0] drain_in_tag,
  input  logic [255:0] drain_in_data,
  output logic drain_in_credit,
  output logic drain_out_valid,
  output logic [5:0] drain_out_tag,
  output logic [255:0] drain_out_data,
  input  logic drain_out_credit,

  // APB PORT
  input  logic pclk,
  input  logic preset_n,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // SCAN
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int HOLD_COUNT_W = $clog2(4 * MOVES + 16 + 1);

  // Chains are stitched by the flow, which reconnects these outputs to their ends
  assign scan_out = '0;

  // RESET
  logic rst;

  hmt_reset_sync u_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .reset(rst)
  );

  // PIN GROUPS
  logic [LANES-1:0] mesh_in_valid;
  logic [LANES-1:0][CLASS_W-1:0] mesh_in_vc;
  logic [LANES-1:0][HDR_W-1:0] mesh_in_hdr;
  logic [LANES-1:0][2:0] mesh_in_credit;
  logic [LANES-1:0] mesh_out_valid;
  logic [LANES-1:0][CLASS_W-1:0] mesh_out_vc;
  logic [LANES-1:0][HDR_W-1:0] mesh_out_hdr;
  logic [LANES-1:0][1:0] mesh_out_credit;

  assign mesh_in_valid = {mesh_in3_valid, mesh_in2_valid, mesh_in1_valid, mesh_in0_valid};
  assign mesh_in_vc = {mesh_in3_vc, mesh_in2_vc, mesh_in1_vc, mesh_in0_vc};
  assign mesh_in_hdr = {mesh_in3_hdr, mesh_in2_hdr, mesh_in1_hdr, mesh_in0_hdr};
  assign mesh_in0_credit = mesh_in_credit[0];
  assign mesh_in1_credit = mesh_in_credit[1];
  assign mesh_in2_credit = mesh_in_credit[2];
  assign mesh_in3_credit = mesh_in_credit[3];

  assign mesh_out0_valid = mesh_out_valid[0];
  assign mesh_out1_valid = mesh_out_valid[1];
  assign mesh_out2_valid = mesh_out_valid[2];
  assign mesh_out3_valid = mesh_out_valid[3];
  assign mesh_out0_vc = mesh_out_vc[0];
  assign mesh_out1_vc = mesh_out_vc[1];
  assign mesh_out2_vc = mesh_out_vc[2];
  assign mesh_out3_vc = mesh_out_vc[3];
  assign mesh_out0_hdr = mesh_out_hdr[0];
  assign mesh_out1_hdr = mesh_out_hdr[1];
  assign mesh_out2_hdr = mesh_out_hdr[2];
  assign mesh_out3_hdr = mesh_out_hdr[3];
  assign mesh_out_credit = {mesh_out3_credit, mesh_out2_credit, mesh_out1_credit, mesh_out0_credit};

  // UNIT SIGNALS
  logic [CLUSTER_W-1:0] cfg_cluster;
  logic cfg_sample_enable;
  logic cfg_moves_enable;
  logic [PF_COUNT_W-1:0] cfg_threshold;
  logic ft_sweep_done;
  logic pf_sweep_done;
  logic ready_for_traffic;

  logic [LANES-1:0] lookup_request;
  logic [LANES-1:0][1:0] lookup_bank;
  logic [LANES-1:0][FT_SET_W-1:0] lookup_set;
  logic [LANES-1:0] lookup_grant;
  logic [LANES-1:0][ENTRY_W-1:0] lookup_way0;
  logic [LANES-1:0][ENTRY_W-1:0] lookup_way1;

  logic [FT_BANKS-1:0] bank_enable;
  logic [FT_BANKS-1:0] bank_write;
  logic [FT_BANKS-1:0][FT_WAYS-1:0] bank_way_mask;
  logic [FT_BANKS-1:0][FT_SET_W-1:0] bank_set;
  logic [ENTRY_W-1:0] bank_write_data;
  logic [FT_BANKS-1:0][ENTRY_W-1:0] bank_read0;
  logic [FT_BANKS-1:0][ENTRY_W-1:0] bank_read1;

  logic [LANES-1:0] dec_valid;
  logic [LANES-1:0][KIND_W-1:0] dec_kind;
  logic [LANES-1:0][SLOT_W-1:0] dec_slot;
  logic [LANES-1:0] dec_owned;
  logic [LANES-1:0][TILE_W-1:0] dec_home;
  logic [LANES-1:0][HDR_W-1:0] dec_hdr;
  logic [LANES-1:0] decision_next_valid;
  logic [LANES-1:0] ans_valid;
  logic [LANES-1:0][HDR_W-1:0] ans_hdr;
  logic [LANES-1:0][1:0] pass_valid;
  logic [LANES-1:0][1:0][HDR_W-1:0] pass_hdr;
  logic [LANES-1:0][1:0] pass_pop;
  logic [LANES-1:0] class_error;
  logic [LANES-1:0][2:0] oq_free;
  logic [LANES-1:0][3:0] oq_wr_count;
  logic [LANES-1:0][3:0] oq_rd_count;

  logic mv_valid;
  logic [PAGE_W-1:0] mv_page;
  logic [TILE_W-1:0] mv_old_home;
  logic [TILE_W-1:0] mv_new_home;
  logic sample_pulse;
  logic sample_dropped_pulse;

  logic [MOVES-1:0] mt_active;
  logic [MOVES-1:0][PHASE_W-1:0] mt_phase;
  logic [MOVES-1:0][PAGE_W-1:0] mt_page;
  logic [MOVES-1:0][TILE_W-1:0] mt_old_home;
  logic [MOVES-1:0][TILE_W-1:0] mt_new_home;
  logic [MOVES-1:0][EPOCH_W-1:0] mt_epoch;
  logic [MOVES-1:0][1:0] rel_mode;
  logic [MOVES-1:0][TILE_W-1:0] rel_home;
  logic [MOVES-1:0] hb_nonempty;
  logic hold_drain;
  logic [HOLD_COUNT_W-1:0] hold_free_count;
  logic [HOLD_COUNT_W-1:0] hold_in_use;
  logic rel_valid;
  logic [HDR_W-1:0] rel_hdr;
  logic rel_ready;
  logic cmd_valid;
  logic [HDR_W-1:0] cmd_hdr;
  logic cmd_ready;

  logic sq_req;
  logic [1:0] sq_bank;
  logic [FT_SET_W-1:0] sq_set;
  logic sq_write;
  logic [FT_WAYS-1:0] sq_way_mask;
  logic [ENTRY_W-1:0] sq_wdata;
  logic sq_rvalid;
  logic [ENTRY_W-1:0] sq_rdata0;
  logic [ENTRY_W-1:0] sq_rdata1;

  logic [MOVES-1:0] xf_page_reserved;
  logic [MOVES-1:0] xf_dir_sent;
  logic [MOVES-1:0] xf_data_sent;
  logic [MOVES-1:0] sq_freeze_sent;
  logic [MOVES-1:0] sq_freeze_acked;
  logic [MOVES-1:0] sq_granted;
  logic stray_flit;

  logic [MOVES-1:0] slots_busy;
  logic move_done;
  logic move_refused;
  logic [LANES-1:0] answer_dropped;

  // TRAFFIC ENABLE
  // Ports take and return nothing until both table sweeps have ended. The reset pin is taken
  // in as well, so that no credit leaves at the edges before the synchronized reset arrives.
  logic sweeps_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeps_done <= 1'b0;
    end else begin
      sweeps_done <= ft_sweep_done & pf_sweep_done;
    end
  end

  assign ready_for_traffic = sweeps_done & rst_n;

  // ROOT CLOCK GATES
  // Each enable is registered beside its gate and held on during reset, so that gated flops take their reset.
  localparam int ROOTS = LANES + 4 + MOVES;
  localparam int ENABLES = ROOTS - 1;
  localparam int QUEUE_ROOT = LANES;
  localparam int XFER_ROOT = LANES + 1;
  localparam int PROFILER_ROOT = LANES + 2;
  localparam int SLOT_ROOT = LANES + 3;
  localparam int HOLD_ROOT = SLOT_ROOT + MOVES;

  logic [LANES-1:0] lane_clock_enable_next;
  logic queue_clock_enable_next;
  logic xfer_clock_enable_next;
  logic profiler_clock_enable_next;
  logic [MOVES-1:0] slot_clock_enable_next;
  logic [ENABLES-1:0] root_enable_next;
  logic [ENABLES-1:0] root_enable;
  logic [ROOTS-1:0] root_gate_enable;
  logic [ROOTS-1:0] root_clk;

  assign root_enable_next = {slot_clock_enable_next, profiler_clock_enable_next, xfer_clock_enable_next, queue_clock_enable_next, lane_clock_enable_next};

  always_ff @(posedge clk) begin
    root_enable <= root_enable_next | {ENABLES{rst}};
  end

  // A lane decides hold only for a slot that was busy in the lookup's L3 cycle, and a slot with
  // held requests stays busy. The hold buffer's gate therefore shares the transfer path's enable
  // register, which is on while any slot is busy.
  assign root_gate_enable = {root_enable[XFER_ROOT], root_enable};

  for (genvar g = 0; g < ROOTS; g++) begin : g_root_gate
    hmt_clock_gate u_root_gate (
      .clk(clk),
      .enable(root_gate_enable[g]),
      .scan_en(scan_en),
      .gated_clk(root_clk[g])
    );
  end

  // INGRESS
  hmt_ingress #(
    .MOVES(MOVES),
    .HOLD_COUNT_W(HOLD_COUNT_W)
  ) u_ingress (
    .clk(clk),
    .lane_clk(root_clk[LANES-1:0]),
    .rst(rst),
    .scan_en(scan_en),
    .ready_for_traffic(ready_for_traffic),
    .cfg_cluster(cfg_cluster),
    .mesh_in_valid(mesh_in_valid),
    .mesh_in_vc(mesh_in_vc),
    .mesh_in_hdr(mesh_in_hdr),
    .mesh_in_credit(mesh_in_credit),
    .hold_free_count(hold_free_count),
    .oq_free(oq_free),
    .lookup_request(lookup_request),
    .lookup_bank(lookup_bank),
    .lookup_set(lookup_set),
    .lookup_grant(lookup_grant),
    .lookup_way0(lookup_way0),
    .lookup_way1(lookup_way1),
    .mt_active(mt_active),
    .mt_page(mt_page),
    .mt_phase(mt_phase),
    .mt_old_home(mt_old_home),
    .mt_new_home(mt_new_home),
    .hb_nonempty(hb_nonempty),
    .dec_valid(dec_valid),
    .dec_kind(dec_kind),
    .dec_slot(dec_slot),
    .dec_owned(dec_owned),
    .dec_home(dec_home),
    .dec_hdr(dec_hdr),
    .decision_next_valid(decision_next_valid),
    .ans_valid(ans_valid),
    .ans_hdr(ans_hdr),
    .pass_valid(pass_valid),
    .pass_hdr(pass_hdr),
    .pass_pop(pass_pop),
    .class_error(class_error),
    .lane_clock_enable_next(lane_clock_enable_next)
  );

  // BANK CROSSBAR
  hmt_xbar u_xbar (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .lookup_request(lookup_request),
    .lookup_bank(lookup_bank),
    .lookup_set(lookup_set),
    .lookup_grant(lookup_grant),
    .lookup_way0(lookup_way0),
    .lookup_way1(lookup_way1),
    .sq_req(sq_req),
    .sq_bank(sq_bank),
    .sq_set(sq_set),
    .sq_write(sq_write),
    .sq_way_mask(sq_way_mask),
    .sq_wdata(sq_wdata),
    .sq_rvalid(sq_rvalid),
    .sq_rdata0(sq_rdata0),
    .sq_rdata1(sq_rdata1),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_way_mask(bank_way_mask),
    .bank_set(bank_set),
    .bank_write_data(bank_write_data),
    .bank_read0(bank_read0),
    .bank_read1(bank_read1)
  );

  // FORWARDING TABLE
  hmt_ftable u_ftable (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_way_mask(bank_way_mask),
    .bank_set(bank_set),
    .bank_write_data(bank_write_data),
    .bank_read0(bank_read0),
    .bank_read1(bank_read1),
    .sweep_done(ft_sweep_done)
  );

  // EGRESS
  hmt_egress u_egress (
    .clk(clk),
    .queue_clk(root_clk[QUEUE_ROOT]),
    .rst(rst),
    .scan_en(scan_en),
    .ready_for_traffic(ready_for_traffic),
    .dec_valid(dec_valid),
    .dec_kind(dec_kind),
    .dec_hdr(dec_hdr),
    .decision_next_valid(decision_next_valid),
    .pass_valid(pass_valid),
    .pass_hdr(pass_hdr),
    .pass_pop(pass_pop),
    .rel_valid(rel_valid),
    .rel_hdr(rel_hdr),
    .rel_ready(rel_ready),
    .cmd_valid(cmd_valid),
    .cmd_hdr(cmd_hdr),
    .cmd_ready(cmd_ready),
    .mesh_out_valid(mesh_out_valid),
    .mesh_out_vc(mesh_out_vc),
    .mesh_out_hdr(mesh_out_hdr),
    .mesh_out_credit(mesh_out_credit),
    .oq_free(oq_free),
    .oq_wr_count(oq_wr_count),
    .oq_rd_count(oq_rd_count),
    .queue_clock_enable_next(queue_clock_enable_next)
  );

  // PROFILER
  hmt_profiler u_profiler (
    .clk(root_clk[PROFILER_ROOT]),
    .rst(rst),
    .scan_en(scan_en),
    .dec_valid(dec_valid),
    .dec_owned(dec_owned),
    .dec_hdr(dec_hdr),
    .dec_home(dec_home),
    .decision_next_valid(decision_next_valid),
    .cfg_sample_enable(cfg_sample_enable),
    .cfg_moves_enable(cfg_moves_enable),
    .cfg_threshold(cfg_threshold),
    .mv_valid(mv_valid),
    .mv_page(mv_page),
    .mv_old_home(mv_old_home),
    .mv_new_home(mv_new_home),
    .sample_pulse(sample_pulse),
    .sample_dropped_pulse(sample_dropped_pulse),
    .pf_sweep_done(pf_sweep_done),
    .profiler_clock_enable_next(profiler_clock_enable_next)
  );

  // SEQUENCER
  hmt_sequencer #(
    .MOVES(MOVES)
  ) u_sequencer (
    .clk(clk),
    .slot_clk(root_clk[SLOT_ROOT +: MOVES]),
    .rst(rst),
    .scan_en(scan_en),
    .cfg_moves_enable(cfg_moves_enable),
    .mv_valid(mv_valid),
    .mv_page(mv_page),
    .mv_new_home(mv_new_home),
    .ans_valid(ans_valid),
    .ans_hdr(ans_hdr),
    .dec_valid(dec_valid),
    .dec_kind(dec_kind),
    .dec_slot(dec_slot),
    .oq_wr_count(oq_wr_count),
    .oq_rd_count(oq_rd_count),
    .hb_nonempty(hb_nonempty),
    .hold_drain(hold_drain),
    .rel_mode(rel_mode),
    .rel_home(rel_home),
    .sq_req(sq_req),
    .sq_bank(sq_bank),
    .sq_set(sq_set),
    .sq_write(sq_write),
    .sq_way_mask(sq_way_mask),
    .sq_wdata(sq_wdata),
    .sq_rvalid(sq_rvalid),
    .sq_rdata0(sq_rdata0),
    .sq_rdata1(sq_rdata1),
    .xf_page_reserved(xf_page_reserved),
    .xf_dir_sent(xf_dir_sent),
    .xf_data_sent(xf_data_sent),
    .sq_freeze_sent(sq_freeze_sent),
    .sq_freeze_acked(sq_freeze_acked),
    .sq_granted(sq_granted),
    .mt_active(mt_active),
    .mt_phase(mt_phase),
    .mt_page(mt_page),
    .mt_old_home(mt_old_home),
    .mt_new_home(mt_new_home),
    .mt_epoch(mt_epoch),
    .cmd_valid(cmd_valid),
    .cmd_hdr(cmd_hdr),
    .cmd_ready(cmd_ready),
    .slots_busy(slots_busy),
    .move_done(move_done),
    .move_refused(move_refused),
    .answer_dropped(answer_dropped),
    .slot_clock_enable_next(slot_clock_enable_next)
  );

  // HOLD BUFFER
  hmt_holdbuf #(
    .MOVES(MOVES)
  ) u_holdbuf (
    .clk(root_clk[HOLD_ROOT]),
    .rst(rst),
    .scan_en(scan_en),
    .dec_valid(dec_valid),
    .dec_kind(dec_kind),
    .dec_slot(dec_slot),
    .dec_hdr(dec_hdr),
    .hold_drain(hold_drain),
    .mt_page(mt_page),
    .rel_mode(rel_mode),
    .rel_home(rel_home),
    .rel_valid(rel_valid),
    .rel_hdr(rel_hdr),
    .rel_ready(rel_ready),
    .hb_nonempty(hb_nonempty),
    .hold_free_count(hold_free_count),
    .hold_in_use(hold_in_use)
  );

  // TRANSFER PATH
  hmt_xfer #(
    .MOVES(MOVES)
  ) u_xfer (
    .clk(clk),
    .xfer_clk(root_clk[XFER_ROOT]),
    .rst(rst),
    .scan_en(scan_en),
    .ready_for_traffic(ready_for_traffic),
    .drain_in_valid(drain_in_valid),
    .drain_in_tag(drain_in_tag),
    .drain_in_data(drain_in_data),
    .drain_in_credit(drain_in_credit),
    .drain_out_valid(drain_out_valid),
    .drain_out_tag(drain_out_tag),
    .drain_out_data(drain_out_data),
    .drain_out_credit(drain_out_credit),
    .mt_active(mt_active),
    .mt_phase(mt_phase),
    .mt_page(mt_page),
    .mt_old_home(mt_old_home),
    .mt_new_home(mt_new_home),
    .mt_epoch(mt_epoch),
    .slot_clock_enable_next(slot_clock_enable_next),
    .sq_freeze_sent(sq_freeze_sent),
    .sq_freeze_acked(sq_freeze_acked),
    .sq_granted(sq_granted),
    .xf_page_reserved(xf_page_reserved),
    .xf_dir_sent(xf_dir_sent),
    .xf_data_sent(xf_data_sent),
    .stray_flit(stray_flit),
    .xfer_clock_enable_next(xfer_clock_enable_next)
  );

  // EVENT PULSES
  logic [LANES-1:0] lookup_pulse;
  logic [LANES-1:0] redirect_pulse;
  logic [LANES-1:0] hold_pulse;

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      lookup_pulse[n] = dec_valid[n] & dec_owned[n];
      redirect_pulse[n] = dec_valid[n] & (dec_kind[n] == DECIDE_REDIRECT);
      hold_pulse[n] = dec_valid[n] & (dec_kind[n] == DECIDE_HOLD);
    end
  end

  // CONFIGURATION AND STATUS REGISTERS
  logic access_request;
  logic access_write;
  logic [9:0] access_address;
  logic [9:0] access_write_data;
  logic access_acknowledge;
  logic [31:0] access_read_data;
  logic access_error;

  hmt_regs u_regs (
    .clk(clk),
    .rst(rst),
    .preset_n(preset_n),
    .scan_en(scan_en),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_acknowledge(access_acknowledge),
    .access_read_data(access_read_data),
    .access_error(access_error),
    .ft_sweep_done(ft_sweep_done),
    .pf_sweep_done(pf_sweep_done),
    .slots_busy(MAX_MOVES'(slots_busy)),
    .hold_in_use(8'(hold_in_use)),
    .lookup_pulse(lookup_pulse),
    .redirect_pulse(redirect_pulse),
    .hold_pulse(hold_pulse),
    .move_done_pulse(move_done),
    .move_refused_pulse(move_refused),
    .sample_pulse(sample_pulse),
    .sample_dropped_pulse(sample_dropped_pulse),
    .answer_dropped_pulse(answer_dropped),
    .stray_flit_pulse(stray_flit),
    .class_error_pulse(class_error),
    .cfg_cluster(cfg_cluster),
    .cfg_sample_enable(cfg_sample_enable),
    .cfg_moves_enable(cfg_moves_enable),
    .cfg_threshold(cfg_threshold)
  );

  // APB BRIDGE
  hmt_apb u_apb (
    .pclk(pclk),
    .preset_n(preset_n),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr[11:2]),
    .apb_pwdata(apb_pwdata[9:0]),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_acknowledge(access_acknowledge),
    .access_read_data(access_read_data),
    .access_error(access_error)
  );

endmodule
