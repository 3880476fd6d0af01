module scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

  // SHIFT PLAN
  // Every output is compared over a full load of the longest chain at least,
  // and a chain up to SLACK flops longer than traced is still measured.
  localparam int SLACK = 64;
  localparam int WINDOW = LONGEST;
  localparam int SHIFTS = LONGEST + SLACK + WINDOW;
  localparam realtime PERIOD = 10ns;
  localparam realtime PCLK_OFFSET = 3ns;

  logic [CLOCKS-1:0] clock = '0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  bit stimulus [CHAINS][SHIFTS];
  bit observed [CHAINS][SHIFTS];

  `include "dut.svh"

  // CLOCKS
  initial forever #(PERIOD / 2) clock[0] = ~clock[0];

  if (CLOCKS > 1) begin : g_second_clock
    initial begin
      #(PCLK_OFFSET);
      forever #(PERIOD / 2) clock[1] = ~clock[1];
    end
  end

  // PSEUDO-RANDOM PATTERN
  // A 31-bit maximal-length sequence, started at another state for each chain,
  // so that no shift of one chain's stream matches itself or another chain.
  function automatic void make_stimulus();
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [30:0] state = 31'h2545f491 ^ (31'(chain + 1) * 31'h9e3779b);
      for (int k = 0; k < SHIFTS; k++) begin
        stimulus[chain][k] = state[30];
        state = {state[29:0], state[30] ^ state[27]};
      end
    end
  endfunction

  // SHIFT ONE CLOCK DOMAIN
  // Each output is sampled and each input driven at the falling edge of the
  // chain's own clock, half a period away from the rising edge.
  task automatic shift_domain(int domain);
    for (int k = 0; k < SHIFTS; k++) begin
      @(negedge clock[domain]);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (DOMAIN[chain] == domain) begin
          observed[chain][k] = scan_out[chain];
          scan_in[chain] = stimulus[chain][k];
        end
      end
    end
  endtask

  // DELAY AND POLARITY AT WHICH THE OUTPUT REPEATS THE INPUT
  function automatic bit repeats_input(int chain, int delay, bit inverted);
    for (int k = delay; k < SHIFTS; k++) begin
      if (observed[chain][k] != (stimulus[chain][k - delay] ^ inverted)) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    int failures;
    failures = 0;
    make_stimulus();

    fork
      begin
        fork
          shift_domain(0);
          if (CLOCKS > 1) shift_domain(1);
        join
      end
      begin
        #(PERIOD * (SHIFTS + 20));
        $display("scan_tb: watchdog expired after %0d periods", SHIFTS + 20);
        $display("SCAN FAIL");
        $fatal(1);
      end
    join_any
    disable fork;

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      bit inverted;
      measured = -1;
      inverted = 1'b0;
      for (int delay = 0; delay <= LONGEST + SLACK && measured < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && measured < 0; polarity++) begin
          if (repeats_input(chain, delay, polarity[0])) begin
            measured = delay;
            inverted = polarity[0];
          end
        end
      end
      if (measured == LENGTH[chain] && inverted == PARITY[chain]) begin
        $display("chain %2d  length %5d  inversions %-4s  PASS", chain, measured, inverted ? "odd" : "even");
      end else begin
        failures++;
        if (measured < 0) begin
          $display("chain %2d  length     ?  inversions ?     FAIL, output follows no delay up to %0d of the input (traced length %0d, %s)",
                   chain, LONGEST + SLACK, LENGTH[chain], PARITY[chain] ? "odd" : "even");
        end else begin
          $display("chain %2d  length %5d  inversions %-4s  FAIL, traced length %0d, %s",
                   chain, measured, inverted ? "odd" : "even", LENGTH[chain], PARITY[chain] ? "odd" : "even");
        end
      end
    end

    $display("scan_tb: %0d shifts, at least %0d bits compared at every output", SHIFTS, WINDOW + SLACK);
    if (failures == 0) begin
      $display("SCAN PASS");
      $finish;
    end else begin
      $display("SCAN FAIL");
      $fatal(1);
    end
  end
endmodule
