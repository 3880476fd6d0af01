==============================================================
F14, make signoff with pins reached on their M2 bar
==============================================================

F14 is ``make signoff`` on a clean checkout of commit 9a368ce, with an empty build folder, started at 04:10 and run to its end: synthesis to GDS at 8 threads (the route at 14), then the sign-off command at 8 jobs, the hand-off views and the project's own checks in three lanes. Against F13's commit 1fbbd8d it carries the ECO's capture flop swap (4853e72), the slew and hold rounds at the end of global route (9c6a31e) and the set-up's pin access change for F13's V1.S.2 markers (9a368ce).

Cause and fix
-------------

F13's two DRC markers were router vias on the M1 fingers of an ICGx8DC clock gate's CLK pin, 10 nm across and 18 nm up from a V1 cut that the cell draws in the same pin. Scan flops, clock gates, ``XOR2x1`` and ``XNOR2x1`` draw such pins: an M2 bar joined by the cell's own V1 cuts to M1 fingers. The tech LEF asks 18 nm between V1 cuts, and the deck's V1.S.2 asks 23 nm at the corners where M2 ends beside them, so the router saw no fault. A separation check in KLayout over F13's whole GDS found 67 router cuts within 23 nm of a cell's own cut (59 at ``SDFHx1``, 5 at ``ICGx8DC``, 2 at ``ICGx5``, 1 at ``XNOR2x1``).

The set-up now writes the standard-cell LEFs of the run-time copy with every pin that has an M2 bar offered on that bar alone. Its M1 fingers and V1 cuts move into the cell's obstructions, and every V1 cut in the obstructions is grown by 5 nm, so a router via keeps 23 nm from any cut that a cell draws. This only takes access away from the router, and the cells' GDS is unchanged. Pin access alone on F13's global route database, old LEFs against new, at 6 threads:

.. list-table::
   :header-rows: 1

   * - pin access on F13's global route
     - kit LEFs
     - set-up's LEFs
   * - access points generated, valid by via
     - 16,355, 13,647
     - 15,995, 13,441
   * - pins without an access point
     - 0 of 320,465
     - 0 of 320,465
   * - time
     - 12 min 49 s
     - 16 min 31 s

Timing
------

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis, floorplan, power grid, placement
     - 249, 32, 119 and 548 s
   * - clock tree (tree, setup, hold sessions)
     - 1,121, 924 and 822 s
   * - global route (setup and hold sessions)
     - 988 and 1,355 s
   * - detailed route, 14 threads
     - 5,101 s, peak 38.6 GB, no marker after 10 passes
   * - ``make final`` in all
     - 12,553 s
   * - sign-off command, 8 jobs
     - 2,282 s, all groups
   * - own checks and views beside it
     - idle power 1,131 s, RC correlation 736 s, views 452 s, view check 378 s

The whole run took 14,842 s (4 h 7 min), ending with the sign-off command. Its closing count::

   signoff: 10 passed, 4 failed

The four are the sign-off command, the floorplan check (clock layers), the insertion check and the stage margins.

Stages
------

The pin shapes changed, so placement differed from F13 from the start. The stages, with F13 beside them:

.. list-table::
   :header-rows: 1

   * - stage
     - F13
     - F14
   * - placement, setup at SS
     - -21.9 ps
     - -15.0 ps, TNS -130 ps
   * - clock tree after repair
     - -26.1 ps, hold +11.1 ps
     - -16.1 ps, TNS -278 ps, hold +4.1 ps; balance 451 delay buffers in nine rounds, none over the slew limit
   * - global route
     - -12.4 ps, hold +14.6 ps, 6 extra passes
     - setup session -90.5 ps; end -14.6 ps, TNS -77 ps, hold +12.3 ps, 9 extra passes, no overflow; two repair rounds, no pin over the slew limit (2 after the first)
   * - detailed route
     - 8 passes to no marker
     - 10 passes to no marker (36,877, 8,282, 7,037, 408, 39, 5, 3, 1, 1, 0)
   * - ECO, flow extraction
     - -30.1 ps before, 73 LVT and 5 SLVT swaps
     - -46.1 ps before (a hold buffer entry gate enable), 134 LVT swaps to -15.7 ps, 14 SLVT swaps to +5.3 ps, slew drivers 1 RVT to LVT and 2 LVT to SLVT; hold +0.9 ps, so the hold step swapped nothing

