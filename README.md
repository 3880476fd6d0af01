# Trumpeter-HMT

Trumpeter-HMT is the home-slice migration tracker of one eight-tile cluster of a 64-tile server processor. It sits at the cluster's mesh stop, looks up every inbound request in a 1,024-entry forwarding table, and passes it to its home, redirects it to the page's current home, or holds it while the page is moving. A profiler samples one lookup in four and asks a move sequencer to move a page's home toward the tile that uses it most, and a transfer path carries the page's directory and data between the old and new homes. The block is one flat ASAP7 level, `hmt`, with 20 SRAM macros, clocked at 900 MHz.

![hmt final database: the 20 SRAM macros and the pins (run F13)](runs/f13_final.png)

The design is **not signed off**. Run F1 took the frozen RTL through scan, clock tree, global and detailed routing, fill, the final database and GDS, and the whole sign-off command ran on it in both modes. It ended in SIGNOFF FAIL, with no timing repair after placement. Run F2 replaced F1's clock structure (LVT gates sized by load, leaf gates split by placement cluster, chains ordered by clock leaf, three late-enable registers on register enables) and stopped in the clock tree's setup repair. Run F3 found the causes at the tree (the tree builder's delay chains put the ungated registers late, the hold buffer's gate enables were too deep, and setup repair with both corners loaded did not finish), and run F4 took the fixes through the repaired clock tree and global route to a routed block with 20 router markers left, where sign-off timing reads -54.1 ps of setup at SS and -26.1 ps of hold at FF, before any ECO. Run F5 routed the block with every stage repaired toward its margin, to -64.9 ps of setup at SS and -4.2 ps of hold at FF in sign-off timing on the route database. Its ECO at first lost the wires of 858 nets; with the same swaps applied to the routed database in a session of their own, its final database passes the sign-off lvs check. Run F6 carried a change to the hold buffer's free-entry logic and was stopped after the clock tree, where branching delay chains left the port registers' leaf gates up to 140 ps after the mean; the clock balance step now trims those chains. Run F7 carried the hold buffer's release places and that trim through every stage to a routed block with no router marker left, where the ECO's threshold-voltage swaps took setup from -78.1 to -48.7 ps on the flow's own extraction; a whole sign-off run on its final database passes routing, DRC, LVS, the rtl check, bench, gatesim, mutants, power and IR drop, and leaves setup, hold, slew, port-register skew and clock slew open. Its worst paths all capture on registers that the tree reaches early and launch from ones reached late, and runs F8 and F9 carry the clock balance fixes that follow from that, with the clock slew held within 75 ps at SS, to global route. There the header wires between the lanes and the egress ports, under the north edge, found no horizontal room and were detoured through the middle of the die, until the upper layers kept 95% of their capacity for global routing. Run F10 carries that, buffered clock tree wires and a faster hold repair through every stage to a routed block with no router marker left, where sign-off reads -26.6 ps of setup at SS on 15 endpoints and -20.4 ps of hold at FF on 6. Run F11 splits the scan enable's nets, balances the registers that hung on the tree's own nets and repairs the final global route, and its final database misses setup at SS by 8.6 ps on one endpoint in sign-off, meets hold and the port-register skew at every corner, and still misses the clock slew on 31 pins and the slew on 5. The ECO now swaps what its LVT swaps leave to SLVT twins; on F11's route that closed setup (+6.7 ps) and slew, and a whole sign-off run on that final database passed every group but the clock slew, the record and two pending rows that had become empty. Run F12 drives each SRAM clock pin from a buffer of its own and caps a leaf clock gate at 16 registers, and its final database meets setup, the clock slew (51.0 ps at TT) and the port-register skew in sign-off, but misses hold at FF by 4.3 ps on one scan input and the slew limit on two pins of one net along the north edge. Run F13 is the first whole `make signoff` from a clean checkout (commit 1fbbd8d, 4 h 13 min): its final database meets setup, hold, slew, the clock slew and the port-register skew at every corner, and every sign-off group passes but DRC, where the deck finds two V1 cuts of the router 20 nm from a V1 that a clock gate cell draws itself (V1.S.2), and the slack and electrical groups, which failed only because their pending rows no longer covered anything (the rows are removed). The misses are listed in `signoff/pending` with their figures, and the runs are recorded in `runs/`.

## Targets and measured results

