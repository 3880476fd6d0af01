=========================
Trumpeter-HMT interface
=========================

Trumpeter-HMT (top module ``hmt``) sits at the mesh stop of one eight-tile
cluster. Every request that enters on its four mesh ports is looked up in a
forwarding table and leaves toward the page's current home, either unchanged
(pass) or with its destination rewritten (redirect). A request for a page whose
home is moving is held until the move lets it go. A profiler samples the
requests and starts moves of page homes toward the tile that uses the page
most. The tracker runs each move with the old and the new home over the mesh,
and carries the page's directory and data from the old home (``drain_in``) to
the new home (``drain_out``). Configuration and status registers are reached
over APB.

This document gives what is seen at the pins, fully enough to write the
testbench and the reference model from it. The design behind it is in the
Trumpeter-HMT specification and plan. The move protocol has been checked in
the Trumpeter-HMT protocol models, and no testbench result is given here yet.

All core signals are sampled and driven on the rising edge of ``clk``. Every
mesh and drain port has a register at the pin, so inputs are taken by a
register and outputs come straight from one. In what follows, edge *n* is the
rising ``clk`` edge at which an input is sampled, and an output "at edge *n*"
changes just after that edge and holds until the next.

Ports
=====

Lanes 0 to 3 have one set of mesh ports each (``mesh_in0_valid`` to
``mesh_in3_hdr``, and so on). Bus ports are packed vectors.

.. list-table::
   :header-rows: 1
   :widths: 28 6 7 8 51

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 900 MHz (1.111 ns).
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low. Assertion and release synchronized to
       ``clk``.
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``preset_n``
     - in
     - 1
     - async
     - APB reset, active low. Assertion and release synchronized to
       ``pclk``.
   * - ``mesh_inL_valid``
     - in
     - 1
     - clk
     - A message is on lane L.
   * - ``mesh_inL_vc``
     - in
     - 2
     - clk
     - Message class 0, 1 or 2. Class 3 is never sent. It is dropped and
       counted in ERRORS.
   * - ``mesh_inL_hdr``
     - in
     - 96
     - clk
     - Header.
   * - ``mesh_inL_credit``
     - out
     - 3
     - clk
     - Credit return. Bit *c* pulses for one cycle to return one credit of
       class *c*.
   * - ``mesh_outL_valid``
     - out
     - 1
     - clk
     - A message leaves on port L.
   * - ``mesh_outL_vc``
     - out
     - 2
     - clk
     - Class 1 or 2. The tracker never sends class 0 or 3.
   * - ``mesh_outL_hdr``
     - out
     - 96
     - clk
     - Header.
   * - ``mesh_outL_credit``
     - in
     - 2
     - clk
     - Credit return from the mesh stop. Bit 0 is class 1, bit 1 is class 2.
   * - ``drain_in_valid``
     - in
     - 1
     - clk
     - A flit from an old home.
   * - ``drain_in_tag``
     - in
     - 6
     - clk
     - Slot, kind and last bit of the flit.
   * - ``drain_in_data``
     - in
     - 256
     - clk
     - Flit data.
   * - ``drain_in_credit``
     - out
     - 1
     - clk
     - Pulses to return one flit credit.
   * - ``drain_out_valid``
     - out
     - 1
     - clk
     - A flit to a new home.
   * - ``drain_out_tag``
     - out
     - 6
     - clk
     - Slot, kind and last bit of the flit.
   * - ``drain_out_data``
     - out
     - 256
     - clk
     - Flit data.
   * - ``drain_out_credit``
     - in
     - 1
     - clk
     - Pulses to return one flit credit.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB control.
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - Byte address. Bits 1 and 0 are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - Read data, valid while ``apb_pready`` is high.
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - High for one cycle to end a transfer.
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - Error, valid while ``apb_pready`` is high.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. Held at 0 in functional operation.
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs. Not read by the RTL. The flow stitches the chains
       to them.
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs. Tied to 0 in the RTL. The flow connects them to
       the chain ends.

The top module has one parameter, ``MOVES`` (moves in flight, 4 to 8, default
4). The built design has ``MOVES`` = 4, so it has four slots (0 to 3), and
the testbench runs at that value.

Messages
========

Classes
-------

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Class
     - Name
     - Handling
   * - 0
     - request
     - From a requester to the page's default home. Looked up, then passed,
       redirected or held. Leaves as class 2.
   * - 1
     - response
     - Never held. Opcodes 0xC, 0xD and 0xE are answers to this tracker and
       are consumed. Every other class-1 message passes through unchanged to
       the egress port of its ``dst``.
   * - 2
     - home-bound
     - Everything sent to a home: passed and redirected requests, FREEZE and
       GRANT. A class-2 message that enters passes through unchanged, with
       no lookup and no hold.

Header
------