.. image:: f14_final.png

Sign-off
--------

The sign-off command ran on the final database in the first of ``make signoff``'s three lanes (``signoff run signoff/hmt.toml -j 8``)::

   FAIL  slack        34 of 36 items passed, 771 s
           fail hold/func/FF: -0.002384 ns (at least 0), scan_in[14] to u_xfer.write_data[44]$_DFF_P_/SI;
           1 of 33924 endpoints miss, by 0.002384 ns in all
           fail hold/shift/FF: -0.002384 ns (at least 0), scan_in[14] to u_xfer.write_data[44]$_DFF_P_/SI;
           1 of 33904 endpoints miss, by 0.002384 ns in all
   FAIL  drc          3 of 4 items passed, 1984 s
           fail pending/rule/V1.S.2: nothing fails under the pending row hmt:drc:rule/V1.S.2: remove the row
           note: the deck ran on 94 of the die's 468 windows; --seed draws others
   PASS  clocks       16 of 16 items passed, 2280 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF FAIL hmt (not signed off): 27 passed; failed: drc, slack; not applicable: frozen, antenna,
   rebuilt, levels, faults

The deck found no V1.S.2 marker, so DRC fails only on its pending row, which is removed. The same separation check in KLayout over F14's whole GDS finds no router cut within 23 nm of a cut that a cell draws (F13: 67).

.. list-table::
   :header-rows: 1

   * - sign-off, final database
     - F13
     - F14
   * - setup, SS / TT / FF, func
     - +7.8 / +267.8 / +345.5 ps
     - +7.5 / +282.2 / +348.1 ps, met in shift too
   * - hold, SS / TT / FF
     - +17.2 / +8.8 / +1.1 ps
     - +11.7 / +4.8 / -2.4 ps in both modes (FF on ``scan_in[14]`` to ``u_xfer.write_data[44]/SI``)
   * - slew at SS
     - none over, worst 318.2 ps
     - none over, worst 313.9 ps (``place12393/A``)
   * - clock slew at TT, port-register skew SS / TT / FF
     - 51.3 ps; 55.2 / 35.4 / 28.9 ps
     - 55.8 ps; 46.3 / 36.2 / 34.3 ps, none of 1,371 port registers over the 55.6 ps bar
   * - DRC
     - 2 markers of V1.S.2
     - no marker judged, on 94 of 468 windows
   * - routing, LVS, bench, coverage, mutants, gatesim, equiv, rtl, crossings
     - pass
     - pass (mutant 93 the only survivor)
   * - power at TT, workload; IR drop
     - 111.9 mW; 0.87% / 0.94%
     - 111.9 mW (84.2 mW in the SRAMs, an estimate); 0.98% on VDD, 0.87% on VSS

The hold miss is a scan input path. Its input delay is referenced to a register that the tree reaches at 227.6 ps at FF, and the capturing flop's clock arrives at 270.6 ps, so two hold buffers and the scan input buffer must cover 43 ps of skew with 8 ps of uncertainty. The flow's extraction read the same endpoint at +1.8 ps, so the ECO's hold step, which then worked to 0 ps, swapped nothing. F13 had the opposite error on a path of the same kind (flow -6.3 ps, sign-off +1.1 ps).

ECO on F14's route
------------------

