==============================================================
F16, make signoff from an empty build folder at 633dfe1
==============================================================

F16 is ``make signoff`` on a clean checkout of commit 633dfe1 with an empty build folder, started at 22:50, beside F15's own sign-off and release runs for its first hour and a half. Its inputs are F15's with the ECO's slew guard, and synthesis, placement and the clock tree repeated F15's exactly (the same worst slack and TNS at each stage). Global route did not: from the same tree database it ended at -47.7 ps against F15's -48.0 ps, so the route and everything after it differ.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis, floorplan, power grid, placement
     - 165, 20, 70 and 431 s
   * - clock tree (tree, setup, hold sessions)
     - 705, 422 and 414 s
   * - global route (setup and hold sessions)
     - 675 and 1,020 s
   * - detailed route, 14 threads
     - 3,490 s, peak 39.0 GB, no marker after 8 passes (35,310, 7,988, 7,171, 282, 16, 6, 6, 0)
   * - ECO and final database
     - 221 and 327 s
   * - ``make final`` in all
     - 8,349 s, slower than F15's 6,900 s because F15's sign-off and release runs shared the machine

.. list-table::
   :header-rows: 1

   * - stage
     - F15
     - F16
   * - placement, clock tree
     - -7.6 ps; -36.2 ps, hold +5.2 ps
     - the same
   * - global route
     - setup session -44.4 ps; end -48.0 ps, hold +12.4 ps, 7 extra passes
     - setup session -43.3 ps; end -47.7 ps, TNS -975 ps, hold +14.1 ps, 7 extra passes, no overflow
   * - ECO, flow extraction
     - -32.1 ps before; 77 LVT, 29 SLVT, 28 RVT swaps; +5.2 ps, hold -3.4 ps
     - -26.2 ps before, hold -0.04 ps; 85 LVT, 30 SLVT, 16 RVT swaps, 2 slew drivers RVT to LVT; +5.1 ps, hold -1.2 ps, no pin over the slew limit

Sign-off
--------

The sign-off command ran in the first of ``make signoff``'s three lanes (``signoff run signoff/hmt.toml -j 8``, 1,895 s)::

   PASS  electrical   13 of 13 items passed, 712 s
   PASS  slack        36 of 36 items passed, 718 s
   PASS  drc          3 of 3 items passed, 1592 s
   PASS  mutants      2 of 2 items passed, 1691 s
   PASS  clocks       16 of 16 items passed, 1894 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS hmt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This is the first ``make signoff`` from an empty build folder whose sign-off command passes.

.. list-table::
   :header-rows: 1

   * - sign-off, final database
     - F15 with the ECO of 633dfe1
     - F16
   * - setup, SS / TT / FF, func
     - +6.6 / +269.8 / +349.4 ps
     - +5.7 / +276.5 / +350.4 ps
   * - hold, SS / TT / FF
     - +26.7 / +16.6 / +0.9 ps
     - +22.9 / +15.7 / +1.9 ps in both modes (FF on ``mesh_in0_vc[0]`` to lane 0's ``port_class[0]``)
   * - slew at SS
     - none over, worst 313.5 ps
     - none over, worst 315.9 ps (``place12099/A``)
   * - clock slew at TT, port-register skew at SS
     - 51.1 ps; 40.2 ps
     - 54.8 ps; 38.0 ps, none of 1,369 port registers over the 55.6 ps bar
   * - DRC (94 of 468 windows), LVS, routing, bench, coverage, mutants, gatesim, equiv, rtl, crossings
     - pass
     - pass (mutant 93 the only survivor, one branch uncovered as in B6)
   * - power at TT, workload; IR drop VDD / VSS
     - 112.1 mW; 0.99% / 1.01%
     - 112.0 mW (84.2 mW in the SRAMs, an estimate); 0.97% / 1.01%

Setup and hold on paths that start or end at an SRAM macro are estimates, since the SRAMs have a typical view only.

Own checks
----------

Scan shift on all 16 chains, the four-state check, SLVT 0.03% (of 90,952 cells), 97.59% of flops behind a gate, utilization 62.45%, idle power 8.75% (3.092 mW idle, 35.332 mW full at TT), and the views with their check (every arc within 0.47 ps at SS and FF) pass. The floorplan check fails only the clock layers (832 clock wires on M2, 180.1 um, and 2,296 on M3, 327.0 um), the insertion check reads 526.4 ps at the latest ``clk`` sink (mean 474.9 ps, earliest 397.4 ps; the tree is F15's), and the stage margins miss (placement -7.6 ps, tree -36.2 ps, global route -47.7 ps). The RC correlation (table fitted to F7) passes::

   paths 2000, mean absolute error 1.86% (bias +1.31%), within 10%: 99.9% of paths, worst 33.4%

The closing count of ``make signoff``::

   signoff: 11 passed, 3 failed

The run took 10,359 s (2 h 53 min) from its start to this count.

.. image:: f16_final.png

Not checked
-----------

- The release run of the command was made on F15's database with the ECO of 633dfe1, not on F16's.
- Hold at FF is met by 1.9 ps on an input path whose cells and register are RVT already.