The header has the same layout in every class.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - opcode
     - Class 0: any request kind, not interpreted. Class 1: 0xC FREEZE_ACK,
       0xD DIR_ACK, 0xE DATA_ACK. Class 2 from the tracker: 0x8 FREEZE,
       0x9 GRANT.
   * - [9:4]
     - dst
     - Destination tile, 0 to 63.
   * - [15:10]
     - src
     - Source tile. For a request, the requester.
   * - [57:16]
     - line
     - Line address, addr[47:6]. The page number is line[41:6], which is
       addr[47:12] (36 bits).
   * - [65:58]
     - epoch
     - Move epoch in protocol messages. Carried unchanged otherwise.
   * - [68:66]
     - slot
     - Move slot in protocol messages, 0 to 3 in the built design. Carried
       unchanged otherwise.
   * - [74:69]
     - tile
     - The new home in FREEZE and GRANT.
   * - [75]
     - redirected
     - Set by the tracker when it rewrites ``dst``.
   * - [95:76]
     - txn
     - Transaction identifier, carried unchanged.

A redirect writes the current home into ``dst`` and sets bit 75. Nothing else
in the header changes. A pass leaves the header exactly as it came. A request
always leaves in class 2.

Fixed functions
---------------

- Default home of a page *p* (36 bits):
  ``home(p) = p[5:0] ^ p[11:6] ^ p[17:12] ^ p[23:18] ^ p[29:24] ^ p[35:30]``.
- Cluster of a tile *t*: ``t[5:3]``.
- A page is owned by this tracker when ``cluster(home(p))`` equals
  CTRL.cluster. Class-0 requests for pages that are not owned are passed
  unchanged, are not sampled and are not counted.
- Egress port of any outgoing message: ``dst[1:0]``.
- Forwarding table index: bank ``p[1:0]``, set ``p[8:2]``, tag ``p[35:9]``,
  two ways. Profiler index: bank ``p[1:0]``, row ``p[9:2]``, tag
  ``p[35:10]``, one way. The testbench needs these only to build bank
  conflicts and set conflicts on purpose.

Credits and buffers
===================

Every input class has its own buffer in each lane, and the tracker returns
one credit for each entry it frees. Every output class has a credit counter
in each port.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Buffer
     - Depth
     - Credit returned
   * - lane queue, class 0
     - 4
     - When the request issues from L1 into the pipeline, in step with the
       other lanes (see below).
   * - class-1 buffer
     - 2
     - When the message leaves on ``mesh_out``, or when an answer is
       consumed.
   * - class-2 buffer
     - 2
     - When the message leaves on ``mesh_out``.
   * - ``drain_in`` input
     - 4
     - When the flit is written into a buffer, which is always the cycle
       after it arrives.
   * - ``mesh_out`` counters, per port and class (1, 2)
     - 4-bit, at most 15
     - A message leaves only with a credit of its class. The mesh stop
       returns its own depth after reset.
   * - ``drain_out`` counter
     - 4-bit, at most 15
     - A flit leaves only with a credit. With a neighbour that returns each
       credit two edges after the flit, one flit per cycle needs at least 7
       credits. With 4, a page of 128 flits takes 221 cycles.

The credit pulse for a freed entry appears one cycle after the entry is
freed. Without contention this gives the following, for an input sampled at
edge *n*:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Input
     - Credit pulse at edge
   * - class-0 request that issues at once
     - n + 2
   * - class-1 answer (opcode 0xC to 0xE)
     - n + 2
   * - class-1 or class-2 message passed through
     - n + 3 (it leaves at n + 2)
   * - ``drain_in`` flit
     - n + 2

Take a neighbour that, when a credit pulse appears at edge *m*, can drive a
new message from edge *m* + 1, so that the message is sampled here at edge
*m* + 2. It closes the class-0 loop in four cycles, so four credits carry one
request per cycle in each lane. The same neighbour carries two pass-through
messages in every five cycles in each class and lane, and one ``drain_in``
flit per cycle. The testbench models the mesh stop and the homes this way. A
message of class 3 takes no credit and returns none.

Class-0 credits return in step across the lanes. A lane lags in a cycle when
its lane queue holds a request, it owes no class-0 credit, and both issue
rules (see Issue rules) pass for it. A request in the port register counts
from the next cycle, when it is in the lane queue unless it issued at once.
In a cycle in which any lane lags, no lane returns a class-0 credit.
Otherwise every lane that owes one returns it in that cycle. The rule keeps
the lanes in step, so that requests that a neighbour sends in one cycle on
distinct banks and ports reach L1 together and meet no conflict. A lane that
the issue rules refuse does not lag, so a port without credits, or a full
hold buffer, never stops the class-0 credits of the other lanes. Note that a
lane that waits at L1 for a bank delays the class-0 credits of the other
lanes, and the pulse times in the table above hold only while no lane lags.

