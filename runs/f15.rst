====================================================================
F15, the RTL change of B6 laid out, and the ECO's slew guard
====================================================================

F15 is the layout of the RTL change of run B6 (commit 0626a2e): ``make final`` on a clean checkout of that commit with an empty build folder, started at 20:23 and ended at 22:18 (1 h 55 min), synthesis to GDS at 8 threads and the route at 14. Against F14 it changes only the RTL of the move slot and the egress ports, so synthesis, placement and every later stage differ from F14's. ``make signoff`` then ran in the same checkout, pulled forward to commit bab07a3, whose flow inputs read the same as 0626a2e's (only documents and the testbench had changed), so ``make final`` rebuilt nothing and the run was the sign-off command, the views and the own checks.

Timing
------

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis, floorplan, power grid, placement
     - 129, 15, 60 and 297 s
   * - clock tree (tree, setup, hold sessions)
     - 551, 349 and 371 s
   * - global route (setup and hold sessions)
     - 510 and 884 s
   * - detailed route, 14 threads
     - 2,865 s, peak 38.7 GB, no marker after 8 passes
   * - ECO and final database
     - 163 and 219 s
   * - sign-off command, 8 jobs
     - 1,553 s, all groups
   * - own checks and views beside it
     - idle power 710 s, views 263 s, view check 248 s

The stage times are about half of F14's on this machine.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - F14
     - F15
   * - synthesis
     - 70,113 cells
     - 69,958 cells
   * - placement, setup at SS
     - -15.0 ps, TNS -130 ps
     - -7.6 ps, TNS -40 ps
   * - clock tree after repair
     - -16.1 ps, TNS -278 ps, hold +4.1 ps
     - -36.2 ps, TNS -348 ps, hold +5.2 ps; balance 556 delay buffers in nine rounds, none over the slew limit
   * - global route
     - -14.6 ps, TNS -77 ps, hold +12.3 ps, 9 extra passes
     - setup session -44.4 ps; end -48.0 ps, TNS -917 ps, hold +12.4 ps, 7 extra passes, no overflow
   * - detailed route
     - 10 passes to no marker
     - 8 passes to no marker (35,792 after the first)
   * - ECO, flow extraction
     - -46.1 ps before, 134 LVT and 14 SLVT swaps to +5.3 ps
     - -32.1 ps before, 77 LVT and 29 SLVT swaps to +5.2 ps; hold -2.2 ps before, 28 RVT swaps, -3.4 ps after

The worst setup endpoint after the tree and after global route is lane 3's ``credit_owed`` count, reached from lane 1's output queue read pointer through the cross-lane issue logic: 23 LVT cells and 64 ps of adverse skew (launch 479.1 ps, capture 415.5 ps at SS). The egress ports' new arbitration is not among the worst paths at any stage.

.. image:: f15_final.png

Sign-off of F15
---------------

The sign-off command on F15's final database (``signoff run signoff/hmt.toml -j 8``, 1,553 s)::

   FAIL  electrical   11 of 13 items passed, 481 s
           fail slew/func/SS: 3 pins over; worst _093772_/A 0.3396 ns (at most 0.32),
           u_xfer.drain_out_data[47]$_DFF_P_/SI 0.3369 ns (at most 0.32)
           fail slew/shift/SS: 3 pins over; (the same pins)
   PASS  slack        36 of 36 items passed, 487 s
           note: paths that touch fakeram7_128x64, fakeram7_64x256, fakeram_256x64 are estimates:
           the timing views are typical only
   PASS  drc          3 of 3 items passed, 1258 s
   PASS  mutants      2 of 2 items passed, 1338 s
   PASS  clocks       16 of 16 items passed, 1552 s
   SIGNOFF FAIL hmt (not signed off): 28 passed; failed: electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults

The three pins are one net: the output of ``u_xfer.drain_out_data[4]``, which runs to the far scan input of ``drain_out_data[47]`` and to the output buffer of ``drain_out_data[4]``. The ECO's hold step had made that register the capturing flop of a hold path and swapped it to its RVT twin, which drives the net more slowly. In the flow's extraction the swap gained 1.8 ps of hold (+6.3 to +8.1 ps) and put the net 17 ps over the 320 ps slew limit, and the LVT register leaves no pin over.

Fix: the hold step reads the slew violators before each swap and undoes a swap, keeping the cell, when a net of the cell is newly over the limit (commit 633dfe1). Tried first in memory on F15's final database: the LVT register leaves no violator, and the RVT twin is reported as a new one.

ECO with the slew guard
-----------------------

