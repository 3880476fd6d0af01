====================================
Trumpeter-HMT specification and plan
====================================

Trumpeter-HMT is the home-slice migration tracker of one eight-tile cluster
of the 64-tile server processor. It sits at the cluster's mesh stop and looks
up every inbound request in a forwarding table of 1,024 pages. A request
passes to the page's home, is redirected to the page's current home, or is
held while that page's home is moving. A profiler samples one request in four
and asks the sequencer to move a page's home toward the tile that uses it
most. The sequencer runs up to ``MOVES`` moves at once with the old and new
homes, and the transfer path carries each page's directory and data between
them. The chip has eight trackers, one per cluster.

The block is one flat level, ``hmt``, in ASAP7 at 900 MHz, with about 50,000
instances and 20 SRAM macros. What is seen at the pins, with every rule that
verification needs, is in the Trumpeter-HMT interface. This document gives
the design behind it, its sizes and how it is built and checked. The move
protocol has been checked in two protocol models. The RTL has had a first
synthesis and a first floorplan, and each figure below that comes from
them names its run, as does every testbench figure. Other figures are first
estimates from this plan.

Data flow
=========

- Four mesh lanes enter on the north edge. Each lane splits its messages by
  class: requests (class 0) go to the lane queue and the lookup pipeline,
  answers to the sequencer go straight to it, and other responses (class 1)
  and home-bound messages (class 2) go to small pass buffers.
- The lookup pipeline crosses a 4 x 4 crossbar to the four forwarding table
  banks, each of two ways, and compares the page with the move table. Its
  decision goes to the lane's output queue (pass, redirect) or to the hold
  buffer (hold).
- The egress arbiters fill the four ``mesh_out`` registers from the output
  queues, the pass buffers, the hold buffer's releases and the sequencer's
  commands.
- One lookup in four feeds the profiler, whose move requests start the
  sequencer's slots.
- The transfer path takes directory and data flits on ``drain_in`` (east
  edge), keeps them in the directory and drain buffers, and sends them on
  ``drain_out`` (north edge).
- The APB bridge is the only logic on ``pclk``. Configuration and status live
  in the core.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Contents
   * - ``hmt``
     - ports, reset synchronizers, root clock gates, wiring
   * - ``hmt_ingress``
     - four lanes: port registers, class split, lane queues, pass buffers,
       credits, L1 decode, move table compare, L4 decision register
   * - ``hmt_xbar``
     - round robin per bank, bank request registers, return of read data
   * - ``hmt_ftable``
     - four banks of two ``hmt_sram_128x64``, tag compare, sweep
   * - ``hmt_profiler``
     - sampler, four ``hmt_sram_256x64``, P0 to P3, write-back queues, move
       request
   * - ``hmt_sequencer``
     - slots, move table, table writes, answers, command queue
   * - ``hmt_holdbuf``
     - hold buffer and its lists
   * - ``hmt_xfer``
     - ``drain_in`` and ``drain_out`` registers and credits, directory buffer
       (four ``hmt_sram_128x64``), drain buffer (four ``hmt_sram_64x256``),
       page reservation
   * - ``hmt_egress``
     - lane output queues, port arbiters, ``mesh_out`` registers and credit
       counters
   * - ``hmt_regs``
     - core registers and counters, core half of the APB handshake
   * - ``hmt_apb``
     - APB bridge, ``pclk`` half of the handshake

SRAMs, clock gates and synchronizers are reached only through their wrappers
(``hmt_sram_*``, ``hmt_clock_gate``, ``hmt_sync``, ``hmt_reset_sync``).

Pipelines
=========

Lookup
------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work in the cycle, registered at its end
   * - L0
     - port register, class split
   * - L1
     - lane queue head: page decode, default home (six-way XOR of 6-bit
       groups), ownership, bank select, arbitration, issue rules, bank
       request register
   * - L2
     - SRAM address to both ways, move table compare against every slot
   * - L3
     - SRAM data, tag compare, hit way, move table result (slot, phase,
       homes)
   * - L4
     - decision register (pass, redirect, hold) with the rewritten header
   * - L5
     - output queue, port arbitration, ``mesh_out`` register

The decision reaches ``mesh_out`` 5 cycles after the port register, against
the specification's limit of 6. The spare cycle is the reserve for a wire
stage across the floorplan. It is spent only if placed timing asks for it, and
spending it changes the latency given in the Trumpeter-HMT interface.

Four lookups per cycle follow from four lanes and four banks, each bank
taking one read per cycle. Lanes that ask for the same set in one cycle share
the read, so a hot page costs no extra bank cycles. The class-0 credit loop is four
cycles (credit two cycles after the header, and one cycle at the neighbour
each way), so four lane queue entries carry one request per cycle. The output
queue must have room for the lane's four lookups in flight and the one that
issues, and one more for an entry waiting for its port, so it has
4 + 1 + 1 = 6 entries.

