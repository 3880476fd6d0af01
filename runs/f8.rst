=====================================================
F8, the clock balance and the RC table from F7's data
=====================================================

F8 is a clean clone of commit 8b79d99 through placement, and of cdcea85 from the clock tree on, built stage by stage with ``make`` at 8 threads. The RTL is F7's. What changed against F7, each with F7's report as its reason (F7 record, Clock skew on the worst paths):

- The RC table is fitted to F7's extraction (RC and correlation record), so F8 is the first run whose correlation is judged on data that the table was not fitted to.
- The clock balance step cuts a delay buffer once its registers' excess over the target reaches half the buffer's delay, not the whole of it. F7's mesh port registers sat 60 ps after the lane registers that they feed, below a buffer that the old rule kept.
- Leaf nets that carry one of the tree builder's dummy loads or an SRAM clock pin count as leaves, so early registers below them get delay buffers; the early-leaf step runs five rounds instead of three.
- Global route swaps cells to their LVT twins on every endpoint within 10 ps of failing, after its setup repair, and its hold repair keeps 20 ps of margin instead of 10 ps. The hold session also repairs slews on its own route first (commit 9ec80da, after F7).

Placement
---------

Placement took 751 s and ended at -21.9 ps, TNS -131 ps (F7: -5.7 ps, -47 ps), with the profiler's bypass fields and the mesh output headers worst. The new table changes each layer's resistance by less than 1% and its capacitance by up to 9% (M2 8% lower, M5 9% higher). It feeds the timing-driven placement, so the placement differs from F7's; which part of the 16 ps comes from the table's figures and which from the different placement was not separated.

Clock tree: three trees on one placement
----------------------------------------

The first tree (commit 3e73f32, the trim rule alone) read -283.1 ps before repair, TNS -123.5 ns, and its setup repair took 1,524 s to reach -111.1 ps (F7: 598 s to -47.2 ps). Of the 300 worst endpoints before repair, 191 were mesh output header registers (``u_egress.g_port[*].hdr_register``) launched by the hold buffer's ``out_read``. Their clock took 280 ps against a mean of 428 ps::

   clkbuf_leaf_10_clk/Y (BUFx8_ASAP7_75t_L)                    123.6   1357.0
   u_egress.g_port[0].u_hdr_gate.u_cell_1/GCLK (ICGx8DC_ASAP7_75t_L)   32.1   1389.1
   u_egress.g_port[0].hdr_register[22]$_DFF_P_/CLK                       1.7   1390.8

The leaf net ``clknet_leaf_10_clk`` carried the header gates and one of the tree builder's dummy loads (``clkload13``, a ``CKINVDCx5p33`` with no output net), and the early-leaf step took only nets whose loads are all registers and clock gates, so it never put a delay ahead of them. That tree was stopped, and dummy loads now count as leaf loads. A trial of that rule on the same placement (4 threads, not kept) still left port 3's header gates at 309 ps, on the leaf net ``clknet_leaf_21_clk`` that a forwarding-table SRAM's clock pin had joined. SRAM clock pins now count as leaf loads too. The third tree, which the run kept, put 380 delay buffers on early leaves in five rounds (F7: 126 in three).

.. list-table::
   :header-rows: 1

   * - clock tree, SS, placement parasitics
     - F7
     - F8 first tree
     - F8 kept tree
   * - delay buffers trimmed / put on early leaves
     - 41 / 126
     - 86 / 150
     - 86 / 380
   * - WNS before repair
     - -253.4 ps
     - -283.1 ps
     - -277.6 ps
   * - TNS before repair
     - 
     - -123.5 ns
     - -90.1 ns
   * - hold WNS before repair
     - 
     - -155.0 ps
     - -80.6 ps
   * - setup repair
     - 598 s, to -47.2 ps
     - 1,524 s, to -111.1 ps
     - 734 s, to -10.6 ps
   * - WNS, TNS after setup repair and legalization
     - -47.8 ps
     - -111.1 ps, -31.4 ns
     - -20.8 ps, -79 ps