The ECO ran again on a copy of F15's build folder, from a clean checkout of commit 633dfe1, where ``make final`` rebuilt only the ECO and the final database. The hold step kept ``u_xfer.drain_out_data[4]`` LVT and made 27 RVT swaps, and the flow read no pin over the slew limit, setup +5.2 ps and hold -3.4 ps (on ``mesh_in0_vc[0]`` to lane 0's ``port_class[0]``, an input path whose cells and capturing flop are RVT already, which sign-off read at +0.9 ps on F15).

``make signoff`` in that checkout rebuilt nothing of the flow and ran the sign-off command, the views and the own checks (the command 1,530 s at 8 jobs)::

   PASS  electrical   13 of 13 items passed, 473 s
   PASS  slack        36 of 36 items passed, 478 s
           note: paths that touch fakeram7_128x64, fakeram7_64x256, fakeram_256x64 are estimates:
           the timing views are typical only
   PASS  drc          3 of 3 items passed
           note: the deck ran on 94 of the die's 468 windows; --seed draws others
           note: 77424 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1509 s
   PASS  clocks       16 of 16 items passed, 1519 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS hmt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: 11 passed, 3 failed

.. list-table::
   :header-rows: 1

   * - sign-off, final database
     - F14 with the ECO of 1222e8e
     - F15
     - F15 with the ECO of 633dfe1
   * - setup, SS / TT / FF, func
     - +7.5 / +282.2 / +348.1 ps
     - +6.6 / +269.8 / +349.4 ps, met in shift too
     - the same
   * - hold, SS / TT / FF
     - +16.9 / +11.8 / +0.6 ps
     - +26.7 / +16.6 / +0.9 ps in both modes (FF on ``mesh_in0_vc[0]`` to lane 0's ``port_class[0]``)
     - the same
   * - slew at SS
     - none over, worst 313.9 ps
     - 3 pins over on one net, worst 339.6 ps (``_093772_/A``)
     - none over, worst 313.5 ps (``_093756_/A``)
   * - clock slew at TT, port-register skew SS / TT / FF
     - 55.8 ps; 46.3 / 36.2 / 34.3 ps
     - 51.1 ps; 40.2 / 32.1 / 32.4 ps, none of 1,369 port registers over the 55.6 ps bar
     - the same
   * - DRC, LVS, routing, bench, coverage, mutants, gatesim, equiv, rtl, crossings
     - pass
     - pass
     - pass (mutant 93 the only survivor, one branch uncovered as in B6)
   * - power at TT, workload; IR drop VDD / VSS
     - 111.9 mW; 0.98% / 0.87%
     - 112.1 mW (84.2 mW in the SRAMs, an estimate); 0.99% / 1.01%
     - the same

A release run of the command on the same database, from a clean checkout of 9d28132 (``signoff run signoff/hmt.toml --release -j 8``, 1,836 s), ran every group and passed its release bars::

   SIGNOFF PASS hmt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The command's release does not read the project's own pending rows (keys without a colon), so the three own misses stay open beside it.

Setup and hold on paths that start or end at an SRAM macro are estimates, since the SRAMs have a typical view only, read at SS and FF with a 10% derate.

Own checks
----------

All from ``make signoff`` on the final database with the ECO of 633dfe1: scan shift simulation on all 16 chains, the four-state reset check (no control output unknown in 484 core and 53 APB edges, and it fails on a planted unknown), SLVT 0.03% (29 of 91,123 cells), 97.59% of flops behind a gate, utilization 62.48%, idle power 8.74% of full load (3.092 mW idle, 35.365 mW full at TT), all pass. The views build (327 s at 3 threads) and their check passes at SS and FF, every arc within 0.47 ps. The RC correlation passes on data its table was not fitted to (the table is fitted to F7)::

   paths 2000, mean absolute error 2.07% (bias +1.34%), within 10%: 100.0% of paths, worst 8.8%

The floorplan check fails only the clock layers (854 clock wires on M2, 210.0 um, and 2,293 on M3, 322.8 um, with 1,612 and 233 patches), the insertion check reads 526.4 ps at the latest ``clk`` sink against 300 ps (mean 474.9 ps, earliest 397.4 ps), and the stage margins miss at every stage (placement -7.6 ps, tree -36.2 ps, global route -48.0 ps). The own checks on F15 before the slew guard gave the same figures.

Not checked
-----------

- This sign-off is not of a ``make signoff`` from an empty build folder: the layout is ``make final`` at 0626a2e, and the ECO and the final database were rebuilt at 633dfe1 on a copy of its build folder. The other stages' inputs read the same at both commits.
- The KLayout separation check for V1 cuts (F14 record) was not run on F15's GDS.
- Hold at FF is met by 0.9 ps on an input path whose cells and register are RVT already.

Next
----

- One ``make signoff`` from an empty build folder at 633dfe1: run F16.
- Stage margins, insertion and the clock layers stay open with F15's figures.