In the other direction, a pulse on ``mesh_outL_credit`` sampled at edge *m*
can be used by a message that leaves at edge *m* + 2 or later, and a pulse on
``drain_out_credit`` by a flit that leaves at edge *m* + 5 or later.

After reset the credits are returned as given in Resets.

Lookup
======

Decision
--------

Each owned class-0 request is decided once, at L4, from the forwarding entry
and the move table. The current home is the default home on a miss and the
entry's new home on a STABLE hit. A page whose entry is MOVING is always in
the move table.

.. list-table::
   :header-rows: 1
   :widths: 38 14 48

   * - State of the page at the lookup
     - Decision
     - Destination
   * - not in the move table
     - pass or redirect
     - the current home
   * - in a slot in ALLOC, FREEZE or DIR
     - hold
     - kept in the hold buffer
   * - in a slot in ALLOC that refused its move or ended it early
     - hold
     - released to the page's current home (see Moves)
   * - in a slot in DRAIN, COMMIT or RETIRE, with requests of that slot held
       or a hold decision for it in any lane's L4 register
     - hold
     - released to the slot's new home, which for a refused or early-ended
       slot is the page's current home
   * - in a slot in DRAIN, COMMIT or RETIRE otherwise
     - redirect
     - the slot's new home

A decision whose destination equals the incoming ``dst`` leaves the header
unchanged and is counted as a pass. A decision whose destination differs
rewrites ``dst``, sets bit 75 and is counted in REDIRECTS. Held requests are
counted in HOLDS when they are decided. LOOKUPS counts every owned class-0
request at its decision.

Latency
-------

Without contention, a class-0 request sampled at edge *n* goes through these
registers. "Without contention" means an empty lane queue, no other lane and
no table write on the same bank in that cycle, no other message ready for
the same output port, a class-2 credit at that port, and the issue rules
below met.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Stage
     - Edge
     - What is registered
   * - L0
     - n
     - port register
   * - L1
     - n + 1
     - bank request (page decode, ownership, bank arbitration)
   * - L2
     - n + 2
     - SRAM read of both ways, move table compare
   * - L3
     - n + 3
     - tag compare, hit way, move table result
   * - L4
     - n + 4
     - decision
   * - L5
     - n + 5
     - ``mesh_out`` register of the egress port

The decision is therefore on ``mesh_out`` of port ``dst[1:0]`` at edge
*n* + 5, for owned
and for unowned requests alike. The specification's limit is 6 cycles, so one
cycle is held in reserve. The testbench checks 5 cycles exactly in
uncontended cases. A class-1 or class-2 message that passes through is on
``mesh_out`` at edge *n* + 2 without contention.

Issue rules
-----------

A lane issues a class-0 request from L1 only when both hold:

- The hold buffer has at least four more free entries than there are class-0
  requests in flight in all lanes. A request is in flight from its issue until
  its decision is written to the hold buffer or an output queue. While a slot
  waits for nothing but its held requests, this rule counts the hold buffer as
  full (see Hold lists under sustained traffic).
  An entry whose request is read out for release counts as free from the
  clock edge after the one at which it is read.
- The lane's output queue (6 entries) has at least as many free entries as
  the lane's own class-0 requests in flight, counting the one that issues.

The first rule stops class 0 at every port before the hold buffer can
overflow, so no request is ever lost. Both rules count unowned requests too.
Classes 1 and 2 are never stopped by these rules.

Order
-----

- Messages that one lane takes in one class and that are not held leave in
  the order of arrival.
- A request never overtakes an older request for the same page from the
  same lane, whether either of them is held or not.
- Held requests of one slot are released in the order of their decisions.
  Requests held in the same cycle are ordered by lane number, lane 0 first.
- Between lanes, and between input classes, the order is free. A pass-through
  message can overtake a request that arrived earlier on the same lane.

Each output port takes at most one message per cycle. Its sources are the
four lanes' output queue heads, the four lanes' class-1 and class-2 buffers,
the hold buffer's release and the sequencer's commands (FREEZE, GRANT). A
source is ready when it has a message for the port and the port has a credit
of the message's class. The sources form two groups by the credit they take:
the four class-1 buffers, and the ten others, which take a class-2 credit.
Each group chooses round robin among its ready sources, starting after the
group's last winner. When both groups have a ready source, the group that did
not send the port's previous message is taken, so two groups that stay ready
share the port evenly.

An output queue head that is ready waits while the head of a lane with more
entries in its output queue is ready for the same port. The counts compared
are those at the start of the cycle, so a result that reaches an empty queue
counts as none. The queues of the lanes then even out, and once they are
equal, results decided in one cycle reach the ports together.

A head that has been ready and not taken in three cycles, for any reason, is
exempt from the queue-length rule until it leaves. From then on, and for the
other sources always, a source that keeps its message is passed over in at
most 19 of the cycles in which it is ready: at most 9 times for the other
sources of its group, and at most 10 times for a class-1 message, because the
class-1 group is taken over it only when the port's previous message came
from its own group. A class-1 buffer is passed over in at most 7 such cycles,
3 for its own group and 4 for the other. The bounds hold for any order in
which credits return, because a group's pointer moves only when that group
sends. A head is therefore taken at the latest in the 23rd cycle in which it
is ready at the head of its queue, and is on ``mesh_out`` at the next edge.

