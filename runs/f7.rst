=====================================================================
F7, the hold buffer's release places, routed
=====================================================================

F7 ran the sources of commit cb93c02 from a clean clone, 8 threads for every stage up to global route and 14 for the detailed route. Against F6 it carried the hold buffer's two release places (the read no longer waits for the egress grant), the chain trim of the clock balance step from its last buffers, the reports of global route after each repair step, and 20 ps more hold uncertainty at the SRAM clock pins in global route's hold repair.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - runtime
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - area (um2)
   * - synthesis
     - 288 s
     -
     -
     -
     - 22,746 with the macros, 70,047 cells
   * - placement
     - 853 s
     - -5.74
     - -47
     -
     - 24,763, 57%
   * - clock tree, before repair
     - 649 s (tree 53 s)
     - -253.4
     - -133,032
     - -106.9 at SS
     -
   * - clock tree, setup repair at SS alone
     - 860 s (repair 598 s)
     - -47.8
     - -823
     -
     -
   * - clock tree, hold repair at SS and FF
     - 1,255 s (repair 890 s, 4,893 buffers)
     - -44.6
     - -781
     - +9.98
     - 26,643, 61%
   * - global route, before repair
     - 2,436 s for the session (global route 1,111 s)
     - -167.0
     - -13,305
     - -15.7
     -
   * - global route, setup repair at SS alone
     - repair_design 391 s, repair_timing 430 s
     - -78.8 (-62.8 before incremental routing)
     - -3,037
     -
     -
   * - global route, hold repair at SS and FF
     - 2,642 s for the session (repair 1,400 s, 782 buffers)
     - -73.4
     - -3,143
     - +7.6
     - 26,883, 62%
   * - detailed route and fill, 14 threads
     - 6,846 s, peak 38.6 GB
     - -78.1 (OpenRCX extraction)
     - -2,275
     - -12.7
     -
   * - ECO, 151 LVT swaps
     - 428 s for the choice, then the swaps applied in a session of their own
     - -48.7 (same extraction)
     - -720
     - -12.7
     -

Placement and the tree
----------------------

The release places did what they were for. Placement ended at -5.74 ps (F6: -31.2 ps), no hold buffer endpoint is among the worst, and the worst endpoints are the lanes' output queue counters (``queue_count``, ``queue_read``), whose queues even out against each other's counts. Before the tree's repair the worst endpoints were the hold buffer's entry gate enables and the profiler's write-back queue (-253.4 ps). The entry gates' clock arrives 111 ps ahead of the registers that compute their enables, and the enable path runs through placement buffers fanning out to the 48 entries::

   u_holdbuf.hold[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)                          423.8
   place12242/Y (BUFx5_ASAP7_75t_R)                        38   40.3 fF          794.2
   u_holdbuf.g_entry[7].u_entry_gate.u_cell_1/ENA (ICGx5_ASAP7_75t_L)           1637.4
   u_holdbuf.g_entry[7].u_entry_gate.u_cell_1/CLK  (capture)                     1423.9 - 1111.0
   slack (VIOLATED)                                                              -253.4

The tree's setup repair brought these in, and ended at -47.8 ps with 41 failing endpoints (F5: -49.1 ps, F6: -172.6 ps) in 598 s, a third of F5's repair time.

Global route
------------

Global routing needed 27 extra passes to remove overflow (F5: 9) and took 1,111 s. A run of the same route with 10 passes left 47 overflows, 40 of them on M6 in the drain block's central channel and around the directory buffer's read and write data (x 203 to 226 um, y 53 to 72 um), where the 2.16 um gap between the stacked SRAMs moved the directory pairs. The final route had no overflow: 34.07% usage, 1,141 mm.

Setup fell from -44.6 ps after the tree to -167.0 ps on global routes. The setup repair reached -62.8 ps, and legalization left that figure as it was (``timing_steps.rpt``), so the 16 ps lost afterwards came from the incremental routing of the changed nets. On the routes after it, the worst path has a 344 ps slew on a 41 fF net that the repair had not seen::

   _082903_/Y (OA21x2_ASAP7_75t_R)        4   41.4 fF  344.3 ps slew   109.7   1050.4
   _082907_/Y (AO22x1_ASAP7_75t_R)        1    0.8 fF                  261.1   1311.5
   u_egress.g_port[2].hdr_register[19]$_DFF_P_/D                                1494.9
   slack (VIOLATED)                                                             -78.8

The hold session routes the block again from the start, and on that route found 1,069 hold endpoints (the SRAM inputs with their extra 20 ps among them), inserted 782 buffers in 1,400 s and ended at -73.4 ps and hold +7.6 ps. It left 52 pins over the 320 ps slew limit, up to 498 ps on lane 3's pass-buffer headers, because it repairs no slew. The hold session now repairs slews on its own route before the hold buffers (commit 9ec80da, after this run).

