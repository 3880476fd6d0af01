=================================================
F2, designed clock structure to the clock tree
=================================================

F2 is the first run of the clock structure that replaced F1's (Trumpeter-HMT specification and plan, Clock gating and Clock tree). It ran ``make place`` and ``make cts`` in the working tree at 8 threads, on the sources of this record's commit apart from the two changes listed at the end. It stopped in the clock tree stage's setup repair, so it has no global route.

What changed against F1:

- Every clock gate is ``ICGx2_ASAP7_75t_L`` in the RTL, and the clock tree stage sizes it.
- The output-queue heads, the sequencer's command register and the hold buffer's release register load through a register enable instead of a clock gate, since their gate enables were F1's worst endpoints.
- The outline is drawn at the frozen 258.12 x 172.80 um instead of being derived from the synthesized area.
- New in the clock tree stage: leaf gates split by placement cluster, root gates in a row beside the ``clk`` pin, a tree clustered 20 sinks to a buffer within 40 um with no tree below a leaf gate, SRAM clock pins on the nearest leaf driver, chains reordered by clock leaf, and setup repair before hold repair.

Bench, coverage and mutants on the new RTL (``signoff run signoff/hmt.toml --only lock,design,bench,coverage,mutants -j 4``)::

   PASS  coverage     4 of 4 items passed, 173 s
   PASS  mutants      2 of 2 items passed, 504 s
   figures: ... bench_lookups_per_kcycle=4000 bench_drain_cycles_per_page=128 bench_decision_latency_cycles=5 bench_sample_drop_permille=18 ...
   SIGNOFF PARTIAL hmt (not signed off): 5 passed

Mutant 93 survives as in B4.

Synthesis and placement
-----------------------

Synthesis gave 69,953 cells (22,664 um2 with the macros), 1,512 fewer than the frozen RTL, and 52.8% starting utilization in the fixed outline. Placement took 1,012 s::

   wns max -189.69    (before repair)
   tns max -154702.25
   wns max -5.68      (after repair)
   tns max -42.73

Clock tree
----------

The stage log::

   clock gates: 142 leaf gates split into 1501, 12 root gates
   runtime: repair_design on the enable nets 52 s
   runtime: clock_tree_synthesis 67 s
   scan reorder: chain 0, 979 flops, 138 leaf groups, shared leaf pairs 102 to 841 of 978, links 2911 to 3429 um, 6 repair buffers removed
   ...
   wns max -233.53
   tns max -126078.65
   worst slack min -146.62

Over the 16 chains, neighbours that share a clock leaf rose from 1,903 to 11,709 of 14,725 links, and the links from 77.4 mm to 58.6 mm.

