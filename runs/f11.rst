==========================================================================
F11, scan enable nets, balanced port registers, repairs on the final route
==========================================================================

F11 is commit d679a51 on F8's placement (commit 8b79d99, whose placement inputs d679a51 leaves unchanged), built from the clock tree on with ``make final`` at 8 threads and the route at 14. Its changes come from F10's sign-off and tree reads (F10 record):

- Every net with a scan enable pin is split by location into groups of at most 24 loads within 30 um, each behind a BUFx6f. On F10's global route one BUFx24 drove 42 gate enables over 60 by 30 um, read at 206 ps of slew against 391 ps extracted (139 ps on placement parasitics), and such nets gave most of sign-off's slew misses.
- The clock balance step trims delay chains after the long tree wires are buffered and the tree buffers upsized, instead of before. Registers and gates that hang on a tree net beside its buffers are moved behind a delay buffer of their own: lane 3's ``port_class[0]`` sat on such a net, 123 ps before the port registers' mean at SS, and set the port skew at every corner. Early leaves get delay buffers in up to ten rounds until none is 12 ps early (F10: five rounds, 18 ps), BUFx16f is a fourth size, and each delay buffer is placed among its loads instead of at the leaf's driver.
- The hold session repairs slews, setup and then hold to 15 ps on the final global route's parasitics with incremental routing. In F10 nothing repaired that route, which read -45.7 ps of setup and -8.1 ps of hold, and extraction took 12 ps more hold off the transfer path's scan inputs.

Clock tree
----------