The ECO's hold step now works to 8 ps of hold on the flow's extraction and passes over an endpoint with no cell left instead of ending (commit 1222e8e). It ran on a copy of F14's build folder, where ``make final`` at that commit rebuilt only the ECO (304 s) and the final database (346 s). Its own checks and views were not run. The setup and slew swaps repeated F14's, and the hold step added 29 RVT swaps, 22 of them capturing scan flops, and passed over 18 endpoints with no cell left. The flow then read hold at +0.1 ps (F14: +0.9 ps). The whole sign-off command on this final database, from a clean checkout of 1222e8e (``signoff run signoff/hmt.toml -j 8``, 2,026 s)::

   PASS  slack        36 of 36 items passed, 467 s
   FAIL  drc          3 of 4 items passed, 1971 s
           fail pending/rule/V1.S.2: nothing fails under the pending row hmt:drc:rule/V1.S.2: remove the row
           note: the deck ran on 94 of the die's 468 windows; --seed draws others
   PASS  clocks       16 of 16 items passed, 1934 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF FAIL hmt (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna,
   rebuilt, levels, faults

Every group passes but DRC, which fails only on the V1.S.2 row that this checkout still carried and that commit 743eb43 removes. The command was started again from a clean checkout of 743eb43, without the row, on the same final database, and stopped unfinished after 1,790 s to end the session's runs: lock, placement, size, structure, design, grid, equiv, crossings, lvs, parasitics, electrical, slack, corners, coverage, rtl, macros, power, routing, ir and gatesim had passed, and bench, drc, mutants, clocks, exceptions, constrained, sdc, goals and record had not ended. This database therefore has no SIGNOFF PASS of its own.

.. list-table::
   :header-rows: 1

   * - sign-off
     - F14
     - F14 with the ECO of 1222e8e
   * - setup, SS / TT / FF
     - +7.5 / +282.2 / +348.1 ps
     - the same
   * - hold, SS / TT / FF
     - +11.7 / +4.8 / -2.4 ps
     - +16.9 / +11.8 / +0.6 ps, in both modes (FF on the same ``scan_in[14]`` path)
   * - slew at SS
     - none over, worst 313.9 ps
     - the same
   * - clock slew at TT, port-register skew SS / TT / FF
     - 55.8 ps; 46.3 / 36.2 / 34.3 ps
     - 55.8 ps; 46.3 / 36.2 / 34.3 ps
   * - DRC, LVS, routing, power, IR, function groups
     - pass, but DRC fails on its pending row alone
     - the same; power 111.9 mW, IR 0.98% / 0.87%

Its only change from F14's final database is 29 more cells swapped to their RVT twins in place, which draw the same pins and outline. The two timers still differ. The flow reads the ``scan_in[14]`` path at +4.7 ps (F14: +1.8 ps) against sign-off's +0.6 ps, and its worst endpoint, ``u_egress.g_queue[1].g_entry[2].entry_hdr[29]/SI``, at +0.1 ps after its capturing flop went to RVT (+0.9 ps before), where sign-off reads +0.6 ps too. The flow thus reads the RVT flop's hold at SI as slightly longer, where sign-off reads it 3.7 ps shorter (F13 record), so the step swaps capturing flops that the flow does not credit. Hold at FF is met by 0.6 ps, which is thin against the next run's spread.

Own checks
----------

All from ``make signoff``: scan shift simulation on all 16 chains (123 s), the four-state reset check (no control output unknown in 484 core and 53 APB edges, and it fails on a planted unknown), SLVT 0.02% (16 of 91,407 cells), 97.61% of flops behind a gate, utilization 62.44%, idle power 8.82% of full load (3.101 mW idle, 35.143 mW full at TT), all pass. The views build and their check passes at SS and FF. The RC correlation passes on data its table was not fitted to (the table is fitted to F7)::

   paths 2000, mean absolute error 2.18% (bias +1.85%), within 10%: 98.9% of paths, worst 19.1%

The floorplan check fails only the clock layers (733 clock wires on M2, 161.6 um, and 2,122 on M3, 337.4 um, with 1,505 and 214 patches), the insertion check reads 545.0 ps at the latest ``clk`` sink against 300 ps (mean 464.0 ps, earliest 405.8 ps), and the stage margins miss at every stage (placement -15.0 ps, tree -16.1 ps, global route -14.6 ps).

Next
----

- One ``make signoff`` with the ECO of commit 1222e8e. Global route does not repeat, so its hold at FF will not repeat F14's +0.6 ps either.
- Stage margins, insertion and the clock layers stay open with F14's figures.
