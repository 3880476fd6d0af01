========================================================
F5, every stage at its margin, and the ECO on F4's route
========================================================

F5 ran the RTL of commit 1e8e31e, synthesized without state machine recoding (``-nofsm``), and the flow of commit df9f0de with the ECO stage of commit 3090292, from a clean clone, stage by stage with ``make``: 8 threads for every stage and 14 for detailed routing, as the Makefile now pins them. It is the first run to go through the hold session of global route. The setup repairs aimed at each stage's margin from the plan: +40 ps after the tree and +5 ps at global route.

Beside it, the ECO stage was tried on F4's routed database, and the sign-off clocks group finished on F4's route.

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
     - 318 s
     - 
     - 
     - 
     - 22,730 with the macros, 70,383 cells
   * - placement, before repair
     - 
     - -277.6
     - -178,127
     - 
     - 
   * - placement
     - 1,215 s
     - -24.3
     - -40.6
     - 
     - 24,800, 57%
   * - clock tree, before repair
     - tree 329 s
     - -156.3
     - -95,313
     - -105.5 at SS
     - 
   * - clock tree, setup repair at SS alone
     - 2,695 s (repair 2,479 s)
     - -49.1
     - -5,412
     - 
     - 
   * - clock tree, hold repair at SS and FF
     - 1,209 s (repair 827 s)
     - -46.5
     - -4,032
     - +6.2
     - 26,623, 61%
   * - global route, before repair
     - 322 s
     - -79.0
     - -23,786
     - -41.4
     - 
   * - global route, setup repair at SS alone
     - 2,032 s (repair 1,166 s)
     - -79.7
     - -21,294
     - -16.5
     - 26,702, 61%
   * - global route, hold repair at SS and FF
     - 1,179 s (repair 454 s)
     - -77.5
     - -15,094
     - +10.0
     - 26,746, 61%

Placement's own repair ended at +1.0 ps; detailed placement and the scan stitch that follows it lost 25 ps (-24.3 ps in the stage report), against F4's -6.5 ps. Synthesis without state machine recoding gave 382 more cells than F4's netlist.

Stage margins
-------------

Aiming the clock tree's setup repair at +40 ps did not bring the stage nearer its margin. The repair ran 2,479 s, against F4's 1,055 s aimed at 0 ps, and ended at -49.1 ps (F4: -46.8 ps), because the worst endpoints are the same few structural paths through the hold buffer's free-entry logic. At global route the setup repair changed little on this run: the repair's own figure was -55.9 ps when it stopped, and after legalization and incremental routing the stage read -79.7 ps, within 1 ps of the figure before the repair. The hold session then inserted 544 buffers on 441 endpoints, to +10.0 ps at SS and FF.

.. list-table::
   :header-rows: 1

   * - stage
     - margin (ps)
     - F4 (ps)
     - F5 (ps)
   * - place
     - 0
     - -6.5
     - -24.3
   * - cts
     - +40
     - -43.8
     - -46.5
   * - grt
     - 0
     - -54.9
     - -77.5

Clock skew at the hold buffer
-----------------------------

F5's worst endpoints at global route are the hold buffer's ``pick_free`` registers, which F4 did not show. On the path from the output queues' counts (``u_egress.queue_count``) to ``pick_free[17]``, in one session at SS with placement parasitics, the launching clock arrives at 468.4 ps and the capturing clock at 371.0 ps::

   clkbuf_leaf_23_g_root_gate[4].u_root_gate.gated_clk_regs/Y (BUFx8_ASAP7_75t_L)   416.7
   clock_delay_3_16/Y (BUFx4_ASAP7_75t_L)                                            467.0
   u_egress.queue_count[10]$_SDFF_PP0_/CLK                                           468.4
   ...
   clkbuf_leaf_12_g_root_gate[5].u_root_gate.gated_clk_regs/Y (BUFx8_ASAP7_75t_L)   368.7 (capture)
   slack (VIOLATED)                                                                  -37.6

The two clocks part after 134 ps, at the root buffers ahead of the root gates of the output queues and of the hold buffer, and each then runs through about 330 ps of its own gate and buffers. Three parts make up the 97 ps between them:

- OCV. The capturing register's late arrival is 433.1 ps and its early one 371.0 ps, so the 5% derates on the unshared clock paths cost about 60 ps, as the plan's budget foresees for paths that part at the root gates.
- The early-leaf step of the clock tree stage. The launching leaf was 27 ps before the mean of all registers (447.7 ps late), just past the step's 18 ps limit, and the one BUFx4 that it received (50 ps) took it 20 ps past the mean.
- The capturing leaf's late arrival is itself 15 ps before the mean, within the limit.

So the tree's depth, through OCV, costs most of the cycle that these paths miss, which is one more reason for the plan's 300 ps insertion. The early-leaf step should also choose a delay that does not overshoot the mean. Both are for the next run; F5 went on unchanged.

Detailed route and ECO
----------------------

The router started from the hold session's database, without a pass cap, at 14 threads, and ran 7,480 s at a peak of 38.9 GB. Its first passes::

   [INFO DRT-0199]   Number of violations = 33777.
   [INFO DRT-0199]   Number of violations = 6520.
   [INFO DRT-0199]   Number of violations = 5524.
   [INFO DRT-0199]   Number of violations = 320.
   [INFO DRT-0199]   Number of violations = 31.
   [INFO DRT-0199]   Number of violations = 4.
   Viol/Layer          M4
   Metal Spacing        4
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 111224 filler instances.

Four markers stayed through all 64 passes, each an M4 spacing between the first read-data pin (``read_data[0]``) of one SRAM and the outline of the SRAM below it in a stacked pair: drain buffer 0 over 2 and 1 over 3 (y 87.9 um), directory buffer 1 over 3 and 0 over 2 (y 55.0 um). The pairs stand with too little room between their facing edges for the lowest pin's wire, a floorplan fault for the next run. Total wire 971,721 um. The floorplan check on the route database passes every item but the clock layers (334 clock wires on M2, 70.7 um, and 1,409 on M3, 182.4 um).

The ECO stage extracted the routed block and timed it at both corners: setup -65.4 ps (TNS -8,444 ps), hold -4.4 ps, no slew miss. It swapped 295 cells to their LVT twins in 266 s (stage 804 s), to -63.3 ps and TNS -3,965 ps. The worst endpoints are still the ``pick_free`` registers; the hold misses are profiler SRAM data inputs (``wd_in``) at -4.4 ps.

.. image:: f5_route.png

Sign-off timing on the route database
-------------------------------------

``signoff run signoff/hmt.toml --only parasitics,slack,electrical -j 3 -D odb=.../route/hmt_route.odb`` (about 18 minutes), on the route database before the ECO::

   OPEN  slack        33 of 36 items passed, 1102 s
         fail setup/func/SS: -0.064891 ns (at least 0), u_ingress.g_lane[3].u_lane.dec_valid$_SDFF_PP0_/QN to u_holdbuf.pick_free[17]$_SDFF_PP0_/D; 467 of 33366 endpoints miss, by 8.095 ns in all
         fail hold/func/FF: -0.004151 ns (at least 0), u_profiler.g_queue[3].g_slot[1].entry[10]$_DFF_P_/QN to u_profiler.g_bank[3].u_sram.u_macro/wd_in[10]; 10 of 33339 endpoints miss, by 0.01927 ns in all
   OPEN  electrical   7 of 13 items passed, 1093 s
         fail slew/func/SS: 54 pins over; worst _063765_/A 0.3614 ns (at most 0.32), u_holdbuf.g_stage[0].stage_stored[15]$_DFF_P_/SI 0.3534 ns (at most 0.32)
         fail slew/func/TT: 10 pins over ...  fail slew/func/FF: 12 pins over
   PASS  parasitics   3 of 3 items passed, 1099 s

.. list-table::
   :header-rows: 1

   * - sign-off on the route database
     - F4
     - F5
   * - setup at SS
     - -54.1 ps, 105 endpoints, TNS -954 ps
     - -64.9 ps, 467 endpoints, TNS -8,095 ps
   * - hold at SS
     - -15.1 ps
     - met
   * - hold at FF
     - -26.1 ps, 157 endpoints
     - -4.2 ps, 10 endpoints
   * - pins over 320 ps of slew at SS
     - 411
     - 54
   * - router markers
     - 20 (five passes)
     - 4 (no cap)

