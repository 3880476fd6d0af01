// Shared sizes, field positions, codes and fixed functions of the migration tracker.
package hmt_pkg;

  // SIZES
  localparam int LANES = 4;
  localparam int MAX_MOVES = 8;
  localparam int HDR_W = 96;
  localparam int PAGE_W = 36;
  localparam int TILE_W = 6;
  localparam int CLUSTER_W = 3;
  localparam int EPOCH_W = 8;
  localparam int SLOT_W = 3;
  localparam int CLASS_W = 2;
  localparam int PHASE_W = 3;
  localparam int KIND_W = 2;
  localparam int ENTRY_W = 64;
  localparam int FLIT_W = 256;
  localparam int DRAIN_TAG_W = 6;

  // MESSAGE CLASSES
  localparam logic [CLASS_W-1:0] CLASS_REQUEST = 2'd0;
  localparam logic [CLASS_W-1:0] CLASS_RESPONSE = 2'd1;
  localparam logic [CLASS_W-1:0] CLASS_HOME = 2'd2;

  // HEADER FIELDS
  localparam int HDR_OPCODE_LSB = 0;
  localparam int HDR_OPCODE_W = 4;
  localparam int HDR_DST_LSB = 4;
  localparam int HDR_SRC_LSB = 10;
  localparam int HDR_LINE_LSB = 16;
  localparam int HDR_LINE_W = 42;
  localparam int HDR_PAGE_LSB = 22;
  localparam int HDR_EPOCH_LSB = 58;
  localparam int HDR_SLOT_LSB = 66;
  localparam int HDR_TILE_LSB = 69;
  localparam int HDR_REDIRECTED = 75;
  localparam int HDR_TXN_LSB = 76;
  localparam int HDR_TXN_W = 20;

  // OPCODES
  localparam logic [HDR_OPCODE_W-1:0] OP_FREEZE = 4'h8;
  localparam logic [HDR_OPCODE_W-1:0] OP_GRANT = 4'h9;
  localparam logic [HDR_OPCODE_W-1:0] OP_FREEZE_ACK = 4'hC;
  localparam logic [HDR_OPCODE_W-1:0] OP_DIR_ACK = 4'hD;
  localparam logic [HDR_OPCODE_W-1:0] OP_DATA_ACK = 4'hE;

  // SLOT PHASES
  localparam logic [PHASE_W-1:0] PHASE_FREE = 3'd0;
  localparam logic [PHASE_W-1:0] PHASE_ALLOC = 3'd1;
  localparam logic [PHASE_W-1:0] PHASE_FREEZE = 3'd2;
  localparam logic [PHASE_W-1:0] PHASE_DIR = 3'd3;
  localparam logic [PHASE_W-1:0] PHASE_DRAIN = 3'd4;
  localparam logic [PHASE_W-1:0] PHASE_COMMIT = 3'd5;
  localparam logic [PHASE_W-1:0] PHASE_RETIRE = 3'd6;

  // DECISION KINDS
  localparam logic [KIND_W-1:0] DECIDE_PASS = 2'd0;
  localparam logic [KIND_W-1:0] DECIDE_REDIRECT = 2'd1;
  localparam logic [KIND_W-1:0] DECIDE_HOLD = 2'd2;

  // FORWARDING TABLE
  localparam int FT_BANKS = 4;
  localparam int FT_WAYS = 2;
  localparam int FT_SETS = 128;
  localparam int FT_SET_W = 7;
  localparam int FT_TAG_W = 27;
  localparam int FT_VALID = 0;
  localparam int FT_TAG_LSB = 1;
  localparam int FT_OLD_HOME_LSB = 28;
  localparam int FT_NEW_HOME_LSB = 34;
  localparam int FT_PHASE = 40;
  localparam int FT_EPOCH_LSB = 41;
  localparam logic ENTRY_STABLE = 1'b0;
  localparam logic ENTRY_MOVING = 1'b1;

  // PROFILER TABLE
  localparam int PF_BANKS = 4;
  localparam int PF_ROWS = 256;
  localparam int PF_ROW_W = 8;
  localparam int PF_TAG_W = 26;
  localparam int PF_COUNT_W = 8;
  localparam int PF_VALID = 0;
  localparam int PF_TAG_LSB = 1;
  localparam int PF_TILE0_LSB = 27;
  localparam int PF_COUNT0_LSB = 33;
  localparam int PF_TILE1_LSB = 41;
  localparam int PF_COUNT1_LSB = 47;

  // DRAIN FLITS
  localparam int DRAIN_SLOT_LSB = 0;
  localparam int DRAIN_KIND_LSB = 3;
  localparam int DRAIN_LAST = 5;
  localparam logic [1:0] FLIT_DESCRIPTOR = 2'd0;
  localparam logic [1:0] FLIT_DIRECTORY = 2'd1;
  localparam logic [1:0] FLIT_DATA = 2'd2;
  localparam int DIR_FLITS = 16;
  localparam int DATA_FLITS = 128;

  // BUFFER DEPTHS AND CREDITS
  localparam int LANE_QUEUE_DEPTH = 4;
  localparam int PASS_DEPTH = 2;
  localparam int OUT_QUEUE_DEPTH = 6;
  localparam int CREDIT_W = 4;
  localparam int CREDIT_MAX = 15;
  localparam int DRAIN_IN_CREDITS = 4;

  // SWEEP LENGTHS
  localparam int FT_SWEEP_ROWS = 128;
  localparam int PF_SWEEP_ROWS = 256;

  // HEADER ACCESS
  function automatic logic [HDR_OPCODE_W-1:0] hdr_opcode(input logic [HDR_W-1:0] hdr);
    return hdr[HDR_OPCODE_LSB +: HDR_OPCODE_W];
  endfunction

  function automatic logic [TILE_W-1:0] hdr_dst(input logic [HDR_W-1:0] hdr);
    return hdr[HDR_DST_LSB +: TILE_W];
  endfunction

  function automatic logic [TILE_W-1:0] hdr_src(input logic [HDR_W-1:0] hdr);
    return hdr[HDR_SRC_LSB +: TILE_W];
  endfunction

  function automatic logic [PAGE_W-1:0] hdr_page(input logic [HDR_W-1:0] hdr);
    return hdr[HDR_PAGE_LSB +: PAGE_W];
  endfunction

  function automatic logic [EPOCH_W-1:0] hdr_epoch(input logic [HDR_W-1:0] hdr);
    return hdr[HDR_EPOCH_LSB +: EPOCH_W];
  endfunction

  function automatic logic [SLOT_W-1:0] hdr_slot(input logic [HDR_W-1:0] hdr);
    return hdr[HDR_SLOT_LSB +: SLOT_W];
  endfunction

  function automatic logic [TILE_W-1:0] hdr_tile(input logic [HDR_W-1:0] hdr);
    return hdr[HDR_TILE_LSB +: TILE_W];
  endfunction

  // Redirect rewrites dst and sets the redirected bit, nothing else
  function automatic logic [HDR_W-1:0] hdr_redirect(input logic [HDR_W-1:0] hdr, input logic [TILE_W-1:0] home);
    logic [HDR_W-1:0] result;
    result = hdr;
    result[HDR_DST_LSB +: TILE_W] = home;
    result[HDR_REDIRECTED] = 1'b1;
    return result;
  endfunction

  // FIXED FUNCTIONS
  function automatic logic [TILE_W-1:0] default_home(input logic [PAGE_W-1:0] page);
    return page[5:0] ^ page[11:6] ^ page[17:12] ^ page[23:18] ^ page[29:24] ^ page[35:30];
  endfunction

  function automatic logic [CLUSTER_W-1:0] tile_cluster(input logic [TILE_W-1:0] tile);
    return tile[5:3];
  endfunction

  function automatic logic [1:0] egress_port(input logic [TILE_W-1:0] dst);
    return dst[1:0];
  endfunction

  function automatic logic [1:0] ft_bank(input logic [PAGE_W-1:0] page);
    return page[1:0];
  endfunction

  function automatic logic [FT_SET_W-1:0] ft_set(input logic [PAGE_W-1:0] page);
    return page[8:2];
  endfunction

  function automatic logic [FT_TAG_W-1:0] ft_tag(input logic [PAGE_W-1:0] page);
    return page[35:9];
  endfunction

  function automatic logic [1:0] pf_bank(input logic [PAGE_W-1:0] page);
    return page[1:0];
  endfunction

  function automatic logic [PF_ROW_W-1:0] pf_row(input logic [PAGE_W-1:0] page);
    return page[9:2];
  endfunction

  function automatic logic [PF_TAG_W-1:0] pf_tag(input logic [PAGE_W-1:0] page);
    return page[35:10];
  endfunction

endpackage