Moves
=====

A move changes the home of one page from the old home to the new home. The
tracker has ``MOVES`` slots, numbered from 0 (four in the built design), and
each steps through FREE, ALLOC, FREEZE, DIR, DRAIN, COMMIT and RETIRE. A
slot's page is in the move table, and compared by every lookup, from ALLOC
until the slot is FREE again.

Sequence
--------

A move that is not refused goes as follows.

1. ALLOC. The move request is accepted and the slot reserves a way of the
   page's set. Requests for the page are held from here on.
2. FREEZE. Once every request that was looked up before the slot entered the
   move table has left its lane's output queue, the tracker writes the entry
   as MOVING with the next epoch and sends FREEZE to the old home.
3. The old home answers FREEZE_ACK on the mesh. Then it sends on
   ``drain_in`` one descriptor flit and 16 directory flits, in any order.
4. GRANT. When the slot has its FREEZE_ACK and one of the two drain buffer
   pages is reserved for it, the tracker sends GRANT to the old home. Only
   then does the old home send the page's 128 data flits, the last with the
   last bit set. Pages are reserved in the order in which FREEZE_ACKs
   arrive. Slots whose FREEZE_ACKs arrive in the same cycle are ordered by
   slot number, lowest first, whichever lanes the answers came on.
5. DIR. When the slot has its FREEZE_ACK and all 16 directory flits, the
   tracker sends on ``drain_out`` a descriptor flit that it builds, followed
   by the 16 directory flits in the order received.
6. The new home answers DIR_ACK. The slot enters DRAIN, and from now on
   requests for the page go to the new home, held ones first.
7. When all 128 data flits are in the buffer and ``drain_out`` is idle, the
   data flits leave on ``drain_out`` in the order received, one per cycle
   while credits allow. The slot enters COMMIT when the last one has left,
   and the drain page is free again.
8. The new home answers DATA_ACK. When the slot has DATA_ACK, its held
   requests are gone and no hold decision for it is in an L4 register, the
   tracker writes the entry as STABLE with the new home and the same epoch.
   A move back to the default home invalidates the entry instead. MOVES_DONE
   counts the commit.
9. RETIRE lasts 3 cycles, until every lookup that read the entry before that
   write has passed L3. The slot is FREE when, in addition, its held
   requests are gone and no hold decision for it is in an L4 register. A
   freed slot is not allocated again for 3 cycles.

The data flits of a page leave in 128 consecutive cycles when the
``drain_out`` counter does not run out, which is the specification's 4 KiB
page in 128 cycles (128 flits of 32 B at one flit per cycle).

Move requests and ALLOC
-----------------------

- A move request is accepted only when CTRL.moves_enable is 1, its page is in
  no slot, no slot is in ALLOC, and a slot is FREE. The lowest FREE slot is
  taken. Any other request is dropped and is asked again with the page's
  next sample.
- ALLOC reads the page's set. If a way holds the page, that way is reserved.
  Otherwise the first invalid way not reserved by another slot is reserved,
  way 0 before way 1.
- The old home of the move is taken from this read: the entry's new home on a
  hit, the default home on a miss. This is the page's current home.
- If the old home equals the requested new home, the move ends early. It
  ends like a refusal, with no message and no count in MOVES_REFUSED. The
  slot keeps the page in the move table, so new requests for the page are
  held. Once every request that was looked up before the slot entered the
  move table has left its lane's output queue, the slot releases every
  request held for it to the page's current home in arrival order. A
  released request is redirected when the current home is not the default
  home, and passes unchanged otherwise. When the list is
  empty and no hold decision for the slot is in an L4 register, the slot
  enters RETIRE and goes FREE as in step 9.
- If neither a way holding the page nor a free way is found, the move is
  refused and counted in MOVES_REFUSED. The slot keeps the page in the move
  table and releases held requests to the current home in the same way,
  including those that arrive meanwhile. When the list is empty and no hold
  decision for the slot is in an L4 register, the slot enters RETIRE and
  goes FREE as in step 9. If a way of the set holds a STABLE entry not
  reserved by another slot (way 0 before way 1), the same slot then starts
  an eviction move of that page back to its default home, beginning again in
  ALLOC as soon as it may be allocated again. An eviction move is an ordinary
  move in every other respect.
- A refused or early-ended slot spends 3 cycles in RETIRE before FREE
  because lanes read the slot's phase at L3 and decide at L4. A lookup that
  read ALLOC in the slot's last ALLOC cycle decides hold one cycle later. In
  RETIRE the slot is still in the move table when that decision reaches an
  L4 register, where it keeps the slot from going FREE, so the held request
  is never left in the list of a free slot. Such a request is released like
  those held in ALLOC, only once every request that was looked up before the
  slot entered the move table has left its lane's output queue.