Four lookups per cycle also need the lanes to stay in step. A neighbour can
make the requests of one cycle conflict-free, but once a lane falls a cycle
behind (a sequencer table access on its bank, an issue rule, a held request
or a command taking its port), its requests meet those of the other lanes at
the banks and at the ports. Four first-in, first-out queues whose heads
contend in this way settle near 70% of full rate, and the neighbour keeps
every lane queue topped up, so they never fall back into step by themselves
(run B1, 2,803 lookups per 1,000 cycles). Two rules bring the
lanes back into step:

- Class-0 credits return in the same cycle in every lane. While one lane
  has a queued request, owes no credit and passes the issue rules, no lane
  returns one, so the lanes that are ahead drain and the next requests of
  the neighbour arrive together. A lane that the issue rules refuse does not
  hold the others back, because it waits then for its own output port or
  for the hold buffer, and holding the others would spread one slow port to
  every lane.
- At each output port, a lane head waits while a lane with a longer output
  queue is ready for the same port. The queues even out, and the heads of
  equal queues were decided in the same cycle. A head that has been passed
  over in three cycles is exempt until it leaves, so a short queue behind a
  busy port is never starved and the round robin bounds every wait.

Each port's round robin keeps one pointer for each credit group, the four
class-1 buffers and the ten sources that take a class-2 credit, and the
groups take turns when both ask. A source asks only while its class has a
credit, so one pointer over all sources would move past every source of the
other group at each grant, and when the two classes' credits come back in
different cycles the lowest source of each group would take all its group's
turns. With a pointer per group the bounds of the Trumpeter-HMT interface
(Order) hold whatever the order of returned credits, for one flop per port
that keeps the class of the last message.

The order of each pair of queue lengths is registered. It is computed from
the counts before the cycle's grants, which only select among four
precomputed outcomes, so the path from the requests to the ``mesh_out``
header registers gains no comparator. The cost is 20 flops (a 2-bit count
per lane of the cycles its head has been passed over, and the 12 pair
orders). The coupling means that a lane waiting at L1 for a bank also
delays the class-0 credits of the other lanes.

Profiler
--------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - P0
     - sample register
   * - P1
     - read the bank, unless the row is in P2 or in the write-back queue,
       whose value is then captured at the end of P1
   * - P2
     - read data or captured value, increment or replace, halve at 255,
       compare with the threshold, select the leading candidate, move
       request register
   * - P3
     - write-back queue of two entries per bank, written in cycles in which
       the bank is not read

Samples of one row in consecutive cycles merge in the bypass and the queue,
so the profiler never stalls. The increment, compare and select of P2 sit in
one cycle beside the macro pins, after the SRAM read, with about 670 ps. A
sample is dropped in P2 when both entries of its bank's write-back queue hold
other rows and the bank is read in that cycle, so that neither entry can be
written back. It writes nothing and requests no move. We give no expected
drop rate at full load, and the workload run reports the measured one.

Moves
=====

