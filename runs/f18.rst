=======================================================================
F18, leaf wires bounded, registers moved by slack, SLVT at global route
=======================================================================

F18 lays out F17's netlist again from the clock tree on, with the tree stage changed for the two causes of F17's misses. F17 failed the sign-off clock slew at TT (65.2 ps on 7 pins), on a leaf gate net and a long-wire buffer's net whose slew was mostly in their routed wire, and its tree and global route stages read -59.6 and -77.0 ps, worse than F15's -36.2 and -48.0 ps. F18 is ``make signoff`` on a clean checkout with a copy of F17's build folder up to placement, whose inputs read the same, so synthesis (69,673 cells), the floorplan, the power grid and the placement are F17's, and every stage from the clock tree on ran again. It ran three times from the tree, each time from the first stage whose inputs had changed:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - stages run
   * - d75c52a
     - leaf gates split by a wire bound as well, the tree's leaf nets split by the same bound, registers moved by their slack before the hold repair
     - clock tree and global route; the route was stopped at once
   * - ba34c2d
     - global route ends with the SLVT twins of the cells of every path under 5 ps
     - global route's hold session; the route was stopped after 5 minutes, since the stage report read -502 ps (see Global route)
   * - 9694b87
     - global route times the block anew after the swaps
     - global route's hold session and the route, which stopped at fill

Causes
------

A leaf net, from the last tree buffer or clock gate to the register clock pins, routes as a signal: the global router keeps only the tree's own nets to the clock layers. In F17 the leaf gate of hold buffer entry 6 met the split rule (at most 16 registers in a 25 um box) with 15 registers over 18 x 23 um, and its slew at TT was 26.6 ps at the gate and 65.2 ps at the farthest register. Sign-off's TT extraction of that net has 14.9 fF of wire and 2.1 kohm from the gate to the farthest register, because the router chained the registers on M2 and M3. Entry 7's gate, 15 registers over 22 x 21 um, read 36.2 ps. The box rule cannot tell the two apart, so the split now bounds the wire as if it were one chain along the minimum spanning tree of the part's registers: the whole tree's resistance at 30 ohm/um times half its capacitance at 0.17 fF/um and all its clock pins at 0.46 fF each. On the 994 leaf gate nets of F17 with a bound over 3 ps, sign-off's TT extraction shows the wire adding at most twice the bound to the gate's own slew (the root of the difference of their squares), and on the tree buffers' leaf nets at most 2.9 times, on the long-wire buffer's net. A bound of 20 ps therefore keeps a leaf gate's registers near 50 ps. The other two pins over the limit sat behind a tree buffer on a long wire that drove two registers 78 um away (62.7 ps at TT). A tree buffer's leaf net is now split by the same bound, into copies of the driver at the parts' centres, and moved when a load is over 40 um away.

F17's worst path after the tree ran from lane 0's ``l3_valid`` (behind the lane's root gate, 498.9 ps) to its ``credit_owed[2]`` (always clocked, 400.5 ps with the early derate). The nominal skew was 39 ps (459.7 ps late), and the rest is the 5% derate on over 450 ps of clock path that is common only up to the clock port's buffer. ``l3_valid`` had 587 ps of setup slack at its own input and ``credit_owed[2]`` 606 ps at its output, so the clocks of both could move. The hold session now moves such registers before its hold repair.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - clock tree stage
     - F17
     - F18
   * - leaf gates
     - 144 split into 1,667
     - 144 split into 1,693
   * - tree leaf nets split or moved
     - 
     - 69, with 76 driver copies
   * - delay buffers on early leaves
     - 334 in 6 rounds
     - 684 in 10 rounds
   * - gated registers of ``clk``, mean arrival before the trim
     - 469.0 ps
     - 449.3 ps
   * - register arrivals of ``clk`` at SS, placement parasitics, stage database
     - 410.2 ps earliest, 459.8 ps mean, 508.3 ps latest
     - 412.3 ps earliest, 436.0 ps mean, 537.7 ps latest
   * - setup before repair
     - -253.7 ps, TNS -111,315 ps
     - -262.6 ps, TNS -91,755 ps
   * - setup after repair
     - -61.5 ps, TNS -1,934 ps
     - -41.1 ps, TNS -329 ps
   * - registers moved by slack
     - 
     - 10 groups earlier and 5 later in three rounds; -40.3 ps, TNS -186 ps
   * - hold repair
     - 11,322 buffers
     - 11,511 buffers for 5,142 endpoints
   * - stage report
     - -59.6 ps, TNS -1,553 ps, hold +0.2 ps
     - -35.9 ps, TNS -134 ps, hold +11.2 ps

The latest registers of F18's tree are 53 of the hold buffer's output registers, 100 ps after the mean, behind a leaf buffer 85 um from the buffer that drives it on root gate 11's tree, which runs east from the gate and back west to them. A trial of the first version of these changes on the same placement, with the leaf nets split after the long tree wires were buffered and one round of moves, read -34.6 ps, but its hold repair stopped at -50.8 ps on scan inputs of those registers (113 ps of skew at FF from a lane's pass entry) and put in only 1,242 buffers. F18, with the split ahead of the long-wire buffering and three rounds of moves, has the same late registers (537.7 ps), and its hold repair met its 15 ps margin with 11,511 buffers. Why the trial's repair stopped early was not found. The registers moved by slack were lanes' ``l3_valid``, ``dec_valid``, ``decision_next_valid`` and one ``queue_count`` bit and a hold buffer register (earlier), and lanes' ``credit_owed``, ``queue_write`` and ``queue_count`` bits (later), each by 4.5 to 26.1 ps.

