// Self-checking testbench of the tracker, checked against the reference model.
module hmt_tb;
  import hmt_ref::*;

  // RUN SETTINGS
  localparam int FREEZE_WINDOW = 120;
  localparam longint NO_CYCLE = -1;

  string test_name;
  int seed;
  real clk_period;
  real pclk_period;
  real pclk_phase;
  longint cycle_limit;

  // CLOCKS AND RESETS
  logic clk;
  logic pclk;
  logic rst_n;
  logic preset_n;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  // MESH PORTS
  logic mesh_in_valid [4];
  logic [1:0] mesh_in_vc [4];
  logic [95:0] mesh_in_hdr [4];
  wire [2:0] mesh_in_credit [4];
  wire mesh_out_valid [4];
  wire [1:0] mesh_out_vc [4];
  wire [95:0] mesh_out_hdr [4];
  logic [1:0] mesh_out_credit [4];

  // DRAIN PORTS
  logic drain_in_valid;
  logic [5:0] drain_in_tag;
  logic [255:0] drain_in_data;
  wire drain_in_credit;
  wire drain_out_valid;
  wire [5:0] drain_out_tag;
  wire [255:0] drain_out_data;
  logic drain_out_credit;

  // APB PORTS
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  hmt dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .preset_n(preset_n),
    .mesh_in0_valid(mesh_in_valid[0]),
    .mesh_in0_vc(mesh_in_vc[0]),
    .mesh_in0_hdr(mesh_in_hdr[0]),
    .mesh_in0_credit(mesh_in_credit[0]),
    .mesh_in1_valid(mesh_in_valid[1]),
    .mesh_in1_vc(mesh_in_vc[1]),
    .mesh_in1_hdr(mesh_in_hdr[1]),
    .mesh_in1_credit(mesh_in_credit[1]),
    .mesh_in2_valid(mesh_in_valid[2]),
    .mesh_in2_vc(mesh_in_vc[2]),
    .mesh_in2_hdr(mesh_in_hdr[2]),
    .mesh_in2_credit(mesh_in_credit[2]),
    .mesh_in3_valid(mesh_in_valid[3]),
    .mesh_in3_vc(mesh_in_vc[3]),
    .mesh_in3_hdr(mesh_in_hdr[3]),
    .mesh_in3_credit(mesh_in_credit[3]),
    .mesh_out0_valid(mesh_out_valid[0]),
    .mesh_out0_vc(mesh_out_vc[0]),
    .mesh_out0_hdr(mesh_out_hdr[0]),
    .mesh_out0_credit(mesh_out_credit[0]),
    .mesh_out1_valid(mesh_out_valid[1]),
    .mesh_out1_vc(mesh_out_vc[1]),
    .mesh_out1_hdr(mesh_out_hdr[1]),
    .mesh_out1_credit(mesh_out_credit[1]),
    .mesh_out2_valid(mesh_out_valid[2]),
    .mesh_out2_vc(mesh_out_vc[2]),
    .mesh_out2_hdr(mesh_out_hdr[2]),
    .mesh_out2_credit(mesh_out_credit[2]),
    .mesh_out3_valid(mesh_out_valid[3]),
    .mesh_out3_vc(mesh_out_vc[3]),
    .mesh_out3_hdr(mesh_out_hdr[3]),
    .mesh_out3_credit(mesh_out_credit[3]),
    .drain_in_valid(drain_in_valid),
    .drain_in_tag(drain_in_tag),
    .drain_in_data(drain_in_data),
    .drain_in_credit(drain_in_credit),
    .drain_out_valid(drain_out_valid),
    .drain_out_tag(drain_out_tag),
    .drain_out_data(drain_out_data),
    .drain_out_credit(drain_out_credit),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RESULTS
  bit tests_started;
  bit trace;  // +trace prints every pin event
  int failures;
  longint cycle;

  string last_failure;

  function automatic void fail(string message);
    failures++;
    last_failure = $sformatf("cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    if (failures <= 25 || trace)
      $display("CHECK FAILED %s", last_failure);
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // QUEUES
  // Queues sit inside a class because methods on an element of an array of queues are
  // miscompiled by the simulator when the index is not a constant.
  class fifo #(type T = int);
    T items[$];

    function void push(T item);
      items.push_back(item);
    endfunction

    function T pop();
      return items.pop_front();
    endfunction

    function T at(int index);
      return items[index];
    endfunction

    function int size();
      return items.size();
    endfunction

    function void remove(int index);
      items.delete(index);
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  // SCOREBOARD
  typedef enum int {
    MESSAGE_NORMAL,
    MESSAGE_ANSWER,
    MESSAGE_DROPPED
  } message_kind_t;

  typedef struct {
    int lane;
    logic [1:0] vc;
    header_t header;
    longint sent;
    longint left;
    message_kind_t kind;
    bit owned;
  } record_t;

  typedef struct {
    logic [1:0] vc;
    header_t header;
    message_kind_t kind;
    bit probe;
  } pending_t;

  typedef struct {
    int port;
    logic [1:0] vc;
    header_t header;
  } departure_t;

  hmt_model model;
  record_t records[int];
  fifo #(int) outstanding[12];
  int next_id;
  int open_messages;
  fifo #(pending_t) send_queue[16];
  departure_t departures[$];
  int ordered_ids[$];
  int probe_ids[4];
  longint probe_cycles[4];
  longint stray_cycle;
  bit ordered_capture;
  longint redirects_expected;
  longint invalid_sent;
  longint class_sent[4];

  // CREDITS
  int lane_credits[12];
  int lane_credits_pending[12];
  int drain_credits;
  int drain_credits_pending;
  int out_credits[8];
  fifo #(longint) out_returns[8];
  fifo #(longint) out_usable[8];
  int out_depth;
  int out_delay_min;
  int out_delay_max;
  int drain_out_credits;
  longint drain_out_returns[$];
  longint drain_out_usable[$];
  int drain_out_depth;
  int drain_out_delay;
  int out_gap[8];  // least cycles between two credit returns of one port and class
  longint out_last_return[8];
  longint lane_requests[4];
  longint lane_request_credits[4];

  // RESET STATE
  bit in_reset;
  bit judging;
  bit tracker_ready;
  longint ready_cycle;
  longint last_credit[12];
  longint last_drain_credit;
  logic [7:0] first_credits[12];
  logic [7:0] first_drain_credits;
  longint reset_rise;
  bit reset_garbage;
  longint resets_seen;

  // HOMES
  typedef struct {
    bit open;
    page_t page;
    tile_t old_home;
    tile_t new_home;
    logic [7:0] epoch;
    longint freeze_cycle;
    bit ack_sent;
    longint ack_cycle;
    int directory_in;
    longint directory_in_done;
    bit granted;
    int data_in;
    longint data_in_done;
    int flits_out;
    bit dir_ack_queued;
    bit dir_ack_sent;
    longint dir_ack_cycle;
    longint data_out_first;
    longint data_out_last;
    bit data_ack_queued;
    bit data_ack_sent;
    longint data_ack_cycle;
    bit commit_seen;
  } slot_record_t;

  typedef struct {
    logic [5:0] tag;
    logic [255:0] data;
    longint not_before;
  } flit_t;

  typedef struct {
    longint due;
    header_t header;
    int slot;
    bit faulty;
  } answer_t;

  typedef struct {
    page_t page;
    tile_t old_home;
    tile_t new_home;
    logic [7:0] epoch;
    longint cycle;
  } freeze_t;

  slot_record_t slots[MOVES];
  fifo #(flit_t) drain_queue[MOVES];
  flit_t stray_queue[$];
  longint drain_next[MOVES];
  int drain_turn;
  int burst_slot;
  answer_t answers[$];
  int ack_order[$];
  int reserved_pages;
  freeze_t freezes[$];
  longint dir_ack_of[page_t];
  longint moves_completed;
  int answer_lane;
  int new_home_lane;  // lane of DIR_ACK and DATA_ACK, or -1 for any

  int freeze_ack_delay;
  int freeze_ack_spread;
  bit hold_freeze_acks;
  int data_delay;
  int data_pace;
  int directory_pace;
  int dir_ack_delay;
  int data_ack_delay;
  bit hold_data_acks;
  bit check_bursts;
  bit inject_faults;
  bit repeat_answers;  // every answer is repeated on each lane, and each repeat must be dropped
  longint expected_errors;
  int drain_span_max;
  int drain_pages_measured;

  // TRAFFIC
  typedef enum int {
    TRAFFIC_OFF,
    TRAFFIC_STREAM,
    TRAFFIC_RANDOM,
    TRAFFIC_PATTERN,
    TRAFFIC_FLOOD
  } traffic_t;

  typedef struct {
    page_t page;
    tile_t requester;
    int rate;
    bit random_source;
  } hot_t;

  traffic_t traffic;
  logic [2:0] cluster;
  fifo #(page_t) pool[4];
  page_t foreign[$];
  hot_t hot[$];
  page_t flood_pages[$];
  tile_t flood_requesters[$];
  int random_rate;
  int random_same_page;
  bit plan_valid[4];
  header_t plan_header[4];

  // Lockstep patterns put a lookup on every lane in the same cycle.
  fifo #(page_t) pattern_page[4];
  fifo #(tile_t) pattern_source[4];
  int pattern_step;
  int pattern_steps;
  int pattern_rotation;
  int pattern_stop_after;
  longint pattern_cycles[$];
  page_t pattern_lane_page[$];
  tile_t pattern_lane_source[$];

  // ROUND ROBIN AT PORT 0
  bit fair_open;
  int fair_count[12];

  // EGRESS TURNS
  // Per lane and class (index lane * 3 + class), the head that waits for one port and the ready
  // cycles in which it was passed over. Class 0 stands for the lane's output queue.
  bit turns_open;
  int turns_port;
  int turn_head[12];
  longint turn_start[12];
  longint turn_free[12];  // cycle from which the next head may be ready
  int turn_passed[12];
  int turn_worst[12];
  int turn_taken[12];
  bit turn_late[12];
  int credits_at_start[8];  // port credits before this cycle's departures

  // WORKLOAD FIGURES
  bit window_open;
  longint window_lookups;
  longint window_start;
  longint window_end;
  int decision_latency;

  // HELPERS
  function automatic int pick(int count);
    return (count <= 1) ? 0 : int'($urandom_range(count - 1, 0));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99, 0)) < percent;
  endfunction

  function automatic tile_t owned_tile(int index);
    return {cluster, index[2:0]};
  endfunction

  function automatic tile_t foreign_tile();
    tile_t tile;
    tile = tile_t'($urandom_range(63, 0));
    while (tile[5:3] == cluster)
      tile = tile_t'($urandom_range(63, 0));
    return tile;
  endfunction

  function automatic logic [35:8] random_upper();
    return {$urandom(), $urandom()};
  endfunction

  // Page of a given forwarding set
  function automatic page_t page_in_set(page_t base, tile_t home);
    page_t page;
    logic [35:8] upper;
    upper = random_upper();
    upper[8] = base[8];
    page = page_for(base[1:0], home, upper);
    while (page[8:2] != base[8:2]) begin
      upper = random_upper();
      upper[8] = base[8];
      page = page_for(base[1:0], home, upper);
    end
    return page;
  endfunction

  function automatic logic [7:0] row_of(page_t page);
    return page[9:2];
  endfunction

  function automatic longint ready_at(flit_t flit);
    return flit.not_before;
  endfunction

  // Page of a given profiler row
  function automatic page_t page_in_row(page_t base, tile_t home);
    page_t page;
    page = base;
    do begin
      page[35:10] = 26'({$urandom(), $urandom()});
      page[35:30] = home ^ page[5:0] ^ page[11:6] ^ page[17:12] ^ page[23:18] ^ page[29:24];
    end while (page[35:10] == base[35:10]);
    return page;
  endfunction

  // Page of a given profiler bank and row, with its top bits set for the home
  function automatic page_t page_at_row(logic [1:0] bank, logic [7:0] row, tile_t home);
    page_t page;
    page = {random_upper(), 8'd0};
    page[9:0] = {row, bank};
    page[35:30] = 6'd0;
    page[35:30] = home ^ default_home(page);
    return page;
  endfunction

  function automatic logic [255:0] payload(page_t page, logic [7:0] epoch, logic [1:0] kind, int index);
    logic [63:0] state;
    logic [255:0] data;
    state = {page[27:0], epoch, kind, 14'(index), 12'h5a3} ^ 64'h9e37_79b9_7f4a_7c15;
    for (int i = 0; i < 4; i++) begin
      state = state * 64'hbf58_476d_1ce4_e5b9 + 64'(i) + 64'h94d0_49bb_1331_11eb;
      state = state ^ (state >> 31);
      data[i * 64 +: 64] = state;
    end
    if (kind == KIND_DIRECTORY)
      for (int i = 0; i < 4; i++)
        data[i * 64 + 42 +: 22] = '0;
    return data;
  endfunction

  function automatic header_t request_header(page_t page, tile_t src, tile_t dst);
    logic [41:0] line;
    line = {page, 6'($urandom_range(63, 0))};
    return make_header(4'($urandom_range(15, 0)), dst, src, line, 8'($urandom), 3'($urandom), 6'($urandom), 1'b0,
                       20'd0);
  endfunction

  function automatic header_t pass_header(logic [1:0] vc);
    header_t header;
    header = {$urandom(), $urandom(), $urandom()};
    if (vc == CLASS_RESPONSE)
      while (opcode_of(header) inside {OP_FREEZE_ACK, OP_DIR_ACK, OP_DATA_ACK})
        header[3:0] = 4'($urandom);
    return header;
  endfunction

  // SENDING
  function automatic void queue_message(int lane, logic [1:0] vc, header_t header);
    pending_t item;
    item.vc = vc;
    item.header = header;
    item.kind = (vc == CLASS_INVALID) ? MESSAGE_DROPPED : MESSAGE_NORMAL;
    item.probe = 1'b0;
    send_queue[lane * 4 + int'(vc)].push(item);
  endfunction

  function automatic void queue_request(int lane, page_t page, tile_t src);
    queue_message(lane, CLASS_REQUEST, request_header(page, src, default_home(page)));
  endfunction

  function automatic int queued_messages();
    int count;
    count = 0;
    for (int i = 0; i < 16; i++)
      count += send_queue[i].size();
    return count;
  endfunction

  function automatic void send(int lane, pending_t item);
    int id;
    header_t header;
    record_t record;
    id = next_id;
    next_id++;
    header = item.header;
    header[95:76] = {1'b1, 19'(id)};
    record.lane = lane;
    record.vc = item.vc;
    record.header = header;
    record.sent = cycle;
    record.left = NO_CYCLE;
    record.kind = item.kind;
    record.owned = (item.vc == CLASS_REQUEST) && model.owned(page_of(header));
    records[id] = record;
    if (item.probe) begin
      probe_ids[lane] = id;
      probe_cycles[lane] = cycle;
    end
    class_sent[item.vc]++;
    if (item.vc == CLASS_REQUEST)
      lane_requests[lane]++;
    if (item.vc != CLASS_INVALID)
      lane_credits[lane * 3 + int'(item.vc)]--;
    else
      invalid_sent++;
    if (item.kind == MESSAGE_NORMAL) begin
      outstanding[lane * 3 + int'(item.vc)].push(id);
      open_messages++;
    end
    if (item.vc == CLASS_REQUEST) begin
      model.note_lookup(page_of(header), src_of(header));
      if (record.owned) begin
        if (window_open)
          window_lookups++;
        if (model.current_home(page_of(header)) != dst_of(header) && model.slot_of_page(page_of(header)) < 0)
          redirects_expected++;
      end
      if (ordered_capture)
        ordered_ids.push_back(id);
    end
    if (trace)
      $display("TRACE %0d send id %0d lane %0d vc %0d hdr %h", cycle, id, lane, item.vc, header);
    mesh_in_valid[lane] <= 1'b1;
    mesh_in_vc[lane] <= item.vc;
    mesh_in_hdr[lane] <= header;
  endfunction

  // RECEIVING
  function automatic bit may_be_overtaken(int id);
    record_t record;
    record = records[id];
    return record.vc == CLASS_REQUEST && record.owned && model.may_be_held(page_of(record.header));
  endfunction

  function automatic void depart(departure_t departure);
    int id;
    record_t record;
    header_t expected;
    logic [1:0] expected_vc;
    id = int'(departure.header[94:76]);
    record = records[id];
    if (record.left != NO_CYCLE) begin
      fail($sformatf("message %0d left twice, port %0d", id, departure.port));
      return;
    end
    if (record.kind != MESSAGE_NORMAL) begin
      fail($sformatf("message %0d (class %0d, kind %0d) should have been consumed but left on port %0d", id, record.vc,
                     record.kind, departure.port));
      return;
    end
    expected = record.header;
    expected_vc = record.vc;
    if (record.vc == CLASS_REQUEST) begin
      expected_vc = CLASS_HOME;
      if (record.owned) begin
        if (model.frozen(page_of(record.header)))
          fail($sformatf("request %0d for page %h left to tile %0d while its move waits for the directory", id,
                         page_of(record.header), dst_of(departure.header)));
        expected = model.request_outcome(record.header);
      end
    end
    if (departure.vc != expected_vc || departure.header != expected)
      fail($sformatf("message %0d from lane %0d class %0d: got class %0d header %h, expected class %0d header %h", id,
                     record.lane, record.vc, departure.vc, departure.header, expected_vc, expected));
    records[id].left = cycle;
    open_messages--;
    if (fair_open && departure.port == 0)
      fair_count[record.lane * 3 + int'(record.vc)]++;
  endfunction

  // Messages that leave in one cycle count as leaving together, so their order among themselves is free.
  // A request that may have been held may pass, or be passed by, requests of other pages.
  function automatic void check_order(int id);
    int index;
    int position;
    record_t record;
    bit younger_held;
    record = records[id];
    index = record.lane * 3 + int'(record.vc);
    younger_held = record.vc == CLASS_REQUEST && record.owned && model.may_be_held(page_of(record.header));
    position = -1;
    for (int i = 0; i < outstanding[index].size() && position < 0; i++)
      if (outstanding[index].at(i) == id)
        position = i;
    if (position >= 0) begin
      for (int i = 0; i < position; i++) begin
        int older;
        bit same_page;
        older = outstanding[index].at(i);
        same_page = record.vc == CLASS_REQUEST && page_of(records[older].header) == page_of(record.header);
        if (records[older].left == NO_CYCLE && (same_page || (!younger_held && !may_be_overtaken(older))))
          fail($sformatf("message %0d overtook older message %0d of lane %0d class %0d", id, older, record.lane,
                         record.vc));
      end
      outstanding[index].remove(position);
    end
    while (outstanding[index].size() > 0 && records[outstanding[index].at(0)].left != NO_CYCLE)
      void'(outstanding[index].pop());
  endfunction

  function automatic bit is_bench_message(header_t header);
    return header[95] && records.exists(int'(header[94:76]));
  endfunction

  function automatic void settle_departures();
    int ids[$];
    departure_t commands[$];
    foreach (departures[i]) begin
      if (is_bench_message(departures[i].header)) begin
        depart(departures[i]);
        ids.push_back(int'(departures[i].header[94:76]));
      end else if (departures[i].vc == CLASS_HOME &&
                   opcode_of(departures[i].header) inside {OP_FREEZE, OP_GRANT}) begin
        commands.push_back(departures[i]);
      end else begin
        fail($sformatf("unknown message on port %0d class %0d header %h", departures[i].port, departures[i].vc,
                       departures[i].header));
      end
    end
    foreach (ids[i])
      check_order(ids[i]);
    foreach (commands[i])
      receive_command(commands[i].header);
  endfunction

  // TURNS AT ONE PORT
  // A source is ready when its head has a message for the port and the port has a credit of its
  // class. A class-1 buffer may be passed over in 7 ready cycles, a class-2 buffer in 19, and an
  // output queue head in 22, the first 3 of them for the queue-length rule.
  function automatic int turn_bound(int source);
    case (source % 3)
      0: return 22;
      1: return 7;
      default: return 19;
    endcase
  endfunction

  // Port a message leaves on, or -1 for a request that may be held and so never enters its output queue
  function automatic int turn_port(int id);
    if (records[id].vc == CLASS_REQUEST) begin
      if (may_be_overtaken(id))
        return -1;
      return int'(port_of(dst_of(model.request_outcome(records[id].header))));
    end
    return int'(port_of(dst_of(records[id].header)));
  endfunction

  function automatic void open_turns(int port);
    turns_port = port;
    for (int source = 0; source < 12; source++) begin
      turn_head[source] = -1;
      turn_free[source] = 0;
      turn_passed[source] = 0;
      turn_worst[source] = 0;
      turn_taken[source] = 0;
      turn_late[source] = 1'b0;
    end
    turns_open = 1'b1;
  endfunction

  function automatic void count_turns();
    for (int source = 0; source < 12; source++) begin
      int head;
      int credit;
      head = turn_head[source];

      // Head taken in this cycle
      if (head >= 0 && records[head].left != NO_CYCLE) begin
        turn_taken[source]++;
        if (turn_passed[source] > turn_worst[source])
          turn_worst[source] = turn_passed[source];
        turn_free[source] = records[head].left + 1;
        head = -1;
      end

      // Next head. A message for another port blocks the source.
      if (head < 0) begin
        for (int i = 0; i < outstanding[source].size() && head < 0; i++) begin
          int id;
          int port;
          id = outstanding[source].at(i);
          if (records[id].left != NO_CYCLE)
            continue;
          port = turn_port(id);
          if (port < 0 && source % 3 == 0)
            continue;
          if (port != turns_port)
            break;
          head = id;
        end
        turn_head[source] = head;
        turn_passed[source] = 0;
        turn_late[source] = 1'b0;
        if (head >= 0) begin
          turn_start[source] = records[head].sent + 1 + ((source % 3 == 0) ? LATENCY : PASS_LATENCY);
          if (turn_start[source] < turn_free[source])
            turn_start[source] = turn_free[source];
        end
      end

      // Ready and passed over
      credit = credits_at_start[turns_port * 2 + ((source % 3 == 1) ? 0 : 1)];
      if (head >= 0 && cycle >= turn_start[source] && credit > 0) begin
        turn_passed[source]++;
        if (turn_passed[source] > turn_bound(source) && !turn_late[source]) begin
          turn_late[source] = 1'b1;
          fail($sformatf("lane %0d class %0d: message %0d passed over in %0d ready cycles at port %0d, %s %0d",
                         source / 3, source % 3, head, turn_passed[source], turns_port, "at most",
                         turn_bound(source)));
        end
      end
    end
  endfunction

  // HOME BEHAVIOUR
  function automatic void queue_answer(int slot, logic [3:0] opcode, int delay, bit faulty, logic [7:0] epoch);
    answer_t answer;
    answer.due = cycle + delay;
    answer.slot = slot;
    answer.faulty = faulty;
    answer.header = answer_header(opcode, owned_tile(pick(8)), (opcode == OP_FREEZE_ACK) ? slots[slot].old_home :
                                  slots[slot].new_home, slots[slot].page, epoch, 3'(slot), 20'd0);
    answers.push_back(answer);
  endfunction

  function automatic void receive_command(header_t header);
    int slot;
    string error;
    if (trace)
      $display("TRACE %0d command %h", cycle, header);
    slot = int'(slot_of(header));
    if (slot >= MOVES) begin
      fail($sformatf("command for slot %0d, beyond the %0d slots: %h", slot, MOVES, header));
      return;
    end
    if (opcode_of(header) == OP_FREEZE) begin
      freeze_t freeze;
      error = model.freeze(header);
      if (error != "") begin
        fail(error);
        return;
      end
      freeze.page = page_of(header);
      freeze.old_home = dst_of(header);
      freeze.new_home = tile_of(header);
      freeze.epoch = epoch_of(header);
      freeze.cycle = cycle;
      freezes.push_back(freeze);
      slots[slot] = '{open: 1, page: page_of(header), old_home: dst_of(header), new_home: tile_of(header),
                      epoch: epoch_of(header), freeze_cycle: cycle, ack_sent: 0, ack_cycle: NO_CYCLE,
                      directory_in: 0, directory_in_done: NO_CYCLE, granted: 0, data_in: 0, data_in_done: NO_CYCLE,
                      flits_out: 0, dir_ack_queued: 0, dir_ack_sent: 0,
                      dir_ack_cycle: NO_CYCLE, data_out_first: NO_CYCLE, data_out_last: NO_CYCLE,
                      data_ack_queued: 0, data_ack_sent: 0, data_ack_cycle: NO_CYCLE, commit_seen: 0};
      drain_queue[slot].clear();
      if (inject_faults) begin
        queue_answer(slot, OP_FREEZE_ACK, 1, 1'b1, slots[slot].epoch + 8'd1);
        queue_answer(slot, OP_DIR_ACK, 2, 1'b1, slots[slot].epoch);
      end
      if (!hold_freeze_acks)
        queue_answer(slot, OP_FREEZE_ACK, freeze_ack_delay + pick(freeze_ack_spread + 1) + (inject_faults ? 6 : 0),
                     1'b0, slots[slot].epoch);
    end else begin
      error = model.grant(header);
      if (error != "") begin
        fail(error);
        return;
      end
      if (!slots[slot].ack_sent || cycle < slots[slot].ack_cycle + 2)
        fail($sformatf("GRANT for slot %0d before its FREEZE_ACK", slot));
      if (slots[slot].granted)
        fail($sformatf("second GRANT for slot %0d", slot));
      while (ack_order.size() > 0 && (!slots[ack_order[0]].open || slots[ack_order[0]].granted))
        void'(ack_order.pop_front());
      if (ack_order.size() == 0 || ack_order[0] != slot)
        fail($sformatf("GRANT for slot %0d out of FREEZE_ACK order", slot));
      else
        void'(ack_order.pop_front());
      if (reserved_pages >= DRAIN_PAGES)
        fail($sformatf("GRANT for slot %0d while both drain pages are reserved", slot));
      reserved_pages++;
      slots[slot].granted = 1'b1;
      for (int i = 0; i < DATA_FLITS; i++) begin
        flit_t flit;
        flit.tag = flit_tag(3'(slot), KIND_DATA, i == DATA_FLITS - 1);
        flit.data = payload(slots[slot].page, slots[slot].epoch, KIND_DATA, i);
        flit.not_before = cycle + data_delay;
        drain_queue[slot].push(flit);
      end
    end
  endfunction

  // Effects of a driven answer
  function automatic void answer_sent(answer_t answer);
    int slot;
    if (trace)
      $display("TRACE %0d answer %h faulty %0d", cycle, answer.header, answer.faulty);
    slot = answer.slot;
    if (answer.faulty) begin
      expected_errors++;
      return;
    end
    if (repeat_answers)
      for (int lane = 0; lane < 4; lane++)
        queue_answer(slot, opcode_of(answer.header), 3, 1'b1, epoch_of(answer.header));
    case (opcode_of(answer.header))
      OP_FREEZE_ACK: begin
        slots[slot].ack_sent = 1'b1;
        slots[slot].ack_cycle = cycle;
        ack_order.push_back(slot);
        for (int i = 0; i <= DIRECTORY_FLITS; i++) begin
          flit_t flit;
          flit.tag = flit_tag(3'(slot), (i == 0) ? KIND_DESCRIPTOR : KIND_DIRECTORY, i == DIRECTORY_FLITS);
          flit.data = (i == 0) ? descriptor_data(slots[slot].page, slots[slot].old_home, slots[slot].new_home,
                                                 slots[slot].epoch) :
                                 payload(slots[slot].page, slots[slot].epoch, KIND_DIRECTORY, i - 1);
          flit.not_before = cycle + 1;
          drain_queue[slot].push(flit);
        end
      end
      OP_DIR_ACK: begin
        slots[slot].dir_ack_sent = 1'b1;
        slots[slot].dir_ack_cycle = cycle;
        dir_ack_of[slots[slot].page] = cycle;
        model.directory_acknowledged(slot);
      end
      OP_DATA_ACK: begin
        slots[slot].data_ack_sent = 1'b1;
        slots[slot].data_ack_cycle = cycle;
        slots[slot].open = 1'b0;
        model.data_acknowledged(slot);
        moves_completed++;
      end
      default:
        ;
    endcase
  endfunction

  // A burst is a descriptor with its directory, or a page of data, with no other flit inside.
  function automatic void receive_flit();
    int slot;
    logic [1:0] kind;
    logic last;
    int index;
    slot = int'(drain_out_tag[2:0]);
    kind = drain_out_tag[4:3];
    last = drain_out_tag[5];
    if (slot >= MOVES) begin
      fail($sformatf("drain_out flit for slot %0d, beyond the %0d slots", slot, MOVES));
      return;
    end
    if (trace)
      $display("TRACE %0d drain_out tag %h", cycle, drain_out_tag);
    if (drain_out_credits <= 0)
      fail("drain_out flit without a credit");
    drain_out_credits--;
    drain_out_returns.push_back(cycle + drain_out_delay);
    if (!slots[slot].open) begin
      fail($sformatf("drain_out flit for idle slot %0d", slot));
      return;
    end
    if (burst_slot >= 0 && burst_slot != slot)
      fail($sformatf("slot %0d flit inside a burst of slot %0d", slot, burst_slot));
    index = slots[slot].flits_out;
    if (index == 0) begin
      if (kind != KIND_DESCRIPTOR || !last || drain_out_data != model.descriptor(slot))
        fail($sformatf("slot %0d descriptor: kind %0d last %0d data %h, expected %h", slot, kind, last,
                       drain_out_data, model.descriptor(slot)));
      if (!slots[slot].ack_sent || slots[slot].directory_in < DIRECTORY_FLITS || cycle < slots[slot].ack_cycle + 2 ||
          cycle < slots[slot].directory_in_done + 2)
        fail($sformatf("slot %0d sent its descriptor before FREEZE_ACK and the directory were in", slot));
      burst_slot = slot;
    end else if (index <= DIRECTORY_FLITS) begin
      if (kind != KIND_DIRECTORY || last != (index == DIRECTORY_FLITS) ||
          drain_out_data != payload(slots[slot].page, slots[slot].epoch, KIND_DIRECTORY, index - 1))
        fail($sformatf("slot %0d directory flit %0d: kind %0d last %0d data %h", slot, index - 1, kind, last,
                       drain_out_data));
      if (index == DIRECTORY_FLITS) begin
        burst_slot = -1;
        if (!slots[slot].dir_ack_queued) begin
          slots[slot].dir_ack_queued = 1'b1;
          if (inject_faults) begin
            queue_answer(slot, OP_DATA_ACK, 0, 1'b1, slots[slot].epoch - 8'd1);
            queue_answer(slot, OP_FREEZE_ACK, 1, 1'b1, slots[slot].epoch);
          end
          queue_answer(slot, OP_DIR_ACK, dir_ack_delay, 1'b0, slots[slot].epoch);
        end
      end
    end else begin
      int data_index;
      data_index = index - DIRECTORY_FLITS - 1;
      if (data_index >= DATA_FLITS) begin
        fail($sformatf("slot %0d sent more than a page", slot));
        return;
      end
      if (kind != KIND_DATA || last != (data_index == DATA_FLITS - 1) ||
          drain_out_data != payload(slots[slot].page, slots[slot].epoch, KIND_DATA, data_index))
        fail($sformatf("slot %0d data flit %0d: kind %0d last %0d data %h", slot, data_index, kind, last,
                       drain_out_data));
      if (!slots[slot].dir_ack_sent || slots[slot].data_in < DATA_FLITS || cycle < slots[slot].dir_ack_cycle + 2 ||
          cycle < slots[slot].data_in_done + 2)
        fail($sformatf("slot %0d drained before DIR_ACK and the whole page were in", slot));
      if (data_index == 0) begin
        slots[slot].data_out_first = cycle;
        burst_slot = slot;
      end
      if (check_bursts && cycle != slots[slot].data_out_first + data_index)
        fail($sformatf("slot %0d data flit %0d not in consecutive cycles", slot, data_index));
      if (data_index == DATA_FLITS - 1) begin
        int span;
        burst_slot = -1;
        slots[slot].data_out_last = cycle;
        span = int'(cycle - slots[slot].data_out_first) + 1;
        if (span > drain_span_max)
          drain_span_max = span;
        drain_pages_measured++;
        reserved_pages--;
        if (!hold_data_acks)
          queue_answer(slot, OP_DATA_ACK, data_ack_delay, 1'b0, slots[slot].epoch);
        slots[slot].data_ack_queued = !hold_data_acks;
      end
    end
    slots[slot].flits_out++;
  endfunction

  function automatic void release_data_acks();
    hold_data_acks = 1'b0;
    for (int s = 0; s < MOVES; s++)
      if (slots[s].open && slots[s].data_out_last != NO_CYCLE && !slots[s].data_ack_queued) begin
        slots[s].data_ack_queued = 1'b1;
        queue_answer(s, OP_DATA_ACK, data_ack_delay, 1'b0, slots[s].epoch);
      end
  endfunction

  function automatic void release_freeze_acks();
    hold_freeze_acks = 1'b0;
    for (int s = 0; s < MOVES; s++)
      if (slots[s].open && !slots[s].ack_sent) begin
        bit queued;
        queued = 1'b0;
        foreach (answers[i])
          if (answers[i].slot == s && opcode_of(answers[i].header) == OP_FREEZE_ACK && !answers[i].faulty)
            queued = 1'b1;
        if (!queued)
          queue_answer(s, OP_FREEZE_ACK, freeze_ack_delay + pick(freeze_ack_spread + 1), 1'b0, slots[s].epoch);
      end
  endfunction

  function automatic int open_slots();
    int count;
    count = 0;
    for (int s = 0; s < MOVES; s++)
      if (slots[s].open)
        count++;
    return count;
  endfunction

  function automatic int freezes_of(page_t page);
    int count;
    count = 0;
    foreach (freezes[i])
      if (freezes[i].page == page)
        count++;
    return count;
  endfunction

  // TRAFFIC PLANS
  function automatic page_t pool_page(logic [1:0] bank, logic [1:0] port);
    int start;
    start = pick(pool[bank].size());
    for (int i = 0; i < pool[bank].size(); i++) begin
      page_t page;
      page = pool[bank].at((start + i) % pool[bank].size());
      if (port_of(model.current_home(page)) == port)
        return page;
    end
    return pool[bank].at(start);
  endfunction

  // Four lookups, distinct banks and ports
  function automatic void plan_stream();
    int bank_of_lane[4];
    int port_of_lane[4];
    bit port_used[4];
    int hot_of_lane[4];
    int free_ports[$];
    for (int i = 0; i < 4; i++) begin
      bank_of_lane[i] = i;
      port_of_lane[i] = -1;
      port_used[i] = 1'b0;
      hot_of_lane[i] = -1;
    end
    bank_of_lane.shuffle();
    for (int lane = 0; lane < 4; lane++)
      foreach (hot[h])
        if (hot_of_lane[lane] < 0 && int'(bank_of(hot[h].page)) == bank_of_lane[lane] && chance(hot[h].rate)) begin
          int port;
          port = int'(port_of(model.current_home(hot[h].page)));
          if (!port_used[port]) begin
            port_used[port] = 1'b1;
            port_of_lane[lane] = port;
            hot_of_lane[lane] = h;
          end
        end
    for (int port = 0; port < 4; port++)
      if (!port_used[port])
        free_ports.push_back(port);
    free_ports.shuffle();
    for (int lane = 0; lane < 4; lane++)
      if (port_of_lane[lane] < 0)
        port_of_lane[lane] = free_ports.pop_front();
    for (int lane = 0; lane < 4; lane++) begin
      page_t page;
      tile_t src;
      if (hot_of_lane[lane] >= 0) begin
        page = hot[hot_of_lane[lane]].page;
        src = hot[hot_of_lane[lane]].random_source ? tile_t'($urandom) : hot[hot_of_lane[lane]].requester;
      end else begin
        page = pool_page(2'(bank_of_lane[lane]), 2'(port_of_lane[lane]));
        src = tile_t'($urandom);
      end
      plan_valid[lane] = 1'b1;
      plan_header[lane] = request_header(page, src, default_home(page));
    end
  endfunction

  // Mixed classes and bank conflicts
  function automatic void plan_random();
    page_t shared;
    shared = pool[pick(4)].at(0);
    for (int lane = 0; lane < 4; lane++) begin
      int roll;
      plan_valid[lane] = 1'b0;
      if (!chance(random_rate))
        continue;
      roll = pick(100);
      if (roll < 12) begin
        queue_message(lane, CLASS_RESPONSE, pass_header(CLASS_RESPONSE));
      end else if (roll < 22) begin
        queue_message(lane, CLASS_HOME, pass_header(CLASS_HOME));
      end else if (roll < 23) begin
        queue_message(lane, CLASS_INVALID, pass_header(CLASS_INVALID));
      end else begin
        page_t page;
        tile_t dst;
        if (chance(random_same_page))
          page = shared;
        else if (chance(20))
          page = foreign[pick(foreign.size())];
        else begin
          logic [1:0] bank;
          bank = 2'(pick(2));
          page = pool[bank].at(pick(4));
        end
        dst = chance(10) ? tile_t'($urandom) : default_home(page);
        plan_valid[lane] = 1'b1;
        plan_header[lane] = request_header(page, tile_t'($urandom), dst);
      end
    end
  endfunction

  // Every lane takes a page of the pattern, with the lane of each bank turning by one per cycle.
  function automatic void plan_pattern();
    bit ready;
    if (pattern_stop_after >= 0 && freezes.size() > pattern_stop_after)
      pattern_steps = pattern_step;
    ready = pattern_step < pattern_steps;
    foreach (answers[i])
      if (answers[i].due <= cycle)
        ready = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      plan_valid[lane] = 1'b0;
      if (lane_credits[lane * 3] <= 0)
        ready = 1'b0;
      for (int vc = 0; vc < 4; vc++)
        if (send_queue[lane * 4 + vc].size() > 0)
          ready = 1'b0;
    end
    if (!ready)
      return;
    for (int lane = 0; lane < 4; lane++) begin
      int bank;
      int step;
      page_t page;
      bank = ((lane - pattern_rotation * int'(cycle % 4)) % 4 + 4) % 4;
      step = pattern_step % pattern_page[bank].size();
      page = pattern_page[bank].at(step);
      plan_valid[lane] = 1'b1;
      plan_header[lane] = request_header(page, pattern_source[bank].at(step), default_home(page));
      pattern_lane_page.push_back(page);
      pattern_lane_source.push_back(pattern_source[bank].at(step));
    end
    pattern_cycles.push_back(cycle);
    pattern_step++;
  endfunction

  // A few pages on every lane
  function automatic void plan_flood();
    for (int lane = 0; lane < 4; lane++) begin
      int index;
      index = (lane + int'(cycle % 4)) % flood_pages.size();
      plan_valid[lane] = 1'b1;
      plan_header[lane] = request_header(flood_pages[index], flood_requesters[index], default_home(flood_pages[index]));
    end
  endfunction

  function automatic void plan_traffic();
    for (int lane = 0; lane < 4; lane++)
      plan_valid[lane] = 1'b0;
    case (traffic)
      TRAFFIC_STREAM:
        plan_stream();
      TRAFFIC_RANDOM:
        plan_random();
      TRAFFIC_PATTERN:
        plan_pattern();
      TRAFFIC_FLOOD:
        plan_flood();
      default:
        ;
    endcase
  endfunction

  // CYCLE
  // A credit seen in one cycle is used from the next, like the mesh stop in the specification.
  function automatic void take_credits();
    for (int i = 0; i < 12; i++) begin
      lane_credits[i] += lane_credits_pending[i];
      lane_credits_pending[i] = 0;
    end
    drain_credits += drain_credits_pending;
    drain_credits_pending = 0;
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < 3; k++)
        if (mesh_in_credit[lane][k] == 1'b1) begin
          if (in_reset || (!tracker_ready && cycle < reset_rise + FIRST_CREDIT_EARLIEST - 1))
            fail($sformatf("lane %0d returned a class %0d credit during reset or the sweep", lane, k));
          else begin
            if (!tracker_ready)
              ready_cycle = cycle;
            tracker_ready = 1'b1;
            if (cycle - ready_cycle < 8)
              first_credits[lane * 3 + k][cycle - ready_cycle] = 1'b1;
            last_credit[lane * 3 + k] = cycle;
            lane_credits_pending[lane * 3 + k]++;
            if (k == 0)
              lane_request_credits[lane]++;
            if (trace)
              $display("TRACE %0d credit lane %0d class %0d", cycle, lane, k);
            if (lane_credits[lane * 3 + k] + lane_credits_pending[lane * 3 + k] >
                ((k == 0) ? REQUEST_DEPTH : (k == 1) ? RESPONSE_DEPTH : HOME_DEPTH))
              fail($sformatf("lane %0d class %0d credits exceed the buffer depth", lane, k));
          end
        end
    if (drain_in_credit == 1'b1) begin
      if (in_reset || (!tracker_ready && cycle < reset_rise + FIRST_CREDIT_EARLIEST - 1))
        fail("drain_in credit during reset or the sweep");
      else begin
        last_drain_credit = cycle;
        if (tracker_ready && cycle - ready_cycle < 8)
          first_drain_credits[cycle - ready_cycle] = 1'b1;
        drain_credits_pending++;
        if (drain_credits + drain_credits_pending > DRAIN_IN_CREDITS)
          fail("drain_in credits exceed the buffer depth");
      end
    end
  endfunction

  // A returned credit sampled at one edge covers a message from two edges later.
  function automatic void settle_returned_credits();
    for (int i = 0; i < 8; i++)
      while (out_usable[i].size() > 0 && out_usable[i].at(0) <= cycle) begin
        void'(out_usable[i].pop());
        out_credits[i]++;
      end
    while (drain_out_usable.size() > 0 && drain_out_usable[0] <= cycle) begin
      void'(drain_out_usable.pop_front());
      drain_out_credits++;
    end
  endfunction

  function automatic void observe();
    bit quiet;
    bit ignore;
    bit ready_before;
    ready_before = tracker_ready;
    quiet = in_reset || !tracker_ready;
    ignore = !judging;
    if (!ignore)
      take_credits();
    settle_returned_credits();
    credits_at_start = out_credits;
    if (tracker_ready && !ready_before)
      neighbours_ready();
    departures.delete();
    for (int port = 0; port < 4; port++)
      if (mesh_out_valid[port] == 1'b1 && !ignore) begin
        departure_t departure;
        if (quiet) begin
          fail($sformatf("port %0d sent during reset or the sweep", port));
          continue;
        end
        departure.port = port;
        departure.vc = mesh_out_vc[port];
        departure.header = mesh_out_hdr[port];
        if (trace)
          $display("TRACE %0d out port %0d vc %0d id %0d hdr %h", cycle, port, departure.vc, departure.header[94:76],
                   departure.header);
        if (departure.vc != CLASS_RESPONSE && departure.vc != CLASS_HOME)
          fail($sformatf("port %0d sent class %0d", port, departure.vc));
        else if (out_credits[port * 2 + int'(departure.vc) - 1] <= 0)
          fail($sformatf("port %0d sent class %0d without a credit", port, departure.vc));
        else begin
          out_credits[port * 2 + int'(departure.vc) - 1]--;
          out_returns[port * 2 + int'(departure.vc) - 1].push(cycle + out_delay_min + pick(out_delay_max + 1));
        end
        if (port_of(dst_of(departure.header)) != 2'(port))
          fail($sformatf("port %0d sent a message for tile %0d", port, dst_of(departure.header)));
        departures.push_back(departure);
      end
    settle_departures();
    if (turns_open && !quiet && !ignore)
      count_turns();
    if (drain_out_valid == 1'b1 && !ignore) begin
      if (quiet)
        fail("drain_out sent during reset or the sweep");
      else
        receive_flit();
    end
  endfunction

  function automatic void neighbours_ready();
    for (int i = 0; i < 8; i++)
      for (int n = 0; n < out_depth; n++)
        out_returns[i].push(cycle + n);
    for (int n = 0; n < drain_out_depth; n++)
      drain_out_returns.push_back(cycle + n);
  endfunction

  function automatic bit out_return_due(int index);
    if (out_returns[index].size() > 0 && out_returns[index].at(0) <= cycle) begin
      void'(out_returns[index].pop());
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit drain_return_due();
    if (drain_out_returns.size() > 0 && drain_out_returns[0] <= cycle) begin
      void'(drain_out_returns.pop_front());
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void drive_idle();
    for (int lane = 0; lane < 4; lane++) begin
      mesh_in_valid[lane] <= 1'b0;
      mesh_out_credit[lane] <= 2'b00;
    end
    drain_in_valid <= 1'b0;
    drain_out_credit <= 1'b0;
  endfunction

  // Random inputs during reset
  function automatic void drive_garbage();
    for (int lane = 0; lane < 4; lane++) begin
      mesh_in_valid[lane] <= logic'($urandom);
      mesh_in_vc[lane] <= 2'($urandom);
      mesh_in_hdr[lane] <= {$urandom(), $urandom(), $urandom()};
      mesh_out_credit[lane] <= 2'($urandom);
    end
    drain_in_valid <= logic'($urandom);
    drain_in_tag <= 6'($urandom);
    drain_in_data <= {8{$urandom()}};
    drain_out_credit <= logic'($urandom);
  endfunction

  function automatic void drive_credits();
    for (int port = 0; port < 4; port++) begin
      logic [1:0] pulse;
      for (int k = 0; k < 2; k++) begin
        pulse[k] = 1'b0;
        if (cycle >= out_last_return[port * 2 + k] + out_gap[port * 2 + k])
          pulse[k] = out_return_due(port * 2 + k);
        if (pulse[k]) begin
          out_usable[port * 2 + k].push(cycle + 3);
          out_last_return[port * 2 + k] = cycle;
        end
      end
      mesh_out_credit[port] <= pulse;
    end
    if (drain_return_due()) begin
      drain_out_usable.push_back(cycle + 3);
      drain_out_credit <= 1'b1;
    end else begin
      drain_out_credit <= 1'b0;
    end
  endfunction

  function automatic void drive_lanes();
    bit answered;
    int first_lane;
    answered = 1'b0;
    first_lane = answer_lane;
    plan_traffic();
    for (int n = 0; n < 4; n++) begin
      int lane;
      bit sent;
      lane = (first_lane + n) % 4;
      sent = 1'b0;
      if (!answered && lane_credits[lane * 3 + 1] > 0)
        foreach (answers[i])
          if (answers[i].due <= cycle && (new_home_lane < 0 || lane == new_home_lane ||
                                          opcode_of(answers[i].header) == OP_FREEZE_ACK)) begin
            pending_t item;
            answer_t answer;
            answer = answers[i];
            answers.delete(i);
            item.vc = CLASS_RESPONSE;
            item.header = answer.header;
            item.kind = MESSAGE_ANSWER;
            item.probe = 1'b0;
            send(lane, item);
            answer_sent(answer);
            answered = 1'b1;
            sent = 1'b1;
            answer_lane = (lane + 1) % 4;
            break;
          end
      for (int k = 1; k <= 3 && !sent; k++) begin
        int vc;
        vc = (k == 3) ? 0 : k;
        if (send_queue[lane * 4 + vc].size() > 0 && lane_credits[lane * 3 + vc] > 0) begin
          send(lane, send_queue[lane * 4 + vc].pop());
          sent = 1'b1;
        end
      end
      if (!sent && plan_valid[lane] && lane_credits[lane * 3] > 0) begin
        pending_t item;
        item.vc = CLASS_REQUEST;
        item.header = plan_header[lane];
        item.kind = MESSAGE_NORMAL;
        item.probe = 1'b0;
        send(lane, item);
        sent = 1'b1;
      end
      if (!sent && send_queue[lane * 4 + 3].size() > 0) begin
        send(lane, send_queue[lane * 4 + 3].pop());
        sent = 1'b1;
      end
      if (!sent)
        mesh_in_valid[lane] <= 1'b0;
    end
  endfunction

  function automatic void drive_drain();
    drain_in_valid <= 1'b0;
    if (drain_credits <= 0)
      return;
    if (stray_queue.size() > 0 && stray_queue[0].not_before <= cycle) begin
      flit_t flit;
      flit = stray_queue.pop_front();
      drain_in_valid <= 1'b1;
      drain_in_tag <= flit.tag;
      drain_in_data <= flit.data;
      drain_credits--;
      expected_errors++;
      stray_cycle = cycle;
      return;
    end
    for (int n = 0; n < MOVES; n++) begin
      int slot;
      slot = (drain_turn + n) % MOVES;
      if (drain_queue[slot].size() > 0 && ready_at(drain_queue[slot].at(0)) <= cycle && drain_next[slot] <= cycle) begin
        flit_t flit;
        flit = drain_queue[slot].pop();
        if (trace)
          $display("TRACE %0d drain_in tag %h credits %0d", cycle, flit.tag, drain_credits);
        drain_in_valid <= 1'b1;
        drain_in_tag <= flit.tag;
        drain_in_data <= flit.data;
        drain_credits--;
        if (flit.tag[4:3] == KIND_DATA) begin
          slots[slot].data_in++;
          drain_next[slot] = cycle + data_pace;
          if (slots[slot].data_in == DATA_FLITS)
            slots[slot].data_in_done = cycle;
        end else begin
          if (flit.tag[4:3] == KIND_DIRECTORY)
            slots[slot].directory_in++;
          drain_next[slot] = cycle + directory_pace;
          if (slots[slot].directory_in == DIRECTORY_FLITS)
            slots[slot].directory_in_done = cycle;
        end
        drain_turn = (slot + 1) % MOVES;
        return;
      end
    end
  endfunction

  // The bench samples and drives on the falling edge, half a cycle from every register of the tracker.
  always @(negedge clk) begin
    cycle++;
    if (!rst_n && !in_reset) begin
      in_reset = 1'b1;
      if (trace)
        $display("TRACE %0d core reset falls", cycle);
      resets_seen++;
      system_reset();
    end else if (rst_n && in_reset) begin
      in_reset = 1'b0;
      reset_rise = cycle;
      if (trace)
        $display("TRACE %0d core reset rises", cycle);
      judging = 1'b1;
    end
    observe();
    if (in_reset) begin
      if (reset_garbage)
        drive_garbage();
      else
        drive_idle();
    end else begin
      drive_credits();
      drive_lanes();
      drive_drain();
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      end_run();
    end
  end

  // SYSTEM RESET
  // The core reset also resets every neighbour and home of the cluster, so the bench drops its
  // credits, its traffic in flight and the moves.
  function automatic void system_reset();
    foreach (records[id])
      if (records[id].left == NO_CYCLE && records[id].kind == MESSAGE_NORMAL)
        records[id].kind = MESSAGE_DROPPED;
    for (int i = 0; i < 12; i++) begin
      outstanding[i].clear();
      lane_credits[i] = 0;
      lane_credits_pending[i] = 0;
      first_credits[i] = '0;
      last_credit[i] = NO_CYCLE;
    end
    first_drain_credits = '0;
    last_drain_credit = NO_CYCLE;
    ready_cycle = NO_CYCLE;
    for (int i = 0; i < 16; i++)
      send_queue[i].clear();
    for (int i = 0; i < 8; i++) begin
      out_credits[i] = 0;
      out_returns[i].clear();
      out_usable[i].clear();
    end
    open_messages = 0;
    drain_credits = 0;
    drain_credits_pending = 0;
    drain_out_credits = 0;
    drain_out_returns.delete();
    drain_out_usable.delete();
    for (int s = 0; s < MOVES; s++) begin
      slots[s].open = 1'b0;
      drain_queue[s].clear();
      drain_next[s] = 0;
    end
    stray_queue.delete();
    burst_slot = -1;
    answers.delete();
    ack_order.delete();
    reserved_pages = 0;
    tracker_ready = 1'b0;
    traffic = TRAFFIC_OFF;
    hot.delete();
    model.reset();
    redirects_expected = 0;
    invalid_sent = 0;
    expected_errors = 0;
    moves_completed = 0;
  endfunction

  // APB MASTER
  typedef struct {
    bit done;
    bit error;
    logic [31:0] data;
    int cycles;
  } apb_result_t;

  typedef enum int {
    APB_IDLE,
    APB_SETUP,
    APB_ACCESS,
    APB_ENDING
  } apb_phase_t;

  bit apb_busy;
  int apb_cycles_min;
  int apb_cycles_max;
  int apb_release_edges;
  int apb_reset_edges;
  bit apb_request;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  apb_result_t apb_answer;

  function automatic void apb_idle();
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endfunction

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] wdata, output apb_result_t result);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = wdata;
    apb_request = 1'b1;
    wait (!apb_request);
    result = apb_answer;
  endtask

  always @(posedge pclk) begin
    if (!preset_n) begin
      apb_release_edges = 0;
      apb_reset_edges++;
    end else begin
      apb_reset_edges = 0;
      if (apb_release_edges < 8)
        apb_release_edges++;
    end
  end

  // The APB master drives on the falling pclk edge and serves the tests' transfers one at a time.
  // After preset_n it starts a setup phase only where the bridge samples it at the fourth rising
  // edge or later.
  initial begin
    apb_phase_t phase;
    apb_result_t result;
    apb_request = 1'b0;
    apb_busy = 1'b0;
    phase = APB_IDLE;
    forever begin
      @(negedge pclk);
      if (!preset_n) begin
        if (apb_reset_edges > 0 && judging && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== '0))
          fail("APB outputs not at 0 during preset_n");
        if (phase != APB_IDLE) begin
          result.done = 1'b0;
          apb_answer = result;
          apb_request = 1'b0;
        end
        phase = APB_IDLE;
        apb_busy = 1'b0;
        apb_idle();
        continue;
      end
      if (trace)
        $display("TRACE %0d apb phase %0d psel %0d penable %0d addr %h ready %0d error %0d data %h", cycle, phase,
                 apb_psel, apb_penable, apb_paddr, apb_pready, apb_pslverr, apb_prdata);
      if (judging && apb_pready != 1'b1 && (apb_pslverr != 1'b0 || apb_prdata != '0))
        fail("pslverr or prdata not 0 outside the answer cycle");
      if (judging && apb_pready == 1'b1 && (phase == APB_IDLE || phase == APB_ENDING))
        fail("pready outside an access phase");

      // Transfer ended at the edge just passed
      if (phase == APB_ENDING) begin
        apb_answer = result;
        apb_request = 1'b0;
        apb_busy = 1'b0;
        phase = APB_IDLE;
        apb_idle();
        #(0.5);
      end

      case (phase)
        APB_IDLE:
          if (apb_request && apb_release_edges >= 3) begin
            result.done = 1'b0;
            result.error = 1'b0;
            result.data = '0;
            result.cycles = 0;
            apb_psel <= 1'b1;
            apb_penable <= 1'b0;
            apb_pwrite <= apb_request_write;
            apb_paddr <= apb_request_address;
            apb_pwdata <= apb_request_data;
            apb_busy = 1'b1;
            phase = APB_SETUP;
          end
        APB_SETUP, APB_ACCESS: begin
          apb_penable <= 1'b1;
          phase = APB_ACCESS;
          result.cycles++;
          if (apb_pready == 1'b1) begin
            result.done = 1'b1;
            result.error = apb_pslverr;
            result.data = apb_prdata;
            if (!in_reset && tracker_ready) begin
              if (result.cycles < apb_cycles_min)
                apb_cycles_min = result.cycles;
              if (result.cycles > apb_cycles_max)
                apb_cycles_max = result.cycles;
            end
            if (apb_request_write && apb_prdata != '0)
              fail($sformatf("APB write of %h returned data %h", apb_request_address, apb_prdata));
            if (apb_pslverr && apb_prdata != '0)
              fail($sformatf("APB error answer for %h carries data %h", apb_request_address, apb_prdata));
            phase = APB_ENDING;
          end else if (result.cycles > APB_ACCESS_CYCLES) begin
            fail($sformatf("APB %s of %h not answered in %0d access cycles", apb_request_write ? "write" : "read",
                           apb_request_address, APB_ACCESS_CYCLES));
            apb_answer = result;
            apb_request = 1'b0;
            apb_busy = 1'b0;
            phase = APB_IDLE;
            apb_idle();
          end
        end
        default:
          ;
      endcase
    end
  end

  task automatic apb_read(logic [11:0] address, output apb_result_t result);
    apb_transfer(1'b0, address, '0, result);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, output apb_result_t result);
    apb_transfer(1'b1, address, data, result);
    if (result.done && !result.error)
      model.register_write(address, data);
  endtask

  // Register value in a working core, compared under a mask
  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hffff_ffff);
    apb_result_t result;
    apb_read(address, result);
    if (!result.done)
      fail($sformatf("APB read of %h did not complete", address));
    else if (result.error)
      fail($sformatf("APB read of %h answered with an error", address));
    else if ((result.data & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, result.data, expected, mask));
  endtask

  task automatic apb_expect_error(bit write, logic [11:0] address, bit zero_data);
    apb_result_t result;
    apb_transfer(write, address, 32'hdead_beef, result);
    if (!result.done)
      fail($sformatf("APB access of %h did not complete", address));
    else if (!result.error)
      fail($sformatf("APB %s of %h answered without an error", write ? "write" : "read", address));
    else if (zero_data && result.data != '0)
      fail($sformatf("APB error answer for %h carries data %h", address, result.data));
  endtask

  task automatic configure(logic [7:0] threshold, bit sample_enable, bit moves_enable);
    apb_result_t result;
    apb_write(REG_THRESHOLD, 32'(threshold), result);
    if (!result.done || result.error)
      fail("THRESHOLD write failed");
    apb_write(REG_CTRL, {22'd0, moves_enable, sample_enable, 5'd0, cluster}, result);
    if (!result.done || result.error)
      fail("CTRL write failed");
  endtask

  task automatic apb_read_value(logic [11:0] address, output logic [31:0] value);
    apb_result_t result;
    apb_read(address, result);
    if (!result.done || result.error)
      fail($sformatf("APB read of %h failed", address));
    value = result.data;
  endtask

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // The first credits come 257 to 262 edges after the release, each class's depth in consecutive cycles.
  task automatic wait_ready();
    @(posedge clk);
    while (in_reset)
      @(posedge clk);
    while (!tracker_ready && cycle < reset_rise + FIRST_CREDIT_LATEST - 1)
      @(posedge clk);
    if (!tracker_ready) begin
      fail($sformatf("no credits by %0d edges after the core reset ended", FIRST_CREDIT_LATEST));
      end_run();
    end
    wait_cycles(8);
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < 3; k++) begin
        int depth;
        depth = (k == 0) ? REQUEST_DEPTH : (k == 1) ? RESPONSE_DEPTH : HOME_DEPTH;
        if ((first_credits[lane * 3 + k] & 8'((1 << depth) - 1)) != 8'((1 << depth) - 1))
          fail($sformatf("lane %0d class %0d: first credits %b, expected %0d consecutive from cycle %0d", lane, k,
                         first_credits[lane * 3 + k], depth, ready_cycle));
      end
    if ((first_drain_credits & 8'((1 << DRAIN_IN_CREDITS) - 1)) != 8'((1 << DRAIN_IN_CREDITS) - 1))
      fail($sformatf("drain_in first credits %b, expected %0d consecutive", first_drain_credits, DRAIN_IN_CREDITS));
  endtask

  task automatic wait_until_quiet(int limit);
    longint start;
    start = cycle;
    @(posedge clk);
    while ((open_messages > 0 || queued_messages() > 0 || answers.size() > 0 || open_slots() > 0) &&
           cycle < start + limit)
      @(posedge clk);
    if (open_messages > 0 || queued_messages() > 0 || answers.size() > 0 || open_slots() > 0) begin
      fail($sformatf("not quiet after %0d cycles: %0d messages in flight, %0d queued, %0d answers, %0d moves open",
                     limit, open_messages, queued_messages(), answers.size(), open_slots()));
      report_lost();
      end_run();
    end
  endtask

  task automatic wait_freezes(int count, int limit);
    longint start;
    start = cycle;
    while (freezes.size() < count && cycle < start + limit)
      @(posedge clk);
    if (freezes.size() < count) begin
      fail($sformatf("expected %0d moves, saw %0d FREEZE commands in %0d cycles", count, freezes.size(), limit));
      end_run();
    end
  endtask

  task automatic wait_moves_done(longint count, int limit);
    longint start;
    start = cycle;
    while (moves_completed < count && cycle < start + limit)
      @(posedge clk);
    if (moves_completed < count) begin
      fail($sformatf("expected %0d moves to finish, %0d did in %0d cycles", count, moves_completed, limit));
      end_run();
    end
  endtask

  // Lane queue empty
  task automatic wait_sent(int lane, int limit);
    longint start;
    start = cycle;
    while (send_queue[lane * 4].size() > 0 && cycle < start + limit)
      @(posedge clk);
    if (send_queue[lane * 4].size() > 0) begin
      fail($sformatf("lane %0d still holds %0d requests after %0d cycles", lane, send_queue[lane * 4].size(), limit));
      end_run();
    end
  endtask

  // DIR_ACK out for every open move
  task automatic wait_directories(int limit);
    longint start;
    bit waiting;
    start = cycle;
    waiting = 1'b1;
    while (waiting && cycle < start + limit) begin
      @(posedge clk);
      waiting = 1'b0;
      for (int s = 0; s < MOVES; s++)
        if (slots[s].open && !slots[s].dir_ack_sent)
          waiting = 1'b1;
    end
    if (waiting) begin
      fail($sformatf("moves still wait for DIR_ACK after %0d cycles", limit));
      end_run();
    end
  endtask

  // Open moves at a time-out
  function automatic void report_moves();
    for (int s = 0; s < MOVES; s++)
      if (slots[s].open)
        note($sformatf({"slot %0d page %h from %0d to %0d: FREEZE in %0d, FREEZE_ACK %0d, %0d directory flits in, ",
                        "GRANT %0d, %0d data flits in, %0d flits out, DIR_ACK %0d"}, s, slots[s].page,
                       slots[s].old_home, slots[s].new_home, slots[s].freeze_cycle, slots[s].ack_sent,
                       slots[s].directory_in, slots[s].granted, slots[s].data_in, slots[s].flits_out,
                       slots[s].dir_ack_sent));
  endfunction

  function automatic void report_lost();
    int shown;
    shown = 0;
    foreach (records[id])
      if (records[id].kind == MESSAGE_NORMAL && records[id].left == NO_CYCLE && shown < 8) begin
        fail($sformatf("message %0d lane %0d class %0d sent in cycle %0d never left: %h", id, records[id].lane,
                       records[id].vc, records[id].sent, records[id].header));
        shown++;
      end
  endfunction

  // RESETS
  // A reset is asserted between clk edges, so that the bench and the tracker agree on its first edge.
  task automatic reset_pulse(int kind, real length);
    if (kind != 1)
      rst_n = 1'b0;
    if (kind != 0) begin
      preset_n = 1'b0;
      apb_idle();
    end
    #(length);
    rst_n = 1'b1;
    preset_n = 1'b1;
  endtask

  // The sign-off bench takes at most 12 runs, so some runs go on with a second test. It starts
  // from a core reset, which the next test's power-up releases.
  task automatic next_test();
    wait_until_quiet(2000);
    @(negedge clk);
    #(0.05);
    rst_n = 1'b0;
  endtask

  task automatic aligned_reset(int kind, real length);
    @(negedge clk);
    #(0.05 + 0.35 * $urandom_range(100, 0) / 100.0);
    reset_pulse(kind, length);
  endtask

  always @(negedge preset_n)
    apb_idle();

  task automatic power_up();
    #(RESET_MIN_NS + 0.05 + 0.4 * $urandom_range(100, 0) / 100.0);
    rst_n = 1'b1;
    preset_n = 1'b1;
    wait_ready();
  endtask

  // Counters of a quiet tracker
  task automatic check_counters(bit exact_redirects);
    apb_expect(REG_LOOKUPS, 32'(model.lookups));
    apb_expect(REG_MOVES_DONE, 32'(model.moves_done));
    apb_expect(REG_ERRORS, 32'(invalid_sent + expected_errors));
    apb_expect(REG_STATUS, 32'h0000_0001);
    apb_expect(REG_SAMPLES, 32'(model.sampled_lookups / 4));
    if (exact_redirects)
      apb_expect(REG_REDIRECTS, 32'(redirects_expected));
  endtask

  // SETUP
  task automatic make_pools(int per_bank);
    for (int b = 0; b < 4; b++) begin
      pool[b].clear();
      for (int i = 0; i < per_bank; i++)
        pool[b].push(page_for(2'(b), owned_tile(i % 8), random_upper()));
    end
    foreign.delete();
    for (int i = 0; i < 16; i++)
      foreign.push_back(page_for(2'(i % 4), foreign_tile(), random_upper()));
  endtask

  function automatic void homes_default();
    freeze_ack_delay = 3;
    freeze_ack_spread = 4;
    hold_freeze_acks = 1'b0;
    data_delay = 2;
    data_pace = 1;
    directory_pace = 1;
    dir_ack_delay = 4;
    data_ack_delay = 3;
    hold_data_acks = 1'b0;
    check_bursts = 1'b1;
    inject_faults = 1'b0;
    repeat_answers = 1'b0;
    new_home_lane = -1;
    reset_garbage = 1'b0;
    out_depth = 8;
    out_delay_min = 0;
    out_delay_max = 0;
    out_gap = '{default: 0};
    drain_out_depth = 8;
    drain_out_delay = 0;
  endfunction

  // PROBES
  // One message, its identifier and its cycle
  task automatic send_probe(int lane, logic [1:0] vc, header_t header, message_kind_t kind, output int id,
                            output longint sent);
    pending_t item;
    longint start;
    @(posedge clk);
    start = cycle;
    while (vc != CLASS_INVALID && lane_credits[lane * 3 + int'(vc)] <= 0 && cycle < start + 200)
      @(posedge clk);
    if (cycle >= start + 200) begin
      fail($sformatf("lane %0d had no class %0d credit for 200 cycles", lane, vc));
      end_run();
    end
    item.vc = vc;
    item.header = header;
    item.kind = kind;
    item.probe = 1'b1;
    probe_ids[lane] = -1;
    send_queue[lane * 4 + int'(vc)].push(item);
    while (probe_ids[lane] < 0 && cycle < start + 400)
      @(posedge clk);
    if (probe_ids[lane] < 0) begin
      fail($sformatf("a class %0d message waited 400 cycles on lane %0d", vc, lane));
      end_run();
    end
    id = probe_ids[lane];
    sent = probe_cycles[lane];
  endtask

  task automatic send_single(int lane, page_t page, tile_t src, output int id);
    longint sent;
    send_probe(lane, CLASS_REQUEST, request_header(page, src, default_home(page)), MESSAGE_NORMAL, id, sent);
  endtask

  task automatic wait_left(int id, int limit);
    longint start;
    start = cycle;
    while ((!records.exists(id) || records[id].left == NO_CYCLE) && cycle < start + limit)
      @(posedge clk);
    if (!records.exists(id) || records[id].left == NO_CYCLE)
      fail($sformatf("message %0d did not leave within %0d cycles", id, limit));
  endtask

  // Cycles from the port register to mesh_out, from the edges at which the bench drove and saw them.
  function automatic int latency_of(int id);
    if (records[id].left == NO_CYCLE)
      return -1;
    return int'(records[id].left - records[id].sent) - 1;
  endfunction

  // Latency and credit of one uncontended message
  task automatic probe(string name, int lane, logic [1:0] vc, header_t header, message_kind_t kind, int latency,
                       int credit_after);
    int id;
    longint sent;
    wait_cycles(12);
    send_probe(lane, vc, header, kind, id, sent);
    wait_cycles(12);
    if (latency >= 0 && latency_of(id) != latency)
      fail($sformatf("%s on lane %0d: latency %0d cycles, expected %0d", name, lane, latency_of(id), latency));
    if (latency < 0 && records[id].left != NO_CYCLE)
      fail($sformatf("%s on lane %0d left the tracker", name, lane));
    if (credit_after >= 0 && last_credit[lane * 3 + int'(vc)] != sent + credit_after)
      fail($sformatf("%s on lane %0d: credit %0d cycles after sending, expected %0d", name, lane,
                     last_credit[lane * 3 + int'(vc)] - sent, credit_after));
    if (credit_after < 0)
      for (int k = 0; k < 3; k++)
        if (last_credit[lane * 3 + k] > sent)
          fail($sformatf("%s on lane %0d returned a class %0d credit", name, lane, k));
  endtask

  // TESTS
  // A request held for a move leaves before every request of its page that came at least two
  // cycles after it, whatever their lanes. A request is known to have been held when it went to the
  // new home although it was decided before the new home could have answered DIR_ACK.
  function automatic void check_held_order(page_t page);
    longint acknowledged;
    acknowledged = dir_ack_of.exists(page) ? dir_ack_of[page] : NO_CYCLE;
    foreach (ordered_ids[i]) begin
      record_t held;
      held = records[ordered_ids[i]];
      if (held.kind != MESSAGE_NORMAL || held.left == NO_CYCLE || acknowledged == NO_CYCLE ||
          held.sent + 4 >= acknowledged || held.left <= acknowledged)
        continue;
      foreach (ordered_ids[j]) begin
        record_t younger;
        younger = records[ordered_ids[j]];
        if (younger.kind == MESSAGE_NORMAL && younger.sent >= held.sent + 2 && younger.left != NO_CYCLE &&
            younger.left < held.left)
          fail($sformatf("request %0d sent in cycle %0d left in cycle %0d, before request %0d held since cycle %0d",
                         ordered_ids[j], younger.sent, younger.left, ordered_ids[i], held.sent));
      end
    end
    ordered_ids.delete();
  endfunction

  // WORKLOAD
  bit polling;
  bit poller_done;
  int commit_wait_max;

  // Slot busy bits after DATA_ACK
  task automatic poll_status();
    logic [31:0] value;
    poller_done = 1'b0;
    while (polling) begin
      apb_read_value(REG_STATUS, value);
      for (int s = 0; s < MOVES; s++)
        if (!value[4 + s] && slots[s].data_ack_sent && !slots[s].commit_seen) begin
          slots[s].commit_seen = 1'b1;
          if (int'(cycle - slots[s].data_ack_cycle) > commit_wait_max)
            commit_wait_max = int'(cycle - slots[s].data_ack_cycle);
        end
    end
    poller_done = 1'b1;
  endtask

  task automatic test_workload();
    page_t hot_page[4];
    tile_t hot_requester[4];
    int id;
    logic [31:0] samples;
    logic [31:0] dropped;
    homes_default();
    power_up();
    make_pools(32);
    configure(8'd8, 1'b1, 1'b1);

    // Decision latency
    wait_cycles(50);
    send_single(0, pool[0].at(0), foreign_tile(), id);
    wait_left(id, 40);
    decision_latency = latency_of(id);

    // Two moves start under traffic
    for (int b = 0; b < 4; b++) begin
      hot_page[b] = page_for(2'(b), owned_tile(b + 2), random_upper());
      hot_requester[b] = foreign_tile();
    end
    data_pace = 6;
    hold_data_acks = 1'b1;
    hot.push_back('{page: hot_page[0], requester: hot_requester[0], rate: 30, random_source: 0});
    hot.push_back('{page: hot_page[1], requester: hot_requester[1], rate: 30, random_source: 0});
    traffic = TRAFFIC_STREAM;
    wait_freezes(2, 3000);
    wait_directories(2000);
    hot[0].random_source = 1'b1;
    hot[1].random_source = 1'b1;
    hot[0].rate = 20;
    hot[1].rate = 20;
    wait_cycles(120);

    // Steady window: lookups, redirects and both drains, with no message of the move protocol
    window_lookups = 0;
    window_start = cycle;
    window_open = 1'b1;
    $display("FIGURE steady_start_ns %0d", longint'($realtime));
    wait_cycles(2000);
    window_open = 1'b0;
    window_end = cycle;
    $display("FIGURE steady_end_ns %0d", longint'($realtime));
    if (freezes.size() != 2 || drain_pages_measured != 2)
      fail($sformatf("%0d moves and %0d drained pages in the steady window, expected 2 and 2", freezes.size(),
                     drain_pages_measured));

    // Second round: one page back to its default home, one new page
    data_pace = 1;
    polling = 1'b1;
    fork
      poll_status();
    join_none
    release_data_acks();
    hot[0] = '{page: hot_page[0], requester: default_home(hot_page[0]), rate: 50, random_source: 0};
    hot.push_back('{page: hot_page[2], requester: hot_requester[2], rate: 50, random_source: 0});
    wait_freezes(4, 3000);
    wait_moves_done(4, 3000);
    traffic = TRAFFIC_OFF;
    wait_until_quiet(600);
    wait_cycles(100);
    polling = 1'b0;
    wait (poller_done);
    if (freezes[2].new_home != default_home(hot_page[0]) && freezes[3].new_home != default_home(hot_page[0]))
      fail("the first hot page did not move back to its default home");

    // Idle
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    wait_cycles(400);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    check_counters(1'b0);
    apb_expect(REG_MOVES_REFUSED, 32'd0);
    apb_read_value(REG_SAMPLES, samples);
    apb_read_value(REG_SAMPLES_DROPPED, dropped);
    $display("FIGURE lookups_per_kcycle %0d", (window_lookups * 1000) / (window_end - window_start));
    $display("FIGURE drain_cycles_per_page %0d", drain_span_max);
    $display("FIGURE decision_latency_cycles %0d", decision_latency);
    $display("FIGURE sample_drop_permille %0d", (samples == 0) ? 0 : (longint'(dropped) * 1000) / samples);
    $display("FIGURE commit_wait_cycles %0d", commit_wait_max);
    if (decision_latency != LATENCY)
      fail($sformatf("decision latency %0d cycles, expected %0d", decision_latency, LATENCY));
    if ((window_lookups * 1000) / (window_end - window_start) < 4000)
      fail($sformatf("%0d lookups in %0d steady cycles", window_lookups, window_end - window_start));
    if (drain_pages_measured != 4 || drain_span_max > DATA_FLITS)
      fail($sformatf("%0d pages drained, the longest in %0d cycles", drain_pages_measured, drain_span_max));
  endtask

  // LOOKUP
  bit saturating;
  bit saturating_lane[4];
  page_t saturating_page[4];

  // Lane queues topped up with one page per lane
  task automatic keep_lanes_busy();
    while (saturating) begin
      @(posedge clk);
      for (int lane = 0; lane < 4; lane++)
        if (saturating_lane[lane] && send_queue[lane * 4].size() < 2)
          queue_request(lane, saturating_page[lane], foreign_tile());
    end
  endtask

  // Four requests in one cycle, one per lane
  task automatic send_four(page_t pages[4], output int ids[4]);
    bit ready;
    longint start;
    @(posedge clk);
    start = cycle;
    ready = 1'b0;
    while (!ready && cycle < start + 200) begin
      ready = 1'b1;
      for (int lane = 0; lane < 4; lane++)
        if (lane_credits[lane * 3] <= 0)
          ready = 1'b0;
      if (!ready)
        @(posedge clk);
    end
    for (int lane = 0; lane < 4; lane++) begin
      pending_t item;
      item.vc = CLASS_REQUEST;
      item.header = request_header(pages[lane], foreign_tile(), default_home(pages[lane]));
      item.kind = MESSAGE_NORMAL;
      item.probe = 1'b1;
      probe_ids[lane] = -1;
      send_queue[lane * 4].push(item);
    end
    @(posedge clk);
    for (int lane = 0; lane < 4; lane++)
      ids[lane] = probe_ids[lane];
    wait_cycles(16);
  endtask

  task automatic test_lookup();
    page_t pages[4];
    int ids[4];
    int latencies[$];
    page_t shared;
    int id;
    homes_default();
    power_up();
    make_pools(8);
    configure(8'd255, 1'b1, 1'b0);

    // Uncontended latency and credit timing of every kind of message
    for (int lane = 0; lane < 4; lane++) begin
      probe("owned request", lane, CLASS_REQUEST, request_header(pool[lane].at(0), foreign_tile(),
            default_home(pool[lane].at(0))), MESSAGE_NORMAL, LATENCY, 3);
      probe("redirected request", lane, CLASS_REQUEST, request_header(pool[lane].at(1), foreign_tile(),
            foreign_tile()), MESSAGE_NORMAL, LATENCY, 3);
      probe("unowned request", lane, CLASS_REQUEST, request_header(foreign[lane], foreign_tile(),
            default_home(foreign[lane])), MESSAGE_NORMAL, LATENCY, 3);
      probe("response", lane, CLASS_RESPONSE, pass_header(CLASS_RESPONSE), MESSAGE_NORMAL, PASS_LATENCY, 4);
      probe("home-bound message", lane, CLASS_HOME, pass_header(CLASS_HOME), MESSAGE_NORMAL, PASS_LATENCY, 4);
      expected_errors++;
      probe("answer for an idle slot", lane, CLASS_RESPONSE, answer_header(OP_DIR_ACK, owned_tile(0), foreign_tile(),
            pool[lane].at(2), 8'($urandom), 3'(lane), 20'd0), MESSAGE_ANSWER, -1, 3);
      probe("class 3 message", lane, CLASS_INVALID, pass_header(CLASS_INVALID), MESSAGE_DROPPED, -1, -1);
    end

    // Descriptor and directory flits for every slot number while no move is open
    for (int slot = 0; slot < 8; slot++)
      for (int kind = 0; kind < 2; kind++)
        stray_queue.push_back('{tag: {kind == 0, 2'(kind), 3'(slot)}, data: {8{$urandom()}}, not_before: cycle});
    wait_cycles(40);

    // Stray drain flits
    for (int kind = 2; kind < 4; kind++) begin
      wait_cycles(12);
      stray_queue.push_back('{tag: {1'b0, 2'(kind), 3'(kind + 3)}, data: {8{$urandom()}}, not_before: cycle});
      wait_cycles(12);
      if (last_drain_credit != stray_cycle + 3)
        fail($sformatf("stray flit credit %0d cycles after sending, expected 3", last_drain_credit - stray_cycle));
    end

    // Every credit count of every port and class. The mesh stop returns credits late, so the port's
    // eight credits carry eight messages at full speed and the ninth waits for the first return.
    out_delay_min = 150;
    for (int port = 0; port < 4; port++)
      for (int vc = 1; vc < 3; vc++) begin
        header_t header;
        longint sent;
        for (int n = 0; n <= out_depth; n++) begin
          header = pass_header(2'(vc));
          header[5:4] = 2'(port);
          send_probe(port, 2'(vc), header, MESSAGE_NORMAL, id, sent);
          wait_cycles(4);
          if (n < out_depth && latency_of(id) != PASS_LATENCY)
            fail($sformatf("class %0d on port %0d with %0d credits left: latency %0d cycles, expected %0d", vc, port,
                           out_depth - n, latency_of(id), PASS_LATENCY));
          if (n == out_depth && records[id].left != NO_CYCLE)
            fail($sformatf("class %0d on port %0d left with no credit", vc, port));
        end
        wait_left(id, 300);
      end
    out_delay_min = 0;
    wait_cycles(200);

    // All-ones tags after the sweep miss in every bank, even where the macros start with all bits set
    for (int k = 0; k < 8; k++) begin
      for (int bank = 0; bank < 4; bank++)
        queue_request(bank, page_for(2'(bank), owned_tile(k), '1), foreign_tile());
      wait_cycles(2);
    end
    wait_until_quiet(200);

    // Four pages of one set in one cycle share the read, in every bank
    for (int bank = 0; bank < 4; bank++) begin
      pages[0] = page_for(2'(bank), owned_tile(0), random_upper());
      for (int lane = 1; lane < 4; lane++)
        pages[lane] = page_in_set(pages[0], owned_tile(lane));
      send_four(pages, ids);
      for (int lane = 0; lane < 4; lane++)
        if (latency_of(ids[lane]) != LATENCY)
          fail($sformatf("shared set read in bank %0d: lane %0d took %0d cycles", bank, lane, latency_of(ids[lane])));
    end

    // One page on every lane in one cycle: one shared read, then one egress port, one request a cycle
    for (int lane = 0; lane < 4; lane++)
      pages[lane] = pages[0];
    send_four(pages, ids);
    latencies.delete();
    for (int lane = 0; lane < 4; lane++)
      latencies.push_back(latency_of(ids[lane]));
    latencies.sort();
    if (latencies[0] != LATENCY || latencies[1] != LATENCY + 1 || latencies[2] != LATENCY + 2 ||
        latencies[3] != LATENCY + 3)
      fail($sformatf("one page on four lanes: latencies %p, expected 5 to 8", latencies));

    // Four sets of one bank in one cycle issue one per cycle, in every bank
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < 4; lane++) begin
        pages[lane] = page_for(2'(bank), owned_tile(lane + 4), random_upper());
        for (int other = 0; other < lane; other++)
          while (pages[lane][8:2] == pages[other][8:2])
            pages[lane] = page_for(2'(bank), owned_tile(lane + 4), random_upper());
      end
      send_four(pages, ids);
      latencies.delete();
      for (int lane = 0; lane < 4; lane++)
        latencies.push_back(latency_of(ids[lane]));
      latencies.sort();
      if (latencies[0] != LATENCY || latencies[1] != LATENCY + 1 || latencies[2] != LATENCY + 2 ||
          latencies[3] != LATENCY + 3)
        fail($sformatf("bank conflict of four lanes in bank %0d: latencies %p, expected 5 to 8", bank, latencies));
    end

    // Round robin at one port: every lane keeps classes 0, 1 and 2 waiting for port 0. Both credit
    // groups stay ready and take turns, so the four class-1 buffers share one half of the port and
    // the eight other sources the other half.
    begin
      page_t unowned[4];
      tile_t home;
      int total;
      for (int lane = 0; lane < 4; lane++) begin
        home = foreign_tile();
        while (home[1:0] != 2'd0)
          home = foreign_tile();
        unowned[lane] = page_for(2'(lane), home, random_upper());
      end
      fair_count = '{default: 0};
      for (int c = 0; c < 560; c++) begin
        @(posedge clk);
        fair_open = (c >= 60);
        for (int lane = 0; lane < 4; lane++)
          for (int vc = 0; vc < 3; vc++)
            if (send_queue[lane * 4 + vc].size() < 2) begin
              header_t header;
              header = (vc == 0) ? request_header(unowned[lane], foreign_tile(), default_home(unowned[lane])) :
                                   pass_header(2'(vc));
              header[5:4] = 2'd0;
              queue_message(lane, 2'(vc), header);
            end
      end
      fair_open = 1'b0;
      wait_until_quiet(1000);
      total = 0;
      foreach (fair_count[i])
        total += fair_count[i];
      foreach (fair_count[i]) begin
        int parts;
        parts = (i % 3 == 1) ? 8 : 16;
        if (4 * parts * fair_count[i] < 3 * total || 4 * parts * fair_count[i] > 5 * total)
          fail($sformatf("round robin at port 0: lane %0d class %0d had %0d of %0d messages, expected 1/%0d", i / 3,
                         i % 3, fair_count[i], total, parts));
      end
      note($sformatf("%s %0d %0d %0d, %0d %0d %0d, %0d %0d %0d, %0d %0d %0d of %0d messages",
                     "round robin at port 0: classes 0, 1 and 2 of lanes 0 to 3 had", fair_count[0], fair_count[1],
                     fair_count[2], fair_count[3], fair_count[4], fair_count[5],
                     fair_count[6], fair_count[7], fair_count[8], fair_count[9], fair_count[10], fair_count[11],
                     total));
    end

    // A short queue behind a busy port. Lanes 1 to 3 keep port 0 busy with long output queues, and
    // lane 0 sends one request for port 0 and then one for the idle port 1. Port 0 has a class-2
    // credit in every cycle, so each request is taken by its 23rd cycle at the head of lane 0's queue.
    begin
      int near_id;
      int idle_id;
      longint sent;
      int near_wait;
      int idle_wait;
      int near_wait_max;
      int idle_wait_max;
      longint idle_earliest;
      for (int lane = 1; lane < 4; lane++) begin
        saturating_page[lane] = page_for(2'(lane), owned_tile(4), random_upper());
        saturating_lane[lane] = 1'b1;
      end
      saturating_lane[0] = 1'b0;
      saturating = 1'b1;
      fork
        keep_lanes_busy();
      join_none
      wait_cycles(40);
      near_wait_max = 0;
      idle_wait_max = 0;
      for (int trial = 0; trial < 8; trial++) begin
        wait_cycles(trial);
        send_probe(0, CLASS_REQUEST, request_header(page_for(2'd0, owned_tile(0), random_upper()), foreign_tile(),
                   owned_tile(0)), MESSAGE_NORMAL, near_id, sent);
        send_probe(0, CLASS_REQUEST, request_header(page_for(2'd0, owned_tile(1), random_upper()), foreign_tile(),
                   owned_tile(1)), MESSAGE_NORMAL, idle_id, sent);
        wait_left(near_id, 60);
        wait_left(idle_id, 60);
        if (records[near_id].left == NO_CYCLE || records[idle_id].left == NO_CYCLE)
          continue;
        near_wait = int'(records[near_id].left - (records[near_id].sent + 1 + LATENCY));
        idle_earliest = records[idle_id].sent + 1 + LATENCY;
        if (idle_earliest < records[near_id].left + 1)
          idle_earliest = records[near_id].left + 1;
        idle_wait = int'(records[idle_id].left - idle_earliest);
        if (near_wait > 22)
          fail($sformatf("lane 0's request for the busy port 0 waited %0d cycles at the head, at most 22 allowed",
                         near_wait));
        if (idle_wait > 22)
          fail($sformatf("lane 0's request for the idle port 1 waited %0d cycles at the head, at most 22 allowed",
                         idle_wait));
        if (near_wait > near_wait_max)
          near_wait_max = near_wait;
        if (idle_wait > idle_wait_max)
          idle_wait_max = idle_wait;
      end
      if (near_wait_max < 3)
        fail($sformatf("lanes 1 to 3 delayed lane 0 at the busy port by at most %0d cycles, so the case was not built",
                       near_wait_max));
      note($sformatf("short queue behind a busy port: longest waits at the head %0d cycles (busy port), %0d (idle)",
                     near_wait_max, idle_wait_max));
      saturating_lane[1] = 1'b0;
      saturating_lane[2] = 1'b0;
      saturating_lane[3] = 1'b0;
      wait_until_quiet(1000);
    end

    // A port with slow class-2 credits. Lane 0 sends to port 0, whose class-2 credits first stop and
    // then come once in ten cycles, while lanes 1 to 3 send to ports 1 to 3 on banks of their own.
    // The issue rules refuse lane 0, which then does not lag, so the other lanes keep one request
    // and one class-0 credit per cycle. Lane 0 lags only in a cycle in which it may issue, so the
    // others can lose one cycle for each class-0 credit that lane 0 gets back.
    begin
      longint requests_before[4];
      longint credits_before[4];
      longint requests;
      longint credits;
      longint held_back;
      string credit_case;
      saturating_page[0] = page_for(2'd0, owned_tile(4), random_upper());
      for (int lane = 1; lane < 4; lane++)
        saturating_page[lane] = page_for(2'(lane), owned_tile(lane), random_upper());
      saturating_lane = '{default: 1'b1};
      for (int round = 0; round < 2; round++) begin
        out_gap[1] = (round == 0) ? 1000000 : 10;
        credit_case = (round == 0) ? "no" : "slow";
        wait_cycles(100);
        requests_before = lane_requests;
        credits_before = lane_request_credits;
        wait_cycles(400);
        held_back = lane_request_credits[0] - credits_before[0];
        for (int lane = 1; lane < 4; lane++) begin
          requests = lane_requests[lane] - requests_before[lane];
          credits = lane_request_credits[lane] - credits_before[lane];
          if (requests < 398 - held_back || credits < 398 - held_back)
            fail($sformatf("%s class-2 credits at port 0: lane %0d sent %0d requests and got %0d class-0 credits %s",
                           credit_case, lane, requests, credits, "in 400 cycles"));
        end
        note($sformatf("%s class-2 credits at port 0: lanes 0 to 3 sent %0d, %0d, %0d and %0d requests in 400 cycles",
                       credit_case, lane_requests[0] - requests_before[0],
                       lane_requests[1] - requests_before[1], lane_requests[2] - requests_before[2],
                       lane_requests[3] - requests_before[3]));
      end
      saturating = 1'b0;
      out_gap[1] = 0;
      wait_until_quiet(2000);
    end

    // Mixed classes with bank conflicts and back-pressure
    out_delay_max = 8;
    random_rate = 85;
    random_same_page = 25;
    traffic = TRAFFIC_RANDOM;
    wait_cycles(1500);
    traffic = TRAFFIC_OFF;

    // One page on every lane, every cycle
    shared = pool[2].at(1);
    for (int c = 0; c < 100; c++) begin
      @(posedge clk);
      for (int lane = 0; lane < 4; lane++)
        if (send_queue[lane * 4].size() < 2)
          queue_request(lane, shared, tile_t'($urandom));
    end
    wait_until_quiet(2000);

    // One request after a long idle gap, on each lane
    out_delay_max = 0;
    wait_cycles(20);
    for (int lane = 0; lane < 4; lane++) begin
      wait_cycles(300);
      send_single(lane, pool[lane].at(2 + lane), foreign_tile(), id);
      wait_left(id, 20);
      if (latency_of(id) != LATENCY)
        fail($sformatf("request after an idle gap on lane %0d took %0d cycles", lane, latency_of(id)));
    end
    wait_until_quiet(200);
    check_counters(1'b1);
    apb_expect(REG_HOLDS, 32'd0);
    apb_expect(REG_MOVES_REFUSED, 32'd0);
    apb_expect(REG_SAMPLES_DROPPED, 32'd0, 32'h0);
    note($sformatf("%0d requests, %0d responses, %0d home-bound, %0d class 3 sent", class_sent[0], class_sent[1],
                   class_sent[2], class_sent[3]));
  endtask

  // REGISTERS

  task automatic test_registers();
    apb_result_t result;
    logic [31:0] value;
    int polls;
    page_t page;
    logic [11:0] unmapped[6];
    realtime released;
    tile_t requester;
    unmapped = '{12'h00C, 12'h030, 12'h034, 12'h100, 12'h800, 12'hffc};
    homes_default();
    #(RESET_MIN_NS + 0.3);
    rst_n = 1'b1;
    preset_n = 1'b1;
    released = $realtime;

    // The sweep answers every access with an error
    apb_expect_error(1'b0, REG_STATUS, 1'b1);
    apb_expect_error(1'b1, REG_CTRL, 1'b1);
    polls = 0;
    do begin
      apb_read(REG_STATUS, result);
      polls++;
    end while (result.done && result.error && polls < 40);
    if (!result.done || result.error || result.data != 32'h0000_0001)
      fail($sformatf("STATUS after the sweep reads %h, error %0d", result.data, result.error));
    if ($realtime - released < FIRST_CREDIT_EARLIEST * clk_period)
      fail("a register access succeeded before the sweep could have ended");
    wait_ready();

    // Reset values and the answer timing
    apb_cycles_min = 100;
    apb_cycles_max = 0;
    apb_expect(REG_CTRL, 32'd0);
    apb_expect(REG_THRESHOLD, THRESHOLD_RESET);
    apb_expect(REG_STATUS, 32'h0000_0001);
    for (logic [11:0] address = REG_LOOKUPS; address <= REG_ERRORS; address += 12'd4)
      apb_expect(address, 32'd0);

    // Writable fields, and address bits 1 and 0
    apb_write(REG_CTRL, 32'hffff_ffff, result);
    apb_expect(REG_CTRL, CTRL_MASK);
    apb_write(REG_THRESHOLD, 32'hffff_ffff, result);
    apb_expect(REG_THRESHOLD, THRESHOLD_MASK);
    apb_write(REG_THRESHOLD, 32'h0000_0000, result);
    apb_expect(REG_THRESHOLD, 32'd0);
    apb_write(REG_CTRL, 32'h0000_0000, result);
    apb_expect(REG_CTRL, 32'd0);
    apb_write(12'h007, 32'h0000_0033, result);
    apb_expect(12'h006, 32'h0000_0033);
    apb_expect(REG_THRESHOLD, 32'h0000_0033);

    // Back-to-back transfers, with no idle cycle between them
    apb_write(REG_THRESHOLD, 32'h0000_0044, result);
    apb_expect(REG_THRESHOLD, 32'h0000_0044);
    apb_expect(REG_CTRL, 32'd0);

    // Errors: read-only and unmapped words
    for (logic [11:0] address = REG_STATUS; address <= REG_ERRORS; address += 12'd4)
      if (address != 12'h00C)
        apb_expect_error(1'b1, address, 1'b1);
    foreach (unmapped[i]) begin
      apb_expect_error(1'b0, unmapped[i], 1'b1);
      apb_expect_error(1'b1, unmapped[i], 1'b1);
    end
    for (int i = 0; i < 8; i++)
      apb_expect_error(logic'(i % 2), 12'($urandom_range(4095, 12'h030)), 1'b1);
    apb_expect(REG_THRESHOLD, 32'h0000_0044);
    apb_expect(REG_LOOKUPS, 32'd0);
    if (apb_cycles_min < 3 || apb_cycles_max > 5)
      fail($sformatf("pready came in access cycles %0d to %0d, expected 3 to 5", apb_cycles_min, apb_cycles_max));
    note($sformatf("pready in access cycles %0d to %0d", apb_cycles_min, apb_cycles_max));

    // STATUS shows a move and its held requests
    make_pools(8);
    configure(8'd1, 1'b1, 1'b1);
    hold_freeze_acks = 1'b1;
    page = page_for(2'd1, owned_tile(4), random_upper());
    requester = foreign_tile();
    for (int i = 0; i < 4; i++)
      queue_request(0, page, requester);
    wait_freezes(freezes.size() + 1, FREEZE_WINDOW);
    for (int i = 0; i < 6; i++)
      queue_request(i % 4, page, default_home(page));
    wait_cycles(40);
    apb_read_value(REG_STATUS, value);
    for (int s = 0; s < MOVES; s++)
      if (value[4 + s] != slots[s].open)
        fail($sformatf("STATUS slot %0d busy bit is %0d", s, value[4 + s]));
    if (value[23:16] != 8'd6)
      fail($sformatf("STATUS shows %0d held requests, expected 6", value[23:16]));
    apb_expect(REG_HOLDS, 32'd6);
    release_freeze_acks();
    wait_moves_done(1, 2000);
    wait_until_quiet(1000);

    // An access while the core is in reset is answered at once
    fork
      aligned_reset(0, 300.0);
      begin
        wait_cycles(40);
        apb_read(REG_THRESHOLD, result);
        if (!result.done || !result.error || result.cycles != 1)
          fail($sformatf("access during core reset: done %0d error %0d in %0d cycles", result.done, result.error,
                         result.cycles));
      end
    join
    wait_ready();
    apb_expect(REG_THRESHOLD, THRESHOLD_RESET);
    configure(8'd8, 1'b1, 1'b0);

    // Counters after traffic
    traffic = TRAFFIC_STREAM;
    wait_cycles(300);
    traffic = TRAFFIC_OFF;
    wait_until_quiet(500);
    check_counters(1'b1);
    apb_expect(REG_MOVES_REFUSED, 32'd0);
    apb_expect(REG_HOLDS, 32'd0);
  endtask

  // PROFILER
  // Groups of four equal lookups on one lane, so that exactly one of each group is sampled. The
  // exact profiler must ask for a move of the last page at the last sample, and the tracker must
  // move it then and not before.
  task automatic profile_sequence(string name, page_t pages[$], tile_t sources[$]);
    hmt_profile_model exact;
    profile_result_t result;
    int predicted;
    tile_t leader;
    page_t target;
    longint last_group;
    int earlier;
    exact = new();
    predicted = -1;
    target = pages[pages.size() - 1];
    foreach (sources[i]) begin
      result = exact.sample(pages[i], sources[i], model.current_home(pages[i]), model.threshold[7:0]);
      if (result.request && predicted < 0) begin
        predicted = i;
        leader = result.leader;
      end
    end
    if (predicted != sources.size() - 1) begin
      fail($sformatf("%s: the reference asks for a move at sample %0d of %0d", name, predicted, sources.size()));
      return;
    end
    earlier = freezes.size();

    // Every sample but the last, then a pause in which no move may start
    foreach (sources[i])
      if (i < predicted)
        for (int n = 0; n < 4; n++)
          queue_request(0, pages[i], sources[i]);
    wait_sent(0, 4 * predicted + 400);
    wait_cycles(FREEZE_WINDOW);
    if (freezes.size() > earlier)
      fail($sformatf("%s: move asked for before sample %0d", name, predicted));

    // The last sample asks for the move
    for (int n = 0; n < 4; n++)
      queue_request(0, pages[predicted], sources[predicted]);
    last_group = cycle;
    while (freezes.size() == earlier && cycle < last_group + FREEZE_WINDOW)
      @(posedge clk);
    if (freezes.size() == earlier)
      fail($sformatf("%s: no move within %0d cycles of the sample that crosses the threshold", name, FREEZE_WINDOW));
    else if (freezes[earlier].page != target || freezes[earlier].new_home != leader)
      fail($sformatf("%s: moved page %h to %0d, expected page %h to %0d", name, freezes[earlier].page,
                     freezes[earlier].new_home, target, leader));
    else
      note($sformatf("%s: move after %0d samples as predicted", name, predicted + 1));
    wait_until_quiet(3000);
  endtask

  function automatic void repeat_sample(ref page_t pages[$], ref tile_t sources[$], input page_t page, tile_t source,
                                        int count);
    for (int i = 0; i < count; i++) begin
      pages.push_back(page);
      sources.push_back(source);
    end
  endfunction

  // A lockstep pattern, judged against each phase of the sampler's starting lane, which advances by
  // one lane per cycle. Until the first move the samples are fixed by that phase, so the first
  // FREEZE must follow the first requests under one of them. Later ones must be pages of the pattern.
  task automatic profile_pattern(string name, int steps, int rotation, bit stop_at_first);
    int earlier;
    int matched;
    string shown;
    string predictions;
    bit in_pattern;
    pattern_cycles.delete();
    pattern_lane_page.delete();
    pattern_lane_source.delete();
    pattern_step = 0;
    pattern_steps = steps;
    pattern_rotation = rotation;
    earlier = freezes.size();
    pattern_stop_after = stop_at_first ? earlier : -1;
    traffic = TRAFFIC_PATTERN;
    begin
      longint start;
      start = cycle;
      while (pattern_step < pattern_steps && cycle < start + 4 * steps + 200)
        @(posedge clk);
      if (pattern_step < pattern_steps)
        fail($sformatf("%s: the lanes took %0d of %0d pattern steps", name, pattern_step, pattern_steps));
    end
    traffic = TRAFFIC_OFF;
    wait_cycles(FREEZE_WINDOW);
    wait_until_quiet(4000);
    matched = 0;
    shown = "";
    predictions = "";
    for (int phase = 0; phase < 4; phase++) begin
      hmt_profile_model exact;
      longint asked[page_t];
      longint first_cycle;
      exact = new();
      first_cycle = NO_CYCLE;
      foreach (pattern_cycles[k]) begin
        int lane;
        page_t page;
        profile_result_t result;
        lane = (phase + int'(pattern_cycles[k] % 4)) % 4;
        page = pattern_lane_page[k * 4 + lane];
        result = exact.sample(page, pattern_lane_source[k * 4 + lane], default_home(page), model.threshold[7:0]);
        if (result.request && !asked.exists(page)) begin
          asked[page] = pattern_cycles[k];
          if (first_cycle == NO_CYCLE)
            first_cycle = pattern_cycles[k];
        end
      end
      predictions = {predictions, (first_cycle == NO_CYCLE) ? $sformatf(" phase %0d: no move,", phase) :
                     $sformatf(" phase %0d: first request in cycle %0d,", phase, first_cycle)};

      // The first FREEZE may come from any page that asked within a few cycles of the first request,
      // because each FREEZE waits for its own old home's port.
      if (first_cycle == NO_CYCLE) begin
        if (freezes.size() == earlier) begin
          matched++;
          shown = $sformatf("phase %0d, no move", phase);
        end
      end else if (freezes.size() > earlier && asked.exists(freezes[earlier].page) &&
                   asked[freezes[earlier].page] <= first_cycle + 8 &&
                   freezes[earlier].cycle > asked[freezes[earlier].page] &&
                   freezes[earlier].cycle <= first_cycle + FREEZE_WINDOW) begin
        matched++;
        shown = $sformatf("phase %0d, first move %0d cycles after the first request", phase,
                          freezes[earlier].cycle - first_cycle);
      end
    end
    for (int i = earlier; i < freezes.size(); i++) begin
      in_pattern = 1'b0;
      foreach (pattern_lane_page[k])
        if (pattern_lane_page[k] == freezes[i].page)
          in_pattern = 1'b1;
      if (!in_pattern)
        fail($sformatf("%s: page %h moved but is not in the pattern", name, freezes[i].page));
    end
    if (matched == 0) begin
      fail($sformatf("%s: the moves match no phase of the sampler, whose predictions are%s", name, predictions));
      for (int i = earlier; i < freezes.size(); i++)
        note($sformatf("%s: page %h moved to %0d in cycle %0d", name, freezes[i].page, freezes[i].new_home,
                       freezes[i].cycle));
    end else begin
      note($sformatf("%s: matches %s", name, shown));
    end
  endtask

  function automatic void pattern_pages(int per_bank, int first_tile);
    for (int b = 0; b < 4; b++) begin
      pattern_page[b].clear();
      pattern_source[b].clear();
      for (int i = 0; i < per_bank; i++) begin
        page_t page;
        page = page_for(2'(b), owned_tile(first_tile + b + i), random_upper());
        for (int j = 0; j < i; j++)
          while (page[9:2] == row_of(pattern_page[b].at(j)))
            page = page_for(2'(b), owned_tile(first_tile + b + i), random_upper());
        pattern_page[b].push(page);
        pattern_source[b].push(foreign_tile());
      end
    end
  endfunction

  // Lockstep steps with moves off, in which one bank, unknown beforehand, takes every sample. Each of
  // its pages then has an exact count c. With THRESHOLD at c + 2, one more sample of that page must not
  // move it and a second must, while the pages of the other banks never move. No sample is dropped,
  // because the bank's write-back path never holds three rows other than the sample's.
  task automatic profile_count(string name, int per_bank, int steps);
    int moved_bank;
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    configure(8'd255, 1'b1, 1'b0);
    apb_read_value(REG_SAMPLES_DROPPED, dropped_before);
    pattern_pages(per_bank, 3 * per_bank);
    pattern_stop_after = -1;
    pattern_step = 0;
    pattern_steps = steps;
    pattern_rotation = 1;
    traffic = TRAFFIC_PATTERN;
    wait_cycles(4 * steps + 100);
    traffic = TRAFFIC_OFF;
    if (pattern_step != pattern_steps)
      fail($sformatf("%s: the lanes took %0d of %0d steps", name, pattern_step, pattern_steps));
    wait_until_quiet(500);
    apb_read_value(REG_SAMPLES_DROPPED, dropped_after);
    if (dropped_after != dropped_before)
      fail($sformatf("%s: %0d samples dropped", name, dropped_after - dropped_before));
    for (int i = 0; i < per_bank; i++) begin
      int count;
      count = (steps - i + per_bank - 1) / per_bank;
      configure(8'(count + 2), 1'b1, 1'b1);
      moved_bank = -1;
      for (int b = 0; b < 4; b++)
        for (int probe = 0; probe < 2; probe++) begin
          int earlier;
          earlier = freezes.size();
          for (int n = 0; n < 4; n++)
            queue_request(0, pattern_page[b].at(i), pattern_source[b].at(i));
          wait_sent(0, 100);
          wait_cycles(FREEZE_WINDOW);
          if (freezes.size() > earlier) begin
            if (probe == 0 || moved_bank >= 0 || freezes[earlier].page != pattern_page[b].at(i))
              fail($sformatf("%s: page %0d of bank %0d moved after %0d extra samples, not %0d after %0d in one bank",
                             name, i, b, probe + 1, count + 2, count));
            moved_bank = b;
            wait_until_quiet(2000);
          end
        end
      if (moved_bank < 0)
        fail($sformatf("%s: no bank's page %0d reached %0d samples", name, i, count + 2));
      else
        note($sformatf("%s: page %0d of bank %0d counted exactly %0d samples", name, i, moved_bank, count));
    end
  endtask

  // A, B and C of one bank sampled in consecutive cycles. Every lane sends A, B and C in three
  // consecutive cycles, and the lanes of one cycle share one read, so whichever lane is sampled, the
  // samples are A, B and C. The read of C keeps A in the bank's write-back queue while B is updated,
  // so B takes the queue's second entry. With at most two other rows in the path no sample is
  // dropped, and each page keeps its exact count: with THRESHOLD at that count plus two, one more
  // sample must not move the page and a second must.
  task automatic profile_rows(logic [1:0] bank, int bursts);
    page_t pages[3];
    tile_t sources[3];
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    configure(8'd255, 1'b1, 1'b0);
    for (int i = 0; i < 3; i++) begin
      pages[i] = page_for(bank, owned_tile(i), random_upper());
      for (int j = 0; j < i; j++)
        while (row_of(pages[i]) == row_of(pages[j]))
          pages[i] = page_for(bank, owned_tile(i), random_upper());
      sources[i] = foreign_tile();
    end
    apb_read_value(REG_SAMPLES_DROPPED, dropped_before);
    for (int n = 0; n < bursts; n++) begin
      wait_until_quiet(200);
      for (int lane = 0; lane < 4; lane++)
        for (int i = 0; i < 3; i++)
          queue_request(lane, pages[i], sources[i]);
    end
    wait_until_quiet(200);
    apb_read_value(REG_SAMPLES_DROPPED, dropped_after);
    if (dropped_after != dropped_before)
      fail($sformatf("A B C in bank %0d: %0d samples dropped", bank, dropped_after - dropped_before));

    configure(8'(bursts + 2), 1'b1, 1'b1);
    for (int i = 0; i < 3; i++)
      for (int probe = 0; probe < 2; probe++) begin
        int earlier;
        bit moved;
        earlier = freezes.size();
        for (int n = 0; n < 4; n++)
          queue_request(0, pages[i], sources[i]);
        wait_sent(0, 100);
        wait_cycles(FREEZE_WINDOW);
        moved = freezes.size() > earlier;
        if (moved != (probe == 1) || (moved && freezes[earlier].page != pages[i]))
          fail($sformatf("A B C in bank %0d: page %0d %s after %0d more samples, expected a move after 2 of %0d",
                         bank, i, moved ? "moved" : "did not move", probe + 1, bursts + 2));
        if (moved)
          wait_until_quiet(2000);
      end
    note($sformatf("A B C in bank %0d: each page counted exactly %0d samples", bank, bursts));
  endtask

  // A row sampled again while its update waits in the write-back queue takes the queued value of its
  // own bank. Every lane sends T, A, D and A in four consecutive cycles. T has A's row, tag and
  // requester in the bank that differs from A's in bit 1, and D is another row of T's bank, so T is
  // still queued, with a lower count, when A returns. Each page keeps its exact count: with
  // THRESHOLD at that count plus two, one more sample must not move the page and a second must.
  task automatic profile_twin_rows(logic [1:0] bank, int bursts);
    page_t pages[3];
    tile_t sources[3];
    int counts[3];
    int order[4];
    bit exact;
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    configure(8'd255, 1'b1, 1'b0);
    pages[0] = page_for(bank, owned_tile(bank), random_upper());
    pages[1] = pages[0] ^ page_t'(2);
    pages[2] = page_for(bank ^ 2'd2, owned_tile(bank + 4), random_upper());
    while (row_of(pages[2]) == row_of(pages[0]))
      pages[2] = page_for(bank ^ 2'd2, owned_tile(bank + 4), random_upper());
    sources[0] = foreign_tile();
    sources[1] = sources[0];
    sources[2] = foreign_tile();
    counts = '{2 * bursts, bursts, bursts};
    order = '{1, 0, 2, 0};
    apb_read_value(REG_SAMPLES_DROPPED, dropped_before);
    for (int n = 0; n < bursts; n++) begin
      wait_until_quiet(200);
      for (int lane = 0; lane < 4; lane++)
        foreach (order[i])
          queue_request(lane, pages[order[i]], sources[order[i]]);
    end
    wait_until_quiet(200);
    apb_read_value(REG_SAMPLES_DROPPED, dropped_after);
    if (dropped_after != dropped_before)
      fail($sformatf("A beside its twin in bank %0d: %0d samples dropped", bank, dropped_after - dropped_before));

    exact = 1'b1;
    for (int i = 0; i < 3; i++) begin
      configure(8'(counts[i] + 2), 1'b1, 1'b1);
      for (int probe = 0; probe < 2; probe++) begin
        int earlier;
        bit moved;
        earlier = freezes.size();
        for (int n = 0; n < 4; n++)
          queue_request(0, pages[i], sources[i]);
        wait_sent(0, 100);
        wait_cycles(FREEZE_WINDOW);
        moved = freezes.size() > earlier;
        if (moved != (probe == 1) || (moved && freezes[earlier].page != pages[i])) begin
          fail($sformatf("A beside its twin in bank %0d: page %0d %s after %0d more samples, expected a move after 2 of %0d",
                         bank, i, moved ? "moved" : "did not move", probe + 1, counts[i] + 2));
          exact = 1'b0;
        end
        if (moved)
          wait_until_quiet(2000);
      end
    end
    if (exact)
      note($sformatf("A beside its twin in bank %0d: counted exactly %0d, %0d and %0d samples", bank, counts[0],
                     counts[1], counts[2]));
  endtask

  task automatic test_profiler();
    page_t pages[$];
    tile_t sources[$];
    page_t page;
    page_t other;
    tile_t home;
    tile_t requester;
    int earlier;
    logic [31:0] dropped;
    homes_default();
    power_up();
    make_pools(8);
    configure(8'd8, 1'b1, 1'b1);

    // A tie keeps the current home
    page = page_for(2'd0, owned_tile(1), random_upper());
    home = default_home(page);
    requester = foreign_tile();
    pages.delete();
    sources.delete();
    repeat_sample(pages, sources, page, requester, 1);
    repeat_sample(pages, sources, page, home, 1);
    for (int i = 0; i < 12; i++) begin
      repeat_sample(pages, sources, page, home, 1);
      repeat_sample(pages, sources, page, requester, 1);
    end
    repeat_sample(pages, sources, page, requester, 1);
    profile_sequence("tie", pages, sources);

    // A row taken by another page is rewritten with fewer bits set
    page = page_for(2'd3, owned_tile(3), random_upper());
    other = page_in_row(page, owned_tile(4));
    requester = foreign_tile();
    pages.delete();
    sources.delete();
    repeat_sample(pages, sources, page, requester, 7);
    repeat_sample(pages, sources, other, foreign_tile(), 1);
    repeat_sample(pages, sources, page, requester, 8);
    profile_sequence("row rewritten", pages, sources);

    // Saturation halves both counts
    configure(8'd100, 1'b1, 1'b1);
    page = page_for(2'd1, owned_tile(2), random_upper());
    home = default_home(page);
    requester = foreign_tile();
    pages.delete();
    sources.delete();
    repeat_sample(pages, sources, page, home, 255);
    repeat_sample(pages, sources, page, requester, 256);
    profile_sequence("saturation", pages, sources);

    // Candidate 0 saturates: the home's count halves to 128, so the requester leads at 129
    page = page_for(2'd1, owned_tile(6), random_upper());
    home = default_home(page);
    requester = foreign_tile();
    pages.delete();
    sources.delete();
    repeat_sample(pages, sources, page, home, 256);
    repeat_sample(pages, sources, page, requester, 129);
    profile_sequence("saturation of candidate 0", pages, sources);

    // A threshold of 0 acts as 1
    configure(8'd0, 1'b1, 1'b1);
    page = page_for(2'd2, owned_tile(5), random_upper());
    pages.delete();
    sources.delete();
    repeat_sample(pages, sources, page, foreign_tile(), 1);
    profile_sequence("threshold 0", pages, sources);

    // Sampling off: no count, no sample
    configure(8'd8, 1'b0, 1'b1);
    for (int i = 0; i < 3; i++)
      queue_request(0, pool[0].at(i), foreign_tile());
    wait_until_quiet(200);
    configure(8'd8, 1'b1, 1'b1);
    apb_expect(REG_SAMPLES, 32'(model.sampled_lookups / 4));
    apb_expect(REG_SAMPLES_DROPPED, 32'd0);

    // A requester one bit away from the home moves the page, for every bit of the tile
    for (int k = 0; k < 6; k++) begin
      page = page_for(2'(k % 4), owned_tile(k), random_upper());
      pages.delete();
      sources.delete();
      repeat_sample(pages, sources, page, default_home(page) ^ tile_t'(1 << k), 8);
      profile_sequence($sformatf("requester differing from the home in bit %0d", k), pages, sources);
    end

    // The first and last rows of every bank keep their counts
    for (int bank = 0; bank < 4; bank++)
      for (int last = 0; last < 2; last++) begin
        page = page_at_row(2'(bank), last ? 8'hff : 8'h00, owned_tile(bank + 4 * last));
        pages.delete();
        sources.delete();
        repeat_sample(pages, sources, page, foreign_tile(), 8);
        profile_sequence($sformatf("row %0d of bank %0d", last ? 255 : 0, bank), pages, sources);
      end

    // One row sampled back to back, and A B A in one bank. When the banks move across the lanes with
    // the sampler's starting lane, one bank is sampled in every cycle, and its counts are then exact.
    // Moving the other way, two banks alternate.
    profile_count("one row back to back", 1, 24);
    profile_count("A B A in one bank", 2, 24);
    for (int bank = 0; bank < 4; bank++)
      profile_rows(2'(bank), 8);
    for (int bank = 0; bank < 4; bank++)
      profile_twin_rows(2'(bank), 8);
    configure(8'd8, 1'b1, 1'b1);
    pattern_pages(1, 0);
    profile_pattern("one row, two banks alternating", 24, -1, 1'b1);
    pattern_pages(2, 4);
    profile_pattern("A B A, two banks alternating", 40, -1, 1'b1);
    apb_expect(REG_SAMPLES_DROPPED, 32'd0);

    // Every lane sampled: each lane keeps its bank and page for 40 cycles with moves off. A turning
    // sampler gives each page 10 samples, so one more sample each moves all four.
    configure(8'd8, 1'b1, 1'b0);
    pattern_pages(1, 2);
    pattern_stop_after = -1;
    pattern_step = 0;
    pattern_steps = 40;
    pattern_rotation = 0;
    traffic = TRAFFIC_PATTERN;
    wait_cycles(200);
    traffic = TRAFFIC_OFF;
    if (pattern_step != pattern_steps)
      fail($sformatf("every lane sampled: the lanes took %0d of %0d steps", pattern_step, pattern_steps));
    wait_until_quiet(500);
    configure(8'd8, 1'b1, 1'b1);
    for (int b = 0; b < 4; b++) begin
      earlier = freezes.size();
      for (int n = 0; n < 4; n++)
        queue_request(0, pattern_page[b].at(0), pattern_source[b].at(0));
      wait_freezes(earlier + 1, FREEZE_WINDOW);
      if (freezes[earlier].page != pattern_page[b].at(0))
        fail($sformatf("every lane sampled: lane %0d's page did not move", b));
      wait_until_quiet(2000);
    end

    // Four rows in one bank's write-back path drop samples
    configure(8'd255, 1'b1, 1'b1);
    for (int rotation = -1; rotation <= 1; rotation += 2) begin
      pattern_pages(4, 1);
      profile_pattern($sformatf("four rows, lane turn %0d", rotation), 40, rotation, 1'b0);
    end
    apb_read_value(REG_SAMPLES_DROPPED, dropped);
    if (dropped == 0)
      fail("four rows cycling in one bank dropped no sample");
    note($sformatf("%0d samples dropped by four rows in one bank", dropped));
    check_counters(1'b0);
  endtask

  // MOVE
  // Groups of one page until it moves
  task automatic groups_until_move(int lane, page_t page, tile_t src, int groups);
    int earlier;
    earlier = freezes_of(page);
    for (int g = 0; g < groups && freezes_of(page) == earlier; g++) begin
      for (int n = 0; n < 4; n++)
        queue_request(lane, page, src);
      wait_sent(lane, 400);
      wait_cycles(8);
    end
    wait_cycles(FREEZE_WINDOW);
    if (freezes_of(page) == earlier)
      fail($sformatf("page %h did not move after %0d groups from tile %0d", page, groups, src));
  endtask

  // Requests to one page from rotating lanes, a few cycles apart, until some cycles after the next commit
  task automatic stream_through_move(page_t page, longint moves_before, bit ordered);
    int lane;
    longint stop;
    longint start;
    lane = 0;
    stop = NO_CYCLE;
    start = cycle;
    ordered_capture = ordered;
    while (cycle < start + 6000) begin
      @(posedge clk);
      if (stop == NO_CYCLE && moves_completed > moves_before)
        stop = cycle + 40;
      if (stop != NO_CYCLE && cycle >= stop)
        break;
      if (cycle % (model.frozen(page) ? 5 : 3) == 0) begin
        queue_request(lane, page, foreign_tile());
        lane = (lane + 1) % 4;
      end
    end
    ordered_capture = 1'b0;
    if (stop == NO_CYCLE)
      fail($sformatf("the move of page %h did not finish under a stream of requests", page));
  endtask

  // In DRAIN a request for the moving page is redirected at once, whatever a lane decided one cycle
  // earlier. The first of each pair is an unowned request for another port, or a request for the moving
  // page, and the pairs go over every pair of lanes.
  task automatic drain_pairs(page_t page);
    int slot;
    int done;
    longint start;
    slot = -1;
    for (int s = 0; s < MOVES; s++)
      if (slots[s].open && slots[s].page == page)
        slot = s;
    if (slot < 0) begin
      fail($sformatf("no open move of page %h for the DRAIN probes", page));
      return;
    end
    start = cycle;
    while (!slots[slot].dir_ack_sent && cycle < start + 2000)
      @(posedge clk);
    wait_cycles(30);
    done = 0;
    for (int attempt = 0; attempt < 80 && done < 32; attempt++) begin
      pending_t first;
      pending_t second;
      tile_t home;
      int lane;
      int other;
      int ids[2];
      int base;
      if (slots[slot].data_out_last != NO_CYCLE)
        break;
      lane = (done % 16) / 4;
      other = done % 4;
      home = foreign_tile();
      while (home[1:0] == slots[slot].new_home[1:0])
        home = foreign_tile();
      first.vc = CLASS_REQUEST;
      first.header = (done < 16) ? request_header(page_for(2'(other), home, random_upper()), foreign_tile(), home) :
                                   request_header(page, foreign_tile(), default_home(page));
      first.kind = MESSAGE_NORMAL;
      first.probe = 1'b0;
      second.vc = CLASS_REQUEST;
      second.header = request_header(page, foreign_tile(), default_home(page));
      second.kind = MESSAGE_NORMAL;
      second.probe = 1'b0;
      base = next_id;
      send_queue[other * 4].push(first);
      @(posedge clk);
      send_queue[lane * 4].push(second);
      wait_cycles(16);
      ids = '{-1, -1};
      for (int id = base; id < next_id; id++)
        if (records.exists(id) && records[id].vc == CLASS_REQUEST) begin
          if (page_of(records[id].header) == page_of(first.header) && ids[0] < 0)
            ids[0] = id;
          else if (page_of(records[id].header) == page)
            ids[1] = id;
        end
      if (ids[0] < 0 || ids[1] < 0 || records[ids[1]].sent != records[ids[0]].sent + 1 ||
          slots[slot].data_out_last != NO_CYCLE)
        continue;
      if (latency_of(ids[1]) != LATENCY)
        fail($sformatf("in DRAIN, a request on lane %0d a cycle after one on lane %0d took %0d cycles", lane, other,
                       latency_of(ids[1])));
      done++;
    end
    if (done < 32)
      fail($sformatf("only %0d of 32 request pairs were sent in DRAIN", done));
  endtask

  task automatic test_move();
    page_t page;
    tile_t requester;
    longint done;
    homes_default();
    power_up();
    make_pools(8);
    configure(8'd4, 1'b1, 1'b1);

    // Slow new home, with requests in every phase of the move
    page = page_for(2'd1, owned_tile(5), random_upper());
    requester = foreign_tile();
    dir_ack_delay = 60;
    drain_out_depth = 2;
    drain_out_delay = 5;
    check_bursts = 1'b0;
    done = moves_completed;
    for (int n = 0; n < 16; n++)
      queue_request(0, page, requester);
    wait_sent(0, 100);
    wait_cycles(6);
    stream_through_move(page, done, 1'b1);
    wait_until_quiet(3000);
    check_held_order(page);

    // Old epochs, answers out of phase, repeated answers and stray flits
    dir_ack_delay = 4;
    inject_faults = 1'b1;
    page = page_for(2'd2, owned_tile(6), random_upper());
    groups_until_move(0, page, foreign_tile(), 12);
    wait_until_quiet(2000);
    inject_faults = 1'b0;
    stray_queue.push_back('{tag: flit_tag(3'd7, KIND_DATA, 1'b0), data: '1, not_before: cycle});
    stray_queue.push_back('{tag: flit_tag(3'd6, KIND_DIRECTORY, 1'b0), data: '0, not_before: cycle + 5});
    stray_queue.push_back('{tag: {1'b1, 2'd3, 3'd0}, data: '0, not_before: cycle + 9});
    wait_cycles(50);

    // Epochs: to a second home, to a third, back to the default home, and out again
    page = page_for(2'd3, owned_tile(7), random_upper());
    groups_until_move(1, page, foreign_tile(), 12);
    wait_until_quiet(2000);
    groups_until_move(2, page, foreign_tile(), 24);
    wait_until_quiet(2000);
    groups_until_move(3, page, default_home(page), 60);
    wait_until_quiet(2000);
    if (freezes[freezes.size() - 1].new_home != default_home(page) || freezes[freezes.size() - 1].epoch != 8'd3)
      fail("the third move of a page did not go home with epoch 3");
    groups_until_move(0, page, foreign_tile(), 40);
    wait_until_quiet(2000);
    if (freezes[freezes.size() - 1].epoch != 8'd1)
      fail($sformatf("a new entry after a move home starts at epoch %0d", freezes[freezes.size() - 1].epoch));

    // Redirects in DRAIN beside other lanes' decisions, in slot 1 while slot 0 waits for its old home.
    // The data is held back to keep the move in DRAIN.
    hold_freeze_acks = 1'b1;
    page = page_for(2'd3, owned_tile(3), random_upper());
    groups_until_move(3, page, foreign_tile(), 12);
    hold_freeze_acks = 1'b0;
    data_delay = 900;
    page = page_for(2'd0, owned_tile(4), random_upper());
    groups_until_move(0, page, foreign_tile(), 12);
    drain_pairs(page);
    release_freeze_acks();
    wait_until_quiet(3000);
    data_delay = 2;
    for (int lane = 0; lane < 4; lane++)
      queue_request(lane, page, foreign_tile());
    wait_until_quiet(200);
    check_counters(1'b0);
  endtask

  // HOTPAGE
  task automatic test_hotpage();
    page_t first;
    page_t second;
    page_t third;
    page_t fourth;
    page_t fifth;
    page_t sixth;
    page_t page;
    int earlier;
    int evictions;
    logic [31:0] refused;
    longint done;
    tile_t requester;
    homes_default();
    power_up();
    make_pools(8);
    configure(8'd4, 1'b1, 1'b1);

    // One hot page on every lane: samples back to back, one slot only
    first = page_for(2'd1, owned_tile(1), random_upper());
    flood_pages.delete();
    flood_requesters.delete();
    flood_pages.push_back(first);
    flood_requesters.push_back(foreign_tile());
    traffic = TRAFFIC_FLOOD;
    wait_freezes(1, 1000);
    wait_cycles(60);
    traffic = TRAFFIC_OFF;
    wait_until_quiet(3000);
    if (freezes_of(first) != 1)
      fail($sformatf("the hot page moved %0d times", freezes_of(first)));

    // A second page fills the set
    second = page_in_set(first, owned_tile(2));
    groups_until_move(0, second, foreign_tile(), 12);
    wait_until_quiet(2000);

    // A third page of the full set is refused, and the page in way 0 is evicted first
    third = page_in_set(first, owned_tile(3));
    earlier = freezes.size();
    groups_until_move(1, third, foreign_tile(), 80);
    wait_until_quiet(3000);
    evictions = 0;
    for (int i = earlier; i < freezes.size(); i++)
      if (freezes[i].page != third) begin
        evictions++;
        if (freezes[i].new_home != default_home(freezes[i].page) ||
            (freezes[i].page != first && freezes[i].page != second))
          fail($sformatf("page %h moved to %0d while the set was full", freezes[i].page, freezes[i].new_home));
      end
    if (freezes.size() == earlier || freezes[earlier].page != first)
      fail("the refusal did not evict the page in way 0 first");
    apb_read_value(REG_MOVES_REFUSED, refused);
    if (refused < evictions || refused == 0)
      fail($sformatf("MOVES_REFUSED reads %0d after %0d evictions", refused, evictions));

    // Two pages race for the one free way of a set
    fourth = page_for(2'd2, owned_tile(4), random_upper());
    groups_until_move(0, fourth, foreign_tile(), 12);
    wait_until_quiet(2000);
    fifth = page_in_set(fourth, owned_tile(5));
    sixth = page_in_set(fourth, owned_tile(6));

    // The two racing pages need their own profiler rows, or each sample of one resets the other
    while (sixth[9] == fifth[9])
      sixth = page_in_set(fourth, owned_tile(6));
    begin
      tile_t fifth_source;
      tile_t sixth_source;
      longint start;
      fifth_source = foreign_tile();
      sixth_source = foreign_tile();
      start = cycle;
      while ((freezes_of(fifth) == 0 || freezes_of(sixth) == 0) && cycle < start + 6000) begin
        @(posedge clk);
        if (send_queue[0].size() == 0 && freezes_of(fifth) == 0)
          for (int n = 0; n < 4; n++)
            queue_request(0, fifth, fifth_source);
        if (send_queue[4].size() == 0 && freezes_of(sixth) == 0)
          for (int n = 0; n < 4; n++)
            queue_request(1, sixth, sixth_source);
      end
    end
    wait_until_quiet(3000);
    if (freezes_of(fifth) == 0 || freezes_of(sixth) == 0)
      fail("of two pages racing for one way, one never moved");
    if (freezes_of(fourth) < 2)
      fail("the STABLE page of the raced set was not evicted");

    // Slow egress keeps requests held through DRAIN and COMMIT, so the last held one leaves while others wait
    out_delay_max = 10;
    page = page_for(2'd0, owned_tile(6), random_upper());
    done = moves_completed;
    requester = foreign_tile();
    for (int n = 0; n < 16; n++)
      queue_request(0, page, requester);
    stream_through_move(page, done, 1'b0);
    wait_until_quiet(4000);
    check_counters(1'b0);
  endtask

  // FREEZE ORDER
  task automatic test_freeze_order();
    page_t page;
    homes_default();
    power_up();
    make_pools(16);
    configure(8'd4, 1'b1, 1'b1);

    // A move that starts under full traffic to its page
    for (int round = 0; round < 2; round++) begin
      page = page_for(2'(round), owned_tile(3 + round), random_upper());
      flood_pages.delete();
      flood_requesters.delete();
      flood_pages.push_back(page);
      flood_requesters.push_back(foreign_tile());

      // In the second round the old home's port is slow, so passed requests wait in the queues
      out_delay_max = (round == 0) ? 0 : 24;
      traffic = TRAFFIC_FLOOD;
      wait_freezes(freezes.size() + 1, 2000);
      wait_cycles(100);
      traffic = TRAFFIC_OFF;
      wait_moves_done(moves_completed + 1, 4000);
      wait_until_quiet(3000);
    end

    // Hot pages inside four-lane traffic
    out_delay_max = 0;
    for (int b = 0; b < 4; b++)
      hot.push_back('{page: page_for(2'(b), owned_tile(b), random_upper()), requester: foreign_tile(), rate: 70,
                      random_source: 0});
    traffic = TRAFFIC_STREAM;
    wait_freezes(freezes.size() + 4, 4000);
    wait_cycles(200);
    traffic = TRAFFIC_OFF;
    hot.delete();
    wait_until_quiet(4000);
    check_counters(1'b0);
  endtask

  // REFUSED ORDER
  // A refused move releases its held requests only after the requests decided before its ALLOC have
  // left their output queues. Both ways of a set hold STABLE entries of other pages, and every lane
  // sends a third page of the set to its default home at full rate, so the output queues of that port
  // are full when the page's first sample asks for a move. The bench's order check then compares the
  // released requests of each lane with the ones still queued.
  task automatic test_refused_order();
    page_t first;
    page_t second;
    page_t page;
    logic [31:0] refused_before;
    logic [31:0] refused;
    homes_default();
    power_up();
    make_pools(8);
    configure(8'd1, 1'b1, 1'b1);
    for (int round = 0; round < 4; round++) begin
      first = page_for(2'(round), owned_tile(pick(8)), random_upper());
      groups_until_move(0, first, foreign_tile(), 12);
      wait_until_quiet(2000);
      second = page_in_set(first, owned_tile(pick(8)));
      groups_until_move(1, second, foreign_tile(), 12);
      wait_until_quiet(2000);

      // Third page of the full set on every lane
      page = page_in_set(first, owned_tile(pick(8)));
      apb_read_value(REG_MOVES_REFUSED, refused_before);
      saturating_page = '{default: page};
      saturating_lane = '{default: 1'b1};
      saturating = 1'b1;
      fork
        keep_lanes_busy();
      join_none
      wait_cycles(300);
      saturating = 1'b0;
      wait_until_quiet(6000);
      apb_read_value(REG_MOVES_REFUSED, refused);
      if (refused == refused_before)
        fail($sformatf("round %0d: no move of page %h was refused, so the case was not built", round, page));
      note($sformatf("round %0d: page %h to port %0d, %0d moves refused, %0d moves so far", round, page,
                     port_of(default_home(page)), refused - refused_before, freezes.size()));
    end
    check_counters(1'b0);
  endtask

  // REFUSED RETIRE
  // Lane 0 leaves four passes for a page of a full set in its output queue, behind a port whose
  // class-2 credits are held back, and the last of them is sampled, so the page's move is refused.
  // One more request from lane 0 follows the sampled one by a distance that shrinks by one cycle in
  // each round. The first round in which it is held is the one in which its lookup read the slot's
  // last ALLOC cycle, so its hold was decided with the slot in RETIRE. The order check then needs it
  // to leave after the four passes.
  task automatic refused_retire_round(page_t page, int distance, output bit held);
    tile_t home;
    tile_t requester;
    int index;
    int credits;
    int fillers;
    int base;
    int evictions;
    int ids[$];
    longint start;
    logic [31:0] holds_before;
    logic [31:0] holds;
    logic [31:0] refused_before;
    logic [31:0] refused;
    home = default_home(page);
    index = int'(port_of(home)) * 2 + 1;
    requester = foreign_tile();
    evictions = freezes.size();
    apb_read_value(REG_HOLDS, holds_before);
    apb_read_value(REG_MOVES_REFUSED, refused_before);

    // Sampler count at 0
    fillers = int'((4 - model.sampled_lookups % 4) % 4);
    for (int n = 0; n < fillers; n++) begin
      page_t other;
      other = pool[(bank_of(page) + 1) % 4].at(n);
      queue_request(1, other, default_home(other));
    end
    wait_until_quiet(200);

    // The port's class-2 credits used up and held back
    out_gap[index] = 1000000;
    credits = out_credits[index] + out_usable[index].size();
    for (int n = 0; n < credits; n++) begin
      header_t header;
      header = pass_header(CLASS_HOME);
      header[5:4] = port_of(home);
      queue_message(1 + n % 3, CLASS_HOME, header);
    end
    start = cycle;
    while ((out_credits[index] > 0 || out_usable[index].size() > 0) && cycle < start + 100)
      @(posedge clk);
    if (out_credits[index] > 0 || out_usable[index].size() > 0)
      fail($sformatf("port %0d kept %0d class-2 credits", port_of(home), out_credits[index]));

    // Three passes, the sampled request and the late one
    base = next_id;
    for (int step = 0; step <= 9 + distance; step++) begin
      @(posedge clk);
      if (step == 0 || step == 3 || step == 6)
        queue_request(0, page, home);
      else if (step == 9)
        queue_request(0, page, requester);
      else if (step == 9 + distance)
        queue_request(0, page, home);
    end
    wait_cycles(40);
    for (int id = base; id < next_id; id++)
      if (records.exists(id) && records[id].lane == 0 && records[id].vc == CLASS_REQUEST)
        ids.push_back(id);
    if (ids.size() != 5 || records[ids[1]].sent != records[ids[0]].sent + 3 ||
        records[ids[2]].sent != records[ids[0]].sent + 6 || records[ids[3]].sent != records[ids[0]].sent + 9 ||
        records[ids[4]].sent != records[ids[0]].sent + 9 + distance)
      fail($sformatf("distance %0d: lane 0 did not send its five requests in the planned cycles", distance));
    out_gap[index] = 0;

    // The refusal evicts the page in way 0 once the passes have left
    wait_freezes(evictions + 1, 1000);
    wait_until_quiet(3000);

    // Exactly one refusal, and at most the late request held
    apb_read_value(REG_HOLDS, holds);
    apb_read_value(REG_MOVES_REFUSED, refused);
    if (refused != refused_before + 1)
      fail($sformatf("distance %0d: %0d moves of page %h refused, expected 1", distance, refused - refused_before,
                     page));
    if (holds != holds_before && holds != holds_before + 1)
      fail($sformatf("distance %0d: %0d requests held, expected 0 or 1", distance, holds - holds_before));
    held = holds == holds_before + 1;
  endtask

  task automatic test_refused_retire();
    page_t first;
    page_t second;
    page_t page;
    bit held;
    bit passed;
    int found;
    string outcome;
    homes_default();
    power_up();
    make_pools(8);
    configure(8'd1, 1'b1, 1'b1);

    // Two STABLE pages fill a set
    first = page_for(2'(pick(4)), owned_tile(pick(8)), random_upper());
    groups_until_move(0, first, foreign_tile(), 12);
    wait_until_quiet(2000);
    second = page_in_set(first, owned_tile(pick(8)));
    groups_until_move(1, second, foreign_tile(), 12);
    wait_until_quiet(2000);

    // From a late request that is passed to one held in the last ALLOC cycle. Each refusal evicts
    // the page in way 0, so a new page fills it again before the next round.
    passed = 1'b0;
    found = -1;
    for (int distance = 16; distance >= 8 && found < 0; distance--) begin
      page = page_in_set(first, owned_tile(pick(8)));
      refused_retire_round(page, distance, held);
      outcome = held ? "held" : "passed";
      note($sformatf("refused move of page %h, request %0d cycles after the sample %s", page, distance, outcome));
      if (held && !passed) begin
        fail($sformatf("the request %0d cycles after the sample was already held, so the last ALLOC cycle was missed",
                       distance));
        break;
      end
      passed = !held;
      if (held)
        found = distance;
      else begin
        groups_until_move(0, page_in_set(first, owned_tile(pick(8))), foreign_tile(), 12);
        wait_until_quiet(2000);
      end
    end
    if (found < 0 && passed)
      fail("no late request was held by a refused move");
    check_counters(1'b0);
  endtask

  // EGRESS CREDITS
  bit feeding;
  int feed_port;
  bit feed_response[4];
  bit feed_home[4];
  bit feed_request[4];
  page_t feed_page[4];

  // Every chosen source of every lane refilled as soon as it has a credit, all for one port
  task automatic feed_egress();
    while (feeding) begin
      @(posedge clk);
      for (int lane = 0; lane < 4; lane++) begin
        header_t header;
        if (feed_response[lane] && send_queue[lane * 4 + 1].size() == 0) begin
          header = pass_header(CLASS_RESPONSE);
          header[5:4] = 2'(feed_port);
          queue_message(lane, CLASS_RESPONSE, header);
        end
        if (feed_home[lane] && send_queue[lane * 4 + 2].size() == 0) begin
          header = pass_header(CLASS_HOME);
          header[5:4] = 2'(feed_port);
          queue_message(lane, CLASS_HOME, header);
        end
        if (feed_request[lane] && send_queue[lane * 4].size() == 0)
          queue_message(lane, CLASS_REQUEST, request_header(feed_page[lane], default_home(feed_page[lane]),
                                                            default_home(feed_page[lane])));
      end
    end
  endtask

  // One load at the port for a number of cycles, with every head's turns counted
  task automatic egress_case(string name, int cycles);
    string shares;
    open_turns(feed_port);
    feeding = 1'b1;
    fork
      feed_egress();
    join_none
    wait_cycles(cycles);
    feeding = 1'b0;
    wait_until_quiet(3000);
    turns_open = 1'b0;
    shares = "";
    for (int source = 0; source < 12; source++) begin
      if (turn_passed[source] > turn_worst[source])
        turn_worst[source] = turn_passed[source];
      if (turn_taken[source] > 0 || turn_worst[source] > 0)
        shares = {shares, $sformatf(" lane %0d class %0d: %0d sent, passed over at most %0d;", source / 3,
                                    source % 3, turn_taken[source], turn_worst[source])};
    end
    note($sformatf("%s at port %0d:%s", name, feed_port, shares));
    feed_response = '{default: 1'b0};
    feed_home = '{default: 1'b0};
    feed_request = '{default: 1'b0};
  endtask

  // Every source of one port that keeps a message gets its turn within the bound of ready cycles,
  // whatever order the class-1 and class-2 credits come back in. The mesh stop behind the port
  // takes one message of each class and returns the credit at once.
  task automatic test_egress_credits();
    page_t page;
    tile_t requester;
    longint released;
    longint done;
    int move_cycles;
    int move_limit;
    homes_default();
    out_depth = 1;
    power_up();
    make_pools(8);
    configure(8'd2, 1'b1, 1'b1);
    feed_port = pick(4);
    feed_response = '{default: 1'b0};
    feed_home = '{default: 1'b0};
    feed_request = '{default: 1'b0};

    // Class 1 from every lane and class 2 from lane 0
    feed_response = '{default: 1'b1};
    feed_home[0] = 1'b1;
    egress_case("class 1 from every lane, class 2 from lane 0, depth 1", 1000);

    // Requests from every lane on banks of their own, and class 1 from one lane. A request whose
    // requester is its home never asks for a move.
    for (int lane = 0; lane < 4; lane++) begin
      feed_page[lane] = page_for(2'(lane), owned_tile(feed_port + 4 * (lane % 2)), random_upper());
      feed_request[lane] = 1'b1;
    end
    feed_response[1] = 1'b1;
    egress_case("requests from every lane, class 1 from lane 1", 1500);

    // The same with class 1 from every lane, while a page of the port moves to a new home that
    // answers on lane 3 only. The move waits for its FREEZE_ACK until the load is on. Alone it
    // takes about 290 cycles from the release. The load adds at most 20 ready cycles at the port
    // for GRANT and one class-1 turn of its lane for each answer, about 200 cycles in all.
    move_limit = 500;
    page = page_for(2'd0, owned_tile(feed_port + 4), random_upper());
    requester = foreign_tile();
    hold_freeze_acks = 1'b1;
    groups_until_move(0, page, requester, 12);
    new_home_lane = 3;
    done = moves_completed;
    feed_request = '{default: 1'b1};
    feed_response = '{default: 1'b1};
    fork
      egress_case("requests and class 1 from every lane, a move answered on lane 3", 1500);
      begin
        wait_cycles(100);
        release_freeze_acks();
        released = cycle;
        while (moves_completed == done && cycle < released + move_limit)
          @(posedge clk);
        move_cycles = int'(cycle - released);
        if (moves_completed == done)
          fail($sformatf("the move of page %h under load had no DATA_ACK in %0d cycles", page, move_cycles));
        else
          note($sformatf("move under load: DATA_ACK %0d cycles after FREEZE_ACK was released", move_cycles));
      end
    join
    new_home_lane = -1;
    check_counters(1'b0);

    // Class 1 from every lane and class 2 from lane 0 with a depth of 2
    aligned_reset(0, RESET_MIN_NS);
    out_depth = 2;
    wait_ready();
    configure(8'd2, 1'b1, 1'b1);
    feed_response = '{default: 1'b1};
    feed_home[0] = 1'b1;
    egress_case("class 1 from every lane, class 2 from lane 0, depth 2", 1000);
    check_counters(1'b0);
  endtask

  // HOLDFULL
  task automatic test_holdfull();
    page_t pages[4];
    tile_t requesters[4];
    int ids[$];
    longint stalled[4];
    logic [31:0] value;
    int in_use;
    homes_default();
    power_up();
    make_pools(8);
    configure(8'd2, 1'b1, 1'b1);

    // Four moves wait for their old homes
    hold_freeze_acks = 1'b1;
    flood_pages.delete();
    flood_requesters.delete();
    for (int b = 0; b < 4; b++) begin
      pages[b] = page_for(2'(b), owned_tile(b * 2), random_upper());
      requesters[b] = foreign_tile();
      groups_until_move(0, pages[b], requesters[b], 8);
      flood_pages.push_back(pages[b]);
      flood_requesters.push_back(requesters[b]);
    end

    // Every lane holds, four a cycle, until the buffer is full
    traffic = TRAFFIC_FLOOD;
    wait_cycles(200);
    for (int lane = 0; lane < 4; lane++)
      stalled[lane] = last_credit[lane * 3];
    // Issue needs a free entry for every request in flight, so a stopped buffer holds 32 to 48.
    apb_read_value(REG_STATUS, value);
    in_use = int'(value[23:16]);
    if (in_use > HOLD_ENTRIES || in_use < HOLD_ENTRIES - 16)
      fail($sformatf("STATUS shows %0d hold entries in use with class 0 stopped, expected %0d to %0d", in_use,
                     HOLD_ENTRIES - 16, HOLD_ENTRIES));
    note($sformatf("hold entries in use while class 0 is stopped: %0d", in_use));

    // Responses and home-bound messages still pass
    for (int lane = 0; lane < 4; lane++)
      for (int k = 1; k <= 2; k++) begin
        int id;
        longint sent;
        send_probe(lane, 2'(k), pass_header(2'(k)), MESSAGE_NORMAL, id, sent);
        ids.push_back(id);
      end
    foreach (ids[i])
      wait_left(ids[i], 40);
    for (int lane = 0; lane < 4; lane++)
      if (last_credit[lane * 3] != stalled[lane])
        fail($sformatf("lane %0d returned a class 0 credit with the hold buffer full", lane));
    traffic = TRAFFIC_OFF;

    // The old homes answer and every held request comes out in order
    release_freeze_acks();
    wait_moves_done(4, 6000);
    wait_until_quiet(3000);
    apb_read_value(REG_HOLDS, value);
    if (value < in_use)
      fail($sformatf("HOLDS reads %0d after %0d requests were held at once", value, in_use));
    check_counters(1'b0);
  endtask

  // DRAIN
  task automatic test_drain();
    page_t late;
    homes_default();
    repeat_answers = 1'b1;
    freeze_ack_delay = 2;
    freeze_ack_spread = 40;
    data_delay = 0;
    power_up();
    make_pools(8);
    configure(8'd2, 1'b1, 1'b1);

    // Every slot waits for its old home, then the streams interleave on drain_in out of order
    hold_freeze_acks = 1'b1;
    for (int i = 0; i < MOVES; i++)
      groups_until_move(i % 4, page_for(2'(i % 4), owned_tile(i), random_upper()), foreign_tile(), 8);
    if (open_slots() != MOVES)
      fail($sformatf("%0d moves open, expected all %0d slots", open_slots(), MOVES));
    release_freeze_acks();

    // One more page waits for a free slot
    late = page_for(2'd0, owned_tile(7), random_upper());
    groups_until_move(0, late, foreign_tile(), 200);
    wait_moves_done(MOVES + 1, 8000);
    wait_until_quiet(2000);
    check_counters(1'b0);
    if (drain_span_max != DATA_FLITS || drain_pages_measured != MOVES + 1)
      fail($sformatf("%0d pages drained, the longest in %0d cycles", drain_pages_measured, drain_span_max));
  endtask

  // RESET RUNS
  // An access in the first pclk cycle the bridge serves after a reset
  task automatic access_after_reset(bit core_in_sweep);
    apb_result_t result;
    apb_read(REG_THRESHOLD, result);
    if (!result.done)
      fail("the first APB access after reset did not complete");
    else if (core_in_sweep && (!result.error || result.data != '0))
      fail("the first APB access after a core reset was not refused");
    else if (!core_in_sweep && (result.error || result.data != model.threshold))
      fail($sformatf("the first APB access after an APB reset read %h, error %0d", result.data, result.error));
  endtask

  // Requests waiting for the first credits
  task automatic first_after_sweep();
    for (int lane = 0; lane < 4; lane++)
      queue_request(lane, pool[lane].at(lane), foreign_tile());
    wait_ready();
    if (queued_messages() != 0)
      fail("requests waiting for the first credits were not sent at once");
  endtask

  task automatic test_reset_core();
    apb_result_t result;
    page_t moved;
    page_t page;
    homes_default();
    out_depth = 2;
    out_delay_max = 12;
    drain_out_depth = 2;
    drain_out_delay = 3;
    check_bursts = 1'b0;
    reset_garbage = 1'b1;
    power_up();
    make_pools(16);
    configure(8'd4, 1'b1, 1'b1);

    // A page moved before the reset is at its default home after it
    moved = page_for(2'd0, owned_tile(2), random_upper());
    groups_until_move(0, moved, foreign_tile(), 12);
    wait_until_quiet(3000);

    // Core reset alone, mid-traffic and mid-move, with an APB access pending
    page = page_for(2'd1, owned_tile(3), random_upper());
    hot.push_back('{page: page, requester: foreign_tile(), rate: 60, random_source: 0});
    traffic = TRAFFIC_STREAM;
    wait_freezes(freezes.size() + 1, 3000);
    wait_cycles(20 + pick(60));
    fork
      begin
        apb_read(REG_LOOKUPS, result);
        if (!result.done || !result.error)
          fail("an APB access pending across a core reset was not ended with an error");
      end
      begin
        wait (apb_busy);
        aligned_reset(0, RESET_MIN_NS);
      end
    join
    first_after_sweep();
    apb_expect(REG_THRESHOLD, THRESHOLD_RESET);
    apb_expect(REG_CTRL, 32'd0);
    configure(8'd4, 1'b1, 1'b1);
    for (int lane = 0; lane < 4; lane++)
      queue_request(lane, moved, foreign_tile());
    wait_until_quiet(500);

    // Core reset alone with no access pending, then an access in the first cycle after it
    traffic = TRAFFIC_STREAM;
    wait_cycles(150);
    aligned_reset(0, RESET_MIN_NS);
    access_after_reset(1'b1);
    first_after_sweep();
    configure(8'd4, 1'b1, 1'b1);

    // Both resets together, mid-traffic and mid-move
    hot.push_back('{page: page_for(2'd2, owned_tile(4), random_upper()), requester: foreign_tile(), rate: 60,
                    random_source: 0});
    traffic = TRAFFIC_STREAM;
    wait_freezes(freezes.size() + 1, 3000);
    wait_cycles(30 + pick(60));
    aligned_reset(2, RESET_MIN_NS);
    access_after_reset(1'b1);
    first_after_sweep();
    configure(8'd4, 1'b1, 1'b1);

    // A core reset during the sweep starts the sweep again
    aligned_reset(0, RESET_MIN_NS);
    wait_cycles(100 + pick(100));
    aligned_reset(0, RESET_MIN_NS);
    first_after_sweep();
    configure(8'd4, 1'b1, 1'b1);

    // A long core reset, then traffic and a move
    aligned_reset(0, 500.0);
    first_after_sweep();
    configure(8'd4, 1'b1, 1'b1);
    traffic = TRAFFIC_STREAM;
    wait_cycles(200);
    traffic = TRAFFIC_OFF;
    page = page_for(2'd3, owned_tile(6), random_upper());
    groups_until_move(0, page, foreign_tile(), 12);
    wait_until_quiet(3000);
    check_counters(1'b0);
    if (resets_seen != 7)
      fail($sformatf("%0d core resets seen, expected 7", resets_seen));
  endtask

  // APB reset under traffic, then each kind of reset at every core cycle of an APB write
  task automatic test_reset_apb();
    apb_result_t result;
    logic [31:0] earlier;
    logic [31:0] value;
    int offsets;
    page_t page;
    homes_default();
    power_up();
    make_pools(16);
    configure(8'd4, 1'b1, 1'b1);

    // APB reset alone, mid-traffic, mid-move and mid-access
    page = page_for(2'd1, owned_tile(2), random_upper());
    hot.push_back('{page: page, requester: foreign_tile(), rate: 60, random_source: 0});
    traffic = TRAFFIC_STREAM;
    wait_freezes(1, 3000);
    wait_cycles(10);
    fork
      apb_read(REG_LOOKUPS, result);
      begin
        wait (apb_busy);
        #(12.3);
        reset_pulse(1, RESET_MIN_NS);
      end
    join
    access_after_reset(1'b0);
    apb_expect(REG_CTRL, model.ctrl);
    wait_moves_done(1, 3000);
    traffic = TRAFFIC_OFF;
    hot.delete();
    wait_until_quiet(3000);
    check_counters(1'b0);

    // Each kind of reset at each core cycle of a write
    offsets = int'(70.0 / clk_period);
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < offsets; offset++) begin
        earlier = model.threshold;
        value = 32'($urandom_range(255, 1));
        while (value == earlier)
          value = 32'($urandom_range(255, 1));
        fork
          apb_transfer(1'b1, REG_THRESHOLD, value, result);
          begin
            wait (apb_busy);
            repeat (offset)
              @(negedge clk);
            @(negedge clk);
            #(0.05 + 0.35 * $urandom_range(100, 0) / 100.0);
            reset_pulse(kind, RESET_MIN_NS);
          end
        join
        if (kind == 0 && !result.done)
          fail($sformatf("APB write did not end across a core reset at cycle %0d", offset));
        if (kind != 1) begin
          access_after_reset(1'b1);
          wait_ready();
          apb_expect(REG_THRESHOLD, THRESHOLD_RESET);
        end else begin
                apb_read(REG_THRESHOLD, result);
          if (!result.done || result.error)
            fail($sformatf("the first access after an APB reset at cycle %0d failed", offset));
          else if (result.data != earlier && result.data != value)
            fail($sformatf("THRESHOLD reads %h after an APB reset, expected %h or %h", result.data, earlier, value));
          else
            model.threshold = result.data;
        end
      end
    apb_expect(REG_STATUS, 32'h0000_0001);
  endtask

  // RANDOM START
  task automatic test_random_start();
    int id;
    page_t page;
    homes_default();
    #(RESET_MIN_NS + 0.05);
    rst_n = 1'b1;
    preset_n = 1'b1;
    wait_ready();
    make_pools(8);
    apb_expect(REG_CTRL, 32'd0);
    apb_expect(REG_THRESHOLD, THRESHOLD_RESET);
    apb_expect(REG_STATUS, 32'h0000_0001);
    for (logic [11:0] address = REG_LOOKUPS; address <= REG_ERRORS; address += 12'd4)
      apb_expect(address, 32'd0);
    configure(8'd4, 1'b1, 1'b1);

    // One request after a long idle gap, on each lane
    for (int lane = 0; lane < 4; lane++) begin
      wait_cycles(250);
      send_single(lane, pool[(lane + 1) % 4].at(lane), foreign_tile(), id);
      wait_left(id, 20);
      if (latency_of(id) != LATENCY)
        fail($sformatf("request after an idle gap on lane %0d took %0d cycles", lane, latency_of(id)));
    end

    // Traffic and one move
    page = page_for(2'd2, owned_tile(5), random_upper());
    hot.push_back('{page: page, requester: foreign_tile(), rate: 50, random_source: 0});
    traffic = TRAFFIC_STREAM;
    wait_freezes(1, 3000);
    wait_moves_done(1, 3000);
    traffic = TRAFFIC_OFF;
    wait_until_quiet(2000);
    check_counters(1'b0);
  endtask

  task automatic end_run();
    if (open_messages > 0)
      report_lost();
    if (failures > 0)
      report_moves();
    $display("FIGURE cycles %0d", cycle);
    if (failures > 25)
      $display("CHECK FAILED last of %0d: %s", failures, last_failure);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed in test %s", failures, test_name);
    $finish;
  endtask

  // START
  initial begin
    model = new();
    for (int i = 0; i < 12; i++)
      outstanding[i] = new();
    for (int i = 0; i < 16; i++)
      send_queue[i] = new();
    for (int i = 0; i < 8; i++) begin
      out_returns[i] = new();
      out_usable[i] = new();
    end
    for (int s = 0; s < MOVES; s++)
      drain_queue[s] = new();
    for (int b = 0; b < 4; b++) begin
      pool[b] = new();
      pattern_page[b] = new();
      pattern_source[b] = new();
    end
    tests_started = 1'b0;
    failures = 0;
    cycle = 0;
    next_id = 1;
    open_messages = 0;
    in_reset = 1'b0;
    judging = 1'b0;
    tracker_ready = 1'b0;
    reset_rise = 0;
    reset_garbage = 1'b0;
    resets_seen = 0;
    traffic = TRAFFIC_OFF;
    window_open = 1'b0;
    ordered_capture = 1'b0;
    turns_open = 1'b0;
    drain_turn = 0;
    answer_lane = 0;
    drain_span_max = 0;
    drain_pages_measured = 0;
    pattern_rotation = 1;
    pattern_step = 0;
    pattern_steps = 0;
    random_rate = 0;
    random_same_page = 0;
    apb_release_edges = 0;
    apb_reset_edges = 0;
    apb_cycles_min = 100;
    apb_cycles_max = 0;
    polling = 1'b0;
    poller_done = 1'b1;
    commit_wait_max = 0;
    pattern_stop_after = -1;
    stray_cycle = NO_CYCLE;
    for (int lane = 0; lane < 4; lane++) begin
      probe_ids[lane] = -1;
      probe_cycles[lane] = NO_CYCLE;
    end
    inject_faults = 1'b0;
    cluster = 3'd0;
    for (int i = 0; i < 4; i++)
      class_sent[i] = 0;
    for (int s = 0; s < MOVES; s++)
      slots[s].open = 1'b0;
    homes_default();
    system_reset();
    rst_n = 1'b0;
    preset_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    clk = 1'b0;
    pclk = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      mesh_in_valid[lane] = 1'b0;
      mesh_in_vc[lane] = '0;
      mesh_in_hdr[lane] = '0;
      mesh_out_credit[lane] = '0;
    end
    drain_in_valid = 1'b0;
    drain_in_tag = '0;
    drain_in_data = '0;
    drain_out_credit = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;

    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.111;
    void'($urandom(seed));
    pclk_period = 10.0;
    pclk_phase = 0.1 + 9.8 * $urandom_range(1000, 0) / 1000.0;
    cluster = 3'($urandom_range(7, 0));
    cycle_limit = (test_name == "reset_apb") ? 120000 : 40000;
    $display("test %s seed %0d cluster %0d", test_name, seed, cluster);
    fork
      run_clock();
      run_pclock();
    join_none

    tests_started = 1'b1;
    if (!(test_name inside {"workload", "lookup", "registers", "profiler", "move", "hotpage", "freeze_order",
                            "refused_order", "refused_retire", "egress_credits", "holdfull", "drain", "reset_core",
                            "reset_apb", "random_start"})) begin
      fail($sformatf("unknown test %s", test_name));
      end_run();
    end
  end

  // RUNS
  initial begin
    wait (tests_started);
    if (test_name == "workload") begin
      test_workload();
      end_run();
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "lookup") begin
      test_lookup();
      next_test();
      test_egress_credits();
      end_run();
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "registers") begin
      test_registers();
      end_run();
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "profiler") begin
      test_profiler();
      end_run();
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "move") begin
      test_move();
      end_run();
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "hotpage") begin
      test_hotpage();
      next_test();
      test_refused_order();
      next_test();
      test_refused_retire();
      end_run();
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "freeze_order") begin
      test_freeze_order();
      end_run();
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "refused_order") begin
      test_refused_order();
      end_run();
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "refused_retire") begin
      test_refused_retire();
      end_run();
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "egress_credits") begin
      test_egress_credits();
      end_run();
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "holdfull") begin
      test_holdfull();
      end_run();
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "drain") begin
      test_drain();
      end_run();
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "reset_core") begin
      test_reset_core();
      end_run();
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "reset_apb") begin
      test_reset_apb();
      end_run();
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "random_start") begin
      test_random_start();
      end_run();
    end
  end


  // Core clock with its half periods rounded to the picosecond.
  task automatic run_clock();
    real high;
    high = $floor(clk_period * 500.0) / 1000.0;
    forever begin
      #(clk_period - high);
      clk = 1'b1;
      #(high);
      clk = 1'b0;
    end
  endtask

  task automatic run_pclock();
    #(pclk_phase);
    forever begin
      #(pclk_period / 2.0);
      pclk = ~pclk;
    end
  endtask

endmodule