Slot phases
-----------

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Phase
     - Work
     - Leaves when
   * - ALLOC
     - read the set, reserve a way, or end early or refuse
     - every lookup that compared before ALLOC has left its output queue
       (3 cycles, then a snapshot of the output queues' write counts)
   * - FREEZE
     - write MOVING and the next epoch, send FREEZE, collect the directory
     - FREEZE_ACK and 16 directory flits are in
   * - DIR
     - send the descriptor and directory on ``drain_out``
     - DIR_ACK
   * - DRAIN
     - redirect to the new home, send the data when the page is complete
     - the last data flit has left
   * - COMMIT
     - write STABLE, or invalidate for a move to the default home
     - DATA_ACK, empty hold list, no hold decision in L4
   * - RETIRE
     - redirect to the new home
     - 3 cycles, empty hold list, no hold decision in L4

The FREEZE wait has no margin. A lookup whose move table compare is
registered at the edge at which the slot loads writes its output queue three
edges later, so three cycles and then the snapshot are exactly enough. With
one cycle less the pipeline model sends a request to the old home after its
FREEZE (Trumpeter-HMT protocol models, Findings).

When the ALLOC read gives an old home equal to the requested new home, the
move ends early. It ends like a refusal but is not counted in
MOVES_REFUSED. A refused or early-ended slot keeps the page in the move table
and holds new requests for it. Held requests are released to the page's
current home, redirected when that is not the default home, once the lookups
that compared the move table before the slot entered it have left the output
queues, as for the FREEZE write, since they may be older requests for the
same page. When its list is
empty and no hold decision for it is in an L4 register, the slot leaves
through three cycles of RETIRE before FREE, because lanes read the phase at
L3, and a hold decision from a lookup that read ALLOC could otherwise be
stranded in the list of a free slot. A refused slot may then start an
eviction move of a STABLE page of the same set. GRANT is sent once a slot has
its FREEZE_ACK and a drain page. The full rules are in the Trumpeter-HMT
interface (Moves).

Hold buffer
-----------

Once issued, a lookup cannot stall or replay, and four lanes with four
registers each (L1 to L4) can carry 16 class-0 lookups that may all be held.
L1 issues only while the free entries cover every lookup in flight and those
issuing, so 16 entries are the least that never loses a request. On top of that, each slot can keep
four held requests, one burst from every lane, before class 0 stops at the
ports. That gives 4 x ``MOVES`` + 16 entries, 32 at ``MOVES`` = 4. An entry
holds the header without its 36-bit page number, which its slot already
keeps, and a 5-bit next pointer: 65 bits, 2,080 flops in all. Each slot
has its own first-in, first-out list, and the buffer has four write ports and
one release per cycle. A released request is read out into one of two
output places ahead of egress. A place is written only while it is empty at
the start of the cycle, so neither the read nor its 100-bit load (at ``MOVES`` = 4) waits for
the egress grant, which follows the output queues' credits late in the
cycle (F6 placed this path worst, at -31.2 ps after placement and -172.6 ps
after the clock tree's repair).

Because COMMIT waits for an empty list, a steady stream of requests for the
moving page at the release rate or above would keep the move from finishing.
While a slot waits for nothing but its list, L1 therefore stops issuing
class 0 in every lane until the list has drained. This prevents the livelock
under sustained traffic to a moving page, at the cost of a pause of class 0
for other pages. The rule is given in the Trumpeter-HMT interface (Hold lists
under sustained traffic), and the workload run records the time that moves
spend in COMMIT.

Transfer buffers
----------------

- A page of 4 KiB is 64 lines. Its directory is 64 entries of 64 bits, that
  is 16 rows of 256 bits, so four ``fakeram7_128x64`` side by side (256 bits,
  128 rows) have room for a directory for each of up to eight slots (row =
  slot x 16 + index). At ``MOVES`` = 4 only rows 0 to 63 are used.
- Its data is 4,096 B / 32 B = 128 flits, and at one flit per cycle it leaves
  in 128 cycles (142 ns). Four ``fakeram7_64x256`` hold 256 flits, two pages,
  each page in two macros. One page can fill from ``drain_in`` while the
  other drains, and a write and a read never meet in one macro.
- A page leaves only when it is complete, so it can leave without gaps. The
  old home sends data only after GRANT, which follows the reservation of a
  page, so interleaved moves can never fill the buffer with partial pages.
- The directory buffer is one single-port array. A ``drain_in`` directory
  write always takes its cycle, so a directory burst on ``drain_out`` can
  have idle cycles. Only data bursts are promised without gaps.
- ``drain_in`` has four credits. Its loop is four cycles, so it takes one
  flit per cycle.

MOVES
-----

``MOVES`` drives the area more than anything else, through the slots, their
move table compares in four lanes and four hold entries each. The RTL accepts
4 to 8. The first synthesis (``make synth``, ORFS synthesis at the slow
corner) was run at both ends of the range:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``MOVES``
     - Cells
     - Area, macros included (um2)
   * - 8
     - 63,638
     - 22,161
   * - 4
     - 54,805
     - 20,892

A quarter of the difference, about 2,200 cells, is the cost of one slot.
Even at 4 the block is above the planned 50,000 instances, and 4 is the value
nearest to it, so ``MOVES`` is set to 4. The tracker therefore has four slots
and a hold buffer of 4 x 4 + 16 = 32 entries, and the testbench runs at this
value.

Protocol models
===============

The move protocol is checked in two Murphi models, which ``make model`` runs
outside CI with rumur. Their contents, checks, mutants and findings are in
the Trumpeter-HMT protocol models.

- The message model has one tracker, one page with two lines, two homes, two
  requesters and two move slots. It follows every message of a move, the
  epochs and the held requests, and checks one home for the page, current
  data for every line, the order of held requests and that every move ends.
  It leaves out a second tracker (second review case 1), a second page (way
  reservation between pages, eviction of another page, contention for the
  drain pages), credits, the lane output queues, egress, resets and the
  profiler.
- The pipeline model has two lanes on one bank with one move slot, cycle by
  cycle, with the lookup registers, the output queues, the hold buffer and a
  profiler bank. It checks the FREEZE order, the hold reserve, the order of
  held requests and every profiler count. It leaves out the other lanes and
  banks, several slots and slot reuse, ALLOC refusal and eviction, GRANT and
  the drain path, epochs, credits, the sampler and the sweep.

Results of ``make model`` (rumur 2025.02.02, gcc 12.4, two threads):

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Model
     - States
     - Rules fired
     - Run time
   * - message model
     - 1,666,233
     - 7,391,871
     - 22.4 s
   * - pipeline model
     - 589,780
     - 2,238,232
     - 30.6 s

Both models pass, and all 18 mutants are rejected. The message model found
two faults in the early end of an ALLOC, and the rule given under Slot phases
replaces the old one. Second review case 1 and the home slice rule of the Trumpeter-HMT
interface (System rules) need a second tracker or a second page and are not
checked by either model.

Clocks and resets
=================

``clk`` (900 MHz) drives everything except the APB bridge, which runs on
``pclk`` (100 MHz, asynchronous). These are the crossings:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Signal
     - Direction
     - Circuit
   * - ``rst_n``
     - pin to ``clk``, pin to ``pclk``
     - ``hmt_reset_sync``, two flops for assertion and release
   * - ``preset_n``
     - pin to ``pclk``, pin to ``clk``
     - ``hmt_reset_sync``
   * - APB request level
     - ``pclk`` to ``clk``
     - ``hmt_sync`` (two flops)
   * - APB acknowledge level
     - ``clk`` to ``pclk``
     - ``hmt_sync``
   * - address, write data, write flag, read data, error
     - both ways
     - held data, stable while the levels differ

ASAP7 has no scan flop with an asynchronous reset, so every flop takes a
synchronous reset from its domain's synchronizer, two plain flops of its own
clock for assertion as well as release. Only the outputs are held at 0 from
the first edge, by the pin, and both clocks must run while either reset is
low. The bridge's request level and the core's acknowledge level are both
cleared in reset, and since each reset is also synchronized into the other
domain, either reset clears both halves. This is safe at the 40 ns minimum
because a cleared level crosses the other half's synchronizer before that
half is released (see below), so the half released first finds the other
idle, and a level that drops in reset is never taken for a new request or
answer.

The minimum length of either reset is 40 ns:

- In the ``pclk`` domain a reset needs two edges to pass a synchronizer and
  two clocked edges for every gated register, whose enable is forced on in
  reset. That is four periods, 40 ns.
- The core needs four edges for the same work, and 40 ns is 36 ``clk``
  cycles.
- A handshake level dropped by a reset crosses the other half's synchronizer
  in at most three ``pclk`` edges (30 ns), while that half is still in
  reset.

After ``rst_n`` the core sweeps the forwarding table (128 rows, all eight
macros at once) and the profiler (256 rows, four macros at once) to invalid,
256 cycles in all. The reset and sweep rules seen at the pins are in the
Trumpeter-HMT interface (Resets), and the system reset rule is in the same
document (System rules).

Clock gating
============

The idle target is at most 15% of full-load cell power with at least 90% of
flops behind a clock gate. Every gate is a ``hmt_clock_gate``, an LVT
integrated clock gate with ``scan_en`` on its test input. The RTL names
``ICGx2_ASAP7_75t_L``, and the flow sizes each gate by its load (see Clock
tree). ``ICGx1`` and the RVT and SLVT gates are on the dont-use list, since
clock nets keep off the weakest drives and the gates must stay LVT.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Root gate
     - Enable, computed a cycle ahead
   * - lane L (four)
     - ``mesh_inL_valid`` at the pin, a non-empty lane queue, or a valid
       lookup in L1 to L3 of the lane
   * - profiler
     - an owned lookup in L3, a busy P stage or write-back queue, or the
       sweep
   * - slot s (``MOVES``)
     - slot not FREE, or a move request about to be accepted into it
   * - transfer path and hold buffer
     - any slot not FREE, or a move request about to be accepted. Flits
       and hold decisions come only for a busy slot, and a slot with held
       requests stays busy, so the two gates share one enable register.
   * - output queues
     - a valid lookup in L3 or L4, or a non-empty queue or pass buffer

- Root gates are placed near the clock source, so their clock is early and a
  late enable would not meet the gate's setup. Each enable is therefore
  computed one cycle ahead, from the stage before the unit needs its clock,
  and registered beside its gate.
- The lanes' root enable comes from the valid pins, so its register is a port
  register and is balanced with them.
- Port registers are never behind a root gate. Header and data port registers
  have leaf gates enabled by the pin's valid.
- Wide registers below the root gates (stage headers, queue and hold entries,
  32-bit counters, configuration) have leaf gates enabled by valid, write or
  increment.
- Every enable is forced on while its domain is in reset.
- Registers whose load follows the egress arbiter late in the cycle, and
  which load in most busy cycles anyway, take a register enable instead of a
  gate: the output-queue head registers and the sequencer's command register
  (about 460 flops). In the first full run
  (F1) their gate enables were the worst setup endpoints, up to -353 ps at
  global route, because an enable computed from the arbiter's grant cannot
  reach a gate whose clock arrives ahead of the registers that compute it.
- Always clocked: port valid and credit registers, credit counters, reset
  synchronizers, handshake levels and root enable registers, about 100 flops.

A first count from the buffer sizes at ``MOVES`` = 8 gave about 16,000
flops, and ``MOVES`` = 4 has fewer. The always-clocked flops are then still
about 1% or less, and the 90% target has a wide margin. The
idle figure is taken from the idle stretch of the workload run.

Scan
====

- Full scan with sixteen chains: fifteen on ``clk`` (about 1,070 flops each
  on the first count at ``MOVES`` = 8, fewer at 4) and one on ``pclk``,
  stitched in placement order.
- In shift mode both clocks run at 10 ns with ``scan_en`` = 1. The clock gates
  are open through their test input, and the SRAM wrappers hold ``ce_in`` low,
  so shifting never writes a macro.
- ``scan_replace`` fails on ASAP7, so an odb script swaps the flops to
  ``SDFHx*``. ``SDFH`` has only QN, so a chain inverts at each flop. The scan
  shift simulation predicts each chain's output from its inversion count.

Macros
======

.. list-table::
   :header-rows: 1
   :widths: 22 20 8 20 30

   * - Use
     - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - forwarding table
     - ``fakeram7_128x64``
     - 8
     - 16.72 x 21.6
     - 8 x 361.15 = 2,889.2
   * - directory buffer
     - ``fakeram7_128x64``
     - 4
     - 16.72 x 21.6
     - 4 x 361.15 = 1,444.6
   * - profiler
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - 4 x 702.24 = 2,809.0
   * - drain buffer
     - ``fakeram7_64x256``
     - 4
     - 33.25 x 46.8
     - 4 x 1,556.1 = 6,224.4
   * - total
     -
     - 20
     -
     - 13,367

Every macro has its pins on its west edge on M4 and its supply pins on M4.
The project writes its own macro models, because two of the kit's macros ship
only a stub and the kit's model of ``fakeram_256x64`` ORs the write data into
the old word.

Floorplan
=========

Die
---

The core is 3:2 and starts near 53% utilization, rounded up to whole pairs
of rows. The first floorplan (``make floorplan``) at ``MOVES`` = 4 took
8,249 um2 of cells and 13,367 um2 of macros and gave a core of 247.86 x
165.24 um (40,957 um2) at 52.8% starting utilization. The macros cover 32.6%
of it.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 38 14 36

   * - Edge
     - Ports
     - Pins
     - Layers and spacing
   * - north
     - ``mesh_*`` (203 per lane, each lane in its own 45 um segment above its
       port registers, x 0 to 180), ``drain_out_*`` (x 185 to 248)
     - 812 + 264
     - M5 and M7. A lane puts about 102 pins on each layer, one every
       0.44 um (nine M5 tracks). ``drain_out`` has one every 0.48 um.
   * - east
     - ``drain_in_*`` (y 0 to 40)
     - 264
     - M4 and M6, one every 0.30 um on each (six M4 tracks)
   * - south
     - clocks, resets, ``apb_*``, ``scan_*``
     - 118
     - M5 and M7, clocks near the centre

M5 and M7 run vertically in ASAP7, so east pins use M4 and M6.

Placement
---------

::

   north: mesh pins, lanes 0 to 3 (x 0 to 180)                   drain_out pins
   +-------------------------------------------------------------+-----------------+
   | port registers, lane queues, output queues (y 135 to 165)   | drain out regs  |
   |     +-------------------------------+                       +-----------------+
   |     | [FT0a|FT0b]     [FT1a|FT1b]   |   [DIR0|DIR1]         | [DRN0] : [DRN1] |
   |     |   crossbar and bank compare   |                       |        :        |
   |     | [FT2a|FT2b]     [FT3a|FT3b]   |   [DIR2|DIR3]         | [DRN2] : [DRN3] |
   |     +-------------------------------+                       |        :        |
   |   profiler logic          sequencer, move table, hold buffer+-----------------+
   | [PRF0|PRF1] [PRF2|PRF3]   APB bridge, handshakes            | drain in regs   |
   +-------------------------------------------------------------+-----------------+
   south: clk, rst_n, pclk, preset_n, apb_*, scan_*         east: drain_in pins

- Macros are placed R0 or MY only. A pair ``[A|B]`` faces across a channel of
  at least 10 um, A in MY and B in R0, so both pin edges face the channel.
  Channel mouths carry soft placement blockages.
- Forwarding table: four facing pairs in a 2 x 2 block of about 90 x 55 um
  (two pairs of 2 x 16.72 + 10 um side by side, two rows of 21.6 um with a
  12 um channel), centred under the lanes. The crossbar sits in the cross
  between the pairs and each pair's channel holds its bank's tag compare. The
  farthest lane register is about 180 um of wire from a bank.
- Drain buffer: a 2 x 2 block on the east edge, 76.5 x 93.6 um (y 40 to 134),
  pins facing the central channel, which opens south to the ``drain_in``
  registers (y 0 to 40) and north to the ``drain_out`` registers (y 134 to
  165).
- The east column is the 40 um ``drain_in`` band and the 93.6 um drain
  block, and the ``drain_out`` registers take the remaining 31.6 um of the
  165.24 um core height. Its bands and halos are set by script and checked
  at the first floorplan.
- Directory buffer: two facing pairs west of the drain block, between it and
  the sequencer.
- Profiler: two facing pairs along the south-west edge.

Power grid
==========

- M1 and M2 rails follow the cell rows. M5 straps run over cells and macros
  and reach the macros' M4 supply pins. M6 to M9 carry straps, and the
  block's supply pins are on M9. Signals stay on M1 to M7.
- For IR analysis each ``fakeram7_128x64`` draws 1.5 mW and each larger macro
  3 mW, 42 mW in all. With a first estimate of 30 mW of cells the block draws
  about 72 mW, 103 mA at 0.7 V and 1.75 W/mm2.
- The specification's static IR limit is 2% per rail, 14 mV at 0.7 V. The
  block is flat, so the limit applies from its M9 supply pins down. The
  chip's grid above those pins has its own share.
- Strap pitch and width are set from the first IR analysis.

Flow
====

ORFS synthesizes the RTL with the slow corner's Liberty. The project's own
Tcl stages then run in OpenROAD, each from the last one's database, and
``make`` reruns a stage only when the content of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Stage
     - What it does
   * - floorplan
     - the 3:2 outline of RTL freeze (258.12 x 172.80 um), macros placed by query,
       pins by side and layer, taps, soft blockages at channel mouths
   * - pdn
     - rails, M5 to M9 straps, M9 supply pins, macro grids
   * - place
     - tie cells, scan flop swap, port buffers, timing-driven global
       placement, chain stitching, electrical and setup repair, detailed
       placement
   * - cts
     - leaf gates split by placement cluster, root gates beside the clock
       pin, clock tree, SRAM clock pins on the register tree, constraints
       read again with the tree built, setup repair at SS and hold repair at
       SS and FF
   * - grt
     - global route on M2 to M7 (clock tree nets M4 to M7), slew,
       capacitance, setup and hold repair on global-route parasitics with
       incremental routing
   * - route
     - detailed route, antenna check, fill
   * - final
     - database, DEF, netlist, OpenRCX extraction and SPEF, GDS
   * - views
     - abstract LEF, a Liberty timing model for each corner (one corner a
       session), netlist, SPEF, SDC and GDS for integration

Scan stitching
--------------

- Every ``DFFHQN`` is replaced by the ``SDFH`` of the same drive under the
  same name, with SE on ``scan_en``, before global placement.
- After global placement the flops of ``clk`` are cut into fifteen vertical
  bands of equal count by x, and each band is ordered up and down in y. The
  63 flops of ``pclk`` form chain 15.
- Each synchronizer's first stage is put just ahead of its own second stage,
  so that it drives nothing but that stage, in the chain as in the design,
  and no chain ends on one.
- Each scan pin gets a port buffer. Chain 15's pins count on ``pclk`` in the
  constraints.

Clock tree
----------

The tree is built in five steps, each a script that finds its objects by
query. Its targets are a clock slew of at most 60 ps at TT at every register
clock pin (the specification's limit for ASAP7), port registers within
55.6 ps (5% of the period) of their interface's mean arrival at every
corner, and an insertion delay of about 300 ps at SS.

- Leaf gates. A gate that drives only registers is a leaf gate. It drives its
  registers directly, with no tree below it, so that its clock arrives one
  gate delay before theirs. The synthesized gate of a wide register drives
  registers that the placer spread over up to 150 x 70 um, so each leaf gate
  is split by placement cluster: its registers are cut in two at the median
  of the longer side until each part has at most 16 registers within a
  25 um box, and every part gets its own copy of the gate on the same clock,
  enable and test input, placed at the part's centre. ``ICGx8DC`` drives
  40 fF with 46 ps of output slew at TT, but the routed wire of a gate's net
  adds to that at its far registers: with up to 24 registers a part, F11's
  worst gate net read 68.1 ps at TT against the 60 ps bar, while none of
  its 85 gate nets of 13 to 16 registers passed 45 ps. A leaf net routes
  as a signal, mostly on M2 and M3, and the router may chain its
  registers, so a part is also cut while a bound of its wire is over
  20 ps. The bound takes the wire as one chain along the minimum spanning
  tree of the part's registers: the whole tree's resistance at 30 ohm/um
  times half its capacitance at 0.17 fF/um and all its clock pins at
  0.46 fF each. On the routed leaf nets of F17 the wire added at most
  twice this bound to the gate's own slew, and hold buffer entry 6's gate,
  15 registers over 18 x 23 um within the count and the box, read 65.2 ps
  at TT with 2.1 kohm of wire to its farthest register. Parts of eight
  registers or fewer take ``ICGx5`` at half the area. The enable nets, which now reach
  every copy, are buffered again before the tree. The scan enable's nets
  are split by location into groups of at most 24 loads within 30 um, each
  behind a buffer, because global-route estimates read their slew at about
  half the extracted figure.
- Root gates drive the leaf gates of a unit and its other registers. They
  take ``ICGx8DC`` and sit in a row just inside the south edge beside the
  ``clk`` pin, so that their trees start where the ungated tree starts.
- The tree. The tree builder builds a tree below the clock port and below
  each root gate, and none below a leaf gate. Sinks are clustered 20 to a
  buffer within 40 um, and the builder pads the shorter branches with delay
  buffers so that the branches of the root gates and the ungated registers
  reach their registers together. Clock wires are estimated with the clock
  figures of the RC table (23.7 ohm/um and 0.187 fF/um, fitted to F1's
  clock nets), which replace the M5 figures that the technology set-up
  writes first.
- Leaf nets of the tree. A tree buffer's net that drives registers routes
  as a signal too. Where its wire bound, counted from the driver, is over
  20 ps or a load lies more than 40 um from the driver, its loads are split
  by the same rule into parts of at most 20 loads within 40 um. Each part
  but the first gets a copy of the driver on the driver's input net, placed
  at the part's centre, and the driver moves to the first part's centre, so
  that no register gets another stage. In F17 a buffer on a long tree wire
  drove two registers 78 um away at 62.7 ps at TT.
- SRAM clock pins are taken off before the tree is built, because the tree
  builder would otherwise give them a macro tree of their own, clocked well
  ahead of the registers around them. Afterwards each is joined to the
  nearest driver of a leaf net of the tree of its own clock or root gate, or
  to a net higher up where that is more than 20 um nearer, and never below a
  leaf gate. Each pin is driven there by a BUFx12f of its own beside the
  macro. An SRAM clock pin is 25 fF, as much as ten register clock pins, and
  in F11, where the pins hung on the leaf nets directly, 7 of the 10 leaf
  nets over the clock slew bar carried one or two of them (up to 91.8 ps at
  TT against 60 ps). The buffer moves with its leaf net in the balance step.
- Balance. Tree wires over 80 um are buffered, after the leaf nets are
  split, since a moved driver lengthens its input net, and tree buffers whose loads
  see more than 75 ps of slew at SS are upsized. The builder's delay chains
  are then cut back from their ends while the latest twentieth of the
  registers below still arrives at or after the mean of the gated
  registers. Every leaf net whose registers arrive 12 ps or more before the
  mean of all registers, and every register or gate hung on a net of the tree
  itself that does, gets a delay buffer placed among its loads, in rounds
  until none is early or ten rounds have run.

After the tree the constraints are read again, so that port budgets count
from the registers' mean arrival. ``scan_en`` is left free from this stage
on, so that the shift paths from QN to SI get hold repair as well. The stage
then repairs slew and capacitance, setup at SS, and hold at SS and FF with
both corners loaded and a 15 ps margin, the difference we allow between
placement estimates and extracted parasitics. Global route repairs again on
its own parasitics, and once more on the final global route that detailed
routing follows (hold to 15 ps). The cells of the paths still under 5 ps
there are swapped to their SLVT twins, the slowest first, since the worst
paths run between registers of different root gates, whose clocks part at
the root, and sizing leaves them short. What is left after detailed routing
is for the scripted ECO stage. Every repair's runtime is logged.

Between the setup and the hold repair of the tree stage, registers are moved
by their slack. Balancing to the mean does not see paths, and the worst ones
run from lane registers behind a root gate, late in the tree, to
always-clocked registers of the cross-lane issue logic: in F17, lane 0's
``l3_valid`` launched at 498.9 ps and its ``credit_owed[2]`` captured at
400.5 ps with the derate, 98 ps of adverse skew, while ``l3_valid`` had
587 ps of setup slack at its input and ``credit_owed[2]`` 606 ps at its
output. A register whose outgoing paths fail takes its clock from a new
buffer on the input net of its tree buffer, one stage earlier, and never
from above a clock gate that it is below. A register whose incoming paths
fail takes its clock from a delay buffer after its leaf. Each shift leaves
10 ps of setup slack on the register's other side, and a later clock leaves
20 ps of hold slack at the data input. Registers of one leaf net that allow
at least three quarters of the largest shift among them share one buffer,
whose size gives the largest shift that none of them exceeds. Port
registers keep their clock, because the port budgets count from the
balanced arrival. Each round exposes the registers behind the ones that it
moved, so up to three rounds run, and a register moves once.

Stage margins
-------------

Each stage is held to a setup slack at SS in ``func``, read from its own
report after its repair, that leaves room for the stages after it. The
margins come from the change measured between stages in run F1, whose stages
ran without repair after placement, so that the change is the stages' own:

- Global route to extraction: the sign-off command read -332.3 ps on F1's
  extracted parasitics where global route had read -352.7 ps, 20 ps better.
  The global route margin is therefore 0 ps.
- Clock tree to global route: -314.9 ps after F1's tree and -352.7 ps at
  global route, 38 ps worse. The clock tree margin is +40 ps.
- Placement to clock tree: placement is timed with ideal clocks, and the
  tree's skew and OCV are repaired in the clock tree stage, whose margin
  carries them. The placement margin is 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Stage
     - Setup margin at SS
     - Hold margin at SS and FF
   * - place
     - 0 ps
     - not judged, ideal clocks
   * - cts
     - +40 ps
     - +15 ps
   * - grt
     - 0 ps
     - +10 ps

The own stage margin check reads the three stage reports of a run and fails
when one is missed. Whether a run met each margin is recorded with the run
(Trumpeter-HMT runs).

Routing and fill
----------------

Signals route on M2 to M7 and clocks on M4 to M7. The ASAP7 technology LEF
states no antenna rules, so the antenna check can find nothing and no diodes
are inserted. Every row is filled after detailed routing.

Timing
======

Budget at SS
------------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - period
     - 1111
   * - setup uncertainty
     - 30
   * - flop clock to Q and setup, scan mux included (``SDFHx1`` at SS)
     - about 150
   * - OCV of 5% on a 900 ps data path, and on the clock paths that part at
       the root gates
     - about 60
   * - logic and wire in a flop-to-flop cycle
     - about 870
   * - SRAM clock to output (typical-only view, 10% derate)
     - 240
   * - logic and wire after an SRAM read (L3, P2), where the SRAM's clock to
       output stands in for a flop's clock to Q
     - about 670

The flop overhead (150 ps) and the OCV on the clock paths below the root
gates were corrected after the design review. No path was shown to fail by
them.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - External delay
     - Left inside, in ``func``
   * - ``mesh_*``
     - 445 ps
     - about 600 ps pin to register, about 630 ps register to pin
   * - ``drain_*``
     - 500 ps
     - about 550 ps each way
   * - ``apb_*``
     - 5 ns on ``pclk``
     - about 4.9 ns each way

Every mesh and drain port has its register at the pin. The registers of one
interface are held within 30 ps of their mean clock arrival.

Verification plan
=================

The testbench is self-checking and is written from the Trumpeter-HMT
interface by someone other than the RTL's author, against a reference model
of the pins. In run B4 (Trumpeter-HMT runs) all twelve runs pass, the
workload reaches 4,000 lookups per 1,000 cycles, the runs cover every line
and branch of the RTL, and they catch 29 of 30 drawn mutants and 19 of 20 in
control logic. The bench has these runs:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Covers
   * - ``+test=workload``
     - sustained traffic with lanes on different banks and ports: lookups per
       1,000 cycles, drop rate, moves with their drain cycles
       per page, time spent in COMMIT, and an idle stretch for power and
       gating
   * - ``+test=lookup``
     - hash, ownership, pass and redirect, header rewrite, 5-cycle latency,
       pass-through classes, class 3, bank conflicts, shared set reads,
       credit timing, port shares of the two credit groups, a single request
       after a long idle gap
   * - ``+test=registers``
     - register map, reset values, errors, APB timing, counters
   * - ``+test=profiler``
     - sampling with the rotating lane at full load, update, halving at 255,
       tie, threshold, A, A and A, B, A in one bank, a row rewritten with
       fewer bits set, a row returning through its bank's write-back queue
       beside a same-row twin in the bank that differs in bit 1, drops
   * - ``+test=move``
     - one move with requests in every phase, a slow new home with
       back-to-back requests, old epochs, stray flits, a move back to the
       default home
   * - ``+test=hotpage``
     - back-to-back samples of one hot page, two pages of one set, refusal
       with held requests, eviction, the last held request leaving while
       another is held
   * - ``+test=freeze_order``
     - a move started under full traffic to its page
   * - ``+test=refused_order``
     - a move refused for a full set while older requests for its page wait
       in the output queues, per-lane order of the released requests
   * - ``+test=refused_retire``
     - a request that reads a refused slot's last ALLOC cycle and is held
       in RETIRE while older passes for its page wait behind a port without
       class-2 credits, leaving after them
   * - ``+test=egress_credits``
     - one-deep mesh stop classes with credits returning by class: turns of
       every lane's class-1 and class-2 buffers and queue heads against the
       Order bounds, a move whose new home answers on a loaded lane
   * - ``+test=holdfull``
     - a full hold buffer with no loss, classes 1 and 2 flowing while class
       0 is stopped
   * - ``+test=drain``
     - four moves with interleaved ``drain_in`` flits, GRANT order, two
       drain pages, 128-cycle bursts
   * - ``+test=reset_core``
     - ``rst_n`` alone in mid-traffic and mid-move at 40 ns, an access in the
       first cycle after the sweep, the system reset rule
   * - ``+test=reset_apb``
     - ``preset_n`` alone in each cycle of an APB transfer, ``rst_n`` during
       an access, both together, all at 40 ns
   * - ``+test=random_start``
     - a random start state of every register, both resets at 40 ns, a
       request after an idle gap, one move

All runs together stay under 40 s. The sign-off gate-level runs repeat them
from random start states, which is where the resets are tested from a random
state. The project's own checks add a scan shift simulation through every
chain, a four-state simulation in which no control output is unknown after
reset, and a floorplan check in CI of utilization, keep-outs, pin sides and
layers, macro orientation, chains and routing layers.
