===============================
F9, the clock tree within slew
===============================

F9 is commit 166e456 on F8's placement (same commit for every input of placement), built from the clock tree on with ``make grt`` at 8 threads beside F8's global route. Its clock balance step upsizes tree buffers whose loads see more than 75 ps of slew at SS and sizes each early-leaf delay buffer within that limit (F8 record, Clock slew on the kept tree).

Clock tree
----------

The balance step made 29 upsizing steps on tree buffers and put 401 delay buffers on early leaves in five rounds, 20 of them over the slew limit at the least slew that any size gave. The same read of every register, clock gate and SRAM clock pin at SS on placement parasitics as in F8:

.. list-table::
   :header-rows: 1

   * - clock pins over the slew, SS, placement parasitics
     - F8 kept tree
     - F9 tree
   * - over 60 ps
     - 459 of 16,748
     - 312 of 16,748
   * - over 80 ps
     - 211
     - 48
   * - worst
     - 249.4 ps (a BUFx4 delay buffer on two SRAMs and four gates)
     - 242.3 ps (``u_xfer.drain_in_credit`` on the trunk net of a root-gated tree)

The remaining worst pins hang on the long trunk nets of the root-gated trees (``clkbuf_1_1_0_clk_regs``, which the upsizing left at BUFx12f for a reason not yet found) or below delay buffers that no size brings within the limit (``clock_delay_1_28``, BUFx12f, 23 registers at 97 ps). Before repair the tree read -280.1 ps, TNS -91.0 ns, hold -80.4 ps (F8's kept tree: -277.6 ps, -90.1 ns, -80.6 ps).

The setup repair (661 s) ended at -25.0 ps, TNS -120 ps after legalization, and the hold repair inserted 9,665 buffers in 615 s to hold +10.5 ps, leaving setup at -23.8 ps and TNS -105 ps (F8's kept tree: -17.7 ps, -53 ps, hold +5.9 ps with 11,023 buffers; F7: -44.6 ps, -781 ps). The stage took 3,319 s in its three sessions (tree 1,451 s, setup 868 s, hold 1,001 s), beside F8's global route.

The own insertion check on the tree database reads 314.4 ps earliest, 439.6 ps mean and 502.0 ps latest on ``clk`` at SS (F7's global route database: 348.2, 441.7 and 499.8 ps), so the delays on early leaves did not narrow the spread at its ends. The early-leaf step evens out each leaf's mean, not its earliest register, and which registers lie at either end was not read.

Global route
------------

Global routing needed 14 extra passes, 8 min 46 s, and ended with no overflow at 33.87%. Setup read -155.5 ps before repair (F8: -213.5 ps), 652 endpoints failing after the electrical repair (311 s). The setup repair took 1,176 s to -22.9 ps, and the LVT swap pass on every endpoint within 10 ps of failing took 60 s to -17.7 ps, on the lanes' output queue and credit registers (``u_ingress.g_lane[3].u_lane.credit_owed``). Legalization kept -17.7 ps (``timing_steps.rpt``). The incremental routing of the changed nets then took the stage to -277.4 ps, TNS -38.3 ns, as in F8::

   place8479/Y (BUFx6f_ASAP7_75t_L)    1   45.0 fF   31.6   32.2   1562.0
   u_egress.g_port[0].hdr_register[58]$_DFF_P_/D     404.1  135.0   1696.9
   slack (VIOLATED)                                                -277.4

A buffer that the repair placed to drive one register came back with 45 fF of wire. The setup session's database (``hmt_grt_setup.odb``, 3,228 s) is kept. The hold session of 166e456, which routes the placement again, was running when F9 was stopped for landing and is lost.

.. list-table::
   :header-rows: 1

   * - global route, setup session, SS
     - F7
     - F8
     - F9
   * - extra passes against overflow
     - 27
     - 16
     - 14
   * - before repair
     - -167.0 ps
     - -213.5 ps
     - -155.5 ps
   * - after setup repair and LVT swaps, legalized
     - -62.8 ps
     - -89.4 ps
     - -17.7 ps
   * - after incremental routing
     - -78.8 ps
     - -190.7 ps
     - -277.4 ps

Detours on a fresh route
------------------------

A fresh global route of the setup session's database, with the same settings, read -256.6 ps, TNS -61.2 ns, hold -67.8 ps, while placement parasitics read -12.1 ps on the same netlist. So the loss is not the incremental router's own: any route of the repaired netlist detoured. The guides of the worst nets show where::

   u_egress.g_port[0].grant_hdr[71]   driver (106, 156), load (37, 157)   52.0 fF of wire
     M5 down from y 157 to 129, M7 down to 89, M4 and M3 east at y 70 to 80,
     M5 and M7 back up from y 81 to 157 at x 94 to 105
   _017797_                            driver (116, 116), loads (73, 116)  29.1 fF of wire
     down to y 64 and back

Both run east and west under the north edge, where the header wires between the four lanes and the four egress ports cross. Summed over the width of the die, horizontal guides in the bands from y 140 to 170 use 58 to 60% of M4's derated capacity, against 5 to 46% in every band below y 140, and the detours show that the router found no room there. The router had derated M4 to M7 by 20%, while M7 carried 9.6% of its capacity. A route that gives critical nets preference (``-critical_nets_percentage 10``) changed nothing (-256.6 ps, 30 extra passes, 27 min). Fresh routes of the same database with less derating on the upper layers, at 3 threads:

.. list-table::
   :header-rows: 1

   * - derating, M2 / M3 / M4 / M5 to M7
     - extra passes
     - wire
     - setup, SS
     - TNS
     - hold
     - ``grant_hdr[71]`` wire
   * - 0.5 / 0.35 / 0.2 / 0.2 (F9)
     - 14
     - 1,135.8 mm
     - -256.6 ps
     - -61.2 ns
     - -67.8 ps
     - 52.0 fF
   * - 0.5 / 0.35 / 0.2 / 0.05 (kept)
     - 6
     - 1,117.8 mm
     - -29.7 ps
     - -0.28 ns
     - -26.0 ps
     - 14.7 fF
   * - 0.5 / 0.35 / 0.05 / 0.05
     - 4
     - 1,111.7 mm
     - -30.8 ps
     - -0.36 ns
     - -14.2 ps
     - 14.0 fF

M4 keeps its derating, since the SRAM pins are on M4. Global route now keeps 95% of M5 to M7 in both sessions (803504a). The hold figures here are before any hold repair.

Hold session
------------

The hold session of 803504a ran its repairs with incremental routing. A stack sample after 21 minutes showed the hold repair inside ``RepairHold::makeHoldDelay``, where each inserted buffer updates parasitics through ``GlobalRouter::updateDirtyRoutes`` and a full ``FastRouteCore::run``, so each hold buffer cost a routing pass. It was stopped. The hold session now repairs without incremental routing and routes the block again from scratch afterwards (dd5cc88). F9 ran that session (``make grt`` with the hold session's script of dd5cc88) on the setup session's database, so the setup session's own routes and repair were those of 166e456, with the upper layers derated by 20%.

The first hold session of this record (b3fafd2: hold margin 15 ps instead of 20 ps, and a fresh global route after the repairs) was stopped when the detours above were found, before its repair had ended.

.. list-table::
   :header-rows: 1

   * - hold session of 1e7599a, F9
     - setup, SS
     - hold, SS and FF
     - hold endpoints under 15 ps
   * - fresh route
     - -29.7 ps
     - -26.1 ps
     - 1,939
   * - slews repaired (52 s), placement parasitics
     - -12.1 ps
     - -15.9 ps
     - 1,204
   * - hold repaired (44 s, 1,303 buffers), placement parasitics
     - -12.1 ps
     - +15.0 ps
     - 
   * - final fresh route
     - -31.9 ps, TNS -240 ps
     - -22.7 ps
     - 

The session took 767 s. On the final route the worst setup endpoints are the lanes' output queue registers (``u_ingress.g_lane[3].u_lane.queue_read[1]``, -31.9 ps) and the crossbar's bank request gate enables (-13.4 ps). Hold misses by up to 22.7 ps on scan inputs of the lanes' pass buffers and the sequencer (``entry_hdr[81]/SI``, ``command_page[0]/SI``), which met the margin on placement parasitics: the hold repair on placement parasitics leaves what the routed clock and data nets take off. F9 was not routed, since F10 (next record) reached global route at the same time with the tree's slew fixed, and one route fits the machine's memory at a time.

Next
----

- The hold repair runs on placement parasitics and misses by up to 22.7 ps on the final route. A trial on F9's global route database (3 threads, not kept) routed it again, found 536 endpoints under 10 ps (64 under 0 ps), and a hold repair on those global-route parasitics with incremental routing inserted 457 buffers in 322 s: hold -23.0 to +5.5 ps, setup -32.1 ps before and after, TNS -253 ps. The hold session now ends with that pass. It was added after F10's commit and has not run in a whole session yet.
- The trunk nets of the root-gated trees (``clkbuf_1_1_0_clk_regs``, about 245 um across) carry registers at up to 242 ps of clock slew, and upsizing cannot mend a wire-bound net. Commit 9fdcd0f buffers tree wires over 80 um (run F10).
