==================
Trumpeter-HMT flow
==================

The flow takes the RTL through ORFS synthesis at the slow corner and then
through the project's own Tcl stages in OpenROAD, each stage reading the
database of the one before. Everything that the stages need from the kit
comes from a run-time copy of the ORFS ASAP7 platform, which a set-up script
writes under ``build/`` at build time and tightens for the block. The copy,
the cell lists and the RC table are what a later block adopts, together with
the stage margins and the correlation check of estimates against
extraction.

Technology set-up
=================

``make setup`` runs ``flow/setup_tech.tcl``. It copies
``$FLOW_HOME/platforms/asap7`` to ``build/platform/asap7`` and writes three
files into the copy:

- ``config.mk`` gets a block headed ``# TIGHTENED FOR HMT`` at its end, which
  sets the dont-use list, the clock-tree buffers and the routing layers for
  ORFS synthesis.
- ``cells.tcl`` is new. It holds the same dont-use list and the cell lists
  that the OpenROAD stages read through ``flow/session.tcl``.
- ``setRC.tcl`` is the kit's layer RC with our changes appended (see RC
  table).
- The standard-cell LEFs (``lef/asap7sc7p5t_*.lef``) offer a pin that has an
  M2 bar on that bar alone (see Pin access below).

Pin access
----------

Scan flops, clock gates, ``XOR2x1`` and ``XNOR2x1`` draw an M2 bar on some
pins and join it to the pin's M1 fingers through V1 cuts of their own. The
tech LEF asks 18 nm between V1 cuts, while the DRC deck's V1.S.2 asks 23 nm
corner to corner where M2 ends beside them. In F13 the router reached 67 such
pins by a via on an M1 finger within 23 nm of the cell's own cut, and two of
them broke V1.S.2 in sign-off (Trumpeter-HMT runs, F13). The set-up therefore
moves the M1 fingers and V1 cuts of every pin with an M2 bar into the cell's
obstructions, so that the router reaches the pin on its M2 bar, and grows
every V1 cut in the obstructions by 5 nm, so that a router via keeps 23 nm
from any cut that a cell draws. The cells' GDS is unchanged. Pin access on
F13's global route found an access point for every pin with either LEF. F14,
the first run with the change, has no V1.S.2 marker in sign-off's DRC, and a
separation check over its whole GDS finds no router cut within 23 nm of a
cell's own cut (Trumpeter-HMT runs, F14).

Nothing is written into the installed kit, and no kit file is kept in the
repository. The copy is rebuilt whenever the content of
``flow/setup_tech.tcl`` or ``flow/rc_table.tcl`` changes.

Layers
------

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Use
     - Layers
     - Where it is set
   * - signal routing
     - M2 to M7
     - ``MIN_ROUTING_LAYER``, ``MAX_ROUTING_LAYER`` and
       ``set_routing_layers -signal`` in every stage from placement on
   * - clock tree nets
     - M4 to M7
     - ``MIN_CLK_ROUTING_LAYER`` and ``set_routing_layers -clock``
   * - cell rails
     - M1 and M2
     - ``flow/pdn.tcl``
   * - power straps
     - M5 to M9, supply pins on M9
     - ``flow/pdn.tcl``

The global router keeps only the nets of the tree itself to the clock
layers. A leaf net, from the last tree buffer or clock gate to the register
clock pins, routes as a signal, mostly on M2 and M3, so the clock tree stage
bounds the wire of every leaf net (Trumpeter-HMT specification and plan,
Clock tree).

The kit's own defaults are the same signal and clock layers, but they are
``?=`` assignments that the environment can override. The set-up writes them
as plain assignments, and every stage from placement on sets them again, so
a stray variable cannot widen them. The floorplan check in CI holds the placed
design to them.

Global routing keeps half of M2's capacity, 65% of M3's, 80% of M4's and 95%
of M5 to M7's. M2 and M3 are derated for pin access, since F2's trial route
left most of its markers there. The upper layers were derated by 20% until
F9, whose repaired netlist then read -256.6 ps on a fresh global route: the
header wires between the lanes and the egress ports, which run east and west
under the north edge, found no horizontal room there and were detoured
through the middle of the die. With 95% kept, the same netlist read -29.7 ps
and needed 6 extra passes against overflow instead of 14 (Trumpeter-HMT
runs, F9).

