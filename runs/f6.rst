====================================================================
F6, the hold buffer's free-entry change, stopped after the clock tree
====================================================================

F6 ran commit 7df793f from a clean clone with ``make grt``, 8 threads. Against F5 it carried the hold buffer's free-entry change (released entries return to the ring a cycle later, picks are selected from eight registered ring places, releases wait in a two-place queue), 2.16 um between the stacked drain and directory SRAMs, early-leaf delay buffers sized to land nearest the mean, and the tree's setup repair aimed at 0 ps again. It was stopped in global route's setup repair, because the tree had come out much worse than F5's and a route of it could not approach closure.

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
     - 316 s
     -
     -
     -
     - 22,785 with the macros, 70,836 cells
   * - placement
     - 958 s
     - -31.2
     - -1,017
     -
     - 24,812, 57%
   * - clock tree, before repair
     - 528 s (tree 71 s)
     - -229.1
     - -137,534
     - -189.2 at SS
     -
   * - clock tree, setup repair at SS alone
     - 1,015 s (repair 766 s)
     - -172.6
     - -64,944
     -
     -
   * - clock tree, hold repair at SS and FF
     - 996 s (repair 632 s)
     - -166.7
     - -59,996
     - +8.3
     - 26,961, 62%

The floorplan put the directory buffer at y 30.1 um and left a drain-out band of 34.9 um::

   die 258.12 x 172.80 um, drain-out band 34.9 um, directory buffer at y 30.1

The free-entry change did what it was for: no ``pick_free`` register is among the worst endpoints at placement or after the tree. The worst placement paths now end at the hold buffer's release register (``u_holdbuf.rel_hdr``), whose load follows the output queues' credits through the egress grant (-31.2 ps).

The clock tree
--------------

After the tree's repair the worst endpoints were the same release registers at -172.6 ps. The launching register (``u_egress.g_port[2].home_credits[1]``) is clocked 537.4 ps after the edge, through twelve of the tree builder's delay buffers ahead of the ungated register tree and a leaf buffer on an 85 fF branch net (157.5 ps with its wire), while the capturing register is at 424.7 ps below its root gate::

   delaybuf_182_clk/Y (BUFx16f_ASAP7_75t_L)                       285.9
   clkbuf_1_1_0_clk_regs/Y (BUFx12f_ASAP7_75t_L)    16   84.6 fF   378.4
   clkbuf_leaf_15_clk_regs/Y (BUFx8_ASAP7_75t_L)    19   19.0 fF   536.0
   u_egress.g_port[2].home_credits[1]$_SDFF_PP0_/CLK               537.4
   ...
   slack (VIOLATED)                                               -172.6

Late arrivals at SS over every register of ``clk``, in one session with the slow corner and placement parasitics:

.. list-table::
   :header-rows: 1

   * - tree
     - earliest (ps)
     - mean (ps)
     - 90th percentile (ps)
     - latest (ps)
     - registers after 520 ps
   * - F5
     - 368.2
     - 449.0
     - 466.5
     - 510.5
     - 0
   * - F6
     - 389.1
     - 465.5
     - 485.2
     - 598.6
     - 460
   * - F6 placement, trim of commit ccc9c8b
     - 348.1
     - 441.1
     - 467.9
     - 506.2
     - 0

The latest leaves of F6 were the leaf gates of the port registers (lane 2 and 3 port gates, output port 2 and 3 header gates) and the sequencer's answer gate, 80 to 140 ps after the mean. They hang below chains of delay buffers that branch. The trim of the clock balance step only took whole chains, from a buffer whose input is not another delay buffer down to the first branch, and judged them by the mean of every register below, so these tails were never reached. The trim now works from the last delay buffer of each branch upward, and takes a buffer out while the latest twentieth of its registers stays at or after the gated mean. On F6's placement, at the same 8 threads, it took out 54 buffers in five passes, and the early-leaf step then added 139. Setup before repair went from -229.1 to -205.6 ps and TNS from -137.5 to -106.3 ns. That is still worse than F5's -156.3 ps, and the release register paths remain. The tree's setup repair on the trial (619 s) ended at -153.6 ps and TNS -64.8 ns, against F6's -172.6 ps and -64.9 ns. The hold repair was not run on the trial.

What was not done
-----------------

F6 has no global route figures, no route and no sign-off. The tree trial with the new trim ran only the tree stage and the setup repair on F6's placement (build folder of its own). The early-leaf step's size choice kept every buffer it tried on both trees, so it never found a leaf for which no size helped.

Next
----

- The hold buffer's release register still loads on a grant from egress that follows the output queues' credits in the same cycle. Registering that grant, or loading the release register one cycle ahead from a two-place buffer, is the next RTL change, with F6's report as its reason.
- Judge the new trim with a full tree and global route at 8 threads before the next route.
