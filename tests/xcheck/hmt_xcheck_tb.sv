// Four-state check that no control output of the tracker is unknown from the first edge of reset on.
`timescale 1ns / 1ps
module hmt_xcheck_tb;

  // CLOCKS AND RESETS
  logic clk;
  logic pclk;
  logic rst_n;
  logic preset_n;

  // INPUTS
  logic mesh_in_valid [4];
  logic [1:0] mesh_in_vc [4];
  logic [95:0] mesh_in_hdr [4];
  logic [1:0] mesh_out_credit [4];
  logic drain_in_valid;
  logic [5:0] drain_in_tag;
  logic [255:0] drain_in_data;
  logic drain_out_credit;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic scan_en;
  logic [15:0] scan_in;

  // OUTPUTS
  wire [2:0] mesh_in_credit [4];
  wire mesh_out_valid [4];
  wire [1:0] mesh_out_vc [4];
  wire [95:0] mesh_out_hdr [4];
  wire drain_in_credit;
  wire drain_out_valid;
  wire [5:0] drain_out_tag;
  wire [255:0] drain_out_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [15:0] scan_out;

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

  // CHECK
  integer unknowns;
  integer core_edges;
  integer apb_edges;
  integer credits_seen;

  // Control outputs of the core, as one vector
  wire [20:0] core_controls = {mesh_in_credit[0], mesh_in_credit[1], mesh_in_credit[2], mesh_in_credit[3],
                               mesh_out_valid[0], mesh_out_valid[1], mesh_out_valid[2], mesh_out_valid[3],
                               drain_in_credit, drain_out_valid, scan_out[0]};

  always @(posedge clk)
    core_edges = core_edges + 1;

  always @(posedge pclk)
    apb_edges = apb_edges + 1;

  always @(negedge clk) begin
    if (core_edges > 0 && ($isunknown(core_controls) || $isunknown(scan_out))) begin
      unknowns = unknowns + 1;
      if (unknowns <= 10)
        $display({"XCHECK unknown core control output at %0.3f ns: mesh_in credits %b %b %b %b, ",
                  "mesh_out valid %b%b%b%b, drain_in_credit %b, drain_out_valid %b, scan_out %b"},
                 $realtime, mesh_in_credit[0], mesh_in_credit[1], mesh_in_credit[2], mesh_in_credit[3],
                 mesh_out_valid[0], mesh_out_valid[1], mesh_out_valid[2], mesh_out_valid[3], drain_in_credit,
                 drain_out_valid, scan_out);
    end
    if (core_edges > 0 && mesh_in_credit[0][0] === 1'b1)
      credits_seen = credits_seen + 1;
  end

  always @(negedge pclk) begin
    if (apb_edges > 0 && $isunknown({apb_pready, apb_pslverr})) begin
      unknowns = unknowns + 1;
      if (unknowns <= 10)
        $display("XCHECK unknown APB control output at %0.3f ns: pready %b pslverr %b", $realtime, apb_pready,
                 apb_pslverr);
    end
  end

  // STIMULUS
  // Both resets for their minimum length, the sweep, then one request, one response and one register read.
  initial begin
    unknowns = 0;
    core_edges = 0;
    apb_edges = 0;
    credits_seen = 0;
    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b0;
    preset_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int lane = 0; lane < 4; lane++) begin
      mesh_in_valid[lane] = 1'b0;
      mesh_in_vc[lane] = 2'd0;
      mesh_in_hdr[lane] = '0;
      mesh_out_credit[lane] = 2'b00;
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

    #40.05;
    rst_n = 1'b1;
    preset_n = 1'b1;
    repeat (300)
      @(negedge clk);

    // Neighbour credits, a request and a pass-through response on lane 0
    mesh_out_credit[0] = 2'b11;
    mesh_out_credit[1] = 2'b11;
    @(negedge clk);
    mesh_out_credit[0] = 2'b00;
    mesh_out_credit[1] = 2'b00;
    mesh_in_valid[0] = 1'b1;
    mesh_in_vc[0] = 2'd0;
    mesh_in_hdr[0] = 96'h0000_0000_0000_1234_5000_0010;
    @(negedge clk);
    mesh_in_vc[0] = 2'd1;
    mesh_in_hdr[0] = 96'h0000_0000_0000_0000_0000_0051;
    @(negedge clk);
    mesh_in_valid[0] = 1'b0;

    // A register read
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_paddr = 12'h004;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (8) begin
      @(negedge pclk);
      if (apb_pready === 1'b1) begin
        @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (50)
      @(negedge clk);

    if (credits_seen == 0)
      $display("XCHECK no credit came back after the sweep, so the run did not reach normal operation");
    if (unknowns == 0 && credits_seen > 0)
      $display("XCHECK PASS: no control output unknown in %0d core and %0d APB edges", core_edges, apb_edges);
    else
      $display("XCHECK FAIL: %0d unknown control outputs", unknowns);
    $finish;
  end

  always #0.5555 clk = ~clk;

  initial begin
    #3.3;
    forever #5 pclk = ~pclk;
  end

endmodule
