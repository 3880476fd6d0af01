# Trumpeter-HMT

Trumpeter-HMT is the home-slice migration tracker of one eight-tile cluster of a 64-tile server processor. It sits at the cluster's mesh stop, looks up every inbound request in a 1,024-entry forwarding table, and passes it to its home, redirects it to the page's current home, or holds it while the page is moving. A profiler samples one lookup in four and asks a move sequencer to move a page's home toward the tile that uses it most, and a transfer path carries the page's directory and data between the old and new homes. The block is one flat ASAP7 level, `hmt`, with 20 SRAM macros, clocked at 900 MHz.

![hmt final database: the 20 SRAM macros and the pins (run F17)](runs/f17_final.png)

The block is **not signed off**. The latest final database is run F17's: `make signoff` from a clean checkout of the RTL change of commit 8fd4a07 with an empty build folder, and with the ECO of commit 0dd9d0e it passes every group of the sign-off command but one, clock slew at TT (65.2 ps against 60 ps on 7 of 15,042 register clock pins, most of it in the routed wire of one leaf gate's net). That miss is in `signoff/pending`, so the command reads SIGNOFF OPEN on that database. The flow at this commit bounds the wire of every leaf clock net in the clock tree stage, moves registers by their slack before the tree's hold repair, and ends global route with the SLVT twins of the cells of the paths still failing. Run F18, this flow on F17's placement, reads -35.9 ps after the tree and -10.2 ps after global route (F17: -59.6 and -77.0 ps). Its route reached no marker and then stopped in the fill step, whose list had no SLVT fillers (fixed at commit 10edf5e), so no routed database of this flow exists yet and its clock slew is not measured. The project's own checks of the stage margins, the clock insertion and the clock tree layers still fail and are listed in `signoff/pending` too. The job is done only when sign-off, the correlation and the margins hold on one run. The earlier layouts F15 and F16, of the RTL before 8fd4a07, passed the sign-off command (F16 record). `runs/runs.rst` lists every run, and each record in `runs/` gives its causes, fixes and figures.

## Targets and measured results

