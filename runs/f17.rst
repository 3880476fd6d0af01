=====================================================================
F17, the refused-slot change laid out, and the ECO's launching flops
=====================================================================

F17 is ``make signoff`` on a clean checkout of commit 8fd4a07, the RTL change of B7, with an empty build folder, started at 02:27. At 02:56, during the clock tree stage, the checkout was moved forward to ee6b136, which adds B7's bench case and changes only the testbench and the documents, so no flow stage's input changed and the sign-off command ran with that bench. The new RTL gives a new synthesis (69,673 cells against F15's 69,958) and a new placement.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis, floorplan, power grid, placement
     - 160, 16, 74 and 405 s
   * - clock tree (tree, setup, hold sessions)
     - 551, 539 and 458 s
   * - global route (setup and hold sessions)
     - 804 and 927 s
   * - detailed route, 14 threads
     - 3,716 s, peak 38.7 GB, no marker after 8 passes (35,722, 8,084, 6,851, 289, 17, 3, 3, 0)
   * - ECO and final database
     - 221 and 261 s
   * - ``make final`` in all
     - 8,523 s, with B7's function run and a landing check beside it for its first hour

.. list-table::
   :header-rows: 1

   * - stage
     - F15
     - F17
   * - placement
     - -7.6 ps, TNS -40 ps
     - -12.6 ps, TNS -131 ps
   * - clock tree
     - -36.2 ps, TNS -348 ps, hold +5.2 ps
     - -59.6 ps, TNS -1,553 ps, hold +0.2 ps
   * - global route
     - setup session -44.4 ps; end -48.0 ps, TNS -917 ps, hold +12.4 ps, 7 extra passes
     - setup session -74.0 ps; end -77.0 ps, TNS -1,704 ps, hold +15.0 ps, 7 extra passes, no overflow
   * - ECO, flow extraction
     - -32.1 ps before; 77 LVT, 29 SLVT, 28 RVT swaps; +5.2 ps, hold -3.4 ps
     - -57.8 ps before, hold +1.7 ps; 104 LVT, 39 SLVT, 7 RVT swaps, 2 slew drivers RVT to LVT; +5.1 ps, hold -0.3 ps

The worst endpoint after the tree and global route is again on the cross-lane issue logic: lane 0's ``l3_valid`` to lane 0's ``credit_owed[2]`` after the tree, 30 cells, launched 498.9 ps and captured 400.5 ps after the clock edge, so 98 ps of adverse skew between a register behind the lane's root gate and an always-clocked credit register. The ECO's swaps close it (+5.1 ps in the flow's extraction, +6.0 ps in sign-off).

Sign-off
--------

The sign-off command on F17's final database (``signoff run signoff/hmt.toml -j 8`` in ``make signoff``, 1,886 s)::

   FAIL  slack        34 of 36 items passed, 775 s
         fail hold/func/FF: -0.000149 ns (at least 0), u_profiler.update_page[32]$_DFF_P_/QN to u_sequencer.g_slot[2].u_slot.page[2]$_DFF_P_/SI; 1 of 33804 endpoints miss, by 0.000149 ns in all
   FAIL  clocks       14 of 16 items passed, 1875 s
         fail slew/func/TT: 65.165 ps (at most 60), u_holdbuf.g_entry[6].stored[9]$_DFF_P_/CLK; 7 of 15042 pins over
   SIGNOFF FAIL hmt (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is met at every corner (+6.0 ps at SS, +214.3 ps at TT, +326.5 ps at FF). Hold misses at FF by 0.15 ps on one scan path, in both modes. The path runs from the profiler's ``update_page[32]`` (an LVT scan flop, 287 ps of setup slack at its output) through two RVT hold buffers into slot 2's ``page[2]`` SI, whose flop is RVT already. The ECO's hold step found no cell to swap on it (``eco: no cell left to swap on the hold path to u_sequencer.g_slot[2].u_slot.page[2]$_DFF_P_/SI``), because the cell lists bar scan flops, so the launching flop was never offered, and the step took only the capturing register.

Clock slew at TT misses on 7 of 15,042 register clock pins, on two nets:

.. list-table::
   :header-rows: 1

   * - net and driver
     - pins over 60 ps at TT
     - cause
   * - hold buffer entry 6's leaf gate (``ICGx8DC`` LVT, 15 flops over 18 x 23 um)
     - 5, worst 65.2 ps (72.9 ps at SS in the flow's extraction)
     - 41.1 ps at the gate's output and 72.9 ps at the farthest flop at SS, so the routed wire adds about 31 ps
   * - a long-wire buffer of the transfer path's tree (``BUFx6f`` LVT, 2 flops 62 um away)
     - 2, worst 62.7 ps
     - 50.5 ps at the buffer's output at SS, the wire adds the rest

A trial on F17's route swapped both drivers, and the buffer ahead of the gate, to their SLVT twins: the flow's SS figures went from 72.9 to 69.3 ps and from 73.9 to 69.0 ps, about 62.6 ps and 58.5 ps at TT by the ratio of the two corners on these pins. The swap would leave the gate's net over the limit, because most of the slew is in its wire, so the ECO was not given a clock step. The cure lies before routing: the leaf gate's split by placement cluster must count the routed wire of a spread cluster, and the leaf nets still run on M2 and M3 (596 clock wires on M2, 132.1 um, and 1,939 on M3, 277.9 um), the open clock layer item. F15 and F16 read 51.1 and 54.8 ps at worst.

Everything else passes: electrical (worst slew 313.4 ps at SS), port skew (38.9, 29.2, 23.7 ps at SS, TT and FF), IR drop, power (110.9 mW, an estimate), DRC (no marker judged), LVS, routing, bench (with ``refused_retire``), coverage, mutants (93 the only survivor), gatesim, equiv, rtl, crossings and record.

Own checks on F17 (``make signoff``, 10 passed, 4 failed): RC correlation (table fitted to F7) 2.40% mean absolute error (bias +1.75%), 98.3% within 10%, worst 13.3% (pass); idle power 9.23% (3.127 mW idle, 33.867 mW full at TT), gated flops 97.59%, SLVT 0.04% (39 of 89,795 cells), utilization 62.01%, scan shift on all 16 chains, the four-state check, and the views with their check pass. The floorplan check fails only the clock layers (above), the insertion check reads 516.5 ps at the latest ``clk`` sink (mean 463.6 ps, earliest 414.8 ps), and the stage margins miss (placement -12.6 ps, tree -59.6 ps, global route -77.0 ps).

ECO with the launching flops
----------------------------

The ECO's hold step now tries the launching register's RVT twin when no other cell of the path can be swapped and the capturing register is RVT already, under the same rule of 20 ps of setup slack on every pin of the register (0dd9d0e). ``make signoff`` on a clean checkout of 0dd9d0e with a copy of F17's build folder rebuilt only the ECO and the final database (897 s), and the rest of ``make signoff`` ran on them. The hold step swapped 10 cells instead of 7, three of them launching flops, and the flow's hold went from -0.3 ps to +4.9 ps (155 swaps in all)::

   eco: 10 cells on failing hold paths swapped to their RVT twins
   eco: 155 cells swapped to their threshold-voltage twins

.. list-table::
   :header-rows: 1

   * - sign-off, final database
     - F17
     - F17 with the ECO of 0dd9d0e
   * - setup at SS, TT, FF
     - +6.0, +214.3, +326.5 ps
     - the same
   * - hold at SS, TT, FF (both modes)
     - +23.0, +11.8, -0.15 ps
     - +23.0, +14.8, +7.7 ps
   * - clock slew at TT
     - 65.2 ps, 7 pins over
     - the same
   * - port skew at SS, TT, FF
     - 38.9, 29.2, 23.7 ps
     - the same
   * - IR drop VDD, VSS
     - 1.16%, 1.00%
     - the same
   * - power (estimate)
     - 110.9 mW
     - 110.9 mW
   * - verdict
     - SIGNOFF FAIL, 27 passed (slack, clocks)
     - SIGNOFF FAIL, 28 passed (clocks)

The command on the ECO's database (1,858 s)::

   PASS  slack        36 of 36 items passed, 506 s
   FAIL  clocks       14 of 16 items passed, 1847 s
         fail slew/func/TT: 65.165 ps (at most 60), u_holdbuf.g_entry[6].stored[9]$_DFF_P_/CLK; 7 of 15042 pins over
   SIGNOFF FAIL hmt (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The clock slew miss now stands in the pending list with these figures, so the block is not signed off. With that row, the command on the same database from a clean checkout of 2b6f63c (``signoff run signoff/hmt.toml -j 12 --record``, 1,970 s) reads::

   OPEN  clocks       14 of 16 items passed, 1968 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hmt (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

That run wrote ``runs/signoff.csv``, which held F12's figures until then, so the record check of later runs compares against this database. The own checks on the ECO's database give the same results as on F17's.

Not run or not checked: a release run of the command (it fails on an open row); the KLayout V1 separation diagnostic; a second ``make signoff`` from an empty build folder at 0dd9d0e.

.. image:: f17_final.png
   :alt: F17 final database, the 20 SRAM macros and the pins