Dont-use list
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Pattern
     - From
     - Reason
   * - ``*x1p*_ASAP7*``, ``*xp*_ASAP7*``
     - kit
     - Fractional drives, which the kit bars to ease congestion.
   * - ``SDF*``
     - kit
     - Scan flops enter only through the scan swap in placement, which
       replaces each ``DFFHQN`` by the ``SDFH`` of the same drive.
   * - ``DFFHQx4_ASAP7_75t_*``
     - ours
     - It has no scan twin, so synthesis must map every flop to a
       ``DFFHQN`` that the scan swap can replace.
   * - ``ICG*``
     - kit
     - No tool adds or resizes a clock gate. The RTL instantiates
       ``ICGx2_ASAP7_75t_L`` through its wrapper, and the clock tree stage
       sizes each gate by its load by swapping its master in the database,
       which the dont-use list does not govern. ``ICGx1`` and the RVT and
       SLVT gates are never chosen there.
   * - ``*_ASAP7_75t_SL``
     - ours
     - Every SLVT cell is barred from every repair, which holds the SLVT
       share near 0% against the specification's cap of 28%. The SLVT
       Liberty is still read (see ``flow/config.mk``), so the dont-use list
       and not a missing file keeps those cells out, and the last step of
       global route and the ECO stage may swap a cell on a path or net that
       still fails to its SLVT twin (see Stage margins and ECO on the routed
       block). F1 measured 0.00% with the own SLVT check.

The weakest buffers and inverters are kept off clock nets by the clock-tree
lists below rather than by the dont-use list, since they serve data paths.

Set-up check
------------

``scripts/own/check_setup.tcl`` (``make own-setup``) reads the kit's
``config.mk`` and the copy's ``config.mk`` and ``cells.tcl``. It evaluates
the plain assignments of the make files in order and fails with a ``FAIL``
line in these cases:

- A file is missing, or a watched variable is set inside a conditional or
  from another variable, so that its value cannot be judged.
- The copy has no ``# TIGHTENED FOR HMT`` block.
- ``DONT_USE_CELLS`` in ``config.mk`` or ``dont_use_cells`` in ``cells.tcl``
  misses a pattern of the kit's list. A broader pattern of plain text and
  ``*`` that matches the kit's pattern counts as keeping it.
- ``MIN_ROUTING_LAYER`` or ``MIN_CLK_ROUTING_LAYER`` lies below the kit's,
  ``MAX_ROUTING_LAYER`` lies above it, or the clock range leaves the signal
  range. Layers are ordered as the kit's technology LEF lists its routing
  layers.

The own self-test (``make own-selftest``) runs it on
``tests/cases/own/setup_bad``, a copy with ``SDF*`` and ``*xp*_ASAP7*``
dropped and the layers widened to M1 to M8 with clocks from M3, and on a
missing copy.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Copy
     - Result
     - Lines
   * - a copy written by the set-up as committed
     - PASS
     - every kit pattern kept (4 patterns), layers inside the kit's
   * - a copy written by the set-up of run F2, which replaced ``ICG*`` by
       ``ICGx1_ASAP7*`` and ``ICG*_ASAP7_75t_R``
     - FAIL
     - ``DONT_USE_CELLS ... misses the kit's dont-use pattern ICG*``, the
       same for ``cells.tcl``
   * - ``tests/cases/own/setup_bad``
     - FAIL, as expected
     - ``SDF*`` missing in ``config.mk``, ``*xp*_ASAP7*`` missing in
       ``cells.tcl``, M1 below M2, M8 above M7, M3 below M4
   * - a missing copy
     - FAIL, as expected
     - ``no file at .../config.mk`` and ``.../cells.tcl``

Cell lists
==========

