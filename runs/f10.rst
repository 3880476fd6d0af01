=====================================
F10, long tree wires and upper layers
=====================================

F10 takes F9's placement (F8's, commit 8b79d99) and builds the clock tree with commit 9fdcd0f, whose clock balance step buffers every tree wire longer than 80 um before it upsizes tree buffers for slew (F9 record, Clock tree). Global route runs with the settings of commit 1e7599a: M5 to M7 derated by 5% instead of 20%, and the hold session's hold repair on placement parasitics, followed by a fresh global route (F9 record, Detours on a fresh route and Hold session). Every stage ran with ``make`` at 8 threads.

Clock tree
----------

``repair_clock_nets -max_wire_length 80`` found 21 long wires and put 38 buffers on them. The balance step then made 20 upsizing steps and put 391 delay buffers on early leaves in five rounds, 14 of them over the slew limit. A trial of the same command on F9's tree database (not kept) had taken the clock pins over 75 ps at SS from 251 to 87 and the worst from 242.3 to 109.2 ps. On F10's tree database after its repairs, with placement parasitics at SS:

.. list-table::
   :header-rows: 1

   * - clock pins over the slew, SS, placement parasitics
     - F9 tree
     - F10 tree
   * - over 60 ps
     - 312 of 16,748
     - 376 of 16,748
   * - over 80 ps
     - 48
     - 48
   * - worst
     - 242.3 ps (trunk net of a root-gated tree)
     - 102.0 ps (``clock_delay_1_23``, a BUFx12f delay buffer on 23 registers)

The trunk nets no longer carry the worst pins. What is left over 80 ps hangs below the balance step's own delay buffers, which take over a leaf net's whole load however far it spreads.

Before repair the tree read -269.6 ps, TNS -100.2 ns, hold -105.4 ps (F9: -280.1 ps, -91.0 ns, -80.4 ps). The setup repair ended at -39.6 ps, TNS -229 ps, and the hold repair found 5,504 endpoints and inserted 10,651 buffers in 455 s, leaving -39.5 ps, TNS -203 ps, hold +10.2 ps (F9: -23.8 ps, -105 ps, +10.5 ps). The worst endpoints are the enables of the crossbar's bank request gates (``u_xbar.g_bank_request[*].u_request_gate``), whose clock arrives at 293 ps against 449 ps at the lane registers that launch them. The stage took 2,852 s in its three sessions (tree 1,285 s, setup 829 s, hold 739 s).

Global route
------------

Global routing needed 6 extra passes (F9: 14), 2 min 33 s, and ended with no overflow at 30.37% and 1,108.4 mm. Setup read -87.6 ps before repair (F9: -155.5 ps). The electrical repair took 150 s, the setup repair 439 s to -29.3 ps (F9: 1,176 s to -22.9 ps) and the LVT swaps 31 s. After legalization and incremental routing the setup session read -41.3 ps, TNS -568 ps, hold +12.3 ps, against F9's -277.4 ps. The whole session took 1,045 s (F9: 3,228 s).

The hold session:

.. list-table::
   :header-rows: 1

   * - hold session, F10
     - setup, SS
     - hold, SS and FF
     - hold endpoints under 15 ps
   * - fresh route
     - -45.0 ps
     - -17.6 ps
     - 1,366
   * - slews repaired (53 s), placement parasitics
     - -17.3 ps
     - -13.5 ps
     - 1,096
   * - hold repaired (35 s, 1,304 buffers), placement parasitics
     - -17.3 ps
     - +15.0 ps
     - 
   * - final fresh route
     - -45.7 ps, TNS -704 ps
     - -8.1 ps
     - 

The session took 821 s, and the final route leaves one pin over the slew limit (``place13879/A``, 330 ps). F9's hold session on its own setup database ended at -31.9 ps, TNS -240 ps, hold -22.7 ps (F9 record). The worst setup endpoints are again the bank request gate enables (-45.7 ps) and the lanes' credit and queue counters (-39.1 ps and less). F10 was routed rather than F9, because its tree carries the slew fix and its every stage from the tree on ran one commit's settings.

Route, ECO and final database
-----------------------------

Detailed routing at 14 threads took 5,226 s with a peak of 38.5 GB (F7: 6,846 s, 38.6 GB) and ended with no marker after nine passes (34,739, 7,544, 6,265, 256, 3, 2, 1, 1, 0). The antenna check found nothing, and 109,348 fillers went in.

.. image:: f10_route.png

The ECO's extraction read the routed block at -47.8 ps of setup at SS, TNS -612 ps, and hold -20.5 ps. Its threshold-voltage swaps (95 cells, 64 s) took setup to -28.5 ps, TNS -150 ps, with hold unchanged, once applied to the routed database in their own session (356 s). The final database read the same, and the final stage took 501 s with the GDS.

.. list-table::
   :header-rows: 1

   * - flow's own timing, SS setup, SS and FF hold
     - F7
     - F10
   * - global route, after the hold session
     - -73.4 ps, hold +7.6 ps
     - -45.7 ps, hold -8.1 ps
   * - routed, extracted
     - -78.1 ps
     - -47.8 ps, hold -20.5 ps
   * - after the ECO's LVT swaps
     - -48.7 ps (151 swaps)
     - -28.5 ps (95 swaps), hold -20.5 ps

