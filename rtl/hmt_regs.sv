// Configuration and status registers of the core, reached from the APB bridge through a toggle handshake.
module hmt_regs
  import hmt_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic preset_n,
  input  logic scan_en,

  // HANDSHAKE WITH THE APB BRIDGE
  input  logic access_request,
  input  logic access_write,
  input  logic [9:0] access_address,
  input  logic [9:0] access_write_data,
  output logic access_acknowledge,
  output logic [31:0] access_read_data,
  output logic access_error,

  // STATUS
  input  logic ft_sweep_done,
  input  logic pf_sweep_done,
  input  logic [MAX_MOVES-1:0] slots_busy,
  input  logic [7:0] hold_in_use,

  // EVENTS
  input  logic [LANES-1:0] lookup_pulse,
  input  logic [LANES-1:0] redirect_pulse,
  input  logic [LANES-1:0] hold_pulse,
  input  logic move_done_pulse,
  input  logic move_refused_pulse,
  input  logic sample_pulse,
  input  logic sample_dropped_pulse,
  input  logic [LANES-1:0] answer_dropped_pulse,
  input  logic stray_flit_pulse,
  input  logic [LANES-1:0] class_error_pulse,

  // CONFIGURATION
  output logic [CLUSTER_W-1:0] cfg_cluster,
  output logic cfg_sample_enable,
  output logic cfg_moves_enable,
  output logic [PF_COUNT_W-1:0] cfg_threshold
);

  // WORD ADDRESSES
  localparam logic [9:0] ADDRESS_CTRL = 10'h000;
  localparam logic [9:0] ADDRESS_THRESHOLD = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_COUNTERS = 10'h004;
  localparam logic [9:0] ADDRESS_COUNTERS_LAST = 10'h00B;

  localparam int COUNTERS = 8;
  localparam int COUNTER_LOOKUPS = 0;
  localparam int COUNTER_REDIRECTS = 1;
  localparam int COUNTER_HOLDS = 2;
  localparam int COUNTER_MOVES_DONE = 3;
  localparam int COUNTER_MOVES_REFUSED = 4;
  localparam int COUNTER_SAMPLES = 5;
  localparam int COUNTER_SAMPLES_DROPPED = 6;
  localparam int COUNTER_ERRORS = 7;

  localparam logic [PF_COUNT_W-1:0] THRESHOLD_RESET = 8'h20;

  // APB RESET IN THE CORE
  logic apb_reset;
  logic handshake_reset;

  hmt_reset_sync u_apb_reset (
    .clk(clk),
    .reset_n(preset_n),
    .reset(apb_reset)
  );

  assign handshake_reset = rst | apb_reset;

  // REQUEST SYNCHRONIZER
  // The stages have no reset, so that each one feeds only the next, and the bridge has cleared the request before either reset ends
  logic request_sync;

  hmt_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .rst(1'b0),
    .data_in(access_request),
    .data_out(request_sync)
  );

  // ACCESS CAPTURE
  // No register has a writable bit above bit 9, so only those data bits cross
  logic request_new;
  logic perform;
  logic capture_clk;
  logic captured_write;
  logic [9:0] captured_address;
  logic [9:0] captured_data;

  assign request_new = (request_sync != access_acknowledge) & ~perform;

  hmt_clock_gate u_capture_gate (
    .clk(clk),
    .enable(request_new),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_write <= access_write;
    captured_address <= access_address;
    captured_data <= access_write_data;
  end

  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      perform <= 1'b0;
      access_acknowledge <= 1'b0;
    end else begin
      perform <= request_new;
      if (perform) begin
        access_acknowledge <= ~access_acknowledge;
      end
    end
  end

  // ADDRESS DECODE
  logic core_ready;
  logic counter_selected;
  logic [2:0] counter_index;
  logic [31:0] counter_value [COUNTERS];
  logic [31:0] read_value;
  logic address_mapped;
  logic address_writable;
  logic access_refused;
  logic write_ctrl;
  logic write_threshold;

  assign core_ready = ft_sweep_done & pf_sweep_done;
  assign counter_selected = (captured_address >= ADDRESS_COUNTERS) & (captured_address <= ADDRESS_COUNTERS_LAST);
  assign counter_index = 3'(captured_address - ADDRESS_COUNTERS);

  always_comb begin
    read_value = '0;
    address_mapped = 1'b1;
    address_writable = 1'b0;
    if (captured_address == ADDRESS_CTRL) begin
      read_value[CLUSTER_W-1:0] = cfg_cluster;
      read_value[8] = cfg_sample_enable;
      read_value[9] = cfg_moves_enable;
      address_writable = 1'b1;
    end else if (captured_address == ADDRESS_THRESHOLD) begin
      read_value[PF_COUNT_W-1:0] = cfg_threshold;
      address_writable = 1'b1;
    end else if (captured_address == ADDRESS_STATUS) begin
      read_value[0] = core_ready;
      read_value[4 +: MAX_MOVES] = slots_busy;
      read_value[16 +: 8] = hold_in_use;
    end else if (counter_selected) begin
      read_value = counter_value[counter_index];
    end else begin
      address_mapped = 1'b0;
    end
  end

  assign access_refused = ~core_ready | ~address_mapped | (captured_write & ~address_writable);
  assign write_ctrl = perform & captured_write & ~access_refused & (captured_address == ADDRESS_CTRL);
  assign write_threshold = perform & captured_write & ~access_refused & (captured_address == ADDRESS_THRESHOLD);

  // ANSWER HOLD
  // Read data and error stay unchanged from the acknowledge toggle until the next access
  logic answer_clk;

  hmt_clock_gate u_answer_gate (
    .clk(clk),
    .enable(perform),
    .scan_en(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    access_error <= access_refused;
    access_read_data <= (access_refused | captured_write) ? '0 : read_value;
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_cluster <= '0;
      cfg_sample_enable <= 1'b0;
      cfg_moves_enable <= 1'b0;
      cfg_threshold <= THRESHOLD_RESET;
    end else begin
      if (write_ctrl) begin
        cfg_cluster <= captured_data[CLUSTER_W-1:0];
        cfg_sample_enable <= captured_data[8];
        cfg_moves_enable <= captured_data[9];
      end
      if (write_threshold) begin
        cfg_threshold <= captured_data[PF_COUNT_W-1:0];
      end
    end
  end

  // EVENT COUNTS
  // The events of a cycle are summed into a register first, so that the wires from the units and the sum stay off the counter carry path
  logic [3:0] event_total [COUNTERS];

  function automatic logic [3:0] ones(input logic [LANES-1:0] pulses);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < LANES; i++) begin
      total = total + 4'(pulses[i]);
    end
    return total;
  endfunction

  // Each step register holds the most events that its counter can take in one cycle
  function automatic int step_width(input int counter);
    if (counter == COUNTER_ERRORS) begin
      return $clog2(2 * LANES + 2);
    end else if (counter <= COUNTER_HOLDS) begin
      return $clog2(LANES + 1);
    end else begin
      return 1;
    end
  endfunction

  assign event_total[COUNTER_LOOKUPS] = ones(lookup_pulse);
  assign event_total[COUNTER_REDIRECTS] = ones(redirect_pulse);
  assign event_total[COUNTER_HOLDS] = ones(hold_pulse);
  assign event_total[COUNTER_MOVES_DONE] = 4'(move_done_pulse);
  assign event_total[COUNTER_MOVES_REFUSED] = 4'(move_refused_pulse);
  assign event_total[COUNTER_SAMPLES] = 4'(sample_pulse);
  assign event_total[COUNTER_SAMPLES_DROPPED] = 4'(sample_dropped_pulse);
  assign event_total[COUNTER_ERRORS] = ones(answer_dropped_pulse) + ones(class_error_pulse) + 4'(stray_flit_pulse);

  // COUNTERS
  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    localparam int STEP_W = step_width(c);

    logic [STEP_W-1:0] step;
    logic counter_clk;
    logic [31:0] count;

    always_ff @(posedge clk) begin
      if (rst) begin
        step <= '0;
      end else begin
        step <= STEP_W'(event_total[c]);
      end
    end

    hmt_clock_gate u_gate (
      .clk(clk),
      .enable(rst | (step != '0)),
      .scan_en(scan_en),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        count <= '0;
      end else begin
        count <= count + 32'(step);
      end
    end

    assign counter_value[c] = count;
  end

endmodule
