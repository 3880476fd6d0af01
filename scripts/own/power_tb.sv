// Drives the tracker's netlist for power: idle after reset and sweep, or a recorded testbench run, dumping activity over one window.
`include "power_ports.svh"

module hmt_power_tb;
  localparam real CLK_PERIOD = 1.111;
  localparam real PCLK_PERIOD = 10.0;
  localparam int RESET_NS = 40;
  localparam int SWEEP_LIMIT = 400;
  localparam int SETTLE_CYCLES = 100;

  // PORTS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [`HMT_POWER_INPUT_BITS-1:0] inputs = '0;

  logic apb_penable;
  logic apb_psel;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic drain_in_valid;
  logic [5:0] drain_in_tag;
  logic [255:0] drain_in_data;
  logic drain_out_credit;
  logic mesh_in0_valid;
  logic mesh_in1_valid;
  logic mesh_in2_valid;
  logic mesh_in3_valid;
  logic [1:0] mesh_in0_vc;
  logic [1:0] mesh_in1_vc;
  logic [1:0] mesh_in2_vc;
  logic [1:0] mesh_in3_vc;
  logic [95:0] mesh_in0_hdr;
  logic [95:0] mesh_in1_hdr;
  logic [95:0] mesh_in2_hdr;
  logic [95:0] mesh_in3_hdr;
  logic [1:0] mesh_out0_credit;
  logic [1:0] mesh_out1_credit;
  logic [1:0] mesh_out2_credit;
  logic [1:0] mesh_out3_credit;
  logic scan_en;
  logic [15:0] scan_in;
  logic rst_n;
  logic preset_n;

  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire drain_in_credit;
  wire drain_out_valid;
  wire [5:0] drain_out_tag;
  wire [255:0] drain_out_data;
  wire [2:0] mesh_in0_credit;
  wire [2:0] mesh_in1_credit;
  wire [2:0] mesh_in2_credit;
  wire [2:0] mesh_in3_credit;
  wire mesh_out0_valid;
  wire mesh_out1_valid;
  wire mesh_out2_valid;
  wire mesh_out3_valid;
  wire [1:0] mesh_out0_vc;
  wire [1:0] mesh_out1_vc;
  wire [1:0] mesh_out2_vc;
  wire [1:0] mesh_out3_vc;
  wire [95:0] mesh_out0_hdr;
  wire [95:0] mesh_out1_hdr;
  wire [95:0] mesh_out2_hdr;
  wire [95:0] mesh_out3_hdr;
  wire [15:0] scan_out;

  assign `HMT_POWER_INPUTS() = inputs;
  wire [`HMT_POWER_OUTPUT_BITS-1:0] outputs = `HMT_POWER_OUTPUTS();

  hmt dut (.*);

  string mode;
  string dump_file;

  task automatic start_window(string name);
    $display("FIGURE %s_start_ns %0d", name, longint'($realtime));
    $dumpfile(dump_file);
    $dumpvars(2, dut);
  endtask

  task automatic end_window(string name);
    $dumpflush;
    $display("FIGURE %s_end_ns %0d", name, longint'($realtime));
  endtask

  initial begin
    if (!$value$plusargs("mode=%s", mode))
      mode = "idle";
    if (!$value$plusargs("dump=%s", dump_file))
      dump_file = {mode, ".vcd"};
    if (mode == "idle")
      run_idle();
    else if (mode == "replay")
      run_replay();
    else begin
      $display("POWER FAIL unknown mode %s", mode);
      $fatal(1);
    end
    $finish;
  end

  // IDLE
  // Reset, then the table sweep, then only the clocks. All inputs but the resets stay low.
  // The core clock has its half periods rounded to the picosecond, as in the testbench.
  int idle_cycles;
  bit ready;
  bit run_clocks;

  initial begin
    wait (run_clocks);
    forever begin
      #(CLK_PERIOD - $floor(CLK_PERIOD * 500.0) / 1000.0);
      clk = 1'b1;
      #($floor(CLK_PERIOD * 500.0) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    wait (run_clocks);
    #(3.7);
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  task automatic run_idle();
    if (!$value$plusargs("idle_cycles=%d", idle_cycles))
      idle_cycles = 2000;
    run_clocks = 1'b1;
    #(RESET_NS + 0.3);
    inputs[1:0] = 2'b11;

    // The first credit return marks the end of the sweep
    ready = 1'b0;
    for (int count = 0; count < SWEEP_LIMIT && !ready; count++) begin
      @(posedge clk);
      ready = {mesh_in0_credit, mesh_in1_credit, mesh_in2_credit, mesh_in3_credit} != '0;
    end
    if (!ready) begin
      $display("POWER FAIL no credit within %0d cycles of the reset's end", SWEEP_LIMIT);
      $fatal(1);
    end
    repeat (SETTLE_CYCLES) @(posedge clk);

    @(negedge clk);
    start_window("idle");
    repeat (idle_cycles) @(posedge clk);
    @(negedge clk);
    end_window("idle");
    if ({mesh_out0_valid, mesh_out1_valid, mesh_out2_valid, mesh_out3_valid, drain_out_valid} != '0) begin
      $display("POWER FAIL an output is valid in the idle window");
      $fatal(1);
    end
    $display("POWER DONE");
  endtask

  // REPLAY
  // Clocks change at their recorded time, and the other inputs one picosecond later, so that a register
  // never takes an input that the testbench drove on the same edge. The outputs are compared at every
  // falling edge of clk after both resets have ended, where the testbench reads them. Both simulations
  // start every register at 0, but the kit's flops have only an inverted output, so a netlist register
  // without reset reads 1 until it is first loaded.
  int file;
  string path;
  int kind;
  longint time_ps;
  longint now_ps;
  logic [1:0] clocks;
  logic [`HMT_POWER_INPUT_BITS-1:0] recorded_inputs;
  logic [`HMT_POWER_OUTPUT_BITS-1:0] recorded_outputs;
  int window;
  bit opened;
  bit closed;
  bit pending;
  int mismatches;
  int compared;
  int skipped;
  logic [3:0] mesh_loaded;
  logic drain_loaded;
  logic [`HMT_POWER_OUTPUT_BITS-1:0] defined;

  task automatic advance(longint until_ps);
    if (until_ps < now_ps) begin
      $display("POWER FAIL stimulus goes back in time at %0d ps", until_ps);
      $fatal(1);
    end
    if (until_ps == now_ps)
      return;
    if (pending) begin
      #(0.001);
      now_ps += 1;
      inputs = recorded_inputs;
      pending = 1'b0;
    end
    #((until_ps - now_ps) / 1000.0);
    now_ps = until_ps;
  endtask

  task automatic run_replay();
    if (!$value$plusargs("stimulus=%s", path)) begin
      $display("POWER FAIL no +stimulus file");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("POWER FAIL cannot read %s", path);
      $fatal(1);
    end
    now_ps = 0;
    mesh_loaded = '0;
    drain_loaded = 1'b0;
    while ($fscanf(file, "%d %d", kind, time_ps) == 2) begin
      advance(time_ps);
      case (kind)
        0: begin
          if ($fscanf(file, "%b %h", clocks, recorded_inputs) != 2) break;
          {clk, pclk} = clocks;
          pending = 1'b1;
        end
        1: begin
          if ($fscanf(file, "%h", recorded_outputs) != 1) break;
          if (inputs[1:0] != 2'b11) begin
            skipped++;
            continue;
          end
          mesh_loaded |= {mesh_out3_valid, mesh_out2_valid, mesh_out1_valid, mesh_out0_valid};
          drain_loaded |= drain_out_valid;
          defined = `HMT_POWER_DEFINED(mesh_loaded, drain_loaded);
          compared++;
          if ((outputs & defined) !== (recorded_outputs & defined)) begin
            mismatches++;
            if (mismatches <= 5)
              $display("POWER MISMATCH at %0d ps: outputs %h, recorded %h, defined %h", now_ps, outputs,
                       recorded_outputs, defined);
          end
        end
        2: begin
          if ($fscanf(file, "%d", window) != 1) break;
          if (window == 1) begin
            start_window("full");
            opened = 1'b1;
          end else if (opened) begin
            end_window("full");
            closed = 1'b1;
            break;
          end
        end
        default: break;
      endcase
    end
    $fclose(file);
    $display("replay compared the outputs at %0d falling edges after reset, %0d differ, %0d in reset not compared",
             compared, mismatches, skipped);
    if (!closed || compared == 0) begin
      $display("POWER FAIL the stimulus ended before the window closed");
      $fatal(1);
    end
    if (mesh_loaded != 4'hf || !drain_loaded) begin
      $display("POWER FAIL data fields never compared: mesh ports loaded %b, drain loaded %b", mesh_loaded, drain_loaded);
      $fatal(1);
    end
    if (mismatches != 0) begin
      $display("POWER FAIL the netlist's outputs differ from the recorded run");
      $fatal(1);
    end
    $display("POWER DONE");
  endtask
endmodule
