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
