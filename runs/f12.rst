=====================================================================
F12, SRAM clock buffers, smaller leaf gates, SLVT twins in the ECO
=====================================================================

F12 is commit 751c322 on F8's placement (commit 8b79d99, whose placement inputs 751c322 leaves unchanged), built from the clock tree on with ``make final`` at 8 threads and the route at 14. Its changes come from F11's sign-off (F11 record):

- Each SRAM clock pin is driven by a BUFx12f of its own beside the macro, on the leaf net that the pin joined before, and the buffer moves with that leaf in the balance step. An SRAM clock pin is 25 fF, and in F11 every leaf net that carried one or two of them put its far registers over the clock slew bar: 7 of the 10 nets with register or gate clock pins over 60 ps at TT carried SRAM pins, and all 31 register pins over the bar but 9 hung on them.
- Leaf clock gates drive at most 16 registers (was 24). The other 9 pins hung on one leaf gate net of 24 registers, ``u_egress.g_queue[1].g_entry[5].u_entry_gate.u_cell_16``, at 68.1 ps: the ICGx8DC's own output read 32.3 ps and the routed wire added 36 ps. Of F11's 69 gate nets with 20 to 24 registers four more read over 50 ps, while none of the 85 with 13 to 16 registers passed 45 ps.
- The ECO swaps to SLVT twins what its LVT swaps leave: the cells of the worst failing path, the slowest first, until every endpoint meets 5 ps, and the drivers of nets still over the slew limit after their LVT swap. The GDS stream takes the SLVT cells' layouts too.

ECO on F11's route
------------------

Before F12 the new ECO ran on F11's route database (a copy of F11's build, with the ECO stage and Makefile of this run, F11's checkout otherwise), followed by the final stage and the whole sign-off command. Its LVT repair made the same 52 swaps as F11's and ended at -10.4 ps on lane 3's ``queue_read[1]``. A second ``repair_timing`` call with the SLVT cells taken off the dont-use list made one swap and gained nothing, so the stage now swaps the worst path's cells itself. Five SLVT swaps on that path (two OA211x2, an AO31x2, an OR4x1 and one more OA211x2, 11 s) took the flow's extraction to +5.0 ps. The slew step swapped three RVT drivers to LVT and then the BUFx2 on lane 3's ``entry_hdr[78]`` net to SLVT, after which no pin was over the limit. Hold read -8.5 ps on the flow's extraction, as before. The final stage stopped in the GDS merge on the SLVT cells, which the Makefile did not stream; it passed once they were added.