Own checks on the global route database
---------------------------------------

On ``hmt_grt.odb``: SLVT 0% of 88,863 cells (LVT 27.4%, RVT 72.6%), 97.61% of flops behind a clock gate (14,679 of 15,038), utilization 61.55% (8.55 points over the start). The insertion check first read 358.6 ps at the latest register and a mean of 293.5 ps, while the stage's own timing put ``u_egress.queue_count[8]`` at 436.2 ps. In a session of the same database, the check's way of reading the constraints gave that pin 284.2 ps, with 3.9 ps at the clock port, and setting the built-tree flag first (``::clock_tree_built``, as every stage after the tree does) gave 439.3 ps, with 32.2 ps at the port. Without the flag the constraints do not time the clock ports as on a built tree. This is why the check read lower than one-corner sessions since F2. The check now sets the flag and reads 348.2 ps earliest, 441.7 ps mean and 499.8 ps latest at SS on placement parasitics, against the plan's 300 ps. Its self-test still fails every bad input.

Detailed route and ECO
----------------------

The router ended with no marker after six passes (36,282, 7,934, 6,856, 365, 19, 0), in 6,846 s at a peak of 38.6 GB, with no antenna violation and 109,394 fillers. The four M4 spacing markers that F5 kept through 64 passes at the stacked SRAM pairs did not appear, so the 2.16 um gap between the stacked SRAMs removed them. Wire length 973 mm (M2 129, M3 257, M4 236, M5 158, M6 149, M7 45 mm), 1,121,138 vias.

On OpenRCX extraction of the route the ECO read -78.1 ps and TNS -2,275 ps, hold -12.7 ps. Its 151 swaps to LVT twins (choice 135 s) took setup to -48.7 ps and TNS to -720 ps on the same extraction, where F5's 295 swaps gained 2 ps. After global route 72.6% of F7's cells are RVT. The worst paths of the route still carried RVT cells that the setup repairs at the tree and at global route had left, and why those repairs did not swap them is not yet found. The worst endpoints after the ECO are the lanes' output queue counters (``queue_read``, ``queue_count``, ``queue_write``), launched from another lane's ``l2_valid``, whose issue and evening-out logic spans the four lanes. Hold in the ECO's own session, in ``func`` with the scan enable free, missed by up to 12.7 ps on a transfer-path scan input and on the event counters of ``u_regs``; no SRAM input is among the misses.

Final database and sign-off
---------------------------

