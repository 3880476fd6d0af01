# Trumpeter-HMT

Trumpeter-HMT is the home-slice migration tracker of one eight-tile cluster of a 64-tile server processor. It sits at the cluster's mesh stop, looks up every inbound request in a 1,024-entry forwarding table, and passes it to its home, redirects it to the page's current home, or holds it while the page is moving. A profiler samples one lookup in four and asks a move sequencer to move a page's home toward the tile that uses it most, and a transfer path carries the page's directory and data between the old and new homes. The block is one flat ASAP7 level, `hmt`, with 20 SRAM macros, clocked at 900 MHz.

![Placed hmt, macros and pins (run P4)](runs/place.png)

The design is **not signed off**. The flow reaches detailed placement; clock tree, routing and a full sign-off run are not written yet.

## Targets and measured results

Figures are from the runs named in the last column, which are recorded in `runs/runs.rst`. Run P5 is `make ci` on a clean clone of commit f0ccef3, and B1 is its bench step. B2 is the bench on the later RTL that keeps the lanes in step.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS after placement | 1.111 ns, WNS no worse than -55 ps at this stage | WNS -8.3 ps, TNS -34.7 ps | P5 |
| lookups per 1,000 cycles, conflict-free workload | at least 4,000 | 4,000 | B2 |
| data flits of one page on `drain_out` | within 128 cycles | 128 | B1 |
| port register to decision on `mesh_out`, no contention | at most 6 cycles | 5 | B1 |
| bench runs | all pass | 12 of 12 | B2 |
| instances | about 50,000 | 70,589 cells after synthesis at `MOVES` = 4 | P5 |
| moves in flight (`MOVES`) | 4 to 8 | 4 | S1 |
| starting utilization, outline 3:2 | 53% | 52.8%, core 255.96 x 170.64 um, 54.3% after placement | P5 |
| SLVT share | at most 28% | 0% (SLVT barred by the cell lists) | P5 |
| flops behind a clock gate | at least 90% | not yet measured on the mapped netlist | |
| idle power against full load | at most 15% | not measured | |
| static IR drop per rail | 2% | not measured | |
| estimate against extraction on 2,000 paths | 5% mean, 10% at the 95th percentile | not measured | |

## Using it

The tools the project needs are installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and `jq`. `make model` also needs `rumur` (`apt-get install rumur`).

| command | what it does |
|---|---|
| `make ci` | the test command: bench on RTL through `signoff`, four-state reset check, flow through placement, floorplan check and early sign-off |
| `make synth`, `make floorplan`, `make pdn`, `make place` | the flow stages; each writes its database under `build/flow/` and reruns when its inputs' content changes |
| `make check` | holds the placed design to the floorplan targets |
| `make model` | the two Murphi protocol models and their planted bugs (outside CI, about 20 minutes) |
| `signoff run signoff/hmt.toml --only lock,design,bench` | the bench through the sign-off command |

`build/` may be a link to a cache folder; `make` rebuilds everything in it from the committed files.

## What is open

- The workload run misses the throughput target (signoff/pending). Lanes are refused at L1 by the output-queue admission rule in about a third of cycles under full load.
- Scan insertion, clock tree, routing, GDS, hand-off views and the full sign-off run are not written. `make scan cts route final signoff` stop with a message.
- Coverage and mutants are not run yet, because the bench does not yet pass every run.
- The own checks for clock-gated flops, idle power, port-register skew and clock insertion delay are not written.
- The protocol models check one tracker and one page: the deadlock between two trackers (second review case 1), way reservation between pages and drain-page contention rest on reasoning and the bench.

## Documents

- `doc/plan.rst`: the specification and plan.
- `doc/interface.rst`: what is seen at the ports and registers.
- `doc/design_review.rst`: the review table.
- `doc/models.rst`: the protocol models.
- `runs/runs.rst`: the runs table and records.
