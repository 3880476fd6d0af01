==============================================================
F13, the whole make signoff from a clean checkout
==============================================================

F13 is ``make signoff`` on a clean checkout of commit 1fbbd8d, with an empty build folder, started at 22:32 and run to its end: synthesis to GDS at 8 threads (the route at 14), then the sign-off command at 8 jobs, the hand-off views and the project's own checks in three lanes. Against F12's commit 751c322, commit 1fbbd8d changes only the ECO (its hold step), so the run also shows how far a run repeats.

Timing
------

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis, floorplan, power grid, placement
     - 241, 29, 123 and 487 s
   * - clock tree (tree, setup, hold sessions)
     - 1,030, 543 and 700 s
   * - global route (setup and hold sessions)
     - 813 and 1,311 s
   * - detailed route, 14 threads
     - 5,262 s, peak 39.2 GB, no marker after 8 passes
   * - ECO and final database
     - 334 and 396 s
   * - ``make final`` in all
     - 11,870 s
   * - sign-off command, 8 jobs
     - 2,988 s, all groups
   * - own checks and views beside it
     - idle power 1,267 s, views 512 s, view check 437 s, RC correlation 2,055 s

The whole run took 15,192 s (4 h 13 min); the lanes after the layout ended with the RC correlation, 3,322 s after ``make final``. Its closing count::

   signoff: 10 passed, 4 failed

The four are the sign-off command, the floorplan check, the insertion check and the stage margins.

How far the run repeats F12
---------------------------

Synthesis gave F12's netlist (only the source paths in its attributes differ), and placement and the three clock tree sessions wrote reports identical to F12's. Global route did not repeat: its overflow passes stopped after 6 extra iterations here and after 8 in F12, from the same tree database and at the same thread count::

   F12  [INFO GRT-0102] Start extra iteration 8/100 ... Total 5292892 1646716 31.11% ... 1133951 um
   F13  [INFO GRT-0102] Start extra iteration 6/100 ... Total 5292892 1645681 31.09% ... 1133232 um

Everything after it therefore differs. The global route stage ended at -12.4 ps of setup, TNS -24 ps, hold +14.6 ps (F12: -17.0 ps, -28 ps, +14.9 ps), with three output port buffers over the slew limit on its estimates (F12: 35 pins, ``output1414/A`` the worst at 539.6 ps). Detailed routing took 8 passes to no marker (35,862, 8,019, 6,892, 379, 28, 6, 1, 0).

ECO
---

The ECO's extraction read -30.1 ps of setup at SS, TNS -584 ps, and hold -10.2 ps. 73 LVT swaps took setup to -12.3 ps and five SLVT swaps to +5.7 ps. Three RVT drivers of nets over the slew limit went to LVT, after which no pin was over. The hold step swapped the LVT scan input buffer of ``scan_in[0]`` to RVT and found no other cell to swap on that path, which the flow's extraction left at -6.3 ps (the capturing flop's RVT twin came into the ECO after this run's commit). 82 swaps in all, 5 of them SLVT.

.. image:: f13_final.png

Sign-off
--------