The worst endpoints before repair are still clock gate enables (the profiler's write-back queue gates and the hold buffer's entry gates), whose clocks arrive about 100 ps before their registers' by design. After the repair the worst endpoint is again lane 3's ``queue_read[1]``, the lanes' output queue logic that spans the four lanes.

The hold repair at the tree then inserted 11,023 buffers in 764 s (F7: 4,893 in 890 s) and ended at hold +5.9 ps against its 15 ps aim; setup stood at -17.7 ps, TNS -53 ps (F7: -44.6 ps, -781 ps). The stage took 3,548 s in its three sessions (tree 1,385 s, setup 1,024 s, hold 1,140 s). The likely cause of twice F7's hold buffers is the delays on early leaves, which move some capture clocks later than their launching registers'; the hold paths before repair were not read.

Clock slew on the kept tree
---------------------------

A read of the kept tree's clock pins at SS on placement parasitics (``hmt_cts.odb``, every register, clock gate and SRAM clock pin) found 459 of 16,748 pins over 60 ps and 211 over 80 ps::

   249.4 u_egress.g_port[3].u_hdr_gate.u_cell_5 ICGx5 <- clock_delay_1_12 BUFx4 (8 pins)
   187.3 u_ftable.g_bank[1].g_way[0].u_sram.u_macro fakeram7_128x64 <- clock_delay_1_12 BUFx4 (8 pins)
   238.0 u_xfer.drain_in_credit SDFHx1 <- clkbuf_1_1_0_clk_regs BUFx12f (13 pins)
   138.2 u_ingress.g_lane[1].u_lane.mesh_in_credit[0] SDFHx1 <- clkbuf_leaf_9_clk_regs BUFx8 (23 pins)
   133.3 u_profiler.update_from_bank[0] SDFHx1 <- clock_delay_1_67 BUFx4 (22 pins)

The early-leaf step chose each delay buffer's size by arrival alone, and a BUFx4 delays most, so it took BUFx4 on leaves with two SRAM clock pins and four gates. The tree builder's own leaf buffers also drive up to 23 registers at 138 ps, and a few registers hang on trunk nets of the root-gated trees (``clkbuf_1_1_0_clk_regs``, whose net is about 400 um long). The sign-off bar is 60 ps at TT, and F7's final database had 86 pins over it. The clock balance step now upsizes every tree buffer whose loads see more than 75 ps at SS, up to BUFx16f, and passes over delay buffer sizes that exceed 75 ps, keeping the least slew where every size does (commit 166e456). Registers on the long trunk nets are not mended by this. F8 was left to run on to global route for its figures, and the new tree is run F9 on F8's placement.

Global route on the kept tree
-----------------------------

F8 ran on to global route on the kept tree, beside F9, for the figures of the global-route changes. Global routing needed 16 extra passes (F7: 27), 11 min 35 s, and ended with no overflow at 34.10%. Setup read -213.5 ps before repair, the electrical repair took 336 s and the setup repair 1,291 s to -89.4 ps, where the new LVT swap pass (63 s) gained nothing, because the worst endpoints were the mesh output headers below the BUFx4 delay buffers with up to 249 ps of clock slew. Legalization kept -89.4 ps, and then the incremental routing of the changed nets took the stage to -190.7 ps, TNS -28.1 ns (F7 lost 16 ps there). The worst path shows why::

   _083593_/Y (OR3x4_ASAP7_75t_L)      1   81.8 fF  215.9   89.9   1411.6
   u_egress.g_port[3].hdr_register[51]$_DFF_P_/D     572.4  187.5   1599.0
   slack (VIOLATED)                                                -190.7

A net with one load came back from incremental routing with 82 fF and 572 ps of slew, a detour of some hundred microns. The hold session routes the placement again and repairs slews first; on its route 10,964 endpoints missed the hold repair's 20 ps margin, worst -61.2 ps, and its repair had not ended after 81 minutes when F8 was stopped for landing. F8 has no global route database.