- Turning CTRL.moves_enable off stops new moves only. Moves in flight, and
  eviction moves started by a refusal, run to the end.

Protocol messages on the mesh
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 70

   * - Message
     - Class
     - Opcode
     - Fields
   * - FREEZE
     - 2
     - 0x8
     - ``dst`` old home, ``slot``, ``epoch``, ``tile`` new home,
       ``line`` = page << 6. Every other field is 0.
   * - GRANT
     - 2
     - 0x9
     - The same fields as FREEZE.
   * - FREEZE_ACK
     - 1
     - 0xC
     - From the old home. ``slot`` and ``epoch`` are read, every other field
       is ignored.
   * - DIR_ACK
     - 1
     - 0xD
     - From the new home. ``slot`` and ``epoch`` are read.
   * - DATA_ACK
     - 1
     - 0xE
     - From the new home. ``slot`` and ``epoch`` are read.

FREEZE and GRANT go out on port ``dst[1:0]`` of the old home. A FREEZE leaves
behind every request for the page that the tracker sent to the old home
earlier, because both use class 2 on that port and the mesh keeps the order
of one class between two stops. Answers may arrive on any lane.

An answer is taken only when its slot exists, its epoch equals the slot's
epoch, and the slot expects it. With four slots, answers for slot numbers 4
to 7 are dropped and counted in ERRORS.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Answer
     - Expected
   * - FREEZE_ACK
     - once, in FREEZE
   * - DIR_ACK
     - once, in DIR, after the slot's last directory flit has left on
       ``drain_out``
   * - DATA_ACK
     - once, in COMMIT

Any other answer, including one with an old epoch, is dropped and counted in
ERRORS. Its credit is returned as usual.

Epochs
------

The epoch is 8 bits. A move of a page that has an entry uses the entry's
epoch plus one, modulo 256. A move of a page without an entry uses 1. The
commit writes the move's epoch into the entry.

Drain flits
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Tag bits
     - Meaning
   * - [2:0]
     - slot
   * - [4:3]
     - kind: 0 descriptor, 1 directory, 2 data (3 is never sent)
   * - [5]
     - last

On ``drain_out`` the tracker sets the last bit on the descriptor (a group of
one), on the 16th directory flit and on the 128th data flit. On ``drain_in``
the tracker counts flits and does not read the last bit.

The descriptor that the tracker sends has ``data[35:0]`` page,
``data[41:36]`` old home, ``data[47:42]`` new home, ``data[55:48]`` epoch and
zero elsewhere. The descriptor from the old home is taken and discarded. A
directory flit carries four 64-bit directory entries (``[31:0]`` sharer
vector, ``[37:32]`` line offset, ``[41:38]`` state, zero elsewhere). The
tracker does not interpret directory or data flits and forwards them
unchanged.

A slot takes one descriptor and 16 directory flits from its FREEZE until its
DIR_ACK, and 128 data flits after its GRANT.
Flits of different slots may be interleaved on ``drain_in`` in any way. A
flit that its slot does not expect is dropped and counted in ERRORS, and its
credit is returned. The same holds for a flit of kind 3 and, in the built
design, for a flit with slot number 4 to 7.

On ``drain_out`` the tracker sends one burst at a time. A burst is either a
slot's descriptor with its 16 directory flits, or a slot's 128 data flits,
and no other flit is sent between the first and the last flit of a burst.
A directory burst may have idle cycles. When several bursts are ready, the
lowest slot goes first. A burst is chosen as soon as ``drain_out`` is idle,
with or without a credit, and keeps ``drain_out`` until its last flit has
left. A directory burst is ready one edge after its slot's 16th directory
flit is sampled and two edges after its FREEZE_ACK is sampled, whichever is
later. A data burst is ready one edge after the page's 128th data flit is
sampled and two edges after DIR_ACK, whichever is later. With ``drain_out``
idle and a ``drain_out`` credit at hand, the first flit leaves five edges
after the burst is ready.

What the testbench checks at the pins
-------------------------------------

- Every class-0 request leaves exactly once, in class 2, unchanged or
  redirected.
- No request for a page leaves toward the new home before the tracker has
  taken that move's DIR_ACK.
- After the FREEZE of a move has left, no request for its page leaves toward
  the old home until a later FREEZE for that page.
- A request never overtakes an older request for the same page from the
  same lane.
- The flits of a move leave on ``drain_out`` with the data received on
  ``drain_in``, in the same order, with the tag rewritten as above.
- GRANT follows FREEZE_ACK, and at most two slots hold a drain page at any
  time.

Profiler
========

Sampling
--------