The sign-off command ran on the final database in the first of ``make signoff``'s three lanes after the layout (``signoff run signoff/hmt.toml -j 8``)::

   FAIL  electrical   13 of 14 items passed, 1319 s
           fail pending/*: nothing fails under the pending row hmt:electrical:*: remove the row
   FAIL  slack        36 of 37 items passed, 1330 s
           fail pending/*: nothing fails under the pending row hmt:slack:*: remove the row
   FAIL  drc          3 of 4 items passed, 2043 s
           fail rule/V1.S.2: 2 of 'Min. corner-to-corner spacing between two V1 instances—both with a
           5 nm M2 end-cap : 23nm' at (137.54, 161.83) in hmt, (7.40, 93.05) in hmt; stock blocks have none
   PASS  clocks       16 of 16 items passed, 2972 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF FAIL hmt (not signed off): 26 passed; failed: drc, slack, electrical; not applicable:
   frozen, antenna, rebuilt, levels, faults

The record check passed against F12's figures in ``runs/signoff.csv``, so the file is unchanged.

.. list-table::
   :header-rows: 1

   * - sign-off, final database
     - F12 (groups)
     - F13 (make signoff)
   * - setup, SS / TT / FF, func
     - +6.7 ps at SS
     - +7.8 / +267.8 / +345.5 ps, met in shift too
   * - hold, SS / TT / FF
     - +4.9 / +0.2 / -4.3 ps
     - +17.2 / +8.8 / +1.1 ps, in both modes (FF on ``scan_in[0]`` to ``u_egress.g_queue[1].g_entry[4].entry_hdr[34]/SI``)
   * - slew at SS
     - 2 pins over 320 ps
     - none over, worst 318.2 ps (output port buffer ``output1494``)
   * - clock slew at TT, port-register skew
     - 51.0 ps; 51.0 / 33.6 / 26.6 ps
     - 51.3 ps; 55.2 / 35.4 / 28.9 ps, none of 1,370 port registers over the 55.6 ps bar
   * - DRC
     - not run
     - 2 markers of V1.S.2 on 94 of 468 windows (below)
   * - routing, LVS, bench, coverage, mutants, gatesim, equiv, rtl, crossings, IR
     - routing and LVS pass, the rest not run
     - pass (mutant 93 the only survivor)
   * - power at TT, workload
     - 111.9 mW
     - 111.9 mW (84.2 mW in the SRAMs, an estimate); IR drop 0.87% on VDD, 0.94% on VSS

Setup, hold and slew pass in sign-off for the first time on one run. The slack and electrical groups fail only because their pending rows now cover nothing, so both rows are removed.

The DRC miss is two V1 cuts that the router dropped 10 nm across and 18 nm up from the corner of a V1 that the clock gate cell draws itself, both with an M2 end cap, against the deck's 23 nm corner-to-corner rule (V1.S.2)::

   fail rule/V1.S.2: 2 of 'Min. corner-to-corner spacing between two V1 instances—both with a
   5 nm M2 end-cap : 23nm' at (137.54, 161.83) in hmt, (7.40, 93.05) in hmt; stock blocks have none

At both places the cell is an ICGx8DC leaf gate, whose CLK and GCLK pins are drawn in the LEF with M2 bars and V1 cuts of their own, and the router's cut is the M1-to-M2 access via of a leaf clock net (``clknet_leaf_75_g_root_gate[4]...`` at (137.529, 161.811) and ``clknet_leaf_12_g_root_gate[4]...`` at (7.389, 93.069)). The router keeps the LEF's cut spacing, which this corner rule tightens, so the markers follow from where pin access puts a via beside a clock gate. Every ICG cell of the kit draws such cuts, and F11's final database, with 1,678 of these gates, had no V1.S.2 marker on the same 94 windows. The deck ran on 94 of the 468 windows, so more lie in the others: a separation check of the router's V1 cuts against the V1 cuts inside the cells over the whole GDS (KLayout, 23 nm euclidean, without the deck's end-cap condition, so an upper bound) finds 67 pairs, spread over the die.

Own checks on the same run, all from ``make signoff``: scan shift simulation on all 16 chains (143 s), the four-state reset check (no control output unknown in 484 core and 53 APB edges, and it fails on a planted unknown), SLVT 0.01% (5 of 90,867 cells), 97.61% of flops behind a gate, utilization 62.32%, idle power 9.18% of full load (3.218 mW idle, 35.055 mW full at TT), all pass; the views build and their check passes at SS and FF, every arc within 1.8 ps. The floorplan check fails only the clock layers (737 clock wires on M2, 152.1 um, and 2,132 on M3, 295.5 um, with 1,512 and 216 patches), the insertion check reads 499.2 ps at the latest ``clk`` sink against 300 ps, and the stage margins miss at every stage (placement -21.9 ps, tree -26.1 ps, global route -12.4 ps). The RC correlation passes on data its table was not fitted to (the table is fitted to F7): on the 2,000 worst setup paths of F13's global route against its extraction, mean absolute error 2.61% (bias +2.11%), every path within 10%, worst 7.7% (F11: 2.17%, 99.4%, 10.5%)::

   paths 2000, mean absolute error 2.61% (bias +2.11%), within 10%: 100.0% of paths, worst 7.7%

Changes after F13
-----------------

Both came from F12's misses and were tried on F12's databases during this run; neither is in a routed run yet.

- ECO hold step (commit 4853e72). When no cell of a failing hold path is left to swap, the capturing scan flop goes to its RVT twin, whose hold time at SI is 3.7 ps shorter at FF, if every pin of it keeps 20 ps of setup slack. In sign-off's timer on F12's final database and extraction, F12's miss read -4.3 ps, -0.6 ps with the scan input buffer swapped and +3.0 ps with the flop swapped too, with the flop's setup slack at 795 ps. The swap list now writes each line as a Tcl list, since the flop's escaped name did not read back. The same ECO session on F12's route printed -1,061 ps for the worst setup slack after its hold step, while its own path report and the second session's timing on the routed database read +5.0 ps; that figure is an artefact of the session's incremental global route and was not traced further.
- Global route's last slew and hold repair (``flow/grt_hold.tcl``). F12's global route stage ended with 35 pins over the slew limit on its own estimates, ``output1414/A`` the worst at 539.6 ps, which sign-off read at 395.0 ps; they were left by the setup and hold repairs, legalization and rerouting that follow the stage's last slew repair, and nothing after the stage adds a buffer. The stage now repairs slews and hold again on the final route, in up to three rounds, until no pin is over and hold meets 10 ps. Three trials of the hold session on F12's setup database, at 2 threads:

.. list-table::
   :header-rows: 1

   * - hold session from F12's setup database
     - pins over the slew limit
     - setup
     - hold
     - time
   * - F12 itself (no last repair)
     - 35
     - -17.0 ps
     - +14.9 ps
     - 1,447 s (8 threads)
   * - slew rounds alone
     - 29, 14, then 0
     - -22.5 ps
     - +2.8 ps
     - 1,688 s
   * - slew and hold repair in each round, two rounds
     - 29, 12, then 0
     - -17.0 ps
     - +6.0 ps
     - 1,924 s
   * - rounds until no slew miss and hold at 10 ps (committed)
     - 29, 12, 0, then 0
     - -17.0 ps
     - +15.0 ps
     - 2,041 s

Each round's legalization moved cells up to 13.8 um and its rerouting took hold down from the repair's 15 ps, which is why the committed loop also tests hold.

Other ECO repairs were tried on F12's route and left out:

- A resize of the slew driver by ``repair_design`` with the two nets routed again: with the guides of every other net cleared, the detailed router still worked over the whole block, 29 minutes and 35.9 GB for its first pass at 6 threads, and reported 200 markers (M2 and M1 spacing, shorts on M5) on wires it had not been given, so it was stopped in its second pass. Without clearing the guides it routed every net again, as in F5.
- A wider twin that draws the same pins in place (INVx2 over INVx1, one site wider, identical A and Y shapes): the driver ``_112828_`` had a cell abutting it on the side that the wider cell grows to, so nothing could be swapped.

Next
----

- The V1.S.2 markers: keep the router's access vias 23 nm from the cells' own V1 cuts at the corners, for example by V1 obstructions around those cuts in the run-time LEF copy, which only tightens the kit, checked first by pin access alone and by the separation check above on a routed block.
- One ``make signoff`` with the ECO hold step and the global route repair loop above, whose record check compares against F13's figures.
