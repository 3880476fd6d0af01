=================================
Trumpeter-HMT integration notes
=================================

``hmt`` is one flat ASAP7 block with 20 SRAM macros, placed at the mesh stop
of an eight-tile cluster. It runs on ``clk`` at 900 MHz, with an APB side on
``pclk`` at 100 MHz. Every mesh and drain port has its register at the pin.
The die is 258.12 x 172.80 um, fixed at RTL freeze, with the core inset
1.08 um on every side. Coordinates below are in um from the die's lower-left
corner.

The block is not signed off. The final database of run F17 with the ECO of
commit 0dd9d0e passes every group of the sign-off command but the clock
slew at TT, and the stage margins, the clock insertion and the clock tree
layers miss their targets (Trumpeter-HMT runs, F17). The figures below are
that database's unless they name another run. The flow at this commit
changes the clock tree and global route stages, and its first run, F18,
has no routed database yet, since its route stopped in the fill step
(Trumpeter-HMT runs, F18). Its tree, and with it the insertion, the clock
slew and the port-register skew below, will differ from F17's. What is seen at the pins, cycle by cycle, is given
in the Trumpeter-HMT interface.

Pins
====

The floorplan script places the signal pins by edge and layer. They
alternate between the two layers of their edge in the order given, spread
evenly over their span. The west edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 10 30 8 10 20 22

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span
     - Pitch on one layer
   * - north
     - ``mesh_*`` lane L, inputs and outputs interleaved bit by bit
     - 4 x 203
     - M5, M7
     - x 1.08 + 45 L to 46.08 + 45 L
     - 0.44 um
   * - north
     - ``drain_out_*``
     - 264
     - M5, M7
     - x 183.08 to 257.04
     - 0.56 um
   * - east
     - ``drain_in_*``
     - 264
     - M4, M6
     - y 1.08 to 41.08
     - 0.30 um
   * - south
     - ``scan_in``, ``pclk``, ``preset_n``, APB inputs, ``clk``, ``rst_n``,
       ``scan_en``, APB outputs, ``scan_out``
     - 118
     - M5, M7
     - x 95.96 to 170.54
     - 1.26 um

``clk`` is at x 137.36 on M7, 8 um east of the core's centre, and ``pclk`` at
x 106.38 on M5. A pin is one minimum width across and an odd number of
minimum widths long, because the DRC deck rejects widths that are even
multiples of the minimum (rules M4.W.3 to M6.W.3):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Layer
     - Across (um)
     - Along (um)
   * - M4, M5
     - 0.024
     - 0.168
   * - M6, M7
     - 0.032
     - 0.160

The abstract LEF is written with ``-bloat_occupied_layers``, so every layer
that the block uses is covered by an obstruction over the whole block. The
block uses M1 to M9, so the top cannot route across it.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 24 40

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Assumed at the pin
   * - ``clk``
     - 1.111 ns
     - 10 ns
     - a ``BUFx8`` of the cluster's clock distribution
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - a ``BUFx8``

Both modes carry 30 ps of setup and 8 ps of hold uncertainty and 5% derates
(10% on the SRAMs). Every path between ``clk`` and ``pclk`` is inside the
block and bounded there, so the top has no crossing to time.

Insertion delay
---------------

F17's final database gives these arrivals at SS, read by the own insertion
check on the extracted block (Trumpeter-HMT runs, F17).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Clock
     - Sinks
     - Earliest
     - Mean
     - Latest
   * - ``clk``
     - 14,999
     - 414.8 ps
     - 463.6 ps
     - 516.5 ps
   * - ``pclk``
     - 63
     - 75.4 ps
     - 84.6 ps
     - 87.3 ps

The top must budget 516.5 ps of ``clk`` insertion at SS (F14: 545.0 ps).
The plan's target is about 300 ps and is not met: the root gates beside the
``clk`` pin add a trunk that every ungated branch is padded to match, and
the runs of the tree's balancing each ended between 433 and 475 ps mean.

Port budgets count from the clock arrival at one port register of the block
(the register nearest the mean arrival), which ``hmt_func.sdc`` of the views
names. The neighbours' registers must be clocked at that arrival, or the
difference comes out of the external delay. The sign-off bar holds every port
register of ``clk`` within 55.6 ps of their common mean, and the plan aims
at 30 ps. F17's final database reaches 38.9 ps at SS (an egress port
header register, 362.3 ps against a mean of 401.2 ps), 29.2 ps at TT and
23.7 ps at FF, with no port register outside the bar, so the top must
allow for that spread.

Ports
=====

Budgets and neighbours
----------------------

The external delays are the neighbour's share of each cycle in ``func``. The
drivers and loads are what the constraints assume for the neighbours, and
the top must not drive the inputs more weakly, or load the outputs more
heavily, than this.

