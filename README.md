# Trumpeter-HMT

Trumpeter-HMT is the home-slice migration tracker of one eight-tile cluster of a 64-tile server processor. It sits at the cluster's mesh stop, looks up every inbound request in a 1,024-entry forwarding table, and passes it to its home, redirects it to the page's current home, or holds it while the page is moving. A profiler samples one lookup in four and asks a move sequencer to move a page's home toward the tile that uses it most, and a transfer path carries the page's directory and data between the old and new homes. The block is one flat ASAP7 level, `hmt`, with 20 SRAM macros, clocked at 900 MHz.

![hmt routed and filled: cells, the 20 SRAM macros and the pins (run F1)](runs/final.png)

The design is **not signed off**. Run F1 took the frozen RTL through scan, clock tree, global and detailed routing, fill, the final database and GDS, and the whole sign-off command ran on it in both modes (`runs/runs.rst`). It ended in SIGNOFF FAIL, with no timing repair after placement. Its misses are listed in `signoff/pending` with their figures.

## Targets and measured results

Figures are from the runs named in the last column, which are recorded in `runs/runs.rst`. F1 is the flow of commit ead2858 on a clean clone, on the RTL frozen at 57bff6f, routed with ten router passes; its sign-off run used the sources of commit ef6f921. B4 is the bench, coverage and mutant run on the same RTL with the bench of commit 6ff4e71. S1 is the first synthesis.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS in `func` | 1.111 ns, no negative slack | WNS -332.3 ps, TNS -175,654 ps on the routed block, no repair after placement | F1 |
| hold at SS and FF | no negative slack | -169.6 ps at SS, -131.0 ps at FF (scan paths), not repaired | F1 |
| setup after placement | within 5% of the period (-55 ps) | WNS -21.3 ps, TNS -153 ps | F1 |
| lookups per 1,000 cycles, conflict-free workload | at least 4,000 | 4,000 | B4 |
| data flits of one page on `drain_out` | within 128 cycles | 128 | B4 |
| port register to decision on `mesh_out`, no contention | at most 6 cycles | 5 | B4 |
| bench runs | all pass | 12 of 12 | B4 |
| coverage, lines and branches | at least 90% each | 100% and 100% | B4 |
| mutants caught, all and control logic | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | B4 |
| instances | about 50,000 | 71,465 cells after synthesis, 78,666 after the clock tree | F1 |
| routing and DRC | clean | 228 open nets and 36 M4.W.5 markers at the east pins, 648 router markers | F1 |
| standard-cell and macro power, workload at TT | | 104.6 mW | F1 |
| moves in flight (`MOVES`) | 4 to 8 | 4 | S1 |
| starting utilization, outline 3:2 | 53% | 52.9%, core 255.96 x 170.64 um | F1 |
| SLVT share | at most 28% | 0% (SLVT barred by the cell lists) | F1 |
| flops behind a clock gate | at least 90% | 97.96% | F1 |
| idle power against full load | at most 15% | 8.52% at TT, final database | F1 |
| static IR drop per rail | 2% | 0.93% on VDD, 0.79% on VSS (ideal sources on the M9 pins) | F1 |
| port-register skew against the mean | 30 ps (plan), 55.6 ps (sign-off bar) | 93.6 ps at SS | F1 |
| clock insertion on `clk` at SS | at most about 300 ps (plan) | 539.1 ps at the latest sink, 380.2 ps mean | F1 |
| estimate against extraction on 2,000 paths | 5% mean, 10% at the 95th percentile | 1.60% mean, all within 10% (fitted table, judged on the run it was fitted to) | F1 |

## Using it

The tools the project needs are installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and `jq`. `make model` also needs `rumur` (`apt-get install rumur`).

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, four-state reset check, flow through placement, floorplan and scan chain check, early sign-off |
| `make signoff` | every stage from a clean build to GDS, the hand-off views, the whole `signoff` run in both modes and the project's own checks (several hours) |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `final`, `views` | the flow stages; each writes its database under `build/flow/` and reruns when its inputs' content changes |
| `make check`, `make check-selftest` | the floorplan and chain check, and its failure on a damaged database |
| `make own STAGE=...`, `make own-selftest` | the own checks (SLVT share, gated flops, utilization, clock insertion, idle power) and their failures on bad inputs |
| `make scan-sim NETLIST=...`, `make scan-selftest` | the scan shift simulation through every chain, and its failures on broken netlists |
| `make rc-fit RC_RUN=...`, `make rc-correlation`, `make rc-selftest` | the RC table fitted to a routed run's extraction, its correlation on the 2,000 worst paths at global route, and its failure on raised estimates |
| `make model` | the two Murphi protocol models and their planted bugs (outside CI, about 20 minutes) |

`build/` may be a link to a cache folder; `make` rebuilds everything in it from the committed files.

## RTL freeze

The RTL is frozen at commit 57bff6f: `MOVES` = 4, 71,465 cells after synthesis (22,682 um2 with the macros), and a die of 258.12 x 172.80 um (core 255.96 x 170.64 um) from 52.9% starting utilization, which is the outline goal from here on. A later RTL change needs a reason from a report, a review or a failing test. One has been made since: the four-state reset check failed to build under Icarus on the loop that forms `head_waiting` in `hmt_egress`, which is now written as generate assigns with the same function (bench 16 of 16 items on it; synthesis gives 71,276 cells, 189 fewer). F1's layout is of 57bff6f.

## What is open

The known misses stand in `signoff/pending` with their figures. The main open items:

- Setup at SS is far from met after the tree. Most violating endpoints are enables of leaf clock gates, whose clock arrives about 120 ps before the registers that compute the enable, and the worst paths end on output-queue head gates. `repair_timing` did not finish a pass after the tree in 15 minutes, so F1 has no setup or hold repair after placement. The fixes are an earlier enable in the RTL for the gates on these paths, or leaf gates placed lower in the tree, then repair as a scripted ECO on the routed database.
- Hold is not repaired, including the scan shift paths from QN to SI.
- Clock insertion on `clk` reaches 539 ps at SS after the tree, above the plan's 300 ps, because the tree builder balances the ungated registers against two levels of gates with delay buffers.
- F1's east pins were cut by the final stage to the new pin size after routing, which left 228 `drain_in` nets open and broke M4.W.5. The committed floorplan draws the new size from the start.
- Port-register skew (93.6 ps) and clock slew at TT fail the sign-off command's clocks check, and 269 pins exceed the slew limit at SS.
- The `rtl` check reports the final netlist different from the RTL of the landing commit, whose `hmt_egress` was rewritten after F1's synthesis; the cause is not diagnosed.
- The floorplan check cannot read a routed database's wires in this OpenROAD, so on a final database it stops at its routing-layer step.
- `make signoff` as committed rebuilds from a clean checkout, but F1 ran the stage scripts from a script, with the router capped at ten passes, so no single `make signoff` has run end to end.
- Mutants 14 and 93 survive; neither changes a pin (run B4). Row M1 of the review table cannot be reached from the pins.
- The protocol models check one tracker and one page: the deadlock between two trackers, way reservation between pages and drain-page contention rest on reasoning and the bench.

## Documents

- `doc/plan.rst`: the specification and plan, with the flow.
- `doc/interface.rst`: what is seen at the ports and registers.
- `doc/design_review.rst`: the review table.
- `doc/models.rst`: the protocol models.
- `runs/runs.rst`: the runs table and records.
