// Small bad netlist for the own checks: a long clock chain, mostly ungated flops, a gate tied on and many SLVT cells.
module bad_top (clk, pclk, enable, d, q, pq);
  input clk;
  input pclk;
  input enable;
  input d;
  output [5:0] q;
  output pq;
  wire [24:1] chain;
  wire gated;
  wire tie;
  wire tie_on;
  wire tied_clock;
  wire [16:1] inverted;

  // CLOCK CHAIN
  BUFx2_ASAP7_75t_R clock_buffer_0 (.A(clk), .Y(chain[1]));
  BUFx2_ASAP7_75t_R clock_buffer_1 (.A(chain[1]), .Y(chain[2]));
  BUFx2_ASAP7_75t_R clock_buffer_2 (.A(chain[2]), .Y(chain[3]));
  BUFx2_ASAP7_75t_R clock_buffer_3 (.A(chain[3]), .Y(chain[4]));
  BUFx2_ASAP7_75t_R clock_buffer_4 (.A(chain[4]), .Y(chain[5]));
  BUFx2_ASAP7_75t_R clock_buffer_5 (.A(chain[5]), .Y(chain[6]));
  BUFx2_ASAP7_75t_R clock_buffer_6 (.A(chain[6]), .Y(chain[7]));
  BUFx2_ASAP7_75t_R clock_buffer_7 (.A(chain[7]), .Y(chain[8]));
  BUFx2_ASAP7_75t_R clock_buffer_8 (.A(chain[8]), .Y(chain[9]));
  BUFx2_ASAP7_75t_R clock_buffer_9 (.A(chain[9]), .Y(chain[10]));
  BUFx2_ASAP7_75t_R clock_buffer_10 (.A(chain[10]), .Y(chain[11]));
  BUFx2_ASAP7_75t_R clock_buffer_11 (.A(chain[11]), .Y(chain[12]));
  BUFx2_ASAP7_75t_R clock_buffer_12 (.A(chain[12]), .Y(chain[13]));
  BUFx2_ASAP7_75t_R clock_buffer_13 (.A(chain[13]), .Y(chain[14]));
  BUFx2_ASAP7_75t_R clock_buffer_14 (.A(chain[14]), .Y(chain[15]));
  BUFx2_ASAP7_75t_R clock_buffer_15 (.A(chain[15]), .Y(chain[16]));
  BUFx2_ASAP7_75t_R clock_buffer_16 (.A(chain[16]), .Y(chain[17]));
  BUFx2_ASAP7_75t_R clock_buffer_17 (.A(chain[17]), .Y(chain[18]));
  BUFx2_ASAP7_75t_R clock_buffer_18 (.A(chain[18]), .Y(chain[19]));
  BUFx2_ASAP7_75t_R clock_buffer_19 (.A(chain[19]), .Y(chain[20]));
  BUFx2_ASAP7_75t_R clock_buffer_20 (.A(chain[20]), .Y(chain[21]));
  BUFx2_ASAP7_75t_R clock_buffer_21 (.A(chain[21]), .Y(chain[22]));
  BUFx2_ASAP7_75t_R clock_buffer_22 (.A(chain[22]), .Y(chain[23]));
  BUFx2_ASAP7_75t_R clock_buffer_23 (.A(chain[23]), .Y(chain[24]));

  // ONE GATED FLOP, FOUR UNGATED, ONE BEHIND A GATE THAT IS ALWAYS ON
  TIELOx1_ASAP7_75t_L tie_low (.L(tie));
  ICGx1_ASAP7_75t_R clock_gate (.CLK(chain[24]), .ENA(enable), .SE(tie), .GCLK(gated));
  DFFHQNx1_ASAP7_75t_R gated_flop (.CLK(gated), .D(inverted[16]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R free_flop_1 (.CLK(chain[24]), .D(q[0]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R free_flop_2 (.CLK(chain[24]), .D(q[1]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R free_flop_3 (.CLK(chain[24]), .D(q[2]), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_R free_flop_4 (.CLK(chain[24]), .D(q[3]), .QN(q[4]));
  TIEHIx1_ASAP7_75t_L tie_high (.H(tie_on));
  ICGx1_ASAP7_75t_R tied_gate (.CLK(chain[24]), .ENA(tie_on), .SE(tie), .GCLK(tied_clock));
  DFFHQNx1_ASAP7_75t_R tied_flop (.CLK(tied_clock), .D(d), .QN(q[5]));
  DFFHQNx1_ASAP7_75t_R apb_flop (.CLK(pclk), .D(d), .QN(pq));

  // SLVT INVERTERS
  INVx1_ASAP7_75t_SL slvt_0 (.A(d), .Y(inverted[1]));
  INVx1_ASAP7_75t_SL slvt_1 (.A(inverted[1]), .Y(inverted[2]));
  INVx1_ASAP7_75t_SL slvt_2 (.A(inverted[2]), .Y(inverted[3]));
  INVx1_ASAP7_75t_SL slvt_3 (.A(inverted[3]), .Y(inverted[4]));
  INVx1_ASAP7_75t_SL slvt_4 (.A(inverted[4]), .Y(inverted[5]));
  INVx1_ASAP7_75t_SL slvt_5 (.A(inverted[5]), .Y(inverted[6]));
  INVx1_ASAP7_75t_SL slvt_6 (.A(inverted[6]), .Y(inverted[7]));
  INVx1_ASAP7_75t_SL slvt_7 (.A(inverted[7]), .Y(inverted[8]));
  INVx1_ASAP7_75t_SL slvt_8 (.A(inverted[8]), .Y(inverted[9]));
  INVx1_ASAP7_75t_SL slvt_9 (.A(inverted[9]), .Y(inverted[10]));
  INVx1_ASAP7_75t_SL slvt_10 (.A(inverted[10]), .Y(inverted[11]));
  INVx1_ASAP7_75t_SL slvt_11 (.A(inverted[11]), .Y(inverted[12]));
  INVx1_ASAP7_75t_SL slvt_12 (.A(inverted[12]), .Y(inverted[13]));
  INVx1_ASAP7_75t_SL slvt_13 (.A(inverted[13]), .Y(inverted[14]));
  INVx1_ASAP7_75t_SL slvt_14 (.A(inverted[14]), .Y(inverted[15]));
  INVx1_ASAP7_75t_SL slvt_15 (.A(inverted[15]), .Y(inverted[16]));
endmodule