The sampler looks at owned class-0 requests at their L4 decision (pass,
redirect or hold) while CTRL.sample_enable is 1. It counts them modulo 4 and
samples the one at which the count wraps, so one request in four is sampled
and at most one per cycle. Within a cycle the requests are counted in lane
order starting at a lane that advances by one in every cycle with at least
one owned request at L4. The count and the starting lane are 0 after reset
and do not advance while sampling is disabled. With one request
per cycle the 4th, 8th and so on after enabling are sampled, whatever their
lanes. SAMPLES counts every sample taken, dropped ones included.

A sample is (page, requester = ``src``, current home *h*). For a pass or a
redirect, *h* is the decision's destination. For a hold, *h* is the slot's
old home while the slot is before DRAIN, and its new home from DRAIN on.

Update
------

The profiler entry holds a tag and two candidates, each a tile and an 8-bit
count. The update of a sample (page, *r*, *h*) is:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Update
   * - miss or invalid entry
     - candidate 0 = (*r*, 1), candidate 1 = (0, 0)
   * - hit, *r* is a candidate
     - that candidate's count plus one. If it is 255, both counts are first
       halved (shift right by one), so 255 becomes 128. When *r* matches both
       candidates, candidate 0 is the one counted.
   * - hit, *r* is neither
     - the weaker candidate becomes (*r*, 1). The weaker has the lower
       count. On a tie it is candidate 1.

After the update the leading candidate is the one with the higher count. On a
tie it is the candidate whose tile equals *h* if there is one, otherwise
candidate 0. A tie therefore keeps the current home.

A move to the leading tile is requested when the leading tile differs from
*h*, its count is at least THRESHOLD (a value of 0 acts as 1), and
CTRL.moves_enable is 1. The sequencer considers the request in the cycle
after P2 only. Whether it is taken or dropped, it is then gone, and a page
that still qualifies asks again with its next sample. A request that stayed
up would outlive the move it asked for and start a second one from a stale
old home.

Back-to-back updates and drops
------------------------------

Samples of one row in consecutive cycles, and the sequence A, B, A in one
bank, are all counted without a stall. Each bank has a write-back queue of
two entries, written in cycles in which the bank is not read. The drop is
decided in P2, at the write-back queue. A sample is dropped, and counted in
SAMPLES_DROPPED, when both entries of its bank's queue hold other rows and
the bank is read in that cycle, so that neither entry can be written back. A
dropped sample writes nothing and requests no move. With samples A, B, C and
D on four rows of one bank in consecutive cycles, C is dropped and D is
counted.

No drop rate at full load is specified. The workload run reports the rate
that it measures.

Registers
=========

The registers live in the core and are reached through the APB bridge. The
address is ``apb_paddr[11:0]`` with bits 1 and 0 ignored. Fields not listed
read as 0 and ignore writes. Every register is reset by ``rst_n`` only.

.. list-table::
   :header-rows: 1
   :widths: 9 18 8 9 56

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - [2:0] cluster, [8] sample_enable, [9] moves_enable
   * - 0x004
     - THRESHOLD
     - RW
     - 0x20
     - [7:0] threshold
   * - 0x008
     - STATUS
     - RO
     -
     - [0] sweep_done, [11:4] slot busy (one bit per slot, slots at and
       above ``MOVES`` read 0), [23:16] hold buffer entries in use
   * - 0x010
     - LOOKUPS
     - RO
     - 0
     - owned class-0 requests decided
   * - 0x014
     - REDIRECTS
     - RO
     - 0
     - redirect decisions
   * - 0x018
     - HOLDS
     - RO
     - 0
     - hold decisions
   * - 0x01C
     - MOVES_DONE
     - RO
     - 0
     - commits, eviction moves included
   * - 0x020
     - MOVES_REFUSED
     - RO
     - 0
     - refusals in ALLOC
   * - 0x024
     - SAMPLES
     - RO
     - 0
     - samples taken, dropped ones included
   * - 0x028
     - SAMPLES_DROPPED
     - RO
     - 0
     - samples dropped for a full write-back queue
   * - 0x02C
     - ERRORS
     - RO
     - 0
     - dropped answers, stray drain flits, class-3 messages

Counters are 32 bits and wrap. A slot is busy when it is not FREE. Released
requests are not counted again.
STATUS[23:16] is the number of entries in use. The full count of the
livelock rule does not show in it. A released entry stays in it until the
edge after its request is read out.

CTRL.cluster is written once after each core reset, before sampling is
enabled. A later change of the cluster is not supported, because the
forwarding entries and moves in flight belong to the old cluster.

APB
===

The bridge follows the two-phase APB protocol (setup, then access). In the
access phase ``apb_pready`` is low until the core has answered through the
clock-crossing handshake, then high for exactly one ``pclk`` cycle with
``apb_prdata`` and ``apb_pslverr``. Outside that cycle ``apb_prdata`` is 0
and ``apb_pslverr`` is 0. A write returns ``apb_prdata`` = 0.

