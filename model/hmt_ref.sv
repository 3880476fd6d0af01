// Reference model of the tracker's message outcomes, profiler and move protocol.
package hmt_ref;

  // SIZES
  localparam int MOVES = 4;
  localparam int HOLD_ENTRIES = 4 * MOVES + 16;
  localparam int REQUEST_DEPTH = 4;
  localparam int RESPONSE_DEPTH = 2;
  localparam int HOME_DEPTH = 2;
  localparam int DRAIN_IN_CREDITS = 4;
  localparam int DIRECTORY_FLITS = 16;
  localparam int DATA_FLITS = 128;
  localparam int DRAIN_PAGES = 2;
  localparam int FIRST_CREDIT_EARLIEST = 257;
  localparam int FIRST_CREDIT_LATEST = 262;
  localparam int LATENCY = 5;
  localparam int PASS_LATENCY = 2;
  localparam int APB_ACCESS_CYCLES = 8;
  localparam int RESET_MIN_NS = 40;

  // MESSAGE CLASSES AND OPCODES
  localparam logic [1:0] CLASS_REQUEST = 2'd0;
  localparam logic [1:0] CLASS_RESPONSE = 2'd1;
  localparam logic [1:0] CLASS_HOME = 2'd2;
  localparam logic [1:0] CLASS_INVALID = 2'd3;

  localparam logic [3:0] OP_FREEZE = 4'h8;
  localparam logic [3:0] OP_GRANT = 4'h9;
  localparam logic [3:0] OP_FREEZE_ACK = 4'hC;
  localparam logic [3:0] OP_DIR_ACK = 4'hD;
  localparam logic [3:0] OP_DATA_ACK = 4'hE;

  localparam logic [1:0] KIND_DESCRIPTOR = 2'd0;
  localparam logic [1:0] KIND_DIRECTORY = 2'd1;
  localparam logic [1:0] KIND_DATA = 2'd2;

  // REGISTERS
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_THRESHOLD = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_LOOKUPS = 12'h010;
  localparam logic [11:0] REG_REDIRECTS = 12'h014;
  localparam logic [11:0] REG_HOLDS = 12'h018;
  localparam logic [11:0] REG_MOVES_DONE = 12'h01C;
  localparam logic [11:0] REG_MOVES_REFUSED = 12'h020;
  localparam logic [11:0] REG_SAMPLES = 12'h024;
  localparam logic [11:0] REG_SAMPLES_DROPPED = 12'h028;
  localparam logic [11:0] REG_ERRORS = 12'h02C;

  localparam logic [31:0] CTRL_MASK = 32'h0000_0307;
  localparam logic [31:0] THRESHOLD_MASK = 32'h0000_00FF;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0020;

  typedef logic [95:0] header_t;
  typedef logic [35:0] page_t;
  typedef logic [5:0] tile_t;

  // HEADER FIELDS
  function automatic logic [3:0] opcode_of(header_t header);
    return header[3:0];
  endfunction

  function automatic tile_t dst_of(header_t header);
    return header[9:4];
  endfunction

  function automatic tile_t src_of(header_t header);
    return header[15:10];
  endfunction

  function automatic page_t page_of(header_t header);
    return header[57:22];
  endfunction

  function automatic logic [7:0] epoch_of(header_t header);
    return header[65:58];
  endfunction

  function automatic logic [2:0] slot_of(header_t header);
    return header[68:66];
  endfunction

  function automatic tile_t tile_of(header_t header);
    return header[74:69];
  endfunction

  function automatic logic redirected_of(header_t header);
    return header[75];
  endfunction

  function automatic logic [19:0] txn_of(header_t header);
    return header[95:76];
  endfunction

  function automatic header_t make_header(logic [3:0] opcode, tile_t dst, tile_t src, logic [41:0] line,
                                          logic [7:0] epoch, logic [2:0] slot, tile_t tile, logic redirected,
                                          logic [19:0] txn);
    header_t header;
    header[3:0] = opcode;
    header[9:4] = dst;
    header[15:10] = src;
    header[57:16] = line;
    header[65:58] = epoch;
    header[68:66] = slot;
    header[74:69] = tile;
    header[75] = redirected;
    header[95:76] = txn;
    return header;
  endfunction

  function automatic header_t answer_header(logic [3:0] opcode, tile_t dst, tile_t src, page_t page,
                                            logic [7:0] epoch, logic [2:0] slot, logic [19:0] txn);
    return make_header(opcode, dst, src, {page, 6'd0}, epoch, slot, 6'd0, 1'b0, txn);
  endfunction

  // FIXED FUNCTIONS
  function automatic tile_t default_home(page_t page);
    return page[5:0] ^ page[11:6] ^ page[17:12] ^ page[23:18] ^ page[29:24] ^ page[35:30];
  endfunction

  function automatic logic [2:0] cluster_of(tile_t tile);
    return tile[5:3];
  endfunction

  function automatic logic [1:0] port_of(tile_t dst);
    return dst[1:0];
  endfunction

  function automatic logic [1:0] bank_of(page_t page);
    return page[1:0];
  endfunction

  function automatic int set_index(page_t page);
    return int'(page[8:0]);
  endfunction

  function automatic int profile_index(page_t page);
    return int'(page[9:0]);
  endfunction

  function automatic logic [5:0] flit_tag(logic [2:0] slot, logic [1:0] kind, logic last);
    return {last, kind, slot};
  endfunction

  function automatic logic [255:0] descriptor_data(page_t page, tile_t old_home, tile_t new_home, logic [7:0] epoch);
    logic [255:0] data;
    data = '0;
    data[35:0] = page;
    data[41:36] = old_home;
    data[47:42] = new_home;
    data[55:48] = epoch;
    return data;
  endfunction

  // Page of a given bank and default home
  function automatic page_t page_for(logic [1:0] bank, tile_t home, logic [35:8] upper);
    page_t page;
    tile_t rest;
    page = '0;
    page[35:8] = upper;
    rest = page[11:6] ^ page[17:12] ^ page[23:18] ^ page[29:24] ^ page[35:30];
    page[5:0] = home ^ rest;
    if (page[1:0] != bank) begin
      page[7:6] = page[7:6] ^ page[1:0] ^ bank;
      rest = page[11:6] ^ page[17:12] ^ page[23:18] ^ page[29:24] ^ page[35:30];
      page[5:0] = home ^ rest;
    end
    return page;
  endfunction

  // PROFILER ENTRY
  typedef struct packed {
    logic valid;
    logic [25:0] tag;
    tile_t tile0;
    logic [7:0] count0;
    tile_t tile1;
    logic [7:0] count1;
  } profile_entry_t;

  typedef struct packed {
    logic request;
    tile_t leader;
    logic [7:0] leader_count;
  } profile_result_t;

  function automatic logic [7:0] effective_threshold(logic [7:0] threshold);
    return (threshold == 8'd0) ? 8'd1 : threshold;
  endfunction

  // Update of one entry by one sample
  function automatic profile_entry_t profile_update(profile_entry_t entry, page_t page, tile_t requester);
    profile_entry_t next;
    next = entry;
    if (!entry.valid || entry.tag != page[35:10]) begin
      next.valid = 1'b1;
      next.tag = page[35:10];
      next.tile0 = requester;
      next.count0 = 8'd1;
      next.tile1 = 6'd0;
      next.count1 = 8'd0;
    end else if (entry.tile0 == requester) begin
      if (entry.count0 == 8'd255) begin
        next.count0 = 8'd128;
        next.count1 = entry.count1 >> 1;
      end else begin
        next.count0 = entry.count0 + 8'd1;
      end
    end else if (entry.tile1 == requester) begin
      if (entry.count1 == 8'd255) begin
        next.count1 = 8'd128;
        next.count0 = entry.count0 >> 1;
      end else begin
        next.count1 = entry.count1 + 8'd1;
      end
    end else if (entry.count0 < entry.count1) begin
      next.tile0 = requester;
      next.count0 = 8'd1;
    end else begin
      next.tile1 = requester;
      next.count1 = 8'd1;
    end
    return next;
  endfunction

  function automatic profile_result_t profile_leader(profile_entry_t entry, tile_t home, logic [7:0] threshold);
    profile_result_t result;
    if (entry.count0 > entry.count1) begin
      result.leader = entry.tile0;
      result.leader_count = entry.count0;
    end else if (entry.count1 > entry.count0) begin
      result.leader = entry.tile1;
      result.leader_count = entry.count1;
    end else if (entry.tile1 == home) begin
      result.leader = entry.tile1;
      result.leader_count = entry.count1;
    end else begin
      result.leader = entry.tile0;
      result.leader_count = entry.count0;
    end
    result.request = (result.leader != home) && (result.leader_count >= effective_threshold(threshold));
    return result;
  endfunction

  // EXACT PROFILER
  // Used where the bench knows which lookups are sampled.
  class hmt_profile_model;
    profile_entry_t entries[int];

    function void clear();
      entries.delete();
    endfunction

    function profile_result_t sample(page_t page, tile_t requester, tile_t home, logic [7:0] threshold);
      profile_entry_t entry;
      entry = '0;
      if (entries.exists(profile_index(page)))
        entry = entries[profile_index(page)];
      entry = profile_update(entry, page, requester);
      entries[profile_index(page)] = entry;
      return profile_leader(entry, home, threshold);
    endfunction
  endclass

  // FORWARDING TABLE AND MOVES
  typedef struct {
    bit valid;
    page_t page;
    tile_t home;
    logic [7:0] epoch;
  } way_t;

  typedef enum int {
    MOVE_FREE,
    MOVE_FROZEN,
    MOVE_REDIRECT
  } move_state_t;

  typedef struct {
    move_state_t state;
    page_t page;
    tile_t old_home;
    tile_t new_home;
    logic [7:0] epoch;
    int way;
  } move_t;

  class hmt_model;
    // Configuration registers
    logic [31:0] ctrl;
    logic [31:0] threshold;

    // Forwarding table, two ways for each set index
    way_t ways[int][2];

    // Move slots as seen through the protocol
    move_t moves[MOVES];

    // Owned lookups by page and requester, to bound what the profiler can ask for
    int lookups_by_requester[page_t][int];
    bit may_move[page_t];
    bit may_move_sets[int];

    // Expected counters
    longint lookups;
    longint sampled_lookups;
    longint moves_done;

    function new();
      reset();
    endfunction

    function void reset();
      ctrl = '0;
      threshold = THRESHOLD_RESET;
      ways.delete();
      for (int s = 0; s < MOVES; s++)
        moves[s] = '{state: MOVE_FREE, page: '0, old_home: '0, new_home: '0, epoch: '0, way: 0};
      lookups_by_requester.delete();
      may_move.delete();
      may_move_sets.delete();
      lookups = 0;
      sampled_lookups = 0;
      moves_done = 0;
    endfunction

    // CONFIGURATION
    function logic [2:0] cluster();
      return ctrl[2:0];
    endfunction

    function bit sample_enable();
      return ctrl[8];
    endfunction

    function bit moves_enable();
      return ctrl[9];
    endfunction

    function bit owned(page_t page);
      return cluster_of(default_home(page)) == cluster();
    endfunction

    function void register_write(logic [11:0] address, logic [31:0] data);
      case ({address[11:2], 2'b00})
        REG_CTRL:
          ctrl = data & CTRL_MASK;
        REG_THRESHOLD:
          threshold = data & THRESHOLD_MASK;
        default:
          ;
      endcase
    endfunction

    // FORWARDING STATE
    function bit has_entry(page_t page, output int way);
      int index;
      index = set_index(page);
      way = -1;
      if (!ways.exists(index))
        return 1'b0;
      for (int w = 0; w < 2; w++)
        if (ways[index][w].valid && ways[index][w].page == page)
          way = w;
      return way >= 0;
    endfunction

    function int slot_of_page(page_t page);
      for (int s = 0; s < MOVES; s++)
        if (moves[s].state != MOVE_FREE && moves[s].page == page)
          return s;
      return -1;
    endfunction

    function tile_t current_home(page_t page);
      int way;
      int slot;
      slot = slot_of_page(page);
      if (slot >= 0 && moves[slot].state != MOVE_FROZEN)
        return moves[slot].new_home;
      if (has_entry(page, way))
        return ways[set_index(page)][way].home;
      return default_home(page);
    endfunction

    // A page between FREEZE and the new home's DIR_ACK sends nothing.
    function bit frozen(page_t page);
      int slot;
      slot = slot_of_page(page);
      return slot >= 0 && moves[slot].state == MOVE_FROZEN;
    endfunction

    // Expected header of a class-0 request as it leaves now.
    function header_t request_outcome(header_t header);
      header_t result;
      tile_t home;
      result = header;
      if (!owned(page_of(header)))
        return result;
      home = current_home(page_of(header));
      if (home != dst_of(header)) begin
        result[9:4] = home;
        result[75] = 1'b1;
      end
      return result;
    endfunction

    // LOOKUP ACCOUNTING
    // Over-approximates the pages that the profiler can ask to move, so that the bench knows which
    // requests may have been held.
    function void note_lookup(page_t page, tile_t requester);
      int count;
      if (!owned(page))
        return;
      lookups++;
      if (!sample_enable())
        return;
      sampled_lookups++;
      count = 1;
      if (lookups_by_requester.exists(page) && lookups_by_requester[page].exists(int'(requester)))
        count = lookups_by_requester[page][int'(requester)] + 1;
      lookups_by_requester[page][int'(requester)] = count;
      if (!moves_enable())
        return;
      foreach (lookups_by_requester[page][r])
        if (tile_t'(r) != current_home(page) &&
            lookups_by_requester[page][r] >= int'(effective_threshold(threshold[7:0])))
          mark_may_move(page);
    endfunction

    // A page that may move can also be refused, which may evict any STABLE page of its set.
    function void mark_may_move(page_t page);
      may_move[page] = 1'b1;
      may_move_sets[set_index(page)] = 1'b1;
    endfunction

    function bit may_be_held(page_t page);
      int way;
      if (!owned(page))
        return 1'b0;
      if (may_move.exists(page) || slot_of_page(page) >= 0)
        return 1'b1;
      return may_move_sets.exists(set_index(page)) && has_entry(page, way);
    endfunction

    function int requester_lookups(page_t page, tile_t requester);
      if (lookups_by_requester.exists(page) && lookups_by_requester[page].exists(int'(requester)))
        return lookups_by_requester[page][int'(requester)];
      return 0;
    endfunction

    // MOVE PROTOCOL
    // Checks a FREEZE and opens its move. An empty string means the FREEZE is legal.
    function string freeze(header_t header);
      page_t page;
      int slot;
      int way;
      int index;
      int free_way;
      logic [7:0] epoch;
      page = page_of(header);
      slot = slot_of(header);
      index = set_index(page);
      if (opcode_of(header) != OP_FREEZE)
        return "FREEZE opcode";
      if (slot >= MOVES)
        return $sformatf("FREEZE for slot %0d beyond the last slot", slot);
      if (header[21:16] != 6'd0 || src_of(header) != 6'd0 || redirected_of(header) || txn_of(header) != 20'd0)
        return $sformatf("FREEZE fields that must be 0 are not: %h", header);
      if (!owned(page))
        return $sformatf("FREEZE for page %h that the tracker does not own", page);
      if (slot_of_page(page) >= 0)
        return $sformatf("second FREEZE for page %h while its move is open", page);
      if (moves[slot].state != MOVE_FREE)
        return $sformatf("FREEZE on slot %0d that is still busy", slot);
      if (dst_of(header) != current_home(page))
        return $sformatf("FREEZE to tile %0d, page %h lives at %0d", dst_of(header), page, current_home(page));
      if (tile_of(header) == current_home(page))
        return $sformatf("FREEZE moves page %h to its own home %0d", page, tile_of(header));
      if (has_entry(page, way)) begin
        epoch = ways[index][way].epoch + 8'd1;
      end else begin
        free_way = -1;
        for (int w = 1; w >= 0; w--)
          if (!ways.exists(index) || !ways[index][w].valid)
            free_way = w;
        if (free_way < 0)
          return $sformatf("FREEZE for page %h whose set %0d has no free way", page, index);
        way = free_way;
        epoch = 8'd1;
        ways[index][way] = '{valid: 1, page: page, home: current_home(page), epoch: 8'd0};
      end
      if (epoch_of(header) != epoch)
        return $sformatf("FREEZE epoch %0d for page %h, expected %0d", epoch_of(header), page, epoch);
      if (tile_of(header) != default_home(page) && requester_lookups(page, tile_of(header)) <
          int'(effective_threshold(threshold[7:0])))
        return $sformatf("FREEZE of page %h to tile %0d, which sent it only %0d lookups", page, tile_of(header),
                         requester_lookups(page, tile_of(header)));
      ways[index][way].epoch = epoch;
      moves[slot] = '{state: MOVE_FROZEN, page: page, old_home: dst_of(header), new_home: tile_of(header),
                      epoch: epoch, way: way};
      mark_may_move(page);
      return "";
    endfunction

    function string grant(header_t header);
      int slot;
      slot = slot_of(header);
      if (opcode_of(header) != OP_GRANT)
        return "GRANT opcode";
      if (slot >= MOVES)
        return $sformatf("GRANT for slot %0d beyond the last slot", slot);
      if (moves[slot].state == MOVE_FREE)
        return $sformatf("GRANT for idle slot %0d", slot);
      if (dst_of(header) != moves[slot].old_home || epoch_of(header) != moves[slot].epoch ||
          page_of(header) != moves[slot].page || tile_of(header) != moves[slot].new_home || header[21:16] != 6'd0 ||
          src_of(header) != 6'd0 || redirected_of(header) || txn_of(header) != 20'd0)
        return $sformatf("GRANT fields for slot %0d: %h", slot, header);
      return "";
    endfunction

    function logic [255:0] descriptor(int slot);
      return descriptor_data(moves[slot].page, moves[slot].old_home, moves[slot].new_home, moves[slot].epoch);
    endfunction

    // After DIR_ACK the page goes to the new home
    function void directory_acknowledged(int slot);
      moves[slot].state = MOVE_REDIRECT;
    endfunction

    // After DATA_ACK the move commits
    function void data_acknowledged(int slot);
      int index;
      int way;
      index = set_index(moves[slot].page);
      way = moves[slot].way;
      if (moves[slot].new_home == default_home(moves[slot].page))
        ways[index][way].valid = 1'b0;
      else
        ways[index][way] = '{valid: 1, page: moves[slot].page, home: moves[slot].new_home, epoch: moves[slot].epoch};
      moves[slot].state = MOVE_FREE;
      moves_done++;
    endfunction
  endclass

endpackage
