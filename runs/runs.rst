====
Runs
====

Every run is on the full design at 1.111 ns, with 8 threads for the flow unless the record says otherwise. Slack is setup at the SS corner in mode ``func`` with 5% derates and 30 ps of uncertainty, from each stage's own report (``build/flow/STAGE/timing.rpt``) up to T1, and from the sign-off command for F1. Hold is at SS and FF.

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - area (um2, cells and macros)
   * - S1
     - first synthesis, ``MOVES`` = 8 and 4
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 63,638 and 54,805
     - 22,161 and 20,892
   * - P1
     - first placement at ``MOVES`` = 4
     - detailed placement
     - -201.5
     - -46,954
     - not run
     - not run
     - not run
     - 57,400 placed
     - 21,922
   * - P2
     - egress heads in registers, hold-buffer free ring
     - detailed placement
     - -3.5
     - -3.5
     - not run
     - not run
     - not run
     - 
     - 
   * - P3
     - bench fixes (shared set reads, tag compare in the lanes, reset gating of outputs)
     - detailed placement
     - -10.7
     - -48.0
     - not run
     - not run
     - not run
     - 69,239 synthesized, 70,133 placed
     - 22,528 synthesized
   * - P4
     - same flow, RTL of 23:24 with the hold-buffer and sequencer fixes
     - detailed placement
     - -16.4
     - -120.0
     - not run
     - not run
     - not run
     - 69,239 synthesized
     - 23,653 placed, 54% utilization
   * - P5
     - landing check from a clean clone of commit f0ccef3 (``make ci``)
     - detailed placement
     - -8.3
     - -34.7
     - not run
     - not run
     - not run
     - 70,589 synthesized
     - 23,705 placed, 54% utilization
   * - B1
     - bench step of P5, on commit f0ccef3
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - B2
     - class-0 credits in step, longest output queue first, ``drain_out`` lowest ready slot first
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - B3
     - review fixes C1 and C2: head age limit, lagging only when issue is allowed
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - B4
     - bench cases for C1, C2 and mutant 106; coverage and mutants
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - T1
     - scan, clock tree and global route on the RTL of B1, no timing repair after placement
     - global route (detailed route stopped)
     - -508.5 at global route
     - -370,822
     - -438.4
     - 0
     - not run
     - 
     - 24,871 placed, 57% utilization
   * - F1 place
     - frozen RTL (57bff6f), scan swap and chains, 14 threads
     - detailed placement
     - -21.3
     - -152.9
     - not judged
     - not run
     - not run
     - 71,465 synthesized
     - 
   * - F1 cts
     - clock tree, SRAM clock pins on the register tree, no repair
     - clock tree
     - -314.9
     - -116,916
     - -165.4
     - 
     - 
     - 78,666
     - 58.9% utilization
   * - F1 grt
     - global route, slew and capacitance repair
     - global route
     - -352.7
     - -233,964
     - -196.4
     - 0
     - 
     - 
     - 
   * - F1 route
     - detailed route, ten passes, LVT and RVT fill
     - detailed route
     - 
     - 
     - 
     - 
     - 648 router markers after the tenth pass
     - 
     - 
   * - F1 final
     - final database, OpenRCX SPEF, GDS; whole sign-off run
     - sign-off
     - -332.3
     - -175,654
     - -169.6 (SS), -131.0 (FF)
     - 
     - 36 M4.W.5 (sampled deck), 228 open nets
     - 71,445 synthesized
     - 12,188 cells, core 43,677

Records
=======

S1 and the choice of MOVES
--------------------------

The first synthesis of the full RTL through the project's ORFS synthesis (slow corner, LVT and RVT, SLVT barred) gave these counts.

.. list-table::
   :header-rows: 1

   * - ``MOVES``
     - cells
     - area (um2)
     - flops and clock gates
   * - 8
     - 63,638
     - 22,161
     - 15,979
   * - 4
     - 54,805
     - 20,892
     - 14,303

