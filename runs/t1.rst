===============================================
T1, first trial of scan, clock tree and routing
===============================================

The new stages ran on the RTL of B1 (before the credit changes), from its placed database, to find the flow's faults before the frozen RTL went through. Placement with the scan swap and chains gave WNS -17.3 ps and TNS -123.3 ps at 57% utilization, with sixteen chains of 977 flops (980 on chain 8, which takes three synchronizer first stages) and 63 on ``pclk``.

The clock tree put the registers of ``clk`` at 461 to 662 ps of insertion at SS (median 523 ps), the leaf clock gates at a median of 402 ps and the root gates at 127 to 310 ps. The SRAM clock pins hung on leaf nets arrived with the registers (525 to 662 ps). Before repair::

  wns max -299.35
  worst slack min -174.28
  u_egress.g_queue[2].u_head_gate.u_cell/ENA   (worst setup endpoint)

Most of the 2,909 violating endpoints are enables of leaf clock gates, whose clock arrives about 120 ps before the registers that compute the enable. A full setup repair ran for over 30 minutes without finishing its first pass and was stopped, so setup is now repaired on the worst path only after the tree and after global route, and hold in full.

Global route on the unrepaired tree finished with no overflow after extra iterations (36% of the M2 to M7 capacity, 1,270,230 um of wire) in 25 minutes, 20 of them in a pin-access pass that the detailed router repeats, which was then taken out. Detailed route was stopped at 30% of its first pass after 15 minutes and 23.7 GB, to leave the machine to F1. Fill stopped with ``DPL-0050 No fillers found for RVTN``, since the rows hold RVT cells and only LVT fillers were listed. A GDS of the filled, unrouted database streamed in 10 s, and the sign-off command's placement, structure, grid and macro checks passed on it. Its DRC found three rules that stock blocks do not break::

  rule/M4.W.3: 64 of 'M4 vertical width may not be an even integer multiple of its minimum width'
  rule/M5.W.3: 306 of 'M5 horizontal width may not be an even integer multiple of its minimum width'
  rule/M6.W.3: 66 of 'M6 vertical width may not be an even integer multiple of its minimum width'

All lie on pins, drawn 0.048 by 0.192 um. Pins are now one minimum width across and an odd number of minimum widths long, and the final stage cuts pins of an older floorplan to that size. LVS on the unrouted GDS showed every signal net open, as it must, and no other fault.