``cells.tcl`` gives every list in LVT, the primary flavour. RVT cells are
offered to synthesis and repair beside it.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - List
     - Cells
     - Why
   * - clock buffers
     - ``BUFx4``, ``BUFx8``, ``BUFx12f``
     - ``BUFx2``, ``BUFx3`` and the small inverters never drive a clock
       net. Sinks are clustered 20 to a ``BUFx12f`` within 40 um, chosen to
       keep a register clock pin near 40 ps at TT, under the 60 ps slew bar.
   * - clock root buffer
     - ``BUFx16f``
     - drives the tree from the clock pin and from each root gate
   * - clock inverters
     - ``CKINVDCx8``, ``CKINVDCx12``, ``CKINVDCx16``
     - written for the tree builder, which no stage passes them to yet
   * - clock gates
     - ``ICGx2`` in the RTL wrapper, ``ICGx5`` and ``ICGx8DC`` after the
       split
     - A leaf gate of more than eight registers and every root gate take
       ``ICGx8DC``, which drives 40 fF with 46 ps of slew at TT. Smaller
       leaf clusters take ``ICGx5`` at half the area.
   * - tie cells
     - ``TIEHIx1``, ``TIELOx1``
     - Synthesis leaves one of each, so placement gives every load its own.
   * - tap and endcap
     - ``TAPCELL``
     - every 25 um in each row and at each row end, and 2 um clear of the
       macros
   * - fillers
     - ``FILLERxp5``, ``FILLER``, ``DECAPx1`` to ``DECAPx10``, in LVT and RVT
     - Rows hold LVT and RVT cells and each implant needs fillers of its own
       flavour, which T1 found with ``DPL-0050 No fillers found for RVTN``.
   * - hold buffer
     - ``BUFx2``
     - written for hold repair, which picks its own buffer today

Every name ends in ``_ASAP7_75t_L`` (``_R`` for the RVT fillers).

RC table
========

Estimates before extraction come from the platform copy's ``setRC.tcl``.
The set-up makes three changes to the kit's file:

- Clock wires take M5's figures (``set_wire_rc -clock -layer M5``), since the
  kit estimates every clock wire at 51 ohm/um, well above M5's 19 ohm/um.
- ``flow/rc_table.tcl``, fitted to this block's extraction, is appended and
  replaces the kit's signal layers, vias and average wire.
- M8 and M9 get the extraction rules' resistance and M7's capacitance,
  because the kit gives them no resistance and grid analysis stops on that.

Note that the fitted table ends with a ``set_wire_rc -clock`` line of its
own, which comes after the M5 line and replaces it. Clock wires are
therefore estimated with the fitted clock average, not as M5.