One slot costs about 2,200 cells, most of it in the hold buffer (four entries of 96 bits a slot) and the slot's move-table compare in every lane. We set ``MOVES`` to 4, the value nearest the planned 50,000 instances. Later fixes grew the design to 69,239 cells at ``MOVES`` = 4 (P3), mostly in registered output-queue heads and the hold buffer's free ring, so the block is now larger than planned at the smallest allowed ``MOVES``.

P1, first placement
-------------------

The placement report gave::

  tns max -46954.28
  wns max -201.51
  u_egress.g_port[0].hdr_register[6]$_DFF_P_/D  1063.77 1265.27 -201.51 (VIOLATED)
  u_holdbuf.release_above[3]$_SDFFE_PP1P_/D     1058.21 1198.97 -140.76 (VIOLATED)

Grouped by unit, about 440 failing endpoints were in the egress (worst -201 ps), 160 in the hold buffer (-141 ps), 41 in the lanes (-90 ps) and 14 in the sequencer (-39 ps). The worst path started at an output queue's read pointer, went through the 6:1 head mux, the port match and the round robin, and ended in the 14-source header mux of ``mesh_out``. The hold buffer's paths ran through the banked free-entry pick of its four write ports.

The fix kept each output queue's head in a register, so that the arbiters start from flops, and replaced the hold buffer's banked allocator with a ring of free indices taken in lane order. The decision still reaches ``mesh_out`` five cycles after the port register.

P2 to P4
--------

P2 came to -3.5 ps after repair (-282 ps before). P3 carries the bench fixes, which put the tag compare in the lanes and let lanes share a set read, and ended at -10.7 ps and -48 ps of TNS (-204 ps before repair). Its worst endpoints are again the ``mesh_out`` header registers of port 3, a lane's credit counter and the hold buffer's list counts, each within 11 ps. P4, on the next RTL, came to -16.4 ps and -120 ps. P5 is the landing check of commit f0ccef3 from a clean clone, which ran synthesis in 128 s, floorplan in 21 s, the power grid in 286 s and placement in 552 s on 8 threads, and ended at -8.3 ps and -34.7 ps (-213 ps before repair). Its worst endpoint is a lane queue's count register, then a ``mesh_out`` header register. Both meet the placement goal of -55 ps, but the clock tree and routing are still to come and no margin is set aside for them.

B1, bench
---------

``signoff run signoff/hmt.toml --only lock,design,bench`` passed 15 of 16 items. The workload run failed::

  FIGURE lookups_per_kcycle 2803
  FIGURE drain_cycles_per_page 128
  FIGURE decision_latency_cycles 5
  FIGURE sample_drop_permille 1
  CHECK FAILED cycle 4196 (4662.207 ns): 5607 lookups in 2000 steady cycles

A probe showed all four lanes issuing in only 257 of 401 cycles, and most refusals came from the output-queue admission rule, which asks for more free entries than the lane has lookups in flight. The hold-buffer rule refused 9 cycles. The cause of the queues' occupancy under conflict-free traffic is not found yet. A trial with eight-entry output queues broke the queue counters, whose widths assume six entries, and was not pursued. The miss is listed in signoff/pending.

B2, workload throughput
-----------------------

The probe of B1 counted refusals without asking why the output queues were full. A second probe, which printed every lane's L1 state, bank and output queue count in each cycle, showed the cause. Up to the first sequencer access of the workload (the ALLOC read of the first move) all four lanes issued in every cycle. That access took one lane's bank for a cycle, the lane fell one request behind, and its queue head from then on met the other lanes' heads on a bank or a port in most cycles. In the steady window 1,630 lane-cycles were lost to bank conflicts and 790 to the output-queue rule. The bench keeps every lane queue topped up, so the lanes never drained together and never fell back into step. The ports sent in about 69% of cycles with credits to spare, near the known limit of four first-in, first-out inputs whose heads contend.