With both domains running, ``apb_pready`` rises in the 3rd to 5th ``pclk``
cycle of the access phase, because the request and the answer each pass a
two-flop synchronizer. The testbench allows 8 cycles. While the bridge sees
the core in reset, it answers by itself in the first cycle of the access
phase. An access that is pending when ``rst_n`` falls also ends within the 8
cycles.

The answer is an error (``apb_pslverr`` = 1, ``apb_prdata`` = 0, no effect)
for:

- an unmapped address (0x00C, and everything above 0x02C),
- a write to a read-only register,
- any access while the core is in reset or sweeping.

Software finds the end of the sweep by reading STATUS until the read succeeds.
STATUS.sweep_done therefore reads 1 whenever it can be read.

A register write takes effect in one core cycle. A read and an update of the
same counter in one cycle return the value before or after the update, and
the order is free. A write to CTRL or THRESHOLD applies to the lookups and
samples that reach the affected stage after it, and a request or sample in
flight in the same cycle may see either value.

Resets
======

Each reset passes two flops of its own clock, assertion and release
synchronized to its clock, and every register with a reset takes that
synchronous reset. Only the outputs are held at 0 from the first edge, by the
pin (see Outputs during reset). Each reset is also synchronized into the
other domain, where it clears that domain's half of the APB handshake.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The whole core returns to its reset state: every slot FREE, the hold
       buffer and all queues empty, every register at its reset value, every
       credit counter 0. Every message inside the tracker is lost. After
       release the core sweeps both tables to invalid, so every page is at
       its default home again. A pending APB access ends with an error, or
       with the core's answer if the core performed it before the reset,
       and the APB side is otherwise unchanged.
   * - ``preset_n`` alone
     - The APB bridge and both halves of the handshake return to idle. A
       pending access is abandoned. A write that reached the core before the
       reset is done completely or not at all, and a reset never causes a
       write. The core, its registers and all traffic are unaffected.
   * - both
     - Both effects. They may be asserted and released in any order.

Minimum length
--------------

Each reset must be held low for at least 40 ns, that is, four ``pclk``
periods and 36 ``clk`` periods, alone or together with the other. Both clocks
must run while either reset is low. The
Trumpeter-HMT specification and plan derives this length (Clocks and resets).

Outputs during reset
--------------------

From the first ``clk`` edge after ``rst_n`` falls, ``mesh_outL_valid``,
``mesh_inL_credit``, ``drain_in_credit`` and ``drain_out_valid`` are 0.
``apb_pready`` and ``apb_pslverr`` are 0 from the first ``pclk`` edge after
``preset_n`` falls, and ``apb_prdata`` from the third.

No port takes a transfer while the logic behind it is in reset or sweeping:

- ``mesh_in`` and ``drain_in`` return no credit, and a message sent without a
  credit is lost.
- ``mesh_out_credit`` and ``drain_out_credit`` pulses are ignored until the
  sweep has ended.
- APB accesses are answered with an error while the core is in reset or
  sweeping. While ``preset_n`` is low, and at the first three rising
  ``pclk`` edges after it rises, the bridge ignores ``apb_psel``. An access
  whose setup phase is sampled at the fourth rising edge or later is
  served.

Sweep and first credits
-----------------------

After ``rst_n`` is released inside the core (two or three ``clk`` edges after
it rises), the core writes every forwarding table row (128 cycles, all eight
macros at once) and every profiler row (256 cycles, four macros at once) to
invalid. When both are done, STATUS.sweep_done is 1 and each lane returns its
class depths as credits, one pulse per cycle per class: four class-0 pulses
and two each of classes 1 and 2 in consecutive cycles, and four
``drain_in_credit`` pulses. The first pulses come 257 to 262 ``clk`` edges
after ``rst_n`` rises.

System rules
============

The tracker relies on two rules that its neighbours (the mesh stop, the
drain network and the home slices of the cluster) must keep.

Reset
-----

``rst_n`` is the cluster's core reset. It is asserted together with the reset
of the mesh stop's tracker side, of the drain network and of every home slice
of the cluster, so all of them lose their credits and their moved pages
together. After ``rst_n`` ends, no neighbour sends anything, credits
included, before it has received credits from the tracker. The testbench
follows this rule: on ``rst_n`` it clears its own credit counts and its
outstanding traffic. ``preset_n`` alone resets only the APB side and the
handshake.

Home slices
-----------

A new home receives redirected requests from the move's DIR_ACK on, before
the page's data has arrived, because DRAIN begins at DIR_ACK. The new home
keeps a redirected request for a line whose data has not arrived until that
data arrives, and it does not stop its class-2 input meanwhile. A home that
stopped class 2 instead could keep a GRANT for another move behind a request
that waits for data, and with two pages the two moves could then wait for
each other. This rule is reasoned and not model-checked, because the message
model has one page. The homes of the testbench must keep it.