The final stage took 629 s, and ``make final`` with the ECO's two sessions and the GDS 1,796 s. Sign-off on the final database (``signoff run signoff/hmt.toml --only parasitics,slack,electrical -j 8``, 667 s, and ``--only rtl -j 4``, 160 s, from a checkout of cb93c02)::

   PASS  parasitics   3 of 3 items passed
   OPEN  slack        29 of 36 items passed
         fail setup/func/SS: -0.047877 ns, u_ingress.g_lane[3].u_lane.ans_hdr[49]$_DFF_P_/QN to
              u_ingress.g_lane[3].u_lane.queue_read[0]$_SDFFE_PP0P_/D; 45 of 33747 endpoints miss, by 0.6854 ns in all
         fail hold/func/FF: -0.012497 ns, u_xfer.drain_in_credit$_SDFF_PP0_/QN to u_xfer.write_data[233]$_DFF_P_/SI;
              12 of 33720 endpoints miss, by 0.04507 ns in all
   OPEN  electrical   1 of 13 items passed
         fail slew/func/SS: 71 pins over; worst u_ingress.g_lane[3].u_lane.g_pass[1].g_entry[1].entry_hdr[18]$_DFF_P_/D 0.4741 ns
         fail capacitance/func/SS: 1 pins over; worst _081908_/Y 24.08 fF (at most 23.04)
   FAIL  rtl          6 of 7 items passed
         fail pending/*: nothing fails under the pending row hmt:rtl:*: remove the row

.. list-table::
   :header-rows: 1

   * - sign-off item
     - F5 final
     - F7 final
   * - setup at SS
     - -62.7 ps, 207 endpoints, TNS -3.84 ns
     - -47.9 ps, 45 endpoints, TNS -0.69 ns
   * - hold at SS / TT / FF
     - met / met / -4.2 ps (10 endpoints)
     - -10.9 / -9.8 / -12.5 ps (12 endpoints at FF)
   * - slew over 320 ps at SS
     - 44 pins
     - 71 pins (worst 474 ps)
   * - rtl
     - not run
     - every register, macro input and output proven; only the pending row fails

The rtl check passes on a routed database for the first time, so the pending row ``hmt:rtl:*`` is removed. No SRAM input misses hold any more: the extra 20 ps at the SRAM clock pins in the hold repair worked. The hold misses moved to paths that met hold at global route by less than the difference between global-route estimates and extraction, a scan input of the transfer path (``drain_in_credit`` to ``write_data[233]``) and the event counters of the register block. The slews are those that the hold session's own global route left (see above). The clocks, lvs, drc and routing groups and the views were run later (below).

The floorplan check on the final database passes every item except the clock layers: 386 clock wires on M2 (67.3 um) and 1,411 on M3 (180.8 um), with 1,009 and 174 patches, all short pieces at leaf pins. The SRAM keep-outs pass (no cell within 2 um of a macro), so the pending row ``floorplan_keepout`` is removed. The own insertion check on the final database reads the same 499.8 ps latest and 441.7 ps mean at SS on placement parasitics.

Whole sign-off run on the final database
----------------------------------------

A whole run (``signoff run signoff/hmt.toml -j 6``, from the checkout of cb93c02, 4,062 s) then covered the groups that had not run::

   PASS  lvs          7 of 7 items passed, 688 s
   FAIL  routing      6 of 7 items passed, 2708 s
         fail pending/*: nothing fails under the pending row hmt:routing:*: remove the row
   FAIL  drc          3 of 4 items passed, 3862 s
         fail pending/*: nothing fails under the pending row hmt:drc:*: remove the row
         note: the deck ran on 94 of the die's 468 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 4039 s
   OPEN  clocks       11 of 16 items passed, 4059 s
         fail port_skew/func/SS/clk: 0.091515 ns (at most 0.05555), u_xfer.drain_out_data[69]$_DFF_P_/CLK at 0.4728, mean 0.3813; 260 of 1370 port registers over
         fail slew/func/TT: 169.02 ps (at most 60), u_xfer.drain_enable[0]$_SDFF_PP0_/CLK; 86 of 15038 pins over
   FAIL  record       18 of 25 items passed, 0 s
   SIGNOFF FAIL hmt (not signed off): 22 passed; failed: rtl, routing, drc, record; open: slack, clocks, electrical

Routing and DRC pass on F7's final database: no open, no short, and no marker of a judged rule on the 94 windows that the deck ran on. The pending rows ``hmt:routing:*`` and ``hmt:drc:*`` are removed. Port-register skew is 91.5 ps at SS, 80.1 ps at TT and 72.5 ps at FF against 55.6 ps (F4: 105.4, 74.5 and 62.6 ps), and clock slew 169.0 ps at TT on 86 pins against 60 ps (F4: 135.5 ps on 61). The record check compared the run with ``runs/signoff.csv``, which still held F1's figures, and that file now holds F7's. Bench 16 of 16, coverage, mutants (93 the only survivor), gatesim 24 of 24, equiv, structure, crossings, power (109.4 mW), IR drop, grid, macros and placement pass.

Own checks on the final database: the scan shift simulation passes on all 16 chains (15,038 flops, ``make scan-sim``), and the hand-off views built from it (``make views``) pass their own check at both corners (every port on its edge and layer, the six interface arcs within 5 ps of the block). The idle power check on the final netlist (``make own-power``, gate-level activity of the bench's idle window and of its steady workload) reads 2.374 mW idle against 31.816 mW at full load for the standard cells at TT, 7.46% against the specification's 15%.

Clock skew on the worst paths
-----------------------------

Every one of F7's 46 failing setup endpoints after the ECO captures on a register that the tree reaches early (334 to 363 ps at SS, early arrival) and launches from one reached at or after the mean (407 to 497 ps). The worst path launches from lane 3's mesh port register at 496.7 ps, below nine delay buffers that the chain trim had left: the last of them delayed 42.5 ps while its registers stood 41 ps past the target, and the trim cut a buffer only when the excess reached its whole delay. It captures on lane 3's ``queue_read[0]`` at 348.6 ps, where placement estimates had put it at 374 ps. The trim now cuts a buffer once the excess reaches half its delay (commit 3e73f32). The RC table was fitted again to F7's extraction (``RC and correlation`` record).

Next
----

- The lanes' output queue counters: the issue and evening-out logic spans the four lanes in one cycle (from one lane's pipeline valid to another lane's queue read). The skew above is the larger part of these paths' miss, so the clock is mended first.
- The setup repair at global route works on the worst fifth of its failing endpoints and left RVT cells on paths that failed only after extraction. Global route now swaps cells to their LVT twins on every endpoint within 10 ps of failing (commit 8b79d99).
- Repair slews on the hold session's own global route (commit 9ec80da) and look at the directory data wires through the drain block's channel, which cost global routing 27 extra passes.
- Hold at FF on the transfer path's scan inputs and the event counters, 12.5 ps short after extraction: the hold repair at global route now keeps a 20 ps margin (commit 8b79d99).
