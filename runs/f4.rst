=================================================
F4, repaired clock tree, global route and route
=================================================

F4 is the first run since F1 to pass the clock tree with its repairs and to reach the router. It ran the committed RTL of commit 1e8e31e (the hold buffer's free entries read a cycle ahead) and the flow of commit 4682336, stage by stage from a clean build folder: synthesis and placement at 6 threads, the clock tree and global route at 6 and 8 threads, and detailed routing at 14. Two stages were not run as the flow has them, to fit the session: the hold session of global route (``grt_hold.tcl``), so the route started from the setup session's database with no hold repair after the clock tree, and the router ran with ``DROUTE_END_ITER=4``.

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
     - 
     - 
     - 
     - 
     - 22,706 with the macros, 70,001 cells
   * - placement
     - 1,166 s
     - -6.5
     - -24.1
     - 
     - 24,766, 57%
   * - clock tree, before repair
     - tree 13 minutes
     - -136.7
     - -84,390
     - -115.2 at SS
     - 
   * - clock tree, setup repair at SS alone
     - 1,055 s
     - -46.8
     - -1,421
     - 
     - 
   * - clock tree, hold repair at SS and FF
     - 643 s
     - -43.8
     - -904
     - +6.6
     - 26,638, 61%
   * - global route, before repair
     - 239 s
     - -80.3
     - -13,693
     - -18.6 at SS
     - 
   * - global route, setup repair at SS alone
     - 1,014 s
     - -54.9
     - -1,446
     - -33.9 at SS
     - 26,660, 61%

The setup repair ran in a session with the slow corner alone in both stages and finished in about 17 minutes each, where F2's and F3's with both corners loaded had not finished in 20 to 50 minutes. The hold repair of the clock tree stage inserted 11,389 buffers on 4,746 endpoints, 3.2% of the cell area. Own checks on the global-route database: SLVT 0.00% of 87,113 cells, 97.59% of flops behind a clock gate, utilization 61.04%.

Against the stage margins of the plan (placement 0, clock tree +40, global route 0 ps), every stage misses: -6.5, -43.8 and -54.9 ps.

Clock tree
----------

::

   clock gates: 142 leaf gates split into 1540, 12 root gates
   clock balance: 10753 gated registers of clk arrive at 436.0 ps on average
   clock balance: 20 delay buffers removed from 49 chains
   clock balance: round 1, target 434.9 ps, 93 delay buffers added
   clock balance: round 2, target 441.0 ps, 31 delay buffers added
   clock balance: round 3, target 443.1 ps, 16 delay buffers added

Insertion on the repaired tree at SS, in a session with the slow corner alone (ps):

.. list-table::
   :header-rows: 1

   * - sinks
     - gates above
     - min
     - mean
     - max
   * - 359 registers (``pclk`` ones among them)
     - 0
     - 75.7
     - 432.0
     - 481.2
   * - 5,673 registers
     - 1
     - 86.5
     - 443.6
     - 532.1
   * - 8,857 registers
     - 2
     - 364.1
     - 441.7
     - 525.5
   * - 1,391 leaf gate clock pins
     - 1
     - 319.9
     - 404.6
     - 484.6
   * - 20 SRAM clock pins
     - 0 or 1
     - 262.9
     - 
     - 490.2

Against F2's tree the mean of the ungated registers came down from 469 to 432 ps and now sits at the gated mean, but the latest register is still at 532 ps against the plan's 300 ps, and registers behind gates still spread over about 160 ps. The largest skew the stage reports is a root gate's enable register (470.0 ps) against its gate (184.3 ps), a path that has room for it. The floorplan and chain check on the tree database passes every item, keep-outs included, so the split gate copies stayed out of the SRAM halos this time.

Global route
------------

The new adjustments (0.5 on M2, 0.35 on M3, 0.2 above) took 26% of the demand off M2 against F2's trial, with no overflow::

   M2              514603        255651           49.68%             0 /  0 /  0
   M3              899295        432853           48.13%             0 /  0 /  0
   M4              835992        363867           43.53%             0 /  0 /  0
   M5              949144        275567           29.03%             0 /  0 /  0
   M6              822636        253730           30.84%             0 /  0 /  0
   M7              834505         89944           10.78%             0 /  0 /  0
   Total          4856175       1671612           34.42%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1150271 um

The 149 endpoints left after the repair are led by the hold buffer's free count and list counts (``usable_free`` at -54.9 ps, ``list_count``) and a lane's queue read pointer, all paths through the hold decision and release logic.

Detailed route
--------------

The router started from the setup session's global-route database and ran five passes (``DROUTE_END_ITER=4``) at 14 threads, in 6,512 s at a peak of 38.1 GB, against F1's 239 minutes for ten passes::

   [INFO DRT-0199]   Number of violations = 33662.
   [INFO DRT-0199]   Number of violations = 6939.
   [INFO DRT-0199]   Number of violations = 5920.
   [INFO DRT-0199]   Number of violations = 236.
   [INFO DRT-0199]   Number of violations = 20.
   Viol/Layer          M2     M4
   EOL                  2      0
   Metal Spacing        1      4
   Short                1      0
   eolKeepOut          12      0
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 110208 filler instances.

The first pass left 20,213 markers on M2 and 6,711 on M3, against F2's trial's 26,871 and 8,835, so thinning M2 and M3 for global route cut the first pass's markers by a fifth. The pass cap left 20 markers, which a later pass or the ECO stage's route must clear. No east pin was left without access.

.. image:: f4_route.png

Sign-off timing on the route database
-------------------------------------

``signoff run signoff/hmt.toml --only parasitics,slack,clocks,electrical -j 4 -D odb=.../route/hmt_route.odb`` extracted the routed block afresh and timed both modes at every corner (about 13 minutes a group)::

   OPEN  slack        29 of 36 items passed, 773 s
         fail setup/func/SS: -0.054108 ns (at least 0), u_ingress.g_lane[1].u_lane.dec_hdr[4]$_DFF_P_/QN to u_holdbuf.usable_free[5]$_SDFF_PP1_/D; 105 of 33398 endpoints miss, by 0.9539 ns in all
         fail hold/func/SS: -0.015087 ns (at least 0), u_ftable.g_bank[0].g_way[1].u_sram.u_macro/rd_out[43] to u_sequencer.read_word1[43]$_DFF_P_/D; 11 of 33371 endpoints miss
         fail hold/func/FF: -0.0261 ns (at least 0), u_ingress.g_lane[3].u_lane.l4_table_new_home[0]$_DFF_P_/QN to u_sequencer.read_word0[36]$_DFF_P_/SI; 157 of 33371 endpoints miss, by 1.038 ns in all
   OPEN  electrical   7 of 13 items passed, 768 s
         fail slew/func/SS: 411 pins over; worst _112306_/A 0.4183 ns (at most 0.32)
   FAIL  parasitics   3 of 4 items passed, 770 s
         fail pending/*: nothing fails under the pending row hmt:parasitics:*: remove the row

Against F1's routed block, setup went from -332.3 ps (3,006 endpoints) to -54.1 ps (105), and hold at FF from -131.0 ps to -26.1 ps, with no ECO stage yet. Setup is within 1 ps of the global-route estimate (-54.9 ps). The parasitics check passes, so the pending row for F1's open nets is removed. The clocks group had not finished when this record was written. The floorplan check on the route database passes every item but the clock layers: 363 clock wires on M2 (76.0 um) and 1,448 on M3 (220.8 um), against F1's 857 um, stay below the plan's M4 to M7.

What F4 leaves open: the ECO stage (hold at FF, the slew misses, setup), the hold session of global route, the 20 router markers, the clock checks, DRC, LVS and the rest of the sign-off run, and a ``make signoff`` from a clean checkout.

The rtl check and state machine recoding
----------------------------------------

The ``rtl`` check on F4's synthesized netlist alone fails as on F2's placement. Yosys's state machine pass recodes some registers, for example a lane's two-bit decision kind, which the netlist holds in three flops. A second synthesis of the same RTL with ``-nofsm`` (70,383 cells, 22,730 um2, against 70,001 and 22,706) keeps the decision kind in two flops, and the check on it (``signoff run signoff/hmt.toml --only rtl -D odb=...``) reads:

.. list-table::
   :header-rows: 1

   * - synthesized netlist
     - registers different
     - of them outright
     - RTL registers without a partner
     - netlist registers without a partner
   * - with state machine recoding (F3)
     - 6,825 of 14,815
     - 399
     - 89
     - 75
   * - with ``-nofsm``
     - 3,371 of 15,010
     - 34 (``u_regs`` counters)
     - 31
     - 10

The four profiler macro inputs (``wd_in[0]``) still differ. In the netlist the write-back queue entries have no flop for bit 0, the entry's valid bit, which every write loads with 1 and which has no reset, nor for bits 55 to 63, which are always 0. That is the likely cause of those four. The flow now synthesizes with ``-nofsm``. The 34 counter registers of ``u_regs`` that differ follow a similar pattern: the step register of a counter that takes one event a cycle has upper bits that are 0 from reset on, and synthesis removes them. The hold buffer's unmatched free pointers are not explained yet. Registers that only ever hold a constant serve no function, so the next RTL change removes them.