Where requests meet
===================

This section gives the outcome wherever two requests can meet on one address
or resource, or says that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two lanes on one bank in one cycle, different sets
     - Bank conflict. Arbitration is round robin per bank over the four
       lanes, and the pointer moves past the winner. The loser stays in L1
       and tries again next cycle, one cycle later at ``mesh_out``. With
       *k* lanes on one bank, each is issued within *k* - 1 extra cycles,
       plus one for each sequencer access to that bank. An unowned request
       takes no bank cycle and meets no bank conflict.
   * - Two lanes on one set (so also one page) in one cycle
     - Lanes that ask for the same set of one bank in the same cycle as the
       winner share its read. They reach L4 in the same cycle and a request
       for the same page gets the same decision. Their order on
       ``mesh_out`` is free. If they are held, they are listed in lane
       order.
   * - Lookup against a sequencer table access
     - The sequencer (ALLOC read, FREEZE write, COMMIT write, invalidation)
       takes the bank's cycle before any lane, and the lanes of that bank
       wait one cycle. A lookup never reads and a write never lands on one
       bank in the same cycle. A lookup that read the entry just before a
       write gets the same decision as one after it, because the move table
       holds the page from ALLOC until RETIRE has covered every earlier
       read.
   * - Sample against the write-back of the same row, A then A
     - The second sample skips the read and takes the first one's result.
       Both updates count. No stall.
   * - Samples A, B, A in one bank
     - The second A takes A's value from the write-back queue. All three
       updates count. No stall.
   * - A sample in P2 while its bank's write-back queue holds two other rows
       and the bank is read
     - The sample is dropped and counted (see Profiler).
   * - Request against a FREE slot
     - No effect. The lookup uses the forwarding entry.
   * - Request against ALLOC, FREEZE or DIR
     - Held.
   * - Request against DRAIN, COMMIT or RETIRE
     - Redirected to the new home, or held behind earlier held requests of
       the slot (see Lookup). Held requests are released to the new home in
       order.
   * - Request against a refused or early-ended ALLOC
     - Held, then released to the page's current home in arrival order,
       redirected when that is not the default home.
   * - Request that arrives as the slot goes FREE
     - Looked up by the forwarding entry, whose result matches the slot's
       last destination. A freed slot is reused only after 3 cycles, so a
       lookup never sees another page's phase.
   * - Hold buffer full
     - Class 0 stops at L1 in every lane, and a lane returns only the
       class-0 credits that it already owes, so nothing is lost. Classes 1
       and 2 flow on, so answers reach the sequencer and every move can
       finish. The hold buffer has 4 x ``MOVES`` + 16 entries, 32 in the
       built design.
   * - More moves than drain pages
     - The buffer holds two pages. Pages go to slots in FREEZE_ACK order, and
       a third slot gets GRANT only when a page frees, which is when its last
       flit leaves on ``drain_out``. The third slot's DIR and DRAIN go on
       meanwhile.
   * - Two bursts wanting ``drain_out``
     - One burst at a time, lowest slot first (see Drain flits).
   * - Answer with an old epoch, for a slot in another phase, or repeated
     - Dropped and counted in ERRORS. The slot does not change.
   * - Two answers for different slots in one cycle
     - Both are taken.
   * - Move request for a page already in a slot, or while a slot is in
       ALLOC, or with no slot FREE
     - Dropped. The page asks again with its next sample. The profiler gives
       at most one request per cycle, so two never meet.
   * - APB access against ``rst_n``
     - During ``rst_n`` and the sweep: error, no effect. A pending APB
       access ends with an error, or with the core's answer if the core
       performed it before the reset. Every register is at its reset value
       afterwards anyway.
   * - APB access against ``preset_n``
     - Abandoned. A write that reached the core is done completely or not at
       all. The first access after release follows the rule in Resets.
   * - APB access against both resets
     - As for ``rst_n``, once ``preset_n`` has been released.

Hold lists under sustained traffic
----------------------------------

COMMIT, RETIRE and the end of a refused or early-ended ALLOC wait until the
slot has no held requests. Requests for the moving page are held while any
are held, and the hold buffer releases one message per cycle at most, which
the output port can slow further. Requests for that one page that arrive at
least as fast as they are released would keep the list from emptying, and
the move would never finish.

To avoid this livelock, L1 stops issuing class 0 in every lane while a slot
waits for nothing but its held requests, until the list has drained:

- in COMMIT, once the slot has its DATA_ACK,
- in RETIRE, once its 3 cycles are over,
- at the end of a refused or early-ended ALLOC.

The first issue rule then counts the hold buffer as full, from the cycle after
the slot starts to wait until the cycle after its list is empty and no hold
decision for it is in an L4 register. Classes 1 and 2 flow on. Requests for
other pages also wait at L1 meanwhile. The testbench records how long moves
stay in COMMIT under the workload.