The whole sign-off command (``signoff run signoff/hmt.toml -j 6``, 3,190 s) on that final database::

   SIGNOFF FAIL hmt (not signed off): 25 passed; failed: slack, electrical, record; open: clocks;
   not applicable: frozen, antenna, rebuilt, levels, faults
   fail pending/*: nothing fails under the pending row hmt:slack:*: remove the row
   fail pending/*: nothing fails under the pending row hmt:electrical:*: remove the row
   fail setup_slack_ns: 0.006657, recorded as -0.047877 (within 0.0222)

.. list-table::
   :header-rows: 1

   * - sign-off, F11's route
     - F11's ECO (LVT swaps)
     - this ECO (LVT and 6 SLVT swaps)
   * - setup, SS, func
     - -8.6 ps, 1 endpoint
     - +6.7 ps, met in both modes at every corner
   * - hold, SS / TT / FF
     - +13.4 / +8.7 / +0.3 ps
     - +13.4 / +8.7 / +0.3 ps
   * - slew over 320 ps at SS
     - 5 pins, worst 367.6 ps
     - none, worst 312.8 ps (an output port buffer)
   * - clock slew at TT
     - 91.8 ps, 31 pins
     - 91.8 ps, 31 pins (the tree is F11's)
   * - port-register skew, SS / TT / FF
     - 32.9 / 26.9 / 23.9 ps
     - 32.9 / 26.9 / 23.9 ps
   * - DRC, LVS, routing
     - LVS, routing pass; DRC not run
     - pass (DRC on 94 of 468 windows; 76,924 markers in 18 rules that stock blocks break too, not judged)
   * - bench, coverage, mutants, gatesim, equiv, rtl, crossings
     - not run
     - pass (mutant 93 the only survivor)
   * - power at TT, IR drop VDD / VSS
     - not run
     - 111.2 mW; 0.82% / 0.73%

Slack and electrical fail only because their pending rows now cover nothing, and the record check because setup moved from F7's recorded -47.9 ps. The own idle power check on the same final netlist read 8.28% of full load (pass, 1,649 s at 3 threads; F7: 7.46%), and the own SLVT check 6 SLVT cells of 89,753, 0.01% (pass).

Clock tree
----------

The gate split now gives 1,773 leaf gates from the 144 in the netlist (F11: 1,678), with 12 root gates, and the scan enable split 1,195 buffers as before. The 20 SRAM clock pins each got their own buffer on a leaf net. The balance step made 7 upsizing steps (F11: 19), took out 67 of the tree builder's delay buffers in seven trim passes and added 456 delay buffers in seven rounds (the eighth found no leaf 12 ps early), none over the slew limit (F11: 406 in nine, one over). The target rose from 416.7 to 433.5 ps. The tree session took 1,168 s, the setup session 624 s and the hold session 760 s.

.. list-table::
   :header-rows: 1

   * - clock tree, SS, placement parasitics
     - F11
     - F12
   * - clock pins over 60 ps
     - 232 of 16,748
     - 136 of 16,843
   * - clock pins over 80 ps
     - 11
     - 0
   * - worst clock pin slew
     - 94.7 ps (four gates on ``clkbuf_leaf_21_clk``, BUFx12f, 8 pins)
     - 74.4 ps (a sequencer gate on ``clkbuf_leaf_48_clk``, BUFx8, 5 pins)
   * - setup before repair
     - -217.9 ps, TNS -87.6 ns
     - -229.7 ps, TNS -81.9 ns
   * - setup after setup repair
     - -23.7 ps, TNS -46 ps (511 s)
     - -27.6 ps, TNS -87 ps (425 s)
   * - after hold repair
     - -19.2 ps, TNS -40 ps, hold +11.0 ps (10,463 buffers, 526 s)
     - -26.1 ps, TNS -73 ps, hold +11.1 ps (11,529 buffers, 434 s)

The worst endpoint is again lane 3's output queue read pointer (``queue_read[1]``), on the cross-lane issue logic.

Global route
------------

The setup session's global route needed 8 extra passes (F11: 4), 3 min 56 s, and ended with no overflow at 31.11% and 1,134.0 mm. Setup read -83.8 ps before repair (F11: -96.4 ps). The electrical repair took 172 s, the setup repair 333 s and the LVT swaps 32 s, to -17.0 ps before and after legalization, and the session ended at -40.5 ps, TNS -190 ps, hold +7.4 ps after incremental routing (F11: -23.9 ps). It took 1,134 s.

.. list-table::
   :header-rows: 1

   * - hold session, F12
     - setup, SS
     - hold, SS and FF
     - hold endpoints under 15 ps
   * - fresh route
     - -21.9 ps
     - -12.9 ps
     - 1,258
   * - slews repaired (54 s, 42 buffers), placement parasitics
     - -4.9 ps
     - -23.2 ps
     - 1,340
   * - hold repaired (48 s, 1,457 buffers), placement parasitics
     - -4.9 ps
     - +15.0 ps
     - 
   * - final fresh route
     - -23.2 ps
     - -10.0 ps
     - 372
   * - slews (52 s, 30 buffers), setup (156 s, 87 cells resized, 11 buffers, 27 pin swaps) and hold (190 s, 307 buffers) repaired on it, end of the stage
     - -17.0 ps, TNS -28 ps
     - +14.9 ps
     - 

The session took 1,447 s (F11: 1,806 s) and ended about as F11's did (-13.8 ps, TNS -30 ps, hold +14.8 ps).

Route, ECO and final database
-----------------------------

Detailed routing at 14 threads took 5,443 s with a peak of 39.1 GB and ended with no marker after eight passes (35,724, 7,923, 7,127, 285, 2, 1, 1, 0; F11: six passes, 5,736 s).

The ECO's extraction read the routed block at -36.0 ps of setup at SS, TNS -487 ps, and hold -11.4 ps (F11: -36.0 ps, -391 ps, -8.5 ps). Its LVT repair swapped 68 cells (101 s) to -12.7 ps on three endpoints, and five SLVT swaps on the worst paths (11 s) took it to +5.0 ps. The slew step swapped 10 RVT drivers to LVT and 4 LVT drivers to SLVT, and two pins stayed over the limit on the flow's extraction: the input of the output port buffer ``output1414`` at 397.1 ps and the output of its driver ``_112828_`` at 344.8 ps. That driver is an INVx1 (SLVT after the swap) at (41, 169) with 30.2 fF of wire to the port buffer 63 um away at (104, 172), and a BUFx2 at (33, 169) drives 34.7 fF over 83 um on a second net along the north edge (``_112816_/A``, 334.1 ps before its swap). Their wire is about 0.5 fF a micron of distance between the pins, where a straight wire is about 0.2, so both were routed with long detours in the north band. Global route's own stage report had listed the first net at 539.6 ps among 35 pins over the limit, left by the repairs after the stage's last slew repair (F13 record). Hold read -11.4 ps on the flow's extraction at an egress queue entry's scan input (``u_egress.g_queue[1].g_entry[4].entry_hdr[34]/SI``), as in F11 (-8.5 ps there, +13.4 ps at SS in sign-off). The ECO stage took 315 s and the final stage 383 s. The final database holds 90,841 cells, 9 of them SLVT.

.. image:: f12_final.png

Sign-off on the final database
------------------------------

The sign-off command ran on F12's final database from F12's checkout in two parts with ``--record``, ``--only parasitics,slack,electrical,clocks,placement,power`` at 8 jobs (2,027 s) and, 120 s later, ``--only routing,lvs`` at 4 jobs (902 s). DRC, bench, gatesim, mutants, IR drop and the other groups were not run on F12; they passed on F11's route with the same ECO (above). The recorded figures are in ``runs/signoff.csv``::

   FAIL  clocks       16 of 17 items passed, 2027 s
           fail pending/*: nothing fails under the pending row hmt:clocks:*: remove the row
   OPEN  slack        34 of 36 items passed, 479 s
           fail hold/func/FF: -0.004327 ns (at least 0), scan_in[0] to u_egress.g_queue[1].g_entry[4].entry_hdr[34]$_DFF_P_/SI
   OPEN  electrical   11 of 13 items passed, 477 s
           fail slew/func/SS: 2 pins over; worst output1414/A 0.395 ns (at most 0.32), _112828_/Y 0.3446 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - sign-off, final database
     - F11
     - F12
   * - setup, SS, func
     - -8.6 ps, 1 of 33,834 endpoints
     - +6.7 ps, met in both modes at every corner
   * - hold, SS / TT / FF
     - +13.4 / +8.7 / +0.3 ps
     - +4.9 / +0.2 / -4.3 ps, one endpoint at FF (``scan_in[0]`` to an egress queue entry's scan input)
   * - slew over 320 ps at SS
     - 5 pins, worst 367.6 ps
     - 2 pins on one net, 395.0 ps at ``output1414/A`` and 344.6 ps at its driver
   * - clock slew at TT
     - 91.8 ps, 31 pins over 60 ps
     - 51.0 ps, none over
   * - port-register skew, SS / TT / FF
     - 32.9 / 26.9 / 23.9 ps
     - 51.0 / 33.6 / 26.6 ps, none of 1,370 over 55.6 ps
   * - power at TT, workload
     - not run
     - 111.9 mW
   * - routing, LVS, parasitics, placement
     - pass
     - pass

The clock slew and the port-register skew pass, so the pending row for the clocks group is removed. The SRAM buffers took every SRAM-loaded leaf net under the bar, and the 16-register gates the one leaf gate net that missed. The port skew at SS rose from 32.9 to 51.0 ps, now set by an egress port header register (``u_egress.g_port[0].hdr_register[72]``, 50.98 ps after the mean), 4.6 ps inside the bar; the gate split changed which gates those registers sit behind, and this was not read further.

The hold miss is the scan path from ``scan_in[0]`` through one RVT hold buffer and the LVT scan input buffer to an egress queue entry, 4.3 ps at FF. Global route's repairs left it at +14.9 ps on their estimates, and the flow's extraction read it at -11.4 ps at the ECO, which repairs no hold. Swapping the LVT scan input buffer to its RVT twin, which the cell lists allow, would slow that path with no wire change. The slew misses are the INVx1 at (41, 169) and the 30 fF of wire to the port buffer at (104, 172); the ECO's SLVT swap took it from 446 to 397 ps on the flow's extraction, and the net needs a stronger driver or a buffer, which swaps cannot give.

Own checks on the final database, from F12's checkout: SLVT 0.01% (9 of 90,841 cells), 97.61% of flops behind a clock gate, utilization 62.33%, all pass; the scan shift simulation passes on all 16 chains (15,038 flops, 114 s); idle power 9.17% of full load at TT (3.218 mW idle, 35.085 mW full, 1,529 s), pass. The floorplan check passes every item but the clock layers (741 clock wires on M2, 157.0 um, and 2,116 on M3, 286.0 um). The insertion check reads 499.2 ps at the latest ``clk`` sink, 433.8 ps mean and 412.5 ps earliest (fail). The stage margin check fails all three margins (placement -21.9 ps, tree -26.1 ps, global route -17.0 ps). The hand-off views were built from the final database (``make views``, 458 s at 2 threads) and their check passes at SS and FF, every arc within 2.2 ps of the block. The RC correlation was started on F12's global route and extraction and had not ended when this record was written, and the four-state check was not run (the RTL is unchanged since it last passed).

Next
----

- The hold miss. After F12 the ECO also swaps LVT cells on a failing hold path to their RVT twins, the slowest first, where the setup slack at the cell's output is 20 ps or more. A trial of the ECO session on F12's route database (its database not kept, the swaps not applied) swapped the scan input buffer, the one LVT cell on the path, and took the flow's hold from -11.4 to -7.7 ps, so by sign-off's reading (-4.3 ps) about 0.6 ps may still be missing. The path's hold buffer is RVT already, so the rest needs a delay that swaps cannot give, at global route or in an ECO that may add a buffer and route its nets.
- The slew miss: the global route stage ended with 35 pins over the limit on its own estimates, ``output1414/A`` the worst at 539.6 ps, since its setup and hold repairs, legalization and rerouting came after its last slew repair (F13 record).
- Then one ``make signoff`` from a clean checkout, whose record check compares against F12's figures, now in ``runs/signoff.csv``.
