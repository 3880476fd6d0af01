=====================================
F1, first full pass on the frozen RTL
=====================================

F1 started as ``make signoff`` on a clean clone of the frozen RTL's flow (commits 77c415c to ead2858 for the scripts; the RTL and bench did not change in between). Three things stopped it on the way and were fixed in the committed flow:

- The stamp rules then in the Makefile made GNU make re-synthesize on every later invocation in the same build folder (``update target 'build/flow/synth/hmt_synth.odb' due to: unknown reasons``). The stages were therefore run from a script with the Makefile's own commands, at 14 threads, from the power grid on, and the Makefile now refreshes the stamps once at parse time.
- ``repair_timing -setup`` after the tree ran for over 15 minutes without finishing its first pass, first on 20% of the 2,992 violating endpoints and then on the worst path alone, and ``repair_timing -hold`` then ran 15 minutes without printing a second line. Both were stopped. The clock tree stage was continued from its own tree database, writes its database before hold repair, and F1 keeps that database, so F1 has no timing repair after placement.
- ``filler_placement`` needed RVT fillers (found in T1).

Stage figures at SS in ``func`` (setup) and at SS and FF (hold), from each stage's own report on placement or global-route parasitics::

  place   wns -21.32  tns -152.88     (u_holdbuf.g_entry[10].stored[5])
  cts     wns -314.85 tns -116916.13  worst hold -165.42
  grt     wns -352.74 tns -233964.11  worst hold -196.43, overflow 0 (33.4% of M2 to M7), 1,149,532 um

The worst setup endpoints after global route are the enables of leaf clock gates::

  u_egress.g_queue[1].u_head_gate.u_cell/ENA   -352.74
  u_egress.g_queue[0].u_head_gate.u_cell/ENA   -322.12
  u_sequencer.u_command_gate.u_cell/ENA        -295.47
  u_holdbuf.g_entry[20].u_entry_gate.u_cell/ENA -280.50

Their clock arrives at the gate about 120 ps before the registers that compute the enable, because the gate drives a subtree of its own, and the enables come late in the cycle from the output-queue arbitration, the sequencer's command selection and the hold-buffer allocation. The worst hold endpoints are the SI pins of the drain read registers, on the scan shift path from the previous flop's QN. The own checks on the clock tree database gave::

  FIGURE slvt_share_pct 0.00
  FIGURE gated_flops_pct 97.96        (290 ungated on clk, 10 on pclk)
  FIGURE core_utilization_pct 58.86
  clk: 14698 sinks, insertion min 289.2 mean 380.2 max 539.1 ps   (FAIL, the plan's bar is 300 ps)
  pclk: 63 sinks, insertion min 123.6 mean 128.1 max 130.1 ps

Detailed routing started at 14 threads. Its first pass took 46 minutes and peaked at 34.9 GB::

  [INFO DRT-0199]   Number of violations = 50842.
  Total wire length = 982685 um.   (M2 182,491, M3 273,248, M4 227,942, M5 132,947, M6 129,359, M7 36,696)
  Total number of vias = 1117398.

No wire lies on M8 or M9. That first attempt was stopped in its second pass to leave the machine to a landing check. The router was then run again from the same global-route database with its passes capped at ten (``DROUTE_END_ITER=10``), at 14 threads, and took 239 minutes at a peak of 39.6 GB. Markers after each pass::

  50842  13645  11977  1427  753  711  701  653  650  650  648

The final stage took 343 s and the GDS 20 s. The sign-off command then ran whole, in both modes, on F1's final database and GDS (``signoff run signoff/hmt.toml -j 10 --record``, 2,107 s, 11.1 GB). The sources were those of commit ef6f921, whose RTL differs from F1's netlist only in the ``head_waiting`` rewrite of ``hmt_egress``. It ended::

  SIGNOFF FAIL hmt (not signed off): 19 passed; failed: rtl, routing, drc, lvs, parasitics, clocks, electrical; open: slack

Passed: design, bench (16 of 16), coverage, mutants (survivors 14 and 93 as in B4), gatesim (24 of 24, synthesized and final netlists), size, equiv, structure, crossings, placement, macros, grid, power (104.6 mW at TT on the workload), ir (0.93% on VDD, 0.79% on VSS, over the 24 M9 pin shapes as ideal sources), corners, sdc, constrained, exceptions and goals. The lock check had nothing to compare in the build folder it ran from, and the record check wrote ``runs/signoff.csv``. The misses::

  setup/func/SS   -332.3 ps  dec_kind[2] of lane 3 to u_egress.g_queue[1].u_head_gate ENA; 3006 endpoints
  hold/func/SS    -169.6 ps  entry_hdr[8] QN to request_write SI (scan path); 4963 endpoints
  hold/func/FF    -131.0 ps  u_holdbuf.g_entry[24].stored[15] QN to drain_out_data[50] SI; 8001 endpoints
  port_skew/clk   93.6 ps at SS against 55.6 ps; 739 of 1356 port registers over
  clock slew      154.6 ps at TT against 60 ps on 663 pins
  slew            371 ps against 320 ps on 269 pins at SS
  routing/lvs     228 signal nets open, all drain_in pins on the east edge; 74 rule markers on M3 and M4
  drc             36 of M4.W.5 at x = 258.1 um (the deck ran on 94 of 468 windows)
  rtl             1 output, 6842 registers and 4 macro inputs differ from the RTL

The opens, most of the routing markers and the M4.W.5 markers lie on the east pins. The final stage cuts the pins of F1's older floorplan to one minimum width and five widths of length, and on these pins the router's wire ends outside the new shape, so the cell is cut off from its port and the stub breaks the width rule. The committed floorplan draws pins at that size from the start, so the next run has no cut. The hold misses are scan paths from QN to SI and were never repaired, and setup and the clock misses follow from a tree with no repair and no balancing of port registers. The ``rtl`` miss is not diagnosed: equivalence between F1's synthesized and final netlists passes, and the differences may come from the RTL edit after F1 or from the scan swap, which no run has separated yet.

Beside the command, on F1's final database::

  FIGURE slvt_share_pct 0.00
  FIGURE gated_flops_pct 97.96
  FIGURE core_utilization_pct 58.90
  FIGURE insertion_clk_max_ps 539.1   (FAIL, the plan's bar is 300 ps)
  scan shift simulation on hmt_final.v: pass (16 chains)
  four-state reset check: pass, and fails on its planted unknown

The hand-off views, the idle-power check and the floorplan check failed on the routed database for faults of the project's own scripts: ``write_timing_model`` takes ``-scene`` in this OpenROAD, not ``-corner``; the idle-power netlist kept the R-flavour decap fillers, which have no model; and the floorplan check's routing-layer step calls a dbWire method that does not exist. The first two are fixed in the scripts. Their reruns on F1's final database wrote the slow and fast Liberty models, the abstract LEF, the SDC, netlist, SPEF and GDS, each corner in a session of its own, and gave::

  standard cells at TT 0.7 V 25 C, macros and pads left out: idle 2.221 mW, full load 26.057 mW
  FIGURE idle_power_pct 8.52
  PASS idle power is 8.52% of full load, at most 15%

The third stands in signoff/pending.