Figures are from the runs named in the last column (`runs/runs.rst` and the record of each run). "F17 ECO" is F17's route with the ECO of commit 0dd9d0e, the database whose sign-off is described above. The tree and global route rows are F18's, the flow at this commit, which has no final database yet. The throughput figures are the testbench's workload run in that run's sign-off bench check, on RTL. S1 is the first synthesis. The SRAM macros have only a typical Liberty view, which the timing reads at SS and FF with a 10% derate, so setup and hold on paths that start or end at an SRAM macro are estimates, as is the power.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS in `func` | 1.111 ns, no negative slack | +6.0 ps at SS (+214.3 ps at TT, +326.5 ps at FF), met in both modes, after the ECO's 104 LVT and 39 SLVT swaps (sign-off); estimates on paths that start or end at an SRAM macro | F17 ECO |
| setup after placement | stage margin 0 ps | WNS -12.6 ps, TNS -131 ps | F17 |
| setup after the clock tree | stage margin +40 ps | WNS -35.9 ps, TNS -134 ps after repair and the registers moved by slack, hold +11.2 ps (F17: -59.6 ps) | F18 |
| setup after global route | stage margin 0 ps | WNS -10.2 ps, TNS -17 ps after setup and hold repair and 21 SLVT twins, hold +15.0 ps, no overflow (F17: -77.0 ps) | F18 |
| hold at SS and FF | no negative slack | +23.0 ps at SS, +14.8 ps at TT, +7.7 ps at FF, in both modes (sign-off; F17 before the ECO's register step: -0.15 ps at FF); estimates on paths that start or end at an SRAM macro | F17 ECO |
| lookups per 1,000 cycles, conflict-free workload | at least 4,000 | 4,000 | F17 ECO |
| data flits of one page on `drain_out` | within 128 cycles | 128 | F17 ECO |
| port register to decision on `mesh_out`, no contention | at most 6 cycles | 5 | F17 ECO |
| bench, coverage and mutants | all pass | pass, with gatesim on the final netlist (mutant 93 survives, as in B4; one branch uncovered, runs B6 and B7) | F17 ECO |
| instances | about 50,000 | 69,673 cells after synthesis, 89,795 in the final database | F17 |
| routing and LVS | clean | no router marker after 8 passes (3,716 s at 14 threads, 38.7 GB); sign-off routing (no open, short or rule violation) and LVS pass | F17 ECO |
| DRC | no class of error beyond a stock block's | no marker judged on the 94 of 468 windows that the deck ran on | F17 ECO |
| RTL against the routed netlist | equivalent | sign-off rtl check proves every register, macro input and output on the final database | F17 ECO |
| scan shift through every chain | every chain passes | 16 chains, 15,042 flops, final netlist | F17 ECO |
| hand-off views against the block | ports on their edge and layer, arcs within 5 ps | pass at SS and FF, within 1.52 ps, views of the final database | F17 ECO |
| slew at SS | at most 320 ps | none over, worst 313.4 ps (sign-off) | F17 ECO |
| standard-cell and macro power, workload at TT | | 110.9 mW (Liberty figures, an estimate; 84.2 mW of it in the SRAMs) | F17 ECO |
| moves in flight (`MOVES`) | 4 to 8 | 4 | S1 |
| outline 3:2 at 53% starting utilization | die 258.12 x 172.80 um | drawn as frozen; 52.97% at the start, 62.01% in the final database | F17 ECO |
| SLVT share | at most 28% | 0.04%, 39 of 89,795 cells, all from the ECO (final database) | F17 ECO |
| flops behind a clock gate | at least 90% | 97.59%, final database | F17 ECO |
| idle power against full load | at most 15% | 9.23% at TT (3.127 mW idle, 33.866 mW full load, standard cells), final netlist | F17 ECO |
| static IR drop per rail | 2% | 1.16% on VDD, 1.00% on VSS (ideal sources on the M9 pins) | F17 ECO |
| port-register skew against the mean | 55.6 ps (sign-off bar) | 38.9 ps at SS, 29.2 ps at TT, 23.7 ps at FF, none of 1,371 port registers over (sign-off) | F17 ECO |
| clock slew at register clock pins, TT | at most 60 ps | **not met**: 65.2 ps, 7 of 15,042 pins over, on hold buffer entry 6's leaf gate net and a long-wire buffer's net (sign-off; F16 54.8 ps) | F17 ECO |
| clock insertion on `clk` at SS | at most about 300 ps (plan) | 516.5 ps at the latest sink, 463.6 ps mean, 414.8 ps earliest (own insertion check, final database) | F17 ECO |
| estimate against extraction on 2,000 paths | 5% mean, 10% at the 95th percentile | 2.40% mean, 98.3% within 10%, worst 13.3% (table fitted to F7, judged on F17's global route and extraction) | F17 |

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

`build/` may be a link to a cache folder; `make` rebuilds everything in it from the committed files. `runs/signoff.csv` holds the figures that `signoff run signoff/hmt.toml --record` wrote, last on F17's database with the ECO of 0dd9d0e, and the command's record check compares each later run against them.

## RTL freeze

The RTL is frozen at commit 57bff6f: `MOVES` = 4, 71,465 cells after synthesis (22,682 um2 with the macros), and a die of 258.12 x 172.80 um (core 255.96 x 170.64 um) from 52.9% starting utilization, which is the outline goal from here on. A later RTL change needs a reason from a report, a review or a failing test. One has been made since: the four-state reset check failed to build under Icarus on the loop that forms `head_waiting` in `hmt_egress`, which is now written as generate assigns with the same function (bench 16 of 16 items on it; synthesis gives 71,276 cells, 189 fewer). A second change has F1's timing report as its reason: the output-queue heads, the sequencer's command register and the hold buffer's release register, whose gate enables were F1's worst setup endpoints, load through register enables, and the clock gate wrapper names an LVT gate (commit 1ecea24; bench, coverage and mutants pass, 69,953 cells after synthesis). A third change has F2's clock tree report as its reason: the hold buffer reads its next four free entries a cycle ahead into registers, so its entry gates' enables start at a register (commit 1e8e31e; bench 16 of 16, coverage and mutants pass, four-state check passes, 70,001 cells after synthesis). A fourth change has the sign-off rtl check as its reason: synthesis removed registers that only ever held a constant and merged two equal root gate enable registers, so the check found no partner for them. The profiler's write-back queue now stores only its non-constant fields, each event counter has a step register of its own width, and the hold buffer's root gate shares the transfer path's enable register (commit 62bce7d; on its synthesized netlist the rtl check proves every register and macro input; bench 16 of 16, coverage, four-state check pass; 70,153 cells). A mutant of the profiler's bypass bank select survived that change, and the profiler test now counts a row beside a same-row twin in the bank that differs in bit 1 (all mutants 30 of 30, control 19 of 20 with 93 the only survivor). A fifth change has F5's global-route timing report as its reason: the hold buffer's worst paths ran from the lanes' decisions and the output queues' counts through the free-entry ring into its pick registers. A released entry now returns to the ring and to the free count a cycle after its request is read out, the next picks are chosen from eight registered ring places by the cycle's writer count, and releases wait in a two-place queue (commit 7df793f; its landing check passes bench 16 of 16, coverage and mutants with 93 the only survivor, and the rtl check proves its synthesized netlist; 70,836 cells in run F6's synthesis). The issue rule and STATUS count a released entry one cycle longer than before. A sixth change has F6's placement and tree reports as its reason: the release register loaded on the egress grant, which follows the output queues' credits late in the cycle. Read requests now go into one of two release places that is empty at the start of the cycle, so neither the read nor its load waits for the grant (commit f316619; bench 16 of 16, coverage and mutants pass with 93 the only survivor; 70,047 cells in run F7's synthesis). Its slot mask was then rewritten with the same function so that Icarus elaborates it for the four-state check (commit 566c2ed; function run again: bench 16 of 16, coverage and mutants pass, 93 the only survivor). A seventh change has two failing cases at the pins as its reason. A move refused for a full set released its held requests while an older request for the page still waited in a lane's output queue, and each egress port's single round-robin pointer starved the sources of one class when class-1 and class-2 credits came back in different cycles. A refused or early-ended slot now releases only once the lookups that compared the move table before it entered have left the output queues, and each credit group of a port keeps its own pointer, the groups taking turns (commit 0626a2e; run B6: bench with two new cases that fail on the RTL before it, coverage, mutants with 93 the only survivor, four-state check; 69,958 cells in run F15's synthesis). An eighth change has a failing case at the pins as its reason. A refused move with no request held left ALLOC for RETIRE before the lanes were clear, and a hold decided in RETIRE was released at once, ahead of older passes for its page in its lane's output queue. A refused or early-ended slot now keeps its held requests in every phase until the lanes are clear (commit 8fd4a07; run B7: bench with a new case that fails on the RTL before it, coverage, mutants with 93 the only survivor, four-state check; 69,673 cells in run F17's synthesis). F1's layout is of 57bff6f, F2's of 1ecea24, F4's of 1e8e31e, F5's of the RTL before the fourth change, F6's of 7df793f, F7's of f316619, F8 to F14's of 566c2ed, F15 and F16's of 0626a2e, and F17's of 8fd4a07.

