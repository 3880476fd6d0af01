=================================================
F3, clock tree trials and the repair's runtime
=================================================

F3 looked for the cause of F2's failing endpoints at the clock tree, before any route. It used two placements: F2's flow rebuilt on this machine from commit 0a380ae (``make place``, 8 threads, 870 s, WNS -3.5 ps, TNS -7.3 ps), and a new one with the hold buffer change below (6 threads, 1,059 s, WNS -25.2 ps, TNS -1,035 ps). Every trial is a copy of the clock tree stage up to its repair, run outside the flow with the slow corner alone, and each figure below is the stage's own estimate on placement parasitics.

Insertion by kind of sink
-------------------------

Trial t1 is the committed stage. The tree builder splits ``clk`` into a tree for the clock gates, which it treats as macros with their own insertion delay, and one for the 349 ungated registers, and balances the two with chains of ``BUFx16f`` delay buffers::

   [INFO CTS-0011]  Clock net "clk" for macros has 170 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 349 sinks.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 140 delay buffers

Insertion at SS (ps), by the number of clock gates between ``clk`` and the sink:

.. list-table::
   :header-rows: 1

   * - sinks
     - gates above
     - t1, min, mean, max
     - after the chain trim (b1)
   * - 359 registers (``pclk`` ones among them)
     - 0
     - 76, 469, 538
     - 76, 433, 500
   * - 5,525 registers
     - 1
     - 87, 425, 504
     - 87, 423, 504
   * - 8,857 registers
     - 2
     - 382, 422, 495
     - 382, 423, 476
   * - 1,358 leaf gate clock pins
     - 1
     - 344, 384, 460
     - 344, 386, 441

The ungated registers arrive 47 ps after the gated ones on average, and the worst egress paths run from the ungated credit counters into gated registers: 538 ps against 355 ps of insertion on the worst ``head_register`` path.

Other settings of the tree builder did not change this. ``-balance_levels`` is obsolete (CTS-0132) and gave t1's tree exactly. ``-delay_buffer_derate`` at 0.5 and 0.6 still inserted 140 buffers. A tree below the leaf gates (t3) inserted 437 delay buffers and gave WNS -322.5 ps. ``-no_insertion_delay`` (t7) left the ungated registers at 242 ps against 496 ps behind two gates, with hold at -252.6 ps.

.. list-table::
   :header-rows: 1

   * - trial
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
   * - t1, committed stage
     - -278.6
     - -194.7
     - -162.8
   * - t3, tree below the leaf gates
     - -322.5
     - -225.4
     - -171.0
   * - t7, ``-no_insertion_delay``
     - -273.4
     - -145.4
     - -252.6
   * - b1, t1 with the delay chains trimmed
     - -278.6
     - -150.7
     - -125.4

The trim (``flow/clock_balance.tcl``) cuts each delay chain back from its end while the registers below it stay at or above the mean arrival of the gated registers. It became part of the stage. A second step, which puts a ``BUFx4`` ahead of any leaf net whose registers arrive more than 18 ps before the mean, took F3's tree from TNS -91.4 to -85.7 ns and hold from -152.0 to -143.9 ps with 94 buffers (b2), and joined the stage too.

Hold buffer
-----------

The worst path of t1 runs from the hold buffer's free-list read pointer through the ring read, the decode and the lane ranking to an entry gate's enable, 1,256 ps of logic and wire, and its capturing gate is clocked 95 ps early. The hold buffer now reads the next four free entries a cycle ahead and keeps them decoded in registers (commit 1e8e31e). On F3's tree the entries' data inputs then pass with +16.2 ps. F3's synthesis read an earlier text of that change, with the same logic, which Icarus could not elaborate; the committed text passes the bench (16 of 16), the four-state check, coverage and mutants.

F3's tree, with the trim and the new hold buffer, before repair::

   clock gates: 142 leaf gates split into 1420, 12 root gates
   clock balance: 10696 gated registers of clk arrive at 443.7 ps on average
   clock balance: 22 delay buffers removed from 50 chains
   wns max -145.78
   tns max -91362.80
   worst slack min -151.96

Failing endpoints by register:

.. list-table::
   :header-rows: 1

   * - endpoints
     - registers
   * - 382
     - output-queue heads (egress arbitration from the ungated credit counters)
   * - 326
     - ``mesh_out`` header registers
   * - 239
     - enables of the hold-buffer entry gates
   * - 147
     - hold-buffer free list (release load from the egress grant)
   * - 147
     - profiler write-back queue entries
   * - 128
     - hold-buffer free-entry look-ahead

Repair runtime
--------------

The stage's setup repair, with both corners loaded, printed no progress line in 20 minutes and was stopped. Without ``-verbose`` the repair prints only its first and last lines, so this does not show that it made no moves. The same repair on F3's tree in a session with the slow corner alone and ``-verbose`` (trial A) went on steadily and was stopped after 27 minutes:

.. list-table::
   :header-rows: 1

   * - iteration
     - WNS (ps)
     - TNS of the repaired endpoints (ns)
   * - 0
     - -145.8
     - -91.4
   * - 320
     - -80.0
     - -29.9
   * - 660
     - -65.7
     - -16.7

With both corners loaded and ``-sequence sizeup,swap,buffer`` (trial B) it printed nothing in 3 minutes. Hold repair with both corners loaded (trial C, margin 15 ps) ended in 596 s with 11,862 buffers on 4,857 endpoints, 3.4% of the cell area, and left setup where it was (WNS -145.8 ps). The clock tree and global route stages now repair setup in a session with the slow corner alone and hold in a session with both.

What is not settled
-------------------

The egress arbitration from the credit counters to the output-queue heads and the ``mesh_out`` headers is about 1,080 ps of logic and wire, so it fails with any skew that launches it late. The spread of arrivals behind the gates (382 to 476 ps) is still about 95 ps, and the hold repair buys it back with nearly 12,000 buffers.

The ``rtl`` check on F3's synthesized netlist alone (``signoff run signoff/hmt.toml --only rtl -D odb=build/flow/synth/hmt_synth.odb``, 472 s) reports 6,825 of 14,815 registers different from the RTL, as on F2's placement, so the scan swap and the layout are not the cause. 399 registers are reported different outright (240 of them the hold buffer's input stage, then the sequencer's write data and the lanes' decision registers), and the rest are unmatched behind them. ``gatesim`` on the same netlist (``--only gatesim``) passes 24 of 24 runs from random starts and from all ones. The cause is not found.