The worst endpoint after the tree is lane 0's ``queue_count[1]``, whose own outputs are on the same cross-lane paths, so its clock cannot move either way.

Global route
------------

.. list-table::
   :header-rows: 1

   * - global route
     - F17
     - F18 at d75c52a
     - F18 at 9694b87
   * - setup session: fresh route, repaired, after incremental routing
     - -82.5 ps fresh, -74.0 ps after incremental routing
     - -73.2, -41.8, -51.6 ps
     - the same database
   * - hold session: fresh route, final route before its repairs
     - 
     - -50.4, -59.2 ps
     - the same
   * - SLVT twins on the final route
     - 
     - 
     - 21
   * - stage report
     - -77.0 ps, TNS -1,704 ps, hold +15.0 ps
     - -56.8 ps, TNS -612 ps, hold +15.0 ps
     - -10.2 ps, TNS -17 ps, hold +15.0 ps

The worst path at d75c52a ran from lane 0's ``l2_valid`` to lane 3's ``queue_count[1]``, 25 LVT cells and 983 ps of data. The two registers' late arrivals differ by 11 ps on global-route parasitics (437.8 and 426.7 ps), and the derate on two tree paths that part at the root took 72 ps: launch at 438.1 ps, capture at 366.2 ps early. No register of that path has slack to give, and sizing had stopped 52 ps short in the setup session, so global route now ends with the ECO's swap of the worst path's cells to their SLVT twins, to 5 ps. On ba34c2d the loop stopped after 21 swaps with every listed path at 5 ps or more, yet the stage report's worst slack read -502.1 ps on one endpoint; a fresh session on the same database read -7.6 ps. The stage at 9694b87 estimates the parasitics again after the swaps and reads -10.2 ps, so the loop's own view during the swaps was optimistic by up to 15 ps. The hold session's route repeated exactly between the two runs (hold 14.14 ps after its first round, 15.00 ps after its second), which the earlier runs had not shown.

Route and sign-off
------------------

The route on 9694b87's global route database reached no marker after 9 passes (35,742, 8,100, 7,427, 402, 23, 8, 4, 4, 0) in 3,753 s at 14 threads, peak 37.3 GB, and then stopped in its fill step before writing its database::

   [INFO DRT-0198] Complete detail routing.
   [ERROR DPL-0050] No fillers found for SLVTN.
   Error: route.tcl, 28 DPL-0050

The fill list held LVT and RVT fillers only, since until this run SLVT cells came only from the ECO, after the fill. The fill now takes the SLVT fillers and decap cells too (commit 10edf5e). On the global route database with its 21 SLVT cells, the fill step alone with the new list placed 107,663 filler instances and passed ``check_placement``.

The ECO's worst-path SLVT loop moved into ``flow/vt_twins.tcl``, which global route now shares. The ECO stage did not run in F18, so the changed script was run alone on F17's route database: it chose the same 155 swaps as F17's ECO (39 SLVT, 10 RVT on hold paths, the swap lists equal byte for byte).

So F18 has no routed database, and neither the ECO, the final database, the sign-off command nor the own checks ran on this flow. Whether the leaf wire bound holds the clock slew at TT under 60 ps is not known yet, and F17's sign-off failure (65.2 ps) stays open. A route with the new fill list from F18's global route database, then the ECO, the final database and ``make signoff``, is the next run, about 1 h 45 min on this machine.

Not run or not checked: the route with the new fill list, the ECO, sign-off and the own checks on this flow; the KLayout V1 separation diagnostic; a ``make signoff`` from an empty build folder at this commit.

.. image:: f18_grt.png
   :alt: F18 global route database, the 20 SRAM macros and the pins