.. list-table::
   :header-rows: 1
   :widths: 20 10 20 20 30

   * - Ports
     - Clock
     - External delay, max and min
     - Driver of inputs
     - Load on outputs
   * - ``mesh_*``
     - ``clk``
     - 445 ps, 0
     - ``BUFx4`` (the mesh stop abuts)
     - 3 fF (about 10 um and one register)
   * - ``drain_*``
     - ``clk``
     - 500 ps, 0
     - ``BUFx8`` repeater
     - 10 fF (about 50 um to a repeater). ``drain_out`` needs at least 7
       credits for one flit per cycle, with a neighbour that returns each
       credit two edges after the flit.
   * - ``apb_*``
     - ``pclk``
     - 5 ns, 0
     - ``BUFx2``
     - 5 fF
   * - ``scan_in``, ``scan_out`` 0 to 14
     - ``clk``
     - 555 ps, 0
     - ``BUFx4``
     - 5 fF
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - 555 ps, 0
     - ``BUFx4``
     - 5 fF
   * - ``rst_n``, ``preset_n``
     - own domain
     - 1,000 ps to every endpoint, no hold check
     - ``BUFx4``
     -
   * - ``scan_en``
     -
     - held at 0 in ``func``
     - ``BUFx4``
     -

All drivers and loads are LVT cells of the kit (``_ASAP7_75t_L``). What is
left inside the block for each interface is given in the Trumpeter-HMT
specification and plan, Port budgets. In ``shift`` every pin is driven and
strobed with 2 ns on each side of the 10 ns period.

The reset bound lets an assertion take effect within one core cycle. It
counts no clock latency and has no hold check. The release needs no timing
from the top, since it is synchronized inside the block.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Reset
     - Assertion
     - Release
     - Clears
   * - ``rst_n``
     - synchronized to ``clk``
     - synchronized to ``clk``
     - the whole core, every table by a sweep after release
   * - ``preset_n``
     - synchronized to ``pclk``
     - synchronized to ``pclk``
     - the APB bridge and both halves of its handshake

Either reset must be held low for at least 40 ns, alone or with the other.
Both clocks must run while either reset is low. Only the outputs are held at 0
from the first edge after a reset falls, by the pin. While a reset is low, and
during the sweep after ``rst_n``, no port takes a transfer. The first credits
come 257 to 262 ``clk`` edges after ``rst_n`` rises, and the bridge ignores
``apb_psel`` at the first three ``pclk`` edges after ``preset_n`` rises. The
full rules are in the Trumpeter-HMT interface, Resets.

The neighbours must keep the system rules of the Trumpeter-HMT interface
(System rules):

- ``rst_n`` is the cluster's core reset. The top must assert it together
  with the reset of the mesh stop's tracker side, of the drain network and of
  every home slice of the cluster.
- After ``rst_n`` ends, no neighbour sends anything, credits included,
  before it has received credits from the tracker.
- A new home keeps a redirected request for a line whose data has not
  arrived until that data arrives, and does not stop its class-2 input
  meanwhile. This rule rests on reasoning, since the protocol model has one
  page.

Supplies and IR drop
====================

The block's supply pins are its M9 straps, running north to south over the
full core height. Every 10.8 um across the die holds one ``VDD`` and one
``VSS`` strap, each 1.6 um wide with 1.6 um between them, which gives 24 of
each. The chip's grid meets the block on these straps. M8 straps run under
them, and the block's own grid goes down through M7, M6 and M5 to the M1
and M2 rails and to the macros' M4 supply pins.

The specification's static IR limit is 2% per rail, 14 mV at 0.7 V, for the
drop from the chip's supply to the cells. In a hierarchy the drops of the
levels add, so the chip's grid above the M9 pins gets what the block leaves.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Share of the 2% limit
     - ``VDD``
     - ``VSS``
     - Source
   * - block, M9 pins to cells
     - 1.16% (8.1 mV)
     - 1.00% (7.0 mV)
     - sign-off IR check, F17
   * - chip grid above the M9 pins
     - 0.84% (5.9 mV)
     - 1.00% (7.0 mV)
     - what F17 leaves

The block's figures treat every M9 pin shape as an ideal source, at the power
of the workload, with 1.5 mW for each ``fakeram7_128x64`` and 3 mW for each
larger macro. A chip grid that feeds fewer straps raises the block's own
drop, which is not measured yet. The sign-off command holds the block alone
to the whole 2%, so the chip's share above is set here and not by that
check, and it moves with the block's next measured drop.

Power
=====

Full load is the workload run of the testbench, which reaches 4,000 lookups
per 1,000 cycles (run B4). Idle is the same run's stretch with no traffic
and no moves, after reset and the sweep.

.. list-table::
   :header-rows: 1
   :widths: 32 16 52

   * - Figure
     - Value
     - Source and conditions
   * - block at full load
     - 110.9 mW
     - sign-off power check, F17, final netlist with its parasitics at TT,
       84.2 mW of it in the SRAMs. An estimate, since the SRAMs have
       typical-only models.
   * - supply current at full load
     - 158 mA
     - 110.9 mW at 0.7 V, an estimate as above
   * - standard cells at full load
     - 33.87 mW
     - own idle-power check, F17, TT, 0.7 V, 25 C, macros and pads left out
   * - standard cells at idle
     - 3.13 mW, 9.23% of full load
     - the same check, against the specification's 15%
   * - macros at idle
     - not measured yet
     -
   * - flops behind a clock gate
     - 97.59%
     - own gating check, F17, against the specification's 90%

