// Inputs of the tracker other than its clocks, and its outputs, in one fixed order. The argument is the
// scope with its trailing dot, or empty for signals of the same names in the current scope.
`define HMT_POWER_INPUT_BITS 734
`define HMT_POWER_INPUTS(s) {s``apb_penable, s``apb_psel, s``apb_pwrite, s``apb_paddr, s``apb_pwdata, \
  s``drain_in_valid, s``drain_in_tag, s``drain_in_data, s``drain_out_credit, \
  s``mesh_in0_valid, s``mesh_in0_vc, s``mesh_in0_hdr, s``mesh_in1_valid, s``mesh_in1_vc, s``mesh_in1_hdr, \
  s``mesh_in2_valid, s``mesh_in2_vc, s``mesh_in2_hdr, s``mesh_in3_valid, s``mesh_in3_vc, s``mesh_in3_hdr, \
  s``mesh_out0_credit, s``mesh_out1_credit, s``mesh_out2_credit, s``mesh_out3_credit, \
  s``scan_en, s``scan_in, s``rst_n, s``preset_n}

// The RTL ties scan_out to 0 and only the netlist has the chains behind it, so it is left out.
`define HMT_POWER_OUTPUT_BITS 706
`define HMT_POWER_OUTPUTS(s) {s``apb_prdata, s``apb_pready, s``apb_pslverr, \
  s``drain_in_credit, s``drain_out_valid, s``drain_out_tag, s``drain_out_data, \
  s``mesh_in0_credit, s``mesh_in1_credit, s``mesh_in2_credit, s``mesh_in3_credit, \
  s``mesh_out0_valid, s``mesh_out0_vc, s``mesh_out0_hdr, s``mesh_out1_valid, s``mesh_out1_vc, s``mesh_out1_hdr, \
  s``mesh_out2_valid, s``mesh_out2_vc, s``mesh_out2_hdr, s``mesh_out3_valid, s``mesh_out3_vc, s``mesh_out3_hdr}

// Output bits that hold a defined value after reset, in the order above, with mesh[N] for port N. The
// registers behind a data field have no reset, so it is defined only from the first cycle in which its
// valid is asserted.
`define HMT_POWER_DEFINED(mesh, drain) {36'hf_ffff_ffff, {262{drain}}, 12'hfff, \
  1'b1, {98{mesh[0]}}, 1'b1, {98{mesh[1]}}, 1'b1, {98{mesh[2]}}, 1'b1, {98{mesh[3]}}}