The scan enable split put 1,195 buffers on the scan enable's nets. The balance step buffered 22 long tree wires with 37 buffers, made 19 upsizing steps, then took out 69 of the tree builder's delay buffers in eight trim passes, and added 406 delay buffers in nine rounds (the tenth found no leaf 12 ps early), one of them over the slew limit (F10: 391 in five rounds, 14 over). The target rose from 430.7 to 443.5 ps over the rounds (F10: 434.3 to 448.3 ps). The tree session took 1,503 s, of which the balance step took most (a trial of the same step on F10's tree database took 1,046 s).

On placement parasitics at SS, with the same reads as in F9 and F10:

.. list-table::
   :header-rows: 1

   * - clock tree, SS, placement parasitics
     - F10
     - F11
   * - clock pins over 60 ps
     - 376 of 16,748
     - 232 of 16,748
   * - clock pins over 80 ps
     - 48
     - 11
   * - worst clock pin slew
     - 102.0 ps
     - 94.7 ps (four gates on ``clkbuf_leaf_21_clk``, BUFx12f, 8 pins)
   * - port registers reached through buffers only, arrival range
     - 338.0 to 461.1 ps, 48 of 1,316 more than 55.6 ps from the mean
     - 428.4 to 465.3 ps, none
   * - setup before repair
     - -269.6 ps, TNS -100.2 ns
     - -217.9 ps, TNS -87.6 ns
   * - setup after setup repair
     - -39.6 ps, TNS -229 ps
     - -23.7 ps, TNS -46 ps (511 s)
   * - after hold repair
     - -39.5 ps, TNS -203 ps, hold +10.2 ps (10,651 buffers)
     - -19.2 ps, TNS -40 ps, hold +11.0 ps (10,463 buffers, 526 s)

The port register read counts the registers that a ``mesh_`` or ``drain_`` pin reaches through buffers and inverters only (1,316), so it leaves out the few that sign-off also counts behind logic, such as ``port_class``. In F10 the 48 early ones were drain-in data registers (``u_xfer.in_data``) that five rounds had not brought up. The crossbar's bank request gate enables, F10's worst endpoints at the tree, now meet setup (+4.6 ps), and the worst endpoints are the lanes' output queue pointers and credit counters (``g_lane[3].queue_read[1]``, -19.2 ps).

Global route
------------

The setup session's global route needed 4 extra passes (F10: 6), 2 min 23 s, and ended with no overflow at 30.82% and 1,123.0 mm. Setup read -96.4 ps before repair (F10: -87.6 ps). The electrical repair took 124 s, the setup repair 472 s and the LVT swaps 56 s, to -16.6 ps before and after legalization, and the session ended at -23.9 ps, TNS -187 ps, hold -3.2 ps after incremental routing (F10: -41.3 ps, -568 ps). It took 1,082 s.

.. list-table::
   :header-rows: 1

   * - hold session, F11
     - setup, SS
     - hold, SS and FF
     - hold endpoints under 15 ps
   * - fresh route
     - -20.0 ps
     - -20.4 ps
     - 1,511
   * - slews repaired (67 s, 45 buffers), placement parasitics
     - 
     - -13.6 ps
     - 1,247
   * - hold repaired (38 s, 1,372 buffers), placement parasitics
     - 
     - +15.0 ps
     - 
   * - final fresh route
     - -23.1 ps
     - -7.1 ps
     - 699
   * - slews repaired on it (55 s, 30 buffers in 16 nets)
     - 
     - 
     - 
   * - setup repaired on it (197 s, 112 cells resized, 4 buffers in, 3 out, 32 pin swaps)
     - -11.7 ps
     - 
     - 
   * - hold repaired on it (426 s, 78 buffers), end of the stage
     - -13.8 ps, TNS -30 ps
     - +14.8 ps
     - 

The session took 1,806 s (F10: 821 s without the repairs on the final route). F10's hold session ended at -45.7 ps, TNS -704 ps, hold -8.1 ps. The worst endpoints are lane 3's output queue read pointer (``queue_read[1]``, -13.8 ps) and lane 2's credit counter (-6.8 ps), both on the cross-lane issue logic; the bank request gate enables meet by 1.6 ps.

Route, ECO and final database
-----------------------------

Detailed routing at 14 threads took 5,736 s with a peak of 38.4 GB and ended with no marker after six passes (35,023, 7,647, 6,455, 288, 15, 0; F10: 5,226 s, nine passes).

The ECO's extraction read the routed block at -36.0 ps of setup at SS, TNS -391 ps, and hold -8.5 ps (F10: -47.8 ps, -612 ps, -20.5 ps). Its 52 LVT swaps (44 s) took setup to -10.4 ps on a single endpoint, lane 3's ``queue_read[1]`` (F10: 95 swaps to -28.5 ps, TNS -150 ps). Hold misses on two endpoints, by 8.5 ps on an egress queue entry's scan input (``u_egress.g_queue[1].g_entry[4].entry_hdr[34]/SI``) and by 0.1 ps on a drain-out data register. The extraction reads six pins over the slew limit, four data inputs of lane 3's pass buffer on one net at 371 ps (``entry_hdr[78]``) and two output port buffers at 328 and 321 ps; no scan enable pin is among them (F10: 46 pins at SS in sign-off, most of them scan enables of the hold buffer's entry gates).

.. list-table::
   :header-rows: 1

   * - flow's own timing, SS setup, SS and FF hold
     - F10
     - F11
   * - clock tree, after repair
     - -39.5 ps, hold +10.2 ps
     - -19.2 ps, hold +11.0 ps
   * - global route, after the hold session
     - -45.7 ps, hold -8.1 ps
     - -13.8 ps, hold +14.8 ps
   * - routed, extracted
     - -47.8 ps, hold -20.5 ps
     - -36.0 ps, hold -8.5 ps
   * - after the ECO's LVT swaps
     - -28.5 ps (95 swaps)
     - -10.4 ps (52 swaps)

Global route's hold of +14.8 ps became -8.5 ps on the flow's extraction of the route, a loss of 23 ps on a scan input, as F10 lost 12 ps between the same stages; sign-off's extraction of the final database reads hold met at every corner (below), and the difference between the two was not read. The setup loss from global route to extraction was 22 ps (F10: 2 ps).

.. image:: f11_route.png

Sign-off on the final database
------------------------------

The sign-off command ran on F11's final database from F11's checkout in two parts, ``--only parasitics,slack,electrical,clocks`` at 8 jobs and, 90 s later, ``--only routing,lvs`` at 4 jobs. The other groups (DRC, bench, gatesim, mutants, power, IR drop and the rest) were not run on F11.

.. list-table::
   :header-rows: 1

   * - sign-off, final database
     - F10
     - F11
   * - setup, SS, func
     - -26.6 ps, 15 endpoints, TNS -0.13 ns
     - -8.6 ps, 1 of 33,834 endpoints; met in shift
   * - hold, SS / TT / FF, both modes
     - met / -12.4 ps / -20.4 ps
     - +13.4 ps / +8.7 ps / +0.3 ps, met
   * - slew over 320 ps at SS
     - 46 pins, worst 391.5 ps (scan enables of the hold buffer's entry gates)
     - 5 pins, worst 367.6 ps (one net of lane 3's pass buffer headers, ``entry_hdr[78]``), one output port buffer at 324.5 ps
   * - capacitance, fanout
     - met
     - met
   * - port-register skew, SS / TT / FF
     - 123.4 / 90.0 / 70.4 ps (50 of 1,370 over at SS)
     - 32.9 / 26.9 / 23.9 ps, none over 55.6 ps, pass
   * - clock slew at TT
     - 96.8 ps, 55 pins over 60 ps
     - 91.8 ps, 31 pins over (``u_ingress.g_lane[1].mesh_in_credit[0]`` worst)
   * - LVS
     - pass
     - pass (242 s)
   * - routing
     - pass
     - pass, no open, short or rule violation (907 s)

The one setup miss runs from lane 1's output queue read pointer to lane 3's (``queue_read[1]``) through the issue logic that spans the four lanes. Lane 1's register is clocked at 411.8 ps, below root gate 1 and a BUFx4 delay buffer on 17 registers with 67 ps of slew, and lane 3's at 352.5 ps, below root gate 3 and two BUFx4 delay buffers, so 59 ps of the path's cycle go to skew between the two lanes' queue registers. The slew misses are a data net that global route's estimates read within the limit after the repairs on the final route, as the scan enable nets were in F10. The clocks group took 2,128 s. Port-register skew passes at every corner for the first time: lane 3's ``port_class[0]``, F10's outlier, now has a delay buffer of its own, and the early drain-in data registers were brought up by the later rounds. The clock slew misses hang on two tree leaf nets that the tree's own read showed over 80 ps at SS: ``clkbuf_leaf_9_clk_regs``, a BUFx16f on 23 port credit and valid registers (86.9 ps at SS), and ``clkbuf_leaf_21_clk``, a BUFx12f on eight gates (94.7 ps). The first is at the largest size that the balance step uses, and its wire sets the slew, while the balance step does not split a leaf net. The second was left at BUFx12f. Since F11 the trim runs after the upsizing and moves each cut delay buffer's loads onto the net above it, which may have loaded that net after its size was chosen; this was not checked.

Own checks on the final database, from F11's checkout: SLVT 0.00% of 89,753 cells, 97.61% of flops behind a clock gate, utilization 61.98% (53% at the start), all pass, and the scan shift simulation passes on all 16 chains (15,038 flops, ``make scan-sim``). The floorplan check passes every item but the clock layers, 643 clock wires on M2 (134.3 um) and 2,046 on M3 (284.9 um), about as in F10. The insertion check reads 516.2 ps at the latest ``clk`` sink, 449.7 ps mean and 409.0 ps earliest against 300 ps (F10: 516.3, 456.9, 316.3 ps), so the spread fell from 200 to 107 ps while the latest sink stayed, and the check fails. The stage margin check fails all three margins (placement -21.9 ps, F8's placement; tree -19.2 ps; global route -13.8 ps). The RC correlation (``make rc-correlation``, the table fitted to F7) compares the 2,000 worst setup paths on F11's global route database with the same paths on its final extraction: mean absolute error 2.17% (bias +1.57%), 99.4% of paths within 10%, worst 10.5%, pass (F10: 2.09%, all within 10%). The hand-off views were not rebuilt from F11, the four-state check did not run, and the idle power check (``make own-power``) was started on the final netlist but had not ended when this record was written.


ECO slew swaps, trial
---------------------

After F11 the ECO also swaps the driver of every net whose extracted slew misses the limit to its LVT twin, which changes no wire. A trial of that ECO session on F11's route database (its database not kept, the swaps not applied) swapped 3 drivers, all BUFx2 RVT repair buffers, beside the 52 setup swaps. The pins over the limit on the flow's extraction went from six to four, the four data inputs on lane 3's ``entry_hdr[78]`` net, from 371.0 to 329.1 ps, and both output port buffers came within it. That net still misses by 9 ps.

Next
----

- The clock slew misses: split a leaf net whose load slew stays over the limit at the largest buffer, as the scan enable nets are split, and upsize the tree buffers again after the trim.
- The last setup endpoint: the skew between the lanes' queue registers (59 ps), which the balance step does not see because it moves only early leaves; the cross-lane issue logic itself, an RTL change.
- The slew miss on lane 3's ``entry_hdr[78]``: a wire of about 95 um along the north edge behind a BUFx2, which global route's estimates read within the limit.
- The stage margins (placement -21.9 ps is F8's placement, which no run since has changed) and the insertion.
