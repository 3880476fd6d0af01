// APB slave in the pclk domain that carries each access to the core registers through a toggle handshake.
module hmt_apb (
  input  logic pclk,
  input  logic preset_n,
  input  logic rst_n,
  input  logic scan_en,

  // APB PINS
  input  logic apb_psel,
  input  logic apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [9:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // HANDSHAKE WITH THE CORE REGISTERS
  output logic access_request,
  output logic access_write,
  output logic [9:0] access_address,
  output logic [9:0] access_write_data,
  input  logic access_acknowledge,
  input  logic [31:0] access_read_data,
  input  logic access_error
);

  // RESETS
  logic apb_reset;
  logic core_reset;

  hmt_reset_sync u_apb_reset (
    .clk(pclk),
    .reset_n(preset_n),
    .reset(apb_reset)
  );

  hmt_reset_sync u_core_reset (
    .clk(pclk),
    .reset_n(rst_n),
    .reset(core_reset)
  );

  // ACKNOWLEDGE SYNCHRONIZER
  // The stages have no reset, so that each one feeds only the next, and the core has cleared its acknowledge before either reset ends
  logic acknowledge_sync;

  hmt_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(pclk),
    .rst(1'b0),
    .data_in(access_acknowledge),
    .data_out(acknowledge_sync)
  );

  // ACCESS CONTROL
  logic start;
  logic pending;
  logic answer_core;
  logic answer_error;

  // An access starts in its setup phase, or in its access phase when the setup phase fell in the reset release
  assign start = apb_psel & ~pending & ~apb_pready;
  assign answer_core = ~apb_reset & ~core_reset & pending & (acknowledge_sync == access_request);

  // While the core is in reset an access is ended with an error at once, and one already waiting is ended too
  assign answer_error = ~apb_reset & core_reset & (start | pending);

  // The outputs also take the pin, so that they are 0 from the first edge of the reset.
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      access_request <= 1'b0;
      pending <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= preset_n & (answer_core | answer_error);
      apb_pslverr <= preset_n & (answer_error | (answer_core & access_error));
      if (core_reset) begin
        access_request <= 1'b0;
        pending <= 1'b0;
      end else if (start) begin
        access_request <= ~access_request;
        pending <= 1'b1;
      end else if (answer_core) begin
        pending <= 1'b0;
      end
    end
  end

  // HELD REQUEST
  logic request_clk;

  hmt_clock_gate u_request_gate (
    .clk(pclk),
    .enable(start),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    access_write <= apb_pwrite;
    access_address <= apb_paddr;
    access_write_data <= apb_pwdata;
  end

  // READ DATA
  // The register is also clocked in the cycle after an answer, so that prdata returns to 0.
  logic answer_clk;

  hmt_clock_gate u_answer_gate (
    .clk(pclk),
    .enable(answer_core | answer_error | apb_pready | apb_reset),
    .scan_en(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    apb_prdata <= (preset_n & answer_core) ? access_read_data : '0;
  end

endmodule
