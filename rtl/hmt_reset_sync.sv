// Reset synchronizer that turns an active-low reset pin into a synchronous active-high reset.
module hmt_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic first_stage;

  // Plain flops, because the kit has no scan flop with an asynchronous reset.
  // Assertion and release both take two edges of clk.
  always_ff @(posedge clk) begin
    first_stage <= ~reset_n;
    reset <= first_stage;
  end

endmodule