Neither queue depth nor the admission rule was the cause. Every credit loop has the occupancy that full rate needs: the class-0 loop is 4 cycles against 4 entries, a lookup holds an output queue entry for 4 cycles (L2, L3, L4 and the decision register) and the rule asks for one more for the issuing lookup, which 6 entries cover with one to spare, and the ``mesh_out`` loop is 3 cycles against the 8 credits that the bench returns. The rule counts each lookup in flight once and the registered queue head adds no bubble. Output queues of 8 and of 15 entries, with widened counters, gave 2,790 and 2,754.

The fix keeps the lanes in step. Class-0 credits now return in the same cycle in every lane, and no lane returns one while another lane holds an unissued request and owes none, so a lane that falls behind holds the others until all have drained. Each port arbiter lets only the lane heads of the longest output queues into its round robin, so the queues even out. The credits alone gave 3,966, and both rules together give::

  PASS  bench        16 of 16 items passed, 110 s
  FIGURE lookups_per_kcycle 4000
  FIGURE sample_drop_permille 20
  FIGURE commit_wait_cycles 63

The workload gave 4,000 with bench seeds 2 to 9 as well. The rules add 12 flops and the comparators of the port arbiters. The same run carries the ``drain_out`` schedule that sends the lowest ready slot's burst first, as the interface asks. No bench run has a data burst ready beside another burst, so that change is not exercised. No placement has been run on this RTL, and the port arbiters' new term lies on the path to the ``mesh_out`` header registers, which were among the worst endpoints of P5.

.. list-table::
   :header-rows: 1

   * - run
     - lookups per 1,000 cycles
     - bench runs passing
   * - B1
     - 2,803
     - 11 of 12
   * - B2
     - 4,000
     - 12 of 12

B3, review fixes
----------------

A review of B2's change found that the longest-queue-first arbiter can starve a lane's head (row C1 of the Trumpeter-HMT design review), and that a lane refused by its own output-queue rule held back every lane's class-0 credits (row C2). Each lane now counts the cycles in which its head was ready and not taken, and after three the head is exempt from the longest-queue rule. The longer-queue comparison is registered from the counts before the cycle's grants, so the arbiter's path gains only a registered bit. Only a lane that both issue rules would let issue counts as lagging. With these::

  PASS  bench        16 of 16 items passed
  FIGURE lookups_per_kcycle 4000
  FIGURE sample_drop_permille 18
  FIGURE commit_wait_cycles 96

The workload gave 4,000 with bench seeds 2 to 9. The starvation case of C1, in a scratch testbench that is not part of the project, sent lane 0's two requests 9 cycles after sampling, where B2's RTL sent neither in 5,100 cycles. No bench run has either case yet.

B4, coverage and mutants
------------------------

With the workload passing, the sign-off command's coverage and mutant checks run for the first time (``signoff run signoff/hmt.toml -j 4 --only lock,design,bench,coverage,mutants``). Added stimulus inside the existing runs covers a saturating profiler candidate, shared reads and bank conflicts in every bank, the port round robin's shares, every credit count of every port and class, repeated answers and stray flits for every slot. One coverage exclusion stands, the ``default`` arm of the slot's phase case, which no input reaches. A first run on the RTL of B3 caught 29 of 30 drawn mutants and 18 of 20 in control logic. ``+test=lookup`` then gained the cases of review rows C1 (three lanes saturating a port, one request of the fourth lane to it and one to an idle port, each taken by its 17th cycle at the head) and C2 (one port's class-2 credits stopped, then returned once in ten cycles, with the other lanes held to their rate), and ``+test=profiler`` a test in which three pages of one bank are sampled in consecutive cycles, so that the second write-back entry is used, followed by an exact threshold check. Each new check was seen to fail on a scratch copy of the RTL without the rule it covers. Then::

  PASS  bench        16 of 16 items passed
  PASS  coverage     lines 100 % (1365 of 1365), branches 100 % (490 of 490)
  PASS  mutants      all 29 of 30 caught (1 others proved equivalent)
                     control 19 of 20 caught (1 others proved equivalent)

