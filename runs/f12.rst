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