The two full-load figures come from different checks with different scopes.
The block's power density at 110.9 mW is about 2.5 W/mm2 over the die.

Scan and test mode
==================

The block has full scan in sixteen chains, ``scan_in[i]`` to
``scan_out[i]``:

- Chains 0 to 14 hold the flops of ``clk``, each chain a vertical band of
  equal count, ordered up and down in y.
- Chain 15 holds the 63 flops of ``pclk``, and its scan pins count on
  ``pclk``.
- In T1 the chains on ``clk`` held 977 flops each (980 on chain 8). F1's
  chain lengths were not recorded. The scan shift simulation passed on all
  16 chains of F1's final netlist.

In the ``shift`` mode ``scan_en`` is 1 and both clocks run at 10 ns
(100 MHz) from their pins. The clock gates are open through their test
input, and the SRAM wrappers hold their enables low, so shifting never
writes a macro. ``scan_en`` must be held at 0 in functional operation.

Every scan flop is an ``SDFH``, which has only a QN output, so a chain
inverts its data at each flop. The tester's patterns must count the
inversions along each chain. No scan description file is written, and the
chain order and inversions are read from the netlist, as the scan shift
simulation does. Only ``func`` and ``shift`` are constrained, so capture
and at-speed test have no constraints of their own.

Hand-off views
==============

``make views`` writes a Liberty model at the slow and the fast corner, the
abstract LEF, the SDC of each mode, the netlist, the SPEF and the GDS. The
Liberty models are timed without the assumed drivers, so that the top's own
drivers are counted once. The SRAMs have no layout in the kit, so the GDS
holds them as empty cells and the top must supply their layout.

The model gives each output pin the capacitance of its wire inside the
block, and the top's timer adds it to the load of the net outside, as
OpenSTA does. The largest is 29.3 fF at SS (``mesh_out2_hdr[95]``), and
28 header pins of output port 2 have more than 10 fF, since their registers
sit away from their pins in F5. Each output's tables must
therefore be read with that pin capacitance counted, never with the outside
load alone.

The latest views were written by ``make signoff`` from F17's final
database with the ECO of 0dd9d0e, one corner a session (365 s for both at 3
threads). On them the view check passes at SS and FF: every signal pin of
the LEF on its edge and layer, the supply shapes on M9, and one input and
one output arc of each interface within 1.52 ps of the block's own timing at
that corner. The timing of paths
that start or end at an SRAM macro, in the views as in the block, rests on
the SRAMs' typical-only view and is an estimate.

Open items
==========

The open rows of the block's pending list, with F17's figures. The sign-off
command on F17's final database with the ECO of 0dd9d0e passes every group
but the clock slew: setup +6.0 ps at SS, hold +23.0, +14.8 and +7.7 ps at
SS, TT and FF, both estimates on paths that start or end at an SRAM macro,
no pin over the slew limit, port-register skew 38.9 ps at SS, DRC on the
deck's 94 windows, LVS and routing. That layout comes from ``make signoff``
at 8fd4a07 with the ECO and the final database rebuilt at 0dd9d0e. Runs F15
and F16, of the RTL before 8fd4a07, passed the sign-off command
(Trumpeter-HMT runs, F16). The sign-off figures of the earlier runs are in
their records.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Row
     - F17
   * - hmt:clocks:slew/*
     - 65.2 ps at TT on 7 of 15,042 register clock pins against 60 ps, on
       hold buffer entry 6's leaf gate net and a long-wire buffer's net
       (F16: 54.8 ps)
   * - insertion_clk
     - 516.5 ps at the latest ``clk`` sink, 463.6 ps mean at SS, against
       the plan's 300 ps (F1: 539.1 ps)
   * - clock_layers_routed
     - clock tree nets on M2 (132.1 um) and M3 (277.9 um), against the
       plan's M4 to M7 (F1: 857 um in all)
   * - stage_margins
     - placement -12.6 ps, clock tree -59.6 ps, global route -77.0 ps
       against 0, +40 and 0 ps

Other weaknesses known from the scripts and runs:

- Lane 3's last pins and the first ``drain_out`` pins shared 6.5 um of the
  north edge in F1 and F2. The floorplan has started ``drain_out`` at
  x 183.08 since F4, and no routed run since has had an open or a spacing
  marker at those pins.
- Every SRAM figure, in timing and in power, rests on typical-only models,
  so setup and hold on paths that start or end at an SRAM macro, and the
  SRAM power, are estimates.
- The ECO stage can only swap cells to their LVT twins, because a detailed
  route over the routed block routed every net again (run F5), so hold and
  slew must be met before detailed routing. The swaps are applied to the
  routed database in a session without the global router, which otherwise
  drops the wires of their nets.
- The two-tracker deadlock case and the home-slice rule rest on reasoning
  and the testbench, since the protocol models hold one tracker and one
  page.