Two mutants survive, and neither changes a pin. Mutant 93 toggles slot 2's ``granted`` flag while the slot is FREE, and that flag is read only together with a drain page of the slot, which a FREE slot never holds, and leaving FREE clears it. Mutant 14 clocks one hold-buffer entry on the inverted clock, so the entry takes its write data half a cycle early. The data comes from registers and is stable all cycle, and an entry is never read in the cycle in which it is written, so only timing analysis can see the fault.

T1, first trial of scan, clock tree and routing
-----------------------------------------------

The new stages ran on the RTL of B1 (before the credit changes), from its placed database, to find the flow's faults before the frozen RTL went through. Placement with the scan swap and chains gave WNS -17.3 ps and TNS -123.3 ps at 57% utilization, with sixteen chains of 977 flops (980 on chain 8, which takes three synchronizer first stages) and 63 on ``pclk``.

The clock tree put the registers of ``clk`` at 461 to 662 ps of insertion at SS (median 523 ps), the leaf clock gates at a median of 402 ps and the root gates at 127 to 310 ps. The SRAM clock pins hung on leaf nets arrived with the registers (525 to 662 ps). Before repair::

  wns max -299.35
  worst slack min -174.28
  u_egress.g_queue[2].u_head_gate.u_cell/ENA   (worst setup endpoint)

Most of the 2,909 violating endpoints are enables of leaf clock gates, whose clock arrives about 120 ps before the registers that compute the enable. A full setup repair ran for over 30 minutes without finishing its first pass and was stopped, so setup is now repaired on the worst path only after the tree and after global route, and hold in full.

Global route on the unrepaired tree finished with no overflow after extra iterations (36% of the M2 to M7 capacity, 1,270,230 um of wire) in 25 minutes, 20 of them in a pin-access pass that the detailed router repeats, which was then taken out. Detailed route was stopped at 30% of its first pass after 15 minutes and 23.7 GB, to leave the machine to F1. Fill stopped with ``DPL-0050 No fillers found for RVTN``, since the rows hold RVT cells and only LVT fillers were listed. A GDS of the filled, unrouted database streamed in 10 s, and the sign-off command's placement, structure, grid and macro checks passed on it. Its DRC found three rules that stock blocks do not break::

  rule/M4.W.3: 64 of 'M4 vertical width may not be an even integer multiple of its minimum width'
  rule/M5.W.3: 306 of 'M5 horizontal width may not be an even integer multiple of its minimum width'
  rule/M6.W.3: 66 of 'M6 vertical width may not be an even integer multiple of its minimum width'

All lie on pins, drawn 0.048 by 0.192 um. Pins are now one minimum width across and an odd number of minimum widths long, and the final stage cuts pins of an older floorplan to that size. LVS on the unrouted GDS showed every signal net open, as it must, and no other fault.

F1, first full pass on the frozen RTL
-------------------------------------

F1 started as ``make signoff`` on a clean clone of the frozen RTL's flow (commits 77c415c to ead2858 for the scripts; the RTL and bench did not change in between). Three things stopped it on the way and were fixed in the committed flow:

- The stamp rules then in the Makefile made GNU make re-synthesize on every later invocation in the same build folder (``update target 'build/flow/synth/hmt_synth.odb' due to: unknown reasons``). The stages were therefore run from a script with the Makefile's own commands, at 14 threads, from the power grid on, and the Makefile now refreshes the stamps once at parse time.
- ``repair_timing -setup`` after the tree ran for over 15 minutes without finishing its first pass, first on 20% of the 2,992 violating endpoints and then on the worst path alone, and ``repair_timing -hold`` then ran 15 minutes without printing a second line. Both were stopped. The clock tree stage was continued from its own tree database, writes its database before hold repair, and F1 keeps that database, so F1 has no timing repair after placement.
- ``filler_placement`` needed RVT fillers (found in T1).