Figures are from the runs named in the last column (`runs/runs.rst` and the record of each run). F1 is the flow of commit ead2858 on a clean clone, on the RTL frozen at 57bff6f, routed with ten router passes; its sign-off run used the sources of commit ef6f921. F2 is the flow and RTL of commit 4318c6a up to the clock tree. F4 is the RTL of commit 1e8e31e and the flow of commit 4682336, built stage by stage (see its record for what it left out). B4 is the bench, coverage and mutant run on the frozen RTL, F2's and F4's function runs repeat it on the changed RTL, and B5 on the RTL of commit 62bce7d with the bench of b393d21. F5 is the RTL of commit 1e8e31e synthesized with -nofsm, the flow of commit df9f0de and the ECO stage of 3090292, built stage by stage from a clean clone. F6 is commit 7df793f from a clean clone, to the repaired clock tree, and its tree trial the clock balance step of commit ccc9c8b on F6's placement. F7 is commit cb93c02 from a clean clone, routed, with its ECO and final database; its whole sign-off run and own checks on the final database used the same checkout. F8 is commit 8b79d99 through placement and cdcea85 from the clock tree on, from a clean clone, stopped in global route's hold session. F9 is commit 166e456 on F8's placement, through global route's setup session, with the hold session of commit 1e7599a. F10 is commit 1e7599a on F8's placement (whose inputs 1e7599a leaves unchanged), routed, with its ECO and final database; its sign-off groups and own checks ran from the same checkout. F11 is commit d679a51 on F8's placement (whose inputs d679a51 leaves unchanged), routed, with its ECO and final database; its sign-off groups and own checks ran from the same checkout. F11 ECO is F11's route database with the ECO stage and Makefile of commit 2a8044a, to the final database, with a whole sign-off run. F12 is commit 751c322 on F8's placement (whose inputs 751c322 leaves unchanged), routed, with its ECO and final database; its sign-off groups and own checks ran from the same checkout. F13 is `make signoff` on a clean checkout of commit 1fbbd8d with an empty build folder: every stage, the whole sign-off command, the views and the own checks in one run of 4 h 13 min. S1 is the first synthesis.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS in `func` | 1.111 ns, no negative slack | +7.8 ps at SS, met in both modes at every corner, after the ECO's 76 LVT and 5 SLVT swaps (sign-off, `make signoff`; F12: +6.7 ps) | F13 |
| setup after placement | stage margin 0 ps | WNS -5.7 ps, TNS -47 ps | F7 |
| setup after the clock tree | stage margin +40 ps | WNS -26.1 ps, TNS -73 ps after repair (-229.7 ps before), hold +11.1 ps (F11: -19.2 ps) | F12 and F13 |
| setup after global route | stage margin 0 ps | WNS -12.4 ps, TNS -24 ps after setup and hold repair, hold +14.6 ps, no overflow (F12: -17.0 ps) | F13 |
| hold at SS and FF | no negative slack | +17.2 ps at SS, +8.8 ps at TT, +1.1 ps at FF, in both modes (sign-off, `make signoff`; F12: -4.3 ps at FF on the same scan input) | F13 |
| lookups per 1,000 cycles, conflict-free workload | at least 4,000 | 4,000 | F4 |
| data flits of one page on `drain_out` | within 128 cycles | 128 | F4 |
| port register to decision on `mesh_out`, no contention | at most 6 cycles | 5 | F4 |
| bench, coverage and mutants | all pass | pass, with gatesim on the final netlist (mutant 93 survives, as in B4) | F13 |
| instances | about 50,000 | 70,047 cells after synthesis, 88,863 at global route | F7 |
| routing and LVS | clean | no router marker after 8 passes (5,262 s at 14 threads, 39.2 GB); sign-off routing (no open, short or rule violation) and LVS pass | F13 |
| DRC | no class of error beyond a stock block's | 2 markers of V1.S.2 (corner spacing between V1 cuts) beside two clock gates on the 94 of 468 windows that the deck ran on; none on F11's route with the same windows | F13 |
| RTL against the routed netlist | equivalent | sign-off rtl check proves every register, macro input and output on the final database | F13 |
| scan shift through every chain | every chain passes | 16 chains, 15,038 flops, final netlist | F13 |
| hand-off views against the block | ports on their edge and layer, arcs within 5 ps | pass at SS and FF, within 1.8 ps, views of the final database | F13 |
| slew at SS | at most 320 ps | none over, worst 318.2 ps at an output port buffer (sign-off; F12: 2 pins on one net) | F13 |
| standard-cell and macro power, workload at TT | | 111.9 mW (Liberty figures, an estimate; 84.2 mW of it in the SRAMs) | F13 |
| moves in flight (`MOVES`) | 4 to 8 | 4 | S1 |
| outline 3:2 at 53% starting utilization | die 258.12 x 172.80 um | drawn as frozen; 52.9% | F4 |
| SLVT share | at most 28% | 0.01%, 5 of 90,867 cells, all from the ECO (final database) | F13 |
| flops behind a clock gate | at least 90% | 97.61%, final database | F13 |
| idle power against full load | at most 15% | 9.18% at TT (3.218 mW idle, 35.055 mW full load, standard cells), final netlist | F13 |
| static IR drop per rail | 2% | 0.87% on VDD, 0.94% on VSS (ideal sources on the M9 pins) | F13 |
| port-register skew against the mean | 55.6 ps (sign-off bar) | 55.2 ps at SS, 35.4 ps at TT, 28.9 ps at FF, none of 1,370 port registers over (sign-off; F12: 51.0 ps at SS) | F13 |
| clock slew at register clock pins, TT | at most 60 ps | 51.3 ps worst, no pin over (sign-off) | F13 |
| clock insertion on `clk` at SS | at most about 300 ps (plan) | 499.2 ps at the latest sink, 433.8 ps mean, 412.6 ps earliest (own insertion check, final database) | F13 |
| estimate against extraction on 2,000 paths | 5% mean, 10% at the 95th percentile | 2.61% mean, 100% within 10%, worst 7.7% (table fitted to F7, judged on F13's global route and extraction, same run as the sign-off) | F13 |

## Using it

The tools the project needs are installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and `jq`. `make model` also needs `rumur` (`apt-get install rumur`).

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, four-state reset check, flow through placement, floorplan and scan chain check, early sign-off |
| `make signoff` | every stage from a clean build to GDS, then side by side the whole `signoff` run in both modes, the hand-off views and their check, and the project's own checks (several hours) |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `views` | the flow stages; each writes its database under `build/flow/` and reruns when its inputs' content changes |
| `make check`, `make check-selftest` | the floorplan and chain check, and its failure on a damaged database |
| `make own STAGE=...`, `make own-selftest` | the own checks (SLVT share, gated flops, utilization, clock insertion, idle power) and their failures on bad inputs, with the stage margin and set-up checks |
| `make own-margins`, `make own-setup`, `make own-views`, `make own-views-selftest` | stage margins against the plan, the technology set-up against the kit, the hand-off views against the block and their failure on damaged views (the last two need a routed run) |
| `make check-routed-selftest` | the floorplan check's failure on a damaged routed database (needs a routed run) |
| `make scan-sim NETLIST=...`, `make scan-selftest` | the scan shift simulation through every chain, and its failures on broken netlists |
| `make rc-fit RC_RUN=...`, `make rc-correlation`, `make rc-selftest` | the RC table fitted to a routed run's extraction, its correlation on the 2,000 worst paths at global route, and its failure on raised estimates |
| `make model` | the two Murphi protocol models and their planted bugs (outside CI, about 20 minutes) |

`build/` may be a link to a cache folder; `make` rebuilds everything in it from the committed files.

## RTL freeze

The RTL is frozen at commit 57bff6f: `MOVES` = 4, 71,465 cells after synthesis (22,682 um2 with the macros), and a die of 258.12 x 172.80 um (core 255.96 x 170.64 um) from 52.9% starting utilization, which is the outline goal from here on. A later RTL change needs a reason from a report, a review or a failing test. One has been made since: the four-state reset check failed to build under Icarus on the loop that forms `head_waiting` in `hmt_egress`, which is now written as generate assigns with the same function (bench 16 of 16 items on it; synthesis gives 71,276 cells, 189 fewer). A second change has F1's timing report as its reason: the output-queue heads, the sequencer's command register and the hold buffer's release register, whose gate enables were F1's worst setup endpoints, load through register enables, and the clock gate wrapper names an LVT gate (commit 1ecea24; bench, coverage and mutants pass, 69,953 cells after synthesis). A third change has F2's clock tree report as its reason: the hold buffer reads its next four free entries a cycle ahead into registers, so its entry gates' enables start at a register (commit 1e8e31e; bench 16 of 16, coverage and mutants pass, four-state check passes, 70,001 cells after synthesis). A fourth change has the sign-off rtl check as its reason: synthesis removed registers that only ever held a constant and merged two equal root gate enable registers, so the check found no partner for them. The profiler's write-back queue now stores only its non-constant fields, each event counter has a step register of its own width, and the hold buffer's root gate shares the transfer path's enable register (commit 62bce7d; on its synthesized netlist the rtl check proves every register and macro input; bench 16 of 16, coverage, four-state check pass; 70,153 cells). A mutant of the profiler's bypass bank select survived that change, and the profiler test now counts a row beside a same-row twin in the bank that differs in bit 1 (all mutants 30 of 30, control 19 of 20 with 93 the only survivor). A fifth change has F5's global-route timing report as its reason: the hold buffer's worst paths ran from the lanes' decisions and the output queues' counts through the free-entry ring into its pick registers. A released entry now returns to the ring and to the free count a cycle after its request is read out, the next picks are chosen from eight registered ring places by the cycle's writer count, and releases wait in a two-place queue (commit 7df793f; its landing check passes bench 16 of 16, coverage and mutants with 93 the only survivor, and the rtl check proves its synthesized netlist; 70,836 cells in run F6's synthesis). The issue rule and STATUS count a released entry one cycle longer than before. A sixth change has F6's placement and tree reports as its reason: the release register loaded on the egress grant, which follows the output queues' credits late in the cycle. Read requests now go into one of two release places that is empty at the start of the cycle, so neither the read nor its load waits for the grant (commit f316619; bench 16 of 16, coverage and mutants pass with 93 the only survivor; 70,047 cells in run F7's synthesis). Its slot mask was then rewritten with the same function so that Icarus elaborates it for the four-state check (commit 566c2ed; function run again: bench 16 of 16, coverage and mutants pass, 93 the only survivor). F1's layout is of 57bff6f, F2's of 1ecea24, F4's of 1e8e31e, F5's of the RTL before the fourth change, F6's of 7df793f, F7's of f316619.

## What is open

The known misses stand in `signoff/pending` with their figures. The main open items:

- DRC: F13's sign-off DRC found two V1 cuts that the router placed 20 nm corner to corner from a V1 that an ICGx8DC clock gate draws in its own pin, against the deck's 23 nm (V1.S.2). The router keeps only the LEF's cut spacing, so the fix belongs to pin access before routing; the deck ran on 94 of the 468 windows.
- Setup at every stage. F13 misses every stage margin (placement -21.9 ps, clock tree -26.1 ps, global route -12.4 ps) and meets setup only after the ECO's SLVT swaps on lane 3's output queue read pointer, launched through the issue and evening-out logic that spans the four lanes.
- Hold at FF is met by 1.1 ps in F13 on the scan path from `scan_in[0]` to an egress queue entry, and the port-register skew at SS by 0.4 ps. Since F13 the ECO also swaps the capturing scan flop of a failing hold path to RVT, and global route repairs slews and hold again after its last repairs (F12's slew miss came from pins that stage had left over the limit); neither is in a routed run yet.
- Clock insertion (499.2 ps at the latest sink and 433.8 ps mean at SS in F13, against the plan's 300 ps). F7, F9, F10, F11 and F12 each changed the tree's balancing and each ended between 433 and 457 ps mean, because the root gates by the clock pin add a trunk that every ungated branch is padded to match.
- The ECO on the routed block only swaps cells to their Vt twins. The router, started over a routed block to route two resized nets, worked over the whole block for 29 minutes a pass and left 200 markers on wires it was not given (F13 record), so hold and slew beyond what swaps mend must be met before detailed routing.
- Clock tree nets still run on M2 and M3 at the leaf pins (152.1 um on M2 and 295.5 um on M3 in F13), below the plan's M4 to M7.
- Global route does not repeat exactly: from the same tree database and thread count, F12's overflow passes ran 8 iterations and F13's 6, and every later stage differed.
- Mutant 93 survives; it does not change a pin (run B4). Row M1 of the review table cannot be reached from the pins.
- The protocol models check one tracker and one page: the deadlock between two trackers, way reservation between pages and drain-page contention rest on reasoning and the bench.

## Documents

- `doc/plan.rst`: the specification and plan, with the flow.
- `doc/interface.rst`: what is seen at the ports and registers.
- `doc/design_review.rst`: the review table.
- `doc/models.rst`: the protocol models.
- `doc/flow.rst`: the flow as later blocks adopt it.
- `doc/integration.rst`: notes for chip integration.
- `runs/runs.rst`: the runs table, with a record of each run beside it.