The hold session of global route and the slew margin did what they were for: hold at FF went from -26.1 to -4.2 ps and slew misses from 411 to 54 pins. Setup is worse than F4's, for the reasons above. The ECO's own extracted timing matches sign-off within 1 ps (-65.4 against -64.9 ps before its swaps). The sign-off command was not run on the ECO's or the final database, nor its clocks, DRC and LVS groups, before this record.

Own checks on the final database
--------------------------------

The final stage (581 s) wrote the database, netlist, SPEF and GDS. On ``hmt_final.odb``::

   PASS SLVT is 0.00% of 87654 cells, at most 28%
   PASS 97.59% of flops behind a clock gate, at least 90%
   PASS utilization 61.24%, at most 70%
   FAIL clk reaches a sink 364.6 ps after its edge, above 300 ps
   PASS pclk insertion at most 164.9 ps, within 300 ps
   FAIL cts worst setup slack -46.48 ps misses the margin of 40.00 ps    (make own-margins, with place and grt)

The own insertion check again reads less than one-corner timing sessions (F4's tree: 532.1 ps latest), as on F2, and the cause is still not found. Idle power, the scan shift simulation and the four-state check were not run on F5's final netlist. The RC correlation (``make rc-correlation``: the 2,000 worst setup paths at global route against F5's final extraction, with the table fitted to F1) was started and had not finished when this record was written, so F5 has no correlation figure.

ECO on F4's routed database
---------------------------

F4's routed database was read back with OpenRCX extraction, and the SPEF read back into the timer for the slow corner (extraction alone does not annotate it). The result matched sign-off's extraction: -54.6 ps of setup at SS against the sign-off command's -54.1 ps, and 419.4 ps worst slew against 418.3 ps.

1. Setup repair at SS alone with every move type: 30 cells resized (7 up, 23 to LVT) and pins swapped on 32, -54.6 to -1.1 ps in 354 s. The same repair aimed at +5 ps, after an electrical repair with the scan enable freed from case analysis (112 buffers on 79 nets): 29 cells resized, 50 pin swaps, 2 clones, setup met at SS, in 282 s.
2. Hold repair with both corners loaded on the same parasitics: 479 buffers on 326 endpoints in 86 s. New and changed cells were legalized with every other cell locked (largest move 17.1 um), and the wires of the 1,212 nets on their pins removed. Incremental global routing and the detailed router then ran over the routed block. The router routed every net again on top of the wires it kept, and its first pass grew to 1,665,145 markers at 30% of the block and 2,641,450 at 60%, against 7,482 and 14,622 in F4's own route at the same points. We stopped it after 35 minutes of that pass.
3. Since cells that change outline or pins cannot be routed again on this router, the ECO stage now swaps cells to their LVT twins alone, with both corners loaded. The repair's later phases resized three cells and swapped pins on 18 even with the swap sequence given, which would have left wires on the wrong pins, so every other move is now skipped by its option and the stage checks that each changed cell is its own twin. On F4's routed database: 171 cells swapped in 781 s, setup from -54.6 to -44.4 ps and TNS from -1,040 to -444 ps, hold unchanged at -26.4 ps (FF).

Clocks group on F4's route
--------------------------

The sign-off clocks group, which had not finished in F4's own sign-off run, took 2,770 s on F4's route database::

   OPEN  clocks       11 of 16 items passed, 2770 s
         fail port_skew/func/SS/clk: 0.10541 ns (at most 0.05555), u_egress.g_port[3].hdr_register[27]$_DFF_P_/CLK at 0.483, mean 0.3776; 300 of 1369 port registers over
         fail slew/func/TT: 135.45 ps (at most 60), u_egress.g_port[3].response_credits[0]$_SDFF_PP0_/CLK; 61 of 14889 pins over
         fail port_skew/func/TT/clk: 0.074477 ns (at most 0.05555) ...; 142 of 1369 port registers over
         fail port_skew/func/FF/clk: 0.062577 ns (at most 0.05555), u_xfer.drain_out_data[46]$_DFF_P_/CLK at 0.2984, mean 0.2359; 20 of 1369 port registers over

Against F1 (93.6 ps at SS, 739 port registers over; 663 pins over 60 ps at TT) the port-register skew is 105.4 ps with 300 over, and clock slew at TT 135.5 ps on 61 pins.

Decks on the final database, and the ECO applied again
------------------------------------------------------

``signoff run signoff/hmt.toml --only drc,lvs,routing,antenna -j 3`` on F5's final database and GDS found 858 open nets in both the routing and the lvs checks, 11 database shapes missing from the GDS, and markers in six deck rules that stock blocks do not break::

   fail opens: 858 of 90126 nets open: net15843 (_105669_/A1 on M1 at 85.725 72.483 um does not reach _062754_/A) ...
   fail rule/V1.M2.EN.2: 25448 of 'enclosure of V1 by M2 on one side : 5nm' ...
   fail rule/M3.S.6: 2434 ...   fail rule/M2.S.6: 438 ...   fail rule/V1.S.3: 17 ...   fail rule/M4.S.2: 4 ...   fail rule/V1.S.2: 1
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The route database had a wire on every net with two or more connections, and the ECO database had none on 858 of them, the nets of the 295 swapped cells. The ECO session ran incremental global routing, which the repair needs, and that router dropped the detailed wires of every net on a changed cell. The same session's extraction dropped the router's patches. The ECO now chooses the swaps in one session and applies them to the route database in a second one (commit 0606a83), which reads no extraction of its own. Applied so to F5's route database, the 295 swaps kept every wire, and the timing on the first session's extraction read -63.3 ps and TNS -3,965 ps, as before. The final stage and GDS were then run again on that database, and the same sign-off groups gave:

.. list-table::
   :header-rows: 1

   * - check
     - first ECO
     - swaps applied in their own session
   * - lvs
     - 858 open nets, 11 shapes missing from the GDS
     - pass (7 of 7 items)
   * - routing
     - 858 open nets, corner spacing and end-of-line rules on M2 to M7
     - no open; the 4 M4 spacing markers at the stacked SRAM pairs
   * - drc (94 of 468 windows)
     - 28,342 markers in six rules
     - 1 V1.S.2 marker at (134.89, 166.69) um

The floorplan check on a routed database now also fails a net with two or more connections and no wire: it reports 858 on the first ECO database and passes the reapplied one. On the final database with the reapplied swaps, ``--only parasitics,slack,electrical -j 8`` (about 8 minutes) gave setup -62.7 ps at SS (207 endpoints, TNS -3.84 ns, still the ``pick_free`` registers), hold -4.2 ps at FF (the same 10 profiler SRAM data inputs) and 44 pins over 320 ps of slew at SS (54 on the route database), with parasitics passing. The clocks group was not run on it.

Hand-off views
--------------

``make views`` was first run on F5's final database with the reapplied swaps (flow/views.tcl, one session a corner, 2 threads: 314 s at SS, 293 s at FF), followed by the view check at each corner and its self-test. The first check failed the output arc of ``mesh_out2_hdr[60]`` by 19.0 ps at SS and 8.5 ps at FF. The model gives each output the capacitance of its wire inside the block (5.43 fF on that pin, 0.13 fF on ``drain_out_data[200]``), and the check had read the output tables at the load outside the block alone. A timer adds the pin's capacitance to that load: ``report_dcalc`` on a small top that holds the model with 3 fF on the pin reads the table at 8.43 fF and gives 531.8 ps, against 532.9 ps in the block. The check now reads the tables at that load, and then gives (ps, model against block, no derates)::

   slow mesh_out2_hdr[60] load 8.434 fF, 5.434 fF of it the model's pin capacitance
   slow mesh_out2_hdr[60] rising_edge rise model 531.83 block 532.85 difference -1.02
   slow drain_out_data[200] rising_edge rise model 512.17 block 512.60 difference -0.43
   slow mesh_in1_hdr[17] setup_rising rise model -201.79 block -201.79 difference -0.00
   fast mesh_out2_hdr[60] rising_edge rise model 314.24 block 315.18 difference -0.94
   fast drain_in_data[100] hold_rising rise model 142.65 block 142.65 difference -0.00

Both corners pass: the LEF macro matches the die, all 1,458 signal pins are on their edge and layer, VDD and VSS have their 24 M9 shapes, and every arc of the six interface pins is within 1.5 ps of the block. The self-test fails all three damaged inputs (a LEF pin moved east onto M4, a setup arc 50 ps late, a missing view). These views are F5's, whose RTL is older than the committed one and which is not signed off.