Stage figures at SS in ``func`` (setup) and at SS and FF (hold), from each stage's own report on placement or global-route parasitics::

  place   wns -21.32  tns -152.88     (u_holdbuf.g_entry[10].stored[5])
  cts     wns -314.85 tns -116916.13  worst hold -165.42
  grt     wns -352.74 tns -233964.11  worst hold -196.43, overflow 0 (33.4% of M2 to M7), 1,149,532 um

The worst setup endpoints after global route are the enables of leaf clock gates::

  u_egress.g_queue[1].u_head_gate.u_cell/ENA   -352.74
  u_egress.g_queue[0].u_head_gate.u_cell/ENA   -322.12
  u_sequencer.u_command_gate.u_cell/ENA        -295.47
  u_holdbuf.g_entry[20].u_entry_gate.u_cell/ENA -280.50

Their clock arrives at the gate about 120 ps before the registers that compute the enable, because the gate drives a subtree of its own, and the enables come late in the cycle from the output-queue arbitration, the sequencer's command selection and the hold-buffer allocation. The worst hold endpoints are the SI pins of the drain read registers, on the scan shift path from the previous flop's QN. The own checks on the clock tree database gave::

  FIGURE slvt_share_pct 0.00
  FIGURE gated_flops_pct 97.96        (290 ungated on clk, 10 on pclk)
  FIGURE core_utilization_pct 58.86
  clk: 14698 sinks, insertion min 289.2 mean 380.2 max 539.1 ps   (FAIL, the plan's bar is 300 ps)
  pclk: 63 sinks, insertion min 123.6 mean 128.1 max 130.1 ps

Detailed routing started at 14 threads. Its first pass took 46 minutes and peaked at 34.9 GB::

  [INFO DRT-0199]   Number of violations = 50842.
  Total wire length = 982685 um.   (M2 182,491, M3 273,248, M4 227,942, M5 132,947, M6 129,359, M7 36,696)
  Total number of vias = 1117398.

No wire lies on M8 or M9. That first attempt was stopped in its second pass to leave the machine to a landing check. The router was then run again from the same global-route database with its passes capped at ten (``DROUTE_END_ITER=10``), at 14 threads, and took 239 minutes at a peak of 39.6 GB. Markers after each pass::

  50842  13645  11977  1427  753  711  701  653  650  650  648

The final stage took 343 s and the GDS 20 s. The sign-off command then ran whole, in both modes, on F1's final database and GDS (``signoff run signoff/hmt.toml -j 10 --record``, 2,107 s, 11.1 GB). The sources were those of commit ef6f921, whose RTL differs from F1's netlist only in the ``head_waiting`` rewrite of ``hmt_egress``. It ended::

  SIGNOFF FAIL hmt (not signed off): 19 passed; failed: rtl, routing, drc, lvs, parasitics, clocks, electrical; open: slack

Passed: design, bench (16 of 16), coverage, mutants (survivors 14 and 93 as in B4), gatesim (24 of 24, synthesized and final netlists), size, equiv, structure, crossings, placement, macros, grid, power (104.6 mW at TT on the workload), ir (0.93% on VDD, 0.79% on VSS, over the 24 M9 pin shapes as ideal sources), corners, sdc, constrained, exceptions and goals. The lock check had nothing to compare in the build folder it ran from, and the record check wrote ``runs/signoff.csv``. The misses::

  setup/func/SS   -332.3 ps  dec_kind[2] of lane 3 to u_egress.g_queue[1].u_head_gate ENA; 3006 endpoints
  hold/func/SS    -169.6 ps  entry_hdr[8] QN to request_write SI (scan path); 4963 endpoints
  hold/func/FF    -131.0 ps  u_holdbuf.g_entry[24].stored[15] QN to drain_out_data[50] SI; 8001 endpoints
  port_skew/clk   93.6 ps at SS against 55.6 ps; 739 of 1356 port registers over
  clock slew      154.6 ps at TT against 60 ps on 663 pins
  slew            371 ps against 320 ps on 269 pins at SS
  routing/lvs     228 signal nets open, all drain_in pins on the east edge; 74 rule markers on M3 and M4
  drc             36 of M4.W.5 at x = 258.1 um (the deck ran on 94 of 468 windows)
  rtl             1 output, 6842 registers and 4 macro inputs differ from the RTL

The opens, most of the routing markers and the M4.W.5 markers lie on the east pins. The final stage cuts the pins of F1's older floorplan to one minimum width and five widths of length, and on these pins the router's wire ends outside the new shape, so the cell is cut off from its port and the stub breaks the width rule. The committed floorplan draws pins at that size from the start, so the next run has no cut. The hold misses are scan paths from QN to SI and were never repaired, and setup and the clock misses follow from a tree with no repair and no balancing of port registers. The ``rtl`` miss is not diagnosed: equivalence between F1's synthesized and final netlists passes, and the differences may come from the RTL edit after F1 or from the scan swap, which no run has separated yet.

Beside the command, on F1's final database::

  FIGURE slvt_share_pct 0.00
  FIGURE gated_flops_pct 97.96
  FIGURE core_utilization_pct 58.90
  FIGURE insertion_clk_max_ps 539.1   (FAIL, the plan's bar is 300 ps)
  scan shift simulation on hmt_final.v: pass (16 chains)
  four-state reset check: pass, and fails on its planted unknown

The hand-off views, the idle-power check and the floorplan check failed on the routed database for faults of the project's own scripts: ``write_timing_model`` takes ``-scene`` in this OpenROAD, not ``-corner``; the idle-power netlist kept the R-flavour decap fillers, which have no model; and the floorplan check's routing-layer step calls a dbWire method that does not exist. The first two are fixed in the scripts. Their reruns on F1's final database wrote the slow and fast Liberty models, the abstract LEF, the SDC, netlist, SPEF and GDS, each corner in a session of its own, and gave::

  standard cells at TT 0.7 V 25 C, macros and pads left out: idle 2.221 mW, full load 26.057 mW
  FIGURE idle_power_pct 8.52
  PASS idle power is 8.52% of full load, at most 15%

The third stands in signoff/pending.

RC table and correlation
------------------------

``make rc-fit RC_RUN=F1`` fitted per-layer R and C to F1's OpenRCX SPEF over 19,574 nets of 10 um or more (``flow/rc_table.tcl``). The resistance fit is within 0.1%; the capacitance fit has a mean error of 10.6% per net, since coupling varies from net to net. On the 2,000 worst setup paths of F1's global-route database against the same start and end pairs on its final database with the SPEF::

  kit table     paths 2000, mean absolute error 1.32% (bias +0.65%), within 10%: 100.0% of paths, worst 6.8%
  fitted table  paths 2000, mean absolute error 1.60% (bias +1.03%), within 10%: 100.0% of paths, worst 8.8%

Both meet the specification's bounds (5% mean, 10% on 95% of paths). The fitted table was fitted and judged on the same run, so the next run is the first on which it is judged on data it was not fitted to. The check fails on estimates raised by 10% (``make rc-selftest``). The technology set-up now adds the fitted table to the platform's estimates.

Not checked
-----------

- No timing repair ran after placement in F1, so its setup and hold figures are those of an unrepaired tree.
- F1 was run stage by stage from a script with the committed stage scripts, not as one ``make signoff``, and its detailed route was capped at ten passes.
- The DRC deck ran on a sample of 94 of the die's 468 windows, as the command draws them.
- The landing check was run in parts on this session's commits, not end to end: the function groups on F1's commit, the four-state check and the bench after the last RTL edit, the chain of stage targets from a clean clone through the floorplan, the early sign-off on F1's placed database and the floorplan check's self-test on T1's placed database.