The worst setup endpoints on the final database are lane 3's output queue read pointer (``queue_read[1]``, -28.5 ps) and a bank request gate enable (-24.9 ps). Hold misses by up to 20.5 ps on the transfer path's drain-out data scan input and by about 11 to 12 ps on its ``in_data`` registers, which met the 15 ps margin on placement parasitics and lost the rest on the routed clock and data nets. The second hold repair on the final global route (see F9 record, Next) came after F10's commit.

Sign-off on the final database
------------------------------

The sign-off command ran on F10's final database from F10's checkout in two parts, ``--only parasitics,slack,electrical,clocks`` at 8 jobs and ``--only routing,lvs`` at 4 jobs. The first start of the second part stopped at once because it found no final database, though the file was there, and a second start ran (``signoff run`` beside another ``signoff run`` of the same checkout, started seconds apart). The other groups (bench, gatesim, mutants, power, IR drop, DRC and the rest) were not run on F10.

.. list-table::
   :header-rows: 1

   * - sign-off, final database
     - F7
     - F10
   * - parasitics
     - pass
     - pass (563 s)
   * - setup, SS
     - -47.9 ps, 45 endpoints, TNS -0.69 ns
     - -26.6 ps in func, 15 endpoints, TNS -0.13 ns; met in shift
   * - hold, SS
     - -10.9 ps
     - met
   * - hold, TT, both modes
     - -9.8 ps
     - -12.4 ps, 2 endpoints
   * - hold, FF, both modes
     - -12.5 ps, 12 endpoints
     - -20.4 ps, 6 endpoints
   * - slew over 320 ps, SS / TT / FF
     - 71 / 24 / 23 pins, worst 474 ps
     - 46 / 35 / 48 pins, worst 391.5 ps at SS
   * - LVS
     - pass
     - pass (284 s)
   * - routing
     - pass
     - pass, no open, short or rule violation (1,139 s)
   * - clocks
     - port skew 91.5 ps at SS, clock slew 169.0 ps at TT on 86 pins
     - port skew 123.4 ps at SS (50 of 1,370 over), 90.0 ps at TT and 70.4 ps at FF (1 over), clock slew 96.8 ps at TT on 55 pins (2,635 s)

The port skew is that of one register at SS, TT and FF, lane 3's ``port_class[0]``, reached at 267.8 ps against a mean of 391.2 ps at SS, with 49 more over the bar at SS alone. The clock slew misses lie below the balance step's delay buffers (``u_egress.g_port[2].response_credits[2]``, 96.8 ps at TT), as the tree's own read showed.

The worst setup path runs from lane 2's output queue read pointer to lane 3's (``queue_read[1]``), the cross-lane issue logic that F7 showed too. Hold misses at FF on the transfer path's drain-out data scan input (``u_holdbuf.entry_next[27]`` to ``u_xfer.drain_out_data[45]/SI``) and five more endpoints. The slew misses are the scan enable's nets at the hold buffer's split entry gates (``u_holdbuf.g_entry[26].u_entry_gate.u_cell_1/SE``, 391.5 ps at SS), which the global route's slew repair saw within the limit.

Own checks on the final database, from F10's checkout: SLVT 0.00% of 88,164 cells, 97.61% of flops behind a clock gate, utilization 61.53% (53% at the start), all pass. The floorplan check passes every item but the clock layers, 659 clock wires on M2 (128.2 um) and 1,872 on M3 (287.4 um), more than F7's 67.3 and 180.8 um. The insertion check reads 516.3 ps at the latest ``clk`` sink against 300 ps (F7: 499.8 ps) and fails, and the stage margin check fails all three margins (placement -21.9 ps, tree -39.5 ps, global route -45.7 ps). The RC correlation (``make rc-correlation``) compares the 2,000 worst setup paths on F10's global route database with the same paths on its final extraction. The table was fitted to F7, so this is the first judgement on data it was not fitted to: mean absolute error 2.09% (bias +1.49%), every path within 10%, worst 9.3%, pass. The hand-off views were written from the final database (``make views``, 255 s for the fast corner) and their own check passes at SS and FF, every arc within 2.3 ps of the block. Scan shift simulation, idle power and the four-state check were not run on F10.

Bank request gate enables
-------------------------

The worst setup endpoint at the tree and at global route is the enable of a crossbar bank request gate. On placement parasitics (F10's global route database, -11.1 ps there, -45.7 ps on global-route parasitics)::

   clkbuf_leaf_15_g_root_gate[3].u_root_gate.gated_clk_regs/Y        415.9
   clock_delay_4_2/Y (BUFx8_ASAP7_75t_L)          20 loads           456.9
   u_ingress.g_lane[3].u_lane.queue_read[0]$_SDFFE_PP0P_/CLK          459.9
   ...                                                                905 ps of logic
   u_xbar.g_bank_request[2].u_request_gate.u_cell/ENA                1365.5
   clkbuf_leaf_8_clk/Y, then clock_delay_1_0 to clock_delay_5_35      1281.8 to 1403.7
   u_xbar.g_bank_request[2].u_request_gate.u_cell/CLK                1405.4

The lane's queue registers sit below root gate 3 and arrive at 460 ps, while the request gate hangs on an ungated leaf that the balance step brought to 294 ps with five delay buffers, and its enable logic takes 905 ps from the queue register. The leaf got one delay buffer in each of the balance step's five rounds, so it may still have been early when the rounds ended. The arrival of the gate's own registers was not read. Either the request enable is computed from registers a cycle earlier (an RTL change, as for the hold buffer's release places in F7) or the gate's leaf is delayed toward its launching registers, which moves its gated registers late by as much. Neither is made yet.