Clock figures on the tree database, each corner in a session of its own with estimated parasitics:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` insertion, min, mean and max (ps)
     - worst clock slew at a register (ps)
     - register clock pins over 60 ps
   * - SS
     - 313, 447, 544
     - 155
     - 168
   * - TT
     - 238, 341, 415
     - 137
     - 48
   * - FF
     - 196, 282, 344
     - 130
     - 25

The own insertion check read 200.7, 283.3 and 389.2 ps on the same database, with the slow and fast corners loaded and with the slow corner alone. The one-corner sessions above and the stage's own skew report (a root enable register at 466.8 ps) agree with each other and not with the check. The cause is not found, and the check's figure is not used.

Before repair, 1,960 endpoints failed setup. Grouped by register (first attempt of the stage, on the same placement, before the chain reorder):

.. list-table::
   :header-rows: 1

   * - endpoints
     - registers
   * - 383
     - output-queue head registers (register enable)
   * - 361
     - hold-buffer entries
   * - 311
     - ``mesh_out`` header registers
   * - 300
     - enables of the hold-buffer entry gates
   * - 160
     - hold-buffer free list
   * - 96
     - hold-buffer release register (register enable)

The worst path runs from the hold buffer's free-list read pointer through the allocation of the four write ports to the enable of an entry gate's copy, 1,221 ps of logic and wire, of which 203 ps are the wire buffers that carry the enable to the gate's copies. The gate's clock arrives 78 ps before the launching register's, and the enable setup of the gate is 52 ps against a flop input's 20 to 25 ps.

``repair_timing -setup`` on the worst fifth of the failing endpoints had not finished after 26 minutes and was stopped, as was an earlier attempt on every failing endpoint after 50 minutes. The stage therefore wrote no final database, and F2 has no hold repair and no global route.

Diagnosis and what follows
--------------------------

The tree itself does what the plan asks only in part. Gated and ungated registers arrive within about 230 ps of each other at SS, against F1's 250 ps, but insertion is 544 ps against the plan's 300 ps and 48 register clock pins exceed 60 ps of slew at TT. The design review of the clock structure (Trumpeter-HMT design review, rows K1 to K10) predicted most of this: a leaf gate enable costs about 110 ps more than a flop input plus the wire to every copy (K3), the ``mesh_out`` header gates keep F1's late enable (K2), and root gates by the clock pin add a trunk that the ungated branches must match with delay buffers (K5). The repair cannot close 1,960 endpoints of up to 233 ps by sizing, because the misses are logic depth between registers that the placement judged with ideal clocks.

The next changes, in order: the hold buffer's write enables and the ``mesh_out`` headers computed a cycle earlier or moved to register enables, root gates at the centre of their sinks, a leaf buffer for each SRAM, and split gate copies kept out of the macro halos.

The floorplan and chain check on the tree database fails on keep-outs only::

   FAIL u_holdbuf.g_entry\[7\].u_entry_gate.u_cell_4 lies within 2 um of u_xfer.g_drain\[0\].u_sram.u_macro
   ...
   pass 16 chains of 979 979 979 979 979 979 979 979 979 982 979 979 979 979 969 63 flops cover every scan flop

Some copies of split gates were placed at their cluster's centre inside an SRAM halo and stayed there. Own checks on the tree database: SLVT 0%, 97.56% of flops behind a clock gate, utilization 58.96%.

Global route and pin access trial
---------------------------------

To see routability before the timing closes, a trial script outside the flow took F2's tree database (chains reordered, no timing repair), ran ``repair_design`` (52 s) and the global route of the grt stage with its settings, and then one detailed-route pass at 14 threads. Global route took 317 s and ended with no overflow::

   M2              775461        346313           44.66%             0 /  0 /  0
   M3             1078527        469669           43.55%             0 /  0 /  0
   M4              828154        314825           38.02%             0 /  0 /  0
   M5              936951        237088           25.30%             0 /  0 /  0
   M6              724479        210702           29.08%             0 /  0 /  0
   M7              732781         63676            8.69%             0 /  0 /  0
   Total          5076353       1642273           32.35%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1122180 um

with WNS -292.2 ps on global-route parasitics. The power straps take 32% of M6 and M7 against 25 to 28% of M2 to M5. The detailed router then stopped in pin access::

   [ERROR DRT-0074] No access point for PIN/drain_in_credit.
   [ERROR DRT-0074] No access point for PIN/drain_in_data[101].

All 264 ``drain_in`` pins had no access point. The floorplan drew every pin with the size of the north edge's vertical layers, so on the horizontal M4 and M6 of the east edge a pin was one width across in x and seven widths along the edge. The same trial with the east pins redrawn along their layer (0.168 by 0.024 um on M4, 0.160 by 0.032 um on M6) finished pin access in 446 s with no pin missing, and the floorplan now draws them so. F1 routed because its pins were still drawn at the older, larger size; the final stage's cut then opened them.

A first detailed-route pass on that trial database, with the east pins redrawn, at 10 threads (``-droute_end_iter 1``), took 32.8 minutes at a peak of 32.5 GB, against F1's 48 minutes at 14 threads::

   [INFO DRT-0199]   Number of violations = 41695.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    500      0    199      0     62      0     12      0
   EOL                  0   2916      0    603      0    334      0     25      0      2      0      1
   Metal Spacing      251   1107      0   2045      0    506      0     54      0      9      0      0
   Recheck             17   4115      0   2943      0    941      0    216      0     65      0      5
   Short                0   4231    153   1230     19    641     27    160     13    173      7      9
   eolKeepOut           0  14502      0   2014      0   1421      0    140      0     24      0      3

Of the 41,695 markers, 26,871 lie on M2 and 8,835 on M3, and only 291 on M6 and M7, where the grid's straps run. The markers therefore come from pin access and wiring in the cell rows on M2 and M3, not from the straps on the signal layers, and the grid is not the first thing to change for routing time. The second pass was stopped at 30% of its work so that the run would not outlast the session.

Sign-off ``rtl`` check on F2's placed database (``signoff run signoff/hmt.toml --only rtl -D odb=build/flow/place/hmt_place.odb``, 440 s)::

   OPEN  rtl          4 of 6 items passed, 440 s
         fail registers: 6849 of 14839 registers' next states differ from the RTL
         fail macros: 4 of 2248 macro inputs differ from the RTL: u_profiler.g_bank[3].u_sram.u_macro/wd_in[0], ...
         note: 69 registers of the RTL have no partner: g_root_gate[5].u_root_gate.enable, u_regs.counter_step[7][3], ...
         note: 60 registers of the final netlist have no partner: u_egress.g_port[1].priority_mask[10], ...

The outputs now match, and the register and macro differences stand on a netlist whose synthesis used the current RTL, so ``hmt_egress``'s rewrite is not their cause. Registers without a partner on both sides point at registers that synthesis merged or renamed. The synthesized netlist alone has not been checked.

Not run or not checked: a flow global route and detailed route, hold repair, idle power and the scan shift simulation on the new RTL, port-register skew, and the sign-off command beyond the function groups. Two committed changes came after F2 ran: the dont-use list bars every clock gate again, as the kit does (F2 ran with LVT gates from ICGx2 up open to the flow's sizing), and the ``drain_out`` pins start east of the last lane's segment (in F2 they shared 6.5 um of the north edge with lane 3's pins).

.. image:: f2_cts.png
