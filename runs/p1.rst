===================
P1, first placement
===================

The placement report gave::

  tns max -46954.28
  wns max -201.51
  u_egress.g_port[0].hdr_register[6]$_DFF_P_/D  1063.77 1265.27 -201.51 (VIOLATED)
  u_holdbuf.release_above[3]$_SDFFE_PP1P_/D     1058.21 1198.97 -140.76 (VIOLATED)

Grouped by unit, about 440 failing endpoints were in the egress (worst -201 ps), 160 in the hold buffer (-141 ps), 41 in the lanes (-90 ps) and 14 in the sequencer (-39 ps). The worst path started at an output queue's read pointer, went through the 6:1 head mux, the port match and the round robin, and ended in the 14-source header mux of ``mesh_out``. The hold buffer's paths ran through the banked free-entry pick of its four write ports.

The fix kept each output queue's head in a register, so that the arbiters start from flops, and replaced the hold buffer's banked allocator with a ring of free indices taken in lane order. The decision still reaches ``mesh_out`` five cycles after the port register.
