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
