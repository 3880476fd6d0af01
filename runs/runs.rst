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
   * - F2 place
     - clock gates LVT, three late-enable registers on register enables, fixed outline
     - detailed placement
     - -5.7
     - -42.7
     - not judged
     - 
     - 
     - 69,953 synthesized
     - 22,664 synthesized
   * - F2 cts
     - leaf gates split by placement cluster, root gates by the clock pin, chains by clock leaf
     - clock tree, setup repair stopped
     - -233.5 before repair
     - -126,079 before repair
     - -146.6 before repair
     - 
     - 
     - 75,762
     - 
   * - F3 cts
     - delay chains trimmed, hold buffer's free entries read a cycle ahead (trial)
     - clock tree, setup repair stopped
     - -145.8 before repair
     - -91,363 before repair
     - -152.0 before repair
     - 
     - 
     - 
     - 
   * - F4 place
     - hold buffer reads its next free entries a cycle ahead, 6 threads
     - detailed placement
     - -6.5
     - -24.1
     - not judged
     - 
     - 
     - 70,001 synthesized
     - 22,706 synthesized, 24,766 placed
   * - F4 cts
     - hold buffer look-ahead, delay chains trimmed, early leaves delayed, setup repair at SS alone
     - clock tree with setup and hold repair
     - -43.8
     - -904
     - +6.6
     - 
     - 
     - 
     - 26,638, 61%
   * - F4 grt
     - M2 and M3 thinned for global route, setup repair at SS alone, no hold session
     - global route with setup repair
     - -54.9
     - -1,446
     - -33.9 at SS
     - 0
     - 
     - 87,113
     - 26,660, 61%
   * - F4 route
     - route from the global-route setup database, five router passes, 14 threads; sign-off timing on it
     - detailed route
     - -54.1 (sign-off)
     - -954 (sign-off)
     - -15.1 (SS), -26.1 (FF)
     - 
     - 20 router markers
     - 
     - 
   * - F4 eco
     - the ECO stage on F4's route: threshold-voltage swaps alone, both corners
     - ECO
     - -44.4
     - -444
     - -26.4 (FF)
     - 
     - 
     - 
     - 
   * - F5 place
     - synthesis with -nofsm, 8 threads
     - detailed placement
     - -24.3
     - -40.6
     - not judged
     - 
     - 
     - 70,383 synthesized
     - 22,730 synthesized, 24,800 placed
   * - F5 cts
     - setup repair aimed at the +40 ps margin
     - clock tree with setup and hold repair
     - -46.5
     - -4,032
     - +6.2
     - 
     - 
     - 
     - 26,623, 61%
   * - F5 grt
     - setup repair aimed at +5 ps, slews to 20% under the limit, hold session
     - global route with setup and hold repair
     - -77.5
     - -15,094
     - +10.0
     - 0
     - 
     - 87,654
     - 26,746, 61%
   * - F5 route
     - no pass cap, 14 threads; sign-off timing on the route database
     - detailed route
     - -64.9 (sign-off)
     - -8,095 (sign-off)
     - met (SS), -4.2 (FF)
     - 
     - 4 router markers
     - 
     - 
   * - F5 eco
     - 295 cells swapped to LVT, both corners
     - ECO and final database, GDS
     - -63.3
     - -3,965
     - -4.4
     - 
     - 
     - 
     - 
   * - F5 eco again
     - the same 295 swaps applied to the route database in a session of their own (0606a83), final database and GDS
     - ECO and final database, GDS
     - -63.3
     - -3,965
     - -4.4
     - 
     - see f5.rst
     - 
     - 
   * - F6 place
     - hold buffer free-entry change (7df793f), stacked SRAMs 2.16 um apart
     - detailed placement
     - -31.2
     - -1,017
     - not judged
     - 
     - 
     - 70,836 synthesized
     - 22,785 synthesized, 24,812 placed
   * - F6 cts
     - early-leaf buffers sized to the mean, tree setup repair aimed at 0 ps; stopped in global route
     - clock tree with setup and hold repair
     - -166.7
     - -59,996
     - +8.3
     - 
     - 
     - 
     - 26,961, 62%
   * - F6 tree trial
     - delay chains trimmed from their last buffers (ccc9c8b), on F6's placement
     - clock tree, before repair (setup repair: -153.6 ps)
     - -205.6
     - -106,295
     - -104.2 (SS)
     - 
     - 
     - 
     - 
   * - F7 place
     - hold buffer release places (f316619); sources of cb93c02
     - detailed placement
     - -5.7
     - -47
     - not judged
     - 
     - 
     - 70,047 synthesized
     - 22,746 synthesized, 24,763 placed
   * - F7 cts
     - chain trim of ccc9c8b on a full run
     - clock tree with setup and hold repair
     - -44.6
     - -781
     - +10.0
     - 
     - 
     - 
     - 26,643, 61%
   * - F7 grt
     - SRAM clock pins with 20 ps more hold uncertainty in the hold repair
     - global route with setup and hold repair
     - -73.4
     - -3,143
     - +7.6
     - 0 (27 extra passes)
     - 
     - 88,863 placed
     - 26,883, 62%
   * - F7 route
     - detailed route at 14 threads without a pass cap
     - route and fill
     - -78.1 (flow's extraction)
     - -2,275
     - -12.7
     - 
     - 0 router markers after 6 passes
     - 
     - 
   * - F7 final
     - ECO, 151 LVT swaps; sign-off on the final database
     - final database and GDS
     - -47.9
     - -685
     - -10.9 (SS), -12.5 (FF)
     - 
     - 0 judged markers on 94 of 468 windows (whole sign-off run)
     - 
     - 
   * - F8 place
     - RC table fitted to F7 (8b79d99); RTL of F7
     - detailed placement
     - -21.9
     - -131
     - not judged
     - 
     - 
     - 
     - 
   * - F8 cts
     - chain trim at half a buffer's delay, leaf nets with dummy loads and SRAM clock pins delayed (cdcea85)
     - clock tree with setup and hold repair
     - -20.8 (after setup repair)
     - -79
     - 
     - 
     - 
     - 
     - 
   * - F8 grt
     - LVT swaps within 10 ps, hold margin 20 ps, slew repair in the hold session
     - global route setup session; hold session stopped
     - -190.7 (-89.4 before incremental routing)
     - -28,051
     - -61.2 before hold repair
     - 0 (16 extra passes)
     - 
     - 
     - 
   * - F9 cts
     - clock balance within 75 ps of clock slew (166e456), F8's placement
     - clock tree with setup and hold repair
     - -23.8
     - -105
     - +10.5
     - 
     - 
     - 
     - 
   * - F9 grt
     - as F8
     - global route setup session
     - -277.4 (-17.7 before incremental routing)
     - -38,259
     - 
     - 0 (14 extra passes)
     - 
     - 
     - 
   * - F9 grt hold
     - hold session of 1e7599a (M5 to M7 derated 5%, hold repair on placement parasitics, fresh route after it) on F9's setup database
     - global route
     - -31.9
     - -240
     - -22.7
     - 0
     - 
     - 
     - 
   * - F10 cts
     - tree wires over 80 um buffered (9fdcd0f), F9's placement
     - clock tree with setup and hold repair
     - -39.5
     - -203
     - +10.2
     - 
     - 
     - 
     - 
   * - F10 grt
     - global route of 1e7599a
     - global route, both sessions
     - -45.7 (setup session -41.3)
     - -704
     - -8.1
     - 0 (6 extra passes)
     - 
     - 
     - 
   * - F10 final
     - route at 14 threads, ECO of 95 LVT swaps
     - final database and GDS, sign-off groups parasitics, slack, electrical, lvs
     - -26.6 (sign-off)
     - -134
     - -20.4 at FF
     - 
     - 0 router markers after 9 passes
     - 88,164
     - 
   * - F11 cts
     - scan enable nets split, clock balance of d679a51, F8's placement
     - clock tree with setup and hold repair
     - -19.2
     - -40
     - +11.0
     - 
     - 
     - 
     - 
   * - F11 grt
     - slew, setup and hold repair on the final global route (d679a51)
     - global route, both sessions
     - -13.8 (setup session -23.9)
     - -30
     - +14.8
     - 0 (4 extra passes)
     - 
     - 
     - 
   * - F11 final
     - route at 14 threads, ECO of 52 LVT swaps
     - final database and GDS, sign-off groups parasitics, slack, electrical, clocks, routing, lvs
     - -8.6 (sign-off)
     - -9
     - +0.3 at FF
     - 
     - 0 router markers after 6 passes
     - 89,753
     - 
   * - F11 ECO
     - ECO with SLVT twins (b11dcbd) on F11's route, 52 LVT and 6 SLVT swaps
     - final database and GDS, whole sign-off command
     - +6.7 (sign-off)
     - 0
     - +0.3 at FF
     - 
     - DRC pass (94 of 468 windows)
     - 89,753
     - 
   * - F12 cts
     - SRAM clock pins behind buffers of their own, leaf gates of at most 16 registers (751c322), F8's placement
     - clock tree with setup and hold repair
     - -26.1
     - -73
     - +11.1
     - 
     - 
     - 
     - 
   * - F12 grt
     - as F11
     - global route, both sessions
     - -17.0 (setup session -40.5)
     - -28
     - +14.9
     - 0 (8 extra passes)
     - 
     - 88,994
     - 
   * - F12 final
     - route at 14 threads, ECO of 75 LVT and 9 SLVT swaps
     - final database and GDS, sign-off groups parasitics, slack, electrical, clocks, placement, power, routing, lvs
     - +6.7 (sign-off)
     - 0
     - -4.3 at FF
     - 
     - 0 router markers after 8 passes
     - 90,841
     - 
   * - F13 grt
     - ``make signoff`` on a clean checkout of 1fbbd8d; synthesis, placement and tree repeat F12's
     - global route, both sessions
     - -12.4 (setup session -23.1)
     - -24
     - +14.6
     - 0 (6 extra passes)
     - 
     - 
     - 
   * - F13 final
     - route at 14 threads, ECO of 76 LVT, 5 SLVT and 1 RVT swaps
     - final database and GDS, whole sign-off command, views and own checks
     - +7.8 (sign-off)
     - 0
     - +1.1 at FF
     - 
     - 0 router markers after 8 passes; 2 V1.S.2 markers in sign-off DRC
     - 90,867
     - 13,683 cells, 13,367 macros
   * - F14 grt
     - ``make signoff`` on a clean checkout of 9a368ce; pins with an M2 bar reached on the bar alone, ECO capture flop swap, slew and hold rounds after global route
     - global route, both sessions
     - -14.6 (setup session -90.5)
     - -77
     - +12.3
     - 0 (9 extra passes)
     - 
     - 
     - 
   * - F14 final
     - route at 14 threads, ECO of 135 LVT and 16 SLVT swaps
     - final database and GDS, whole sign-off command, views and own checks
     - +7.5 (sign-off)
     - 0
     - -2.4 at FF
     - 
     - 0 router markers after 10 passes; none in sign-off DRC
     - 91,407
     - 13,733 cells, 13,367 macros
   * - F14 ECO
     - ECO hold step to 8 ps (1222e8e) on F14's route, 29 more RVT swaps
     - final database, whole sign-off command (every group passes but DRC, on its pending row alone)
     - +7.5 (sign-off)
     - 0
     - +0.6 at FF
     - 
     - none in sign-off DRC
     - 91,407
     - 
   * - F15 grt
     - ``make final`` on a clean checkout of 0626a2e, the RTL change of B6
     - global route, both sessions
     - -48.0 (setup session -44.4)
     - -917
     - +12.4
     - 0 (7 extra passes)
     - 
     - 69,958 synthesized
     - 
   * - F15 final
     - route at 14 threads, ECO of 77 LVT, 29 SLVT and 28 RVT swaps
     - final database and GDS, whole sign-off command (every group passes but electrical), views and own checks
     - +6.6 (sign-off)
     - 0
     - +0.9 at FF
     - 
     - 0 router markers after 8 passes; none in sign-off DRC
     - 91,123
     - 13,750 cells, 13,367 macros
   * - F15 ECO
     - ECO hold step keeps a cell whose RVT twin puts its net over the slew limit (633dfe1), on F15's route
     - final database and GDS, whole sign-off command (SIGNOFF PASS, 29 groups), views and own checks
     - +6.6 (sign-off)
     - 0
     - +0.9 at FF
     - 
     - none in sign-off DRC; no pin over the slew limit
     - 91,123
     - 
   * - F16
     - ``make signoff`` on a clean checkout of 633dfe1 with an empty build folder; route at 14 threads, ECO of 85 LVT, 30 SLVT and 16 RVT swaps
     - final database and GDS, whole sign-off command (SIGNOFF PASS, 29 groups), views and own checks
     - +5.7 (sign-off; global route -47.7)
     - 0
     - +1.9 at FF
     - 0 (7 extra passes)
     - 0 router markers after 8 passes; none in sign-off DRC
     - 90,952
     - 13,736 cells, 13,367 macros
   * - F17 grt
     - ``make signoff`` on a clean checkout of 8fd4a07 (the RTL change of B7) with an empty build folder
     - global route, both sessions
     - -77.0 (setup session -74.0)
     - -1,704
     - +15.0
     - 0 (7 extra passes)
     - 
     - 69,673 synthesized
     - 
   * - F17 final
     - route at 14 threads, ECO of 104 LVT, 39 SLVT and 7 RVT swaps
     - final database and GDS, whole sign-off command (SIGNOFF FAIL: hold at FF, clock slew at TT), views and own checks
     - +6.0 (sign-off)
     - 0
     - -0.15 at FF
     - 
     - 0 router markers after 8 passes; none in sign-off DRC
     - 89,795
     - 13,546 cells, 13,367 macros
   * - F17 ECO
     - ECO hold step takes the launching flop's RVT twin (0dd9d0e), on F17's route
     - final database and GDS, whole sign-off command (SIGNOFF FAIL: clock slew at TT on 7 pins), views and own checks
     - +6.0 (sign-off)
     - 0
     - +7.7 at FF
     - 
     - none in sign-off DRC
     - 89,795
     - 
   * - F18 grt
     - ``make signoff`` on a clean checkout of d75c52a (leaf wire bound, tree leaf nets split, registers moved by slack) with F17's build folder up to placement; the route was stopped
     - global route, both sessions
     - -56.8 (clock tree -35.9, hold +11.2)
     - -612
     - +15.0
     - 0 (6 extra passes)
     - 
     - 69,673 synthesized (F17)
     - 
   * - F18 grt SLVT
     - global route ends with SLVT twins of the worst paths' cells (ba34c2d) and times the block anew after them (9694b87), from F18's tree
     - global route's hold session
     - -10.2 (21 SLVT swaps)
     - -17
     - +15.0
     - 0
     - 
     - 
     - 
   * - F18 route
     - route at 14 threads from F18's global route database with its SLVT twins
     - detailed route, 9 passes to no marker; stopped in fill (DPL-0050, no SLVT filler in the list) before writing the database
     - 
     - 
     - 
     - 
     - 0 router markers after 9 passes
     - 
     - 
   * - B5
     - RTL without constant or equal registers (62bce7d), profiler twin-row case (b393d21)
     - bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 70,153 synthesized
     - 22,717 synthesized
   * - B6
     - RTL change for a refused move's release order and the egress credit groups (0626a2e), two bench cases (454190d)
     - bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 69,958 synthesized (F15)
     - 
   * - B7
     - RTL change for a refused slot's late hold in RETIRE (8fd4a07), bench case (ee6b136)
     - bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 69,673 synthesized (F17)
     - 

Records
=======

- `S1 and the choice of MOVES <s1.rst>`__
- `P1, first placement <p1.rst>`__
- `P2 to P4 <p2-p5.rst>`__
- `B1, bench <b1.rst>`__
- `B2, workload throughput <b2.rst>`__
- `B3, review fixes <b3.rst>`__
- `B4, coverage and mutants <b4.rst>`__
- `T1, first trial of scan, clock tree and routing <t1.rst>`__
- `F1, first full pass on the frozen RTL <f1.rst>`__
- `F2, designed clock structure to the clock tree <f2.rst>`__
- `F3, clock tree trials and the repair's runtime <f3.rst>`__
- `F4, repaired clock tree, global route and route <f4.rst>`__
- `F5, every stage at its margin, and the ECO on F4's route <f5.rst>`__
- `F6, the hold buffer's free-entry change, stopped after the clock tree <f6.rst>`__
- `F7, the hold buffer's release places, routed <f7.rst>`__
- `F8, the clock balance and the RC table from F7's data <f8.rst>`__
- `F9, the clock tree within slew <f9.rst>`__
- `F10, long tree wires and upper layers <f10.rst>`__
- `F11, scan enable nets, balanced port registers, repairs on the final route <f11.rst>`__
- `F12, SRAM clock buffers, smaller leaf gates, SLVT twins in the ECO <f12.rst>`__
- `F13, the whole make signoff from a clean checkout <f13.rst>`__
- `F14, make signoff with pins reached on their M2 bar <f14.rst>`__
- `B6, refused-move release order and egress credit groups <b6.rst>`__
- `F15, the RTL change of B6 laid out, and the ECO's slew guard <f15.rst>`__
- `F16, make signoff from an empty build folder at 633dfe1 <f16.rst>`__
- `B7, a refused slot's late hold released in RETIRE <b7.rst>`__
- `F17, the refused-slot change laid out, and the ECO's launching flops <f17.rst>`__
- `F18, leaf wires bounded, registers moved by slack, SLVT at global route <f18.rst>`__
- `RC table and correlation <rc-table.rst>`__
- `Not checked <not-checked.rst>`__