Per-layer figures
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Layer
     - R fitted (ohm/um)
     - C fitted (fF/um)
     - R kit (ohm/um)
     - C kit (fF/um)
   * - M2
     - 29.69
     - 0.1854
     - 46.23
     - 0.1845
   * - M3
     - 31.28
     - 0.1723
     - 36.33
     - 0.1540
   * - M4
     - 18.00
     - 0.2108
     - 20.31
     - 0.1894
   * - M5
     - 18.98
     - 0.1689
     - 19.30
     - 0.1716
   * - M6
     - 11.87
     - 0.1988
     - 11.86
     - 0.1761
   * - M7
     - 12.51
     - 0.1768
     - 12.53
     - 0.1470
   * - M8, M9
     - 8.4, 8.9 (set-up, not fitted)
     - 0.1470 (the kit's M7)
     - none
     - none
   * - signal average
     - 21.95
     - 0.1873
     - 32.32
     - 0.1733
   * - clock average
     - 23.70
     - 0.1869
     - 51.40
     - 0.1445

The fitted vias are 17.6 to 17.7 ohm per cut for V1 to V3, 12.2 and 12.3 for
V4 and V5, and 8.6 for V6, against the kit's 17.2, 11.8 and 8.2. M1, V7 and
V8 keep the kit's figures.

Fit
---

``make rc-fit RC_RUN=F1`` fitted the table to run F1:

- ``scripts/rc/net_lengths.py`` reads the routed database and writes each
  signal net's wire length on every layer and its via count on every cut.
- ``scripts/rc/fit_rc.py`` reads each net's total capacitance and summed
  resistance from the OpenRCX SPEF and fits per-layer C to the lengths, and
  per-layer R and per-cut R to lengths and vias, by non-negative least
  squares. Each net is weighted by the inverse of its length, so that the
  relative error of short and long nets counts alike. Nets under 10 um are
  left out. The signal and clock averages are the fitted layers weighted by
  the wire that signal and clock nets put on each.

On F1 the fit took 19,574 nets. Resistance fits within 0.1% per net. The
capacitance error is 10.6% per net on average and 32.2% at the 95th
percentile, because coupling varies from net to net and a per-layer figure
cannot follow it.

The committed table is fitted to F7 (``make rc-fit RC_RUN=F7``), over 18,702
nets with 10.8% and 32.5% capacitance error. It moved no layer's resistance
by 1% and the capacitances by up to 9%. The clock average stays at
23.5 ohm/um, because the leaf gates' output nets run on M2 and M3 (30.8 mm
of F7's 67.8 mm of clock wire), while the tree above them runs on M4 to M7.

Correlation
-----------

``make rc-correlation`` times the 2,000 worst setup paths, one per endpoint,
at SS in ``func`` on the global-route database with the table, and the same
start and end pairs on the final database with its SPEF. It compares the data
path delay from start point to end point. The specification's bounds are a
mean absolute error within 5% and 95% of paths within 10%.
``scripts/rc/correlate.py`` fails when either is missed or when a path has
no extracted delay, and ``make rc-selftest`` shows it failing on estimates
raised by 10%.

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 22 24

   * - Table, run F1
     - Mean absolute error
     - Bias
     - Paths within 10%
     - Worst path
   * - kit
     - 1.32%
     - +0.65%
     - 100.0%
     - 6.8%
   * - fitted
     - 1.60%
     - +1.03%
     - 100.0%
     - 8.8%

Both meet the bounds. The table fitted to F1 was judged on the same run.
The table fitted to F7 was first judged on F10, a run that it was not
fitted to: mean absolute error 2.09% (bias +1.49%), every path within 10%,
worst 9.3% (Trumpeter-HMT runs, F10). On F13, the whole ``make signoff``
run, it read 2.61% (bias +2.11%), every path within 10%, worst 7.7%, in the
same run as the sign-off command (Trumpeter-HMT runs, F13). On F14, also a
whole ``make signoff`` run, it read 2.18% (bias +1.85%), 98.9% of paths
within 10%, worst 19.1% (Trumpeter-HMT runs, F14). On F15, the layout of
the RTL change of run B6, it read 2.07% (bias +1.34%), every path within
10%, worst 8.8% (Trumpeter-HMT runs, F15). On F17, the layout of the RTL change of run
B7, it read 2.40% (bias +1.75%), 98.3% of paths within 10%, worst 13.3%
(Trumpeter-HMT runs, F17).

Stage margins
=============

Each stage is held to a setup slack at SS in ``func`` that leaves room for
the stages after it. The margins and how they are derived are given in the
Trumpeter-HMT specification and plan, Stage margins. ``make own-margins``
runs ``scripts/own/stage_margins.tcl`` on the stage reports under
``build/flow``. It reads every ``worst slack max`` line of each stage's
``timing.rpt`` (place, cts, grt), takes the worst, and fails when it misses
the stage's margin or when a report or its line is missing or unreadable.

.. list-table::
   :header-rows: 1
   :widths: 8 8 7 8 8 8 8 8 8 8 8 8 8 8 8 3

   * - Stage
     - Setup margin at SS
     - F1, no repair after placement
     - F2, after the stage's repair
     - F4, after the stage's repair
     - F5, repair aimed at the margin
     - F7, after the stage's repair
     - F10, after the stage's repair
     - F11, after the stage's repair
     - F12, after the stage's repair
     - F13, ``make signoff``
     - F14, ``make signoff``
     - F15, RTL change of B6
     - F17, RTL change of B7
     - F18, tree change on F17's placement
     - Met
   * - place
     - 0 ps
     - -21.32 ps
     - -5.68 ps
     - -6.53 ps
     - -24.30 ps
     - -5.74 ps
     - -21.94 ps (F8's placement)
     - -21.94 ps (F8's placement)
     - -21.94 ps (F8's placement)
     - -21.94 ps
     - -15.04 ps
     - -7.63 ps
     - -12.59 ps
     - -12.59 ps (F17's placement)
     - no
   * - cts
     - +40 ps (hold +15 ps)
     - -314.85 ps
     - not reached (setup repair stopped; -233.53 ps before it)
     - -43.81 ps (hold +6.57 ps)
     - -46.48 ps (hold +6.17 ps)
     - -44.60 ps (hold +9.98 ps)
     - -39.49 ps (hold +10.19 ps)
     - -19.23 ps (hold +10.95 ps)
     - -26.05 ps (hold +11.09 ps)
     - -26.05 ps (hold +11.09 ps)
     - -16.12 ps (hold +4.05 ps)
     - -36.21 ps (hold +5.19 ps)
     - -59.63 ps (hold +0.15 ps)
     - -35.91 ps (hold +11.23 ps)
     - no
   * - grt
     - 0 ps (hold +10 ps)
     - -352.74 ps
     - not reached
     - -54.90 ps (setup session only, hold not repaired)
     - -77.54 ps (hold +10.01 ps)
     - -78.79 ps (setup session)
     - -45.67 ps (hold -8.10 ps)
     - -13.77 ps (hold +14.76 ps)
     - -17.01 ps (hold +14.93 ps)
     - -12.41 ps (hold +14.59 ps)
     - -14.63 ps (hold +12.30 ps)
     - -47.97 ps (hold +12.40 ps)
     - -76.99 ps (hold +14.96 ps)
     - -10.15 ps (hold +15.00 ps)
     - no

The margins come from F1, whose stages ran without repair after placement,
so that the change between its stages is the stages' own. F5 repaired
setup at the tree to +40 ps and at global route to +5 ps, and still missed
each margin by about as much as F4, because the worst paths are a few
structural ones through the hold buffer's free-entry logic that sizing
cannot bring in (Trumpeter-HMT runs, F5). F7 removed the hold buffer's
structural paths and came within 6 ps of the placement margin, yet missed the tree's
margin by 85 ps and global route's by 79 ps. In F7 the global route's setup
repair reached -62.8 ps and the incremental routing of the changed nets then
cost 16 ps, through a few nets that it made long and slow. F8 and F9, with
the clock balance fixes that followed from F7's worst paths, came to -17.7
and -23.8 ps after the tree's repairs (Trumpeter-HMT runs, F8 and F9). F10,
with the upper layers kept for global routing, missed global route's margin
by 46 ps and ended at -26.6 ps in sign-off after the ECO (Trumpeter-HMT runs,
F10). F11, with the scan enable nets split, the balance rounds run until no
leaf is 12 ps early and the final global route repaired, missed the tree's
margin by 59 ps and global route's by 14 ps, and ended at -8.6 ps in sign-off
after the ECO (Trumpeter-HMT runs, F11). F12, with the SRAM clock buffers
and smaller leaf gates, missed them by 66 and 17 ps, and met setup in
sign-off only after the ECO's SLVT swaps on the same cross-lane path
(Trumpeter-HMT runs, F12). F15, the layout of the RTL change of run B6, came
closest at placement (-7.6 ps) but missed the tree's margin by 76 ps and
global route's by 48 ps on the same cross-lane path, which again only the
ECO's SLVT swaps closed (Trumpeter-HMT runs, F15). F17, the layout of the RTL change of run
B7 with a new synthesis and placement, missed all three by more (-12.6,
-59.6 and -77.0 ps), on the cross-lane issue logic with 98 ps of adverse skew
between a register behind a lane's root gate and an always-clocked credit
register. The ECO's 104 LVT and 39 SLVT swaps closed it to +6.0 ps in
sign-off (Trumpeter-HMT runs, F17). F18 ran F17's placement through the
changed tree stage, which moves registers by their slack before its hold
repair, and through global route, which now ends with the SLVT twins of the
cells of every path under 5 ps. The tree read -35.9 ps and global route
-10.2 ps after 21 swaps, against -56.8 ps without them. The worst endpoints
of both are lane queue counts on the cross-lane issue logic, between
registers of different root gates whose clocks part at the root, so that
the derate on over 400 ps of each tree does not cancel (Trumpeter-HMT runs,
F18).

Stages and make targets
=======================

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Target
     - Script
     - Work
   * - ``setup``
     - ``flow/setup_tech.tcl``
     - run-time platform copy, cell lists, RC
   * - ``synth``
     - ORFS with ``flow/config.mk``
     - synthesis with the slow corner's Liberty, netlist and SDC
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - die, macros by query, channels, pins, rows, taps
   * - ``pdn``
     - ``flow/pdn.tcl``
     - rails, straps, M9 supply pins, macro grids
   * - ``place``
     - ``flow/place.tcl``
     - tie cells, scan swap, port buffers, global placement, chains,
       repair, detailed placement
   * - ``cts``
     - ``flow/cts.tcl``, ``flow/clock_gates.tcl``,
       ``flow/clock_balance.tcl``, ``flow/scan_reorder.tcl``,
       ``flow/cts_repair.tcl``, ``flow/cts_hold.tcl``
     - clock gates split and placed by count, box and wire bound, scan
       enable nets split into groups of 24 loads within 30 um, tree, SRAM
       clock pins joined behind a buffer each, the tree's leaf nets split by
       the same bound, tree wires over
       80 um buffered, tree buffers upsized for slew, delay chains trimmed,
       early leaves and registers on tree nets delayed in up to ten rounds,
       chains by clock leaf
       (``hmt_cts_tree.odb``); setup repair at SS in a session with the slow
       corner alone (``hmt_cts_setup.odb``); registers moved by their slack
       in up to three rounds, then hold repair at SS and FF
   * - ``grt``
     - ``flow/grt.tcl``, ``flow/grt_hold.tcl``, ``flow/vt_twins.tcl``
     - global route and setup repair at SS with incremental routing, the slow
       corner alone, then LVT swaps on every endpoint within 10 ps of
       failing (``hmt_grt_setup.odb``), with the worst paths reported
       after the repair and after legalization (``timing_steps.rpt``);
       global route again, slew repair, and hold repair at SS and FF to a
       15 ps margin, with 20 ps more hold uncertainty at the SRAM clock pins,
       both without incremental routing, then a fresh global route of the
       repaired block and, on its parasitics with incremental routing, slew,
       setup and hold repair to 15 ps, then up to three rounds of slew and
       hold repair until no pin is over the slew limit and hold meets 10 ps,
       and last the SLVT twins of the cells of every path under 5 ps
   * - ``route``
     - ``flow/route.tcl``
     - detailed route, antenna check, fill
   * - ``eco``
     - ``flow/eco.tcl``, ``flow/eco_apply.tcl``,
       ``flow/vt_twins.tcl``
     - OpenRCX extraction read back into the timer at both corners, setup
       repair by LVT swaps, SLVT swaps on the paths still failing, LVT and
       then SLVT swaps of the drivers of nets over the slew limit, RVT swaps
       on hold paths under 8 ps and last of their capturing scan flops, then
       the swaps applied to the routed database in a second session (no wire
       changes), timing
   * - ``final``
     - ``flow/final.tcl``
     - database, DEF, netlist, OpenRCX SPEF, timing, then GDS in KLayout
   * - ``views``
     - ``flow/views.tcl``
     - Liberty models at both corners (a session each), abstract LEF, SDC
       of each mode, netlist, SPEF, GDS

Each stage writes ``build/flow/STAGE/hmt_STAGE.odb`` with its log and a
picture, and the clock tree and global route stages also the databases
between their sessions, and from placement on a ``timing.rpt``. The checks run on these: ``make check`` (the
floorplan and chain check), ``make own`` and ``make own-setup``, ``make
rc-fit`` and ``make rc-correlation``, ``make scan-sim`` and ``make
signoff``. F1 ran the stage scripts from a script with the Makefile's
commands rather than as one ``make signoff`` (Trumpeter-HMT runs, F1).

The thread counts are pinned in the Makefile: 8 for every stage, and 14 for
detailed routing, which scales with them.
The router's results repeat exactly only at the same count. Global routing
does not always repeat even then: from the same tree database, F12's
overflow passes ran 8 iterations and F13's 6, so every stage after it
differed, while synthesis, placement and the clock tree repeated exactly
(Trumpeter-HMT runs, F13). F13 and F14 are whole ``make signoff`` runs from
a clean checkout. F14 took 3 h 29 min to the final database and GDS, and
the sign-off command then ran 38 minutes beside the views and own checks
(4 h 7 min in all; Trumpeter-HMT runs, F14). On a faster machine, F15's
``make final`` took 1 h 55 min and its sign-off command 26 minutes
(Trumpeter-HMT runs, F15), and F17's ``make signoff`` 2 h 54 min in all
(Trumpeter-HMT runs, F17).

ECO on the routed block
-----------------------

The ECO reads the routed database, extracts it with OpenRCX and reads the
SPEF back for each corner, so that it times the block as sign-off does
(F4's routed database read -54.6 ps of setup at SS here, against -54.1 ps in
the sign-off command). Repair on these parasitics is effective: on F4's
routed database, sizing 30 cells and swapping pins on 32 took setup from
-54.6 to -1.1 ps in 354 s, where global route's repair had stopped at
-54.9 ps.

Those moves change cells' outlines and pins, so their nets must be routed
again, and that has not worked on this router. On F4 we removed the wires of
the 1,212 nets touched by the setup repair and 479 hold buffers, and ran
incremental global routing and the detailed router over the routed block.
The router did not keep the other nets' wires: its first pass read
1,665,145 markers at 30% of the block and 2,641,450 at 60%, where the
block's own first pass read 7,482 and 14,622, so we stopped it. Routing the
whole block again from its guides would work but doubles the routing time.

The ECO stage therefore swaps cells to their LVT twins only, which share the
outline and pins of the RVT cells, so that no wire changes, and it checks
that every changed cell is its own twin. On F4's routed database it swapped
171 cells in 781 s and took setup from -54.6 to -44.4 ps (TNS from -1,040 to
-444 ps), with both corners loaded. Hold (-26.4 ps at FF on F4, whose route
started before the hold session of global route) is repaired at global route
with its margin and only reported by the ECO. The repair's later phases
sized cells and swapped pins even with the swap sequence given, until each
was skipped by its option.

The swaps are chosen in one session and applied in another. The choosing
session needs incremental global routing, without which the repair stops in
the router's callback, and on writing its database that router dropped the
detailed wires of every net on a swapped cell. Extraction in the same
session also dropped the router's patches. F5's ECO database therefore had
858 nets without wires, which sign-off found as 858 opens in both the
routing and the lvs checks. The second session reads the routed database,
applies the swap list (``build/flow/eco/swaps.txt``), stops if any net with
two or more connections has lost its wire, and times the result on the
extraction of the first. Applied so to F5's route database, the same 295
swaps kept every wire and read -63.3 ps, as the first session did. The
floorplan check on a routed database also fails any such net.

On F7's routed database the ECO chose 151 swaps in 135 s and took setup
from -78.1 to -48.7 ps (TNS from -2,275 to -720 ps); sign-off then read
-47.9 ps on the final database. The gain is large because the routed
block's worst paths still held RVT cells after every earlier repair, which
points at those repairs rather than at the ECO. The ECO also swaps the RVT
driver of each net whose extracted slew misses the limit to its LVT twin. On
F11's route database that took the worst slew from 371.0 to 329.1 ps and
brought two of six pins within the limit (Trumpeter-HMT runs, F11).

What the LVT swaps leave is swapped to SLVT twins, which the cell lists bar
everywhere else. F11's ECO ended at -10.4 ps on one endpoint (lane 1's to
lane 3's queue register, a path of 23 LVT cells with 59 ps of adverse skew)
and with four pins 9 ps over the slew limit behind an LVT buffer. A second
call of the repair with the SLVT cells taken off the dont-use list made one
swap and gained nothing, so the stage swaps the cells of the worst path
itself: the cell with the largest delay on the path first, one at a time,
until every endpoint meets 5 ps, passing over clock nets, barred kinds and
any cell whose output has less than 15 ps of hold slack. Drivers still over
the slew limit after their LVT swap get their SLVT twin. On F11's route
database this took 5 SLVT cells to +5.0 ps and cleared the slew misses, and
the own SLVT check holds the share under 28% (Trumpeter-HMT runs, F12).

A last step swaps LVT cells on a failing hold path to their RVT twins, the
slowest first, where the setup slack at the cell's output is 20 ps or more.
On F12's route database it swapped the scan input buffer of the one path
that missed hold in sign-off (-4.3 ps at FF) and took the flow's reading
from -11.4 to -7.7 ps (Trumpeter-HMT runs, F12). Sign-off's timer read that
path at -0.6 ps with the buffer swapped. When no cell of the path is left to
swap, the capturing scan flop gets its RVT twin, whose hold time at SI is
3.7 ps shorter at FF, provided every pin of the flop keeps 20 ps of setup
slack. With both swaps the path read +3.0 ps in sign-off's timer on F12's
extraction, and the flop's setup slack stayed at 795 ps (Trumpeter-HMT runs,
F12). The step works to 8 ps of hold rather than 0, because the flow's
extraction and sign-off's timer differ by up to 7 ps on these scan input
paths, in both directions: F13's worst read -6.3 ps in the flow and +1.1 ps
in sign-off, and F14's +1.8 ps in the flow and -2.4 ps in sign-off, so at
0 ps F14's step swapped nothing (Trumpeter-HMT runs, F14). An endpoint with
no cell left to swap is passed over and the step goes on to the next. Paths
whose cells are RVT already cannot be slowed further by swaps: the SRAM
input paths that missed at FF in F5 were such paths. An RVT twin also drives
its net more slowly, so the step reads the slew violators before each swap
and undoes a swap that puts a net of the cell newly over the limit. F15's
step had swapped a drain-out register whose output runs to a far scan input
and an output buffer, for 1.8 ps of hold, and its net went 17 ps over the
slew limit in sign-off (Trumpeter-HMT runs, F15).

The cell lists bar scan flops, so the swap loop never offers the launching
register of a path. When the capturing register cannot be swapped, the
launching one gets its RVT twin under the same rule of 20 ps of setup slack
on every pin. F17 missed hold at FF by 0.15 ps in sign-off on a scan path
whose two hold buffers and capturing flop were RVT already, while the
launching flop was LVT with 287 ps of setup slack at its output. With the
launching flops of three paths swapped the path read +7.7 ps in sign-off
(Trumpeter-HMT runs, F17).

The ECO has no step for clock slew. On F17's route most of the worst leaf
gate net's slew was in its routed wire, and SLVT twins of its drivers took
only 3.6 to 4.9 ps off at SS, so the clock tree stage bounds the wire of
every leaf net instead (Trumpeter-HMT runs, F17).

The ECO changes no wire. An upsized driver or an added buffer needs its nets
routed again, and on this router that costs a pass over the whole block: on
F12's route database, with the guides of every other net cleared, the
detailed router spent 29 minutes and 35 GB on its first pass at 6 threads
for two nets and reported 200 markers on wires it had not been given. A
wider twin that draws the same pin shapes in place (INVx2 over INVx1) needs
no new wire, but the one driver left over the slew limit on F12 had a cell
abutting it on the side the wider cell grows to.


When make starts, it computes the SHA-256 of every committed input (RTL,
``design.json``, ``flow/config.mk``, ``flow/*.tcl`` and
``constraints/*.sdc``) and rewrites its stamp under ``build/flow/hash`` only
when the sum differs from the stored one. The set-up depends on the stamps
of its script and the RC table, and synthesis on those of the RTL,
``design.json``, ``flow/config.mk`` and ``constraints/func.sdc``. Each stage
from the floorplan to the final database depends on the stamps of its own
scripts, of ``flow/session.tcl`` and ``constraints/func.sdc``, on the
platform copy and on the previous stage's database. The views depend on
their script and the final GDS. A fresh checkout, a
``touch`` or a branch switch that leaves a file's content as it was
therefore rebuilds nothing, and an edit rebuilds the stage that reads the
file and every stage after it.

The installed kit, ORFS and the tools are not stamped. After a change to any
of them, ``make clean`` and a removal of ``build/platform`` are needed to
rebuild from them.