## What is open

The known misses stand in `signoff/pending` with their figures. The main open items:

- Clock slew at TT on F17's database: 65.2 ps against 60 ps on 7 register clock pins. Five are on hold buffer entry 6's leaf gate net (an `ICGx8DC` driving 15 flops over 18 x 23 um), whose routed wire chained the flops with 2.1 kohm to the farthest one, and two behind a long-wire buffer 78 um from its flops. The clock tree stage now splits leaf gates and the tree's leaf nets until a bound of their wire is at most 20 ps (run F18), but no routed database of that flow exists yet, so the cure is not measured. F15 and F16 met the limit (51.1 and 54.8 ps).
- No release run was made on F17's database, since the clock slew row is open. The last release run passed on F15's database with the ECO of 633dfe1, of the RTL before 8fd4a07.
- Setup at every stage. F18 misses every stage margin (placement -12.6 ps, F17's placement; clock tree -35.9 ps; global route -10.2 ps) on the cross-lane issue logic, lane queue counts fed from registers of other root gates, whose clocks part at the root, so that the 5% derate on over 400 ps of each tree does not cancel. The tree stage moves registers by their slack, and global route takes the SLVT twins of the failing paths' cells, as the ECO does after routing. F17 read -59.6 and -77.0 ps at the tree and global route, F15 -36.2 and -48.0 ps.
- Hold at FF is thin on paths whose cells are RVT already, and global route's spread between runs is larger than the margin. F17 missed by 0.15 ps on a scan path until the ECO took the launching flop's RVT twin (+7.7 ps). F15 and F16 met it by 0.9 and 1.9 ps on an input path, `mesh_in0_vc[0]` to lane 0's `port_class[0]`, whose register the tree reaches 56 ps after the clock arrival to which the input delay is referenced.
- Clock insertion (516.5 ps at the latest sink and 463.6 ps mean at SS in F17, against the plan's 300 ps). F7 and F9 to F17 each ended between 433 and 475 ps mean, because the root gates by the clock pin add a trunk that every ungated branch is padded to match.
- Clock tree nets still run on M2 and M3 at the leaf pins (132.1 um on M2 and 277.9 um on M3 in F17), below the plan's M4 to M7.
- Timing on paths that start or end at an SRAM macro, and the SRAM power, rest on a typical-only SRAM view with a 10% derate, so those figures are estimates.
- The ECO on the routed block only swaps cells to their Vt twins. The router, started over a routed block to route two resized nets, worked over the whole block for 29 minutes a pass and left 200 markers on wires it was not given (F13 record), so hold and slew beyond what swaps mend must be met before detailed routing.
- Global route does not repeat exactly: from the same tree database and thread count, F12's overflow passes ran 8 iterations and F13's 6, and every later stage differed. A whole `make signoff` therefore does not repeat the previous one's sign-off figures.
- The DRC deck runs on 94 of the die's 468 windows. A separation check over F14's whole GDS found no router V1 cut within 23 nm of a cell's own cut; it was not run on F15 to F17.
- Mutant 93 survives; it does not change a pin (run B4). Row M1 of the review table cannot be reached from the pins. One branch is not covered: the redirect arm of the release of a refused or early-ended slot, since the bench builds no early end of a move and a search for one found none (runs B6 and B7).
- A hold decided while a slot is in ALLOC carries, in its profiler sample, the home left in the slot's register by its previous move, where the interface gives the slot's old home. Any move request from it is dropped while the page is in its slot, and no effect at the pins was found (run B6).
- The protocol models check one tracker and one page: the deadlock between two trackers, way reservation between pages and drain-page contention rest on reasoning and the bench.

## Documents

- `doc/plan.rst`: the specification and plan, with the flow.
- `doc/interface.rst`: what is seen at the ports and registers.
- `doc/design_review.rst`: the review table.
- `doc/models.rst`: the protocol models.
- `doc/flow.rst`: the flow as later blocks adopt it.
- `doc/integration.rst`: notes for chip integration.
- `runs/runs.rst`: the runs table, with a record of each run beside it.
