// Records the testbench's drive of the tracker's ports, and the outputs it sees, until the workload's steady window ends.
`include "power_ports.svh"

module hmt_stimulus_recorder;
  wire [1:0] clocks = {hmt_tb.dut.clk, hmt_tb.dut.pclk};
  wire [`HMT_POWER_INPUT_BITS-1:0] inputs = `HMT_POWER_INPUTS(hmt_tb.dut.);
  wire [`HMT_POWER_OUTPUT_BITS-1:0] outputs = `HMT_POWER_OUTPUTS(hmt_tb.dut.);

  int file;
  string path;

  // $realtime is copied to a real first, because inside an expression Verilator 5.046 rounds it to whole units
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  initial begin
    if (!$value$plusargs("stimulus=%s", path))
      path = "stimulus.txt";
    file = $fopen(path, "w");
    if (file == 0) begin
      $display("RECORD FAIL cannot write %s", path);
      $fatal(1);
    end
  end

  // RECORDS
  // Kind 0 is a change of clocks or inputs, kind 1 the outputs at a falling edge of clk, and kind 2 the window.
  // Each line holds every input, so a change before the file is open loses nothing later.
  bit opened;

  always @(clocks or inputs)
    if (file != 0)
      $fwrite(file, "0 %0d %b %h\n", now_ps(), clocks, inputs);

  always @(negedge hmt_tb.clk)
    if (file != 0)
      $fwrite(file, "1 %0d %h\n", now_ps(), outputs);

  always @(hmt_tb.window_open) begin
    if (hmt_tb.window_open) begin
      $fwrite(file, "2 %0d 1\n", now_ps());
      opened = 1'b1;
    end else if (opened) begin
      $fwrite(file, "2 %0d 0\n", now_ps());
      $fclose(file);
      $display("FIGURE full_end_ns %0d", longint'($realtime));
      $display("RECORD DONE");
      $finish;
    end
  end
endmodule
