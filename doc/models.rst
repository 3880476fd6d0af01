===============
Protocol models
===============

We check the move protocol in Murphi before the sequencer RTL is written. The
message model (``model/protocol.m``) follows every message between the
tracker, the old and new homes and two requesters. The pipeline model
(``model/pipeline.m``) follows the lookup lanes, the move slot and a profiler
bank cycle by cycle. Both are at the smallest size at which requests meet a
move. ``make model`` runs them outside CI, together with a set of mutants
that each model must reject.

Message model
=============

Contents
--------

- One tracker, two homes and two requesters. Home 0 is the page's default
  home. Each requester sends two requests, each for one of the page's two
  lines.
- Class 0 from each requester, class 2 from the tracker to each home and
  class 1 from each home to the tracker are first-in first-out channels. The
  drain network has one channel from each home and one to each home, with no
  order against the mesh.
- The forwarding entry (valid, MOVING, home, epoch), two move slots, two drain
  pages and a hold list per slot.
- A lookup decides in one step, from the move table and the entry, and
  reaches the hold list or the home's class-2 channel in a later step. The gap
  stands for L2 to L5. Decisions leave in the order they were made, because
  L4 to L5 is a fixed cycle.
- Three move requests from the profiler, each with any new home, so a second
  request for the page and a request for the page's current home both occur.
- The move through ALLOC, FREEZE, DIR, DRAIN, COMMIT and RETIRE with FREEZE,
  GRANT, FREEZE_ACK, DIR_ACK, DATA_ACK, the directory and the data flits, and
  epochs. A refused ALLOC, and an ALLOC that finds the new home equal to the
  current home, hold new requests and release the held ones to the current
  home.
- Homes serve only a page that they hold. The new home takes requests from
  its directory on, and a request for a line whose data has not arrived waits
  in the home until it does.

Checks
------

- One home for the page at any time, and no home serves a request for a page
  that it does not hold.
- Every line is served with the data of the last write (one bit per line,
  toggled by each request and compared with a reference).
- No request is delivered while an older held request is still undelivered.
- Every request is served, every slot ends FREE and the page rests at the
  home that the entry names (a closing rule checks this in every final
  state), and no state is stuck.
- At most one slot holds the page.
- A message or flit that its receiver does not expect is an error. This
  includes an answer with an old epoch, which the design drops and counts.

Left out
--------

- A second tracker. Second review case 1 needs two, and it is settled by
  class 2, which is never held.
- A second page, so way reservation between two pages, the eviction move of
  another page and contention for the drain pages are not checked.
- Credits, the lane output queues and the egress arbiter, which are merged
  into the class-2 channel, resets and the profiler.

Pipeline model
==============

Contents
--------

- Two lanes on one bank. Page HOT moves and page COLD never does. Two lanes
  with the same page in one cycle share the read. Other pages lose to the
  sequencer and to the lane that has round-robin priority.
- Per lane the lane-queue head (L1), three lookup registers after L1, L2 and
  L3, the decision register after L4, and an output queue of three entries.
- One move slot with the move table, its ALLOC read, the FREEZE snapshot of
  the output queues, the MOVING and STABLE writes, the RETIRE wait, and a
  hold buffer of three entries. Two moves run, out to home 1 and back to the
  default home.
- The two issue rules of the specification (Lookup, Issue rules).
- Egress sends at most one message per cycle, from any ready source or from
  none, which covers every arbitration order and credit stall. FREEZE_ACK,
  DIR_ACK and DATA_ACK may arrive in any cycle after they become possible.
- A profiler bank with three rows, P1, P2 and the two-entry write-back queue,
  with the bypass from P2, the capture from the queue at the end of P1 and
  the merge. It runs from its own start state on a sample stream that has any
  row or none in every cycle, which covers every order that the sampler can
  give it. An entry is reduced to one count from 0 to 3, and a count of 3 is
  halved before the increment.

The registers follow the latency table of the specification (Lookup,
Latency). A slot whose registers load at edge *m* is missed by a lookup whose
move table compare is registered at edge *m*, and that lookup writes its
output queue at edge *m* + 3.

Checks
------

- No request for HOT leaves toward a home that does not hold the page. The
  old home stops accepting when its FREEZE leaves egress, and the new home
  accepts from DIR_ACK.
- No request leaves while an older held request is still in the tracker.
- No decision finds the hold buffer full, and no output queue overflows.
- No lookup decides from a MOVING entry without its slot.
- No request is held for a FREE slot, and no run is stuck.
- Every profiler update equals the reference count of its row, which is
  bumped as each sample passes P1, and the counts in the bank equal the
  reference once the pipeline is empty.

Left out
--------

- Four lanes and four banks, several slots and the reuse of a freed slot by
  another page.
- ALLOC refusal and eviction, GRANT and the drain path, epochs and credits.
- The sampler, the candidate tiles and the move request from the profiler.
  Moves start by free choice.
- The sweep and resets.

Running
=======

``make model`` generates each verifier with rumur (Debian package
``rumur``, version 2025.02.02), compiles it with ``cc -std=c11 -O2 -mcx16``
and runs it with two threads and a limit of 300 s. The message model uses
deadlock detection for stuck states. The pipeline model always has a clock
step, so it uses stuttering detection, and a run that has ended toggles a
bit. Both models carry cover properties for the cases above, and a cover that
is never hit fails the run. The target fails when rumur or the compiler is
missing, when a model reports an error, an unhit cover or a time-out, and
when a mutant is not rejected with its own error.

Results of ``make model`` with rumur 2025.02.02 and gcc 12.4:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Model
     - States
     - Rules fired
     - Run time (2 threads)
   * - message model
     - 1,666,233
     - 7,391,871
     - 22.4 s
   * - pipeline model
     - 589,780
     - 2,238,232
     - 30.6 s

The whole target took 1,200 s. The two models ran for 53 s and the 18
mutants for about 20 s, and the rest went to compiling the 20 verifiers at
-O2.

Mutants
=======

Each mutant is a small edit of one rule or constant that ``make model``
applies to a copy of a model under ``build/model/``. The run must end with
status 1 on the error listed. R1 to R5 name the faults of the design review
that the removed rule fixes. All mutants were rejected in the run above.

.. list-table::
   :header-rows: 1
   :widths: 30 12 30 28

   * - Mutant
     - Model
     - Edit
     - Error
   * - ``two-slots`` (R1)
     - message
     - a move request is taken while the page is in a slot
     - one slot for the page
   * - ``freeze-early`` (R2)
     - message
     - FREEZE does not wait for lookups that compared before ALLOC
     - request reached a home that does not hold the page
   * - ``redirect-in-dir`` (R4)
     - message
     - requests are redirected in DIR
     - request reached a home that does not hold the page
   * - ``hold-in-flight-ignored`` (R4)
     - message
     - a hold decision in flight does not hold later requests
     - held request overtaken by a newer one
   * - ``free-with-hold-in-flight``
     - message
     - a slot goes FREE with a hold decision in flight
     - held request overtaken by a newer one
   * - ``stale-page-data``
     - message
     - data flits to the new home carry zero
     - line served with stale data
   * - ``eviction-switches-early``
     - message
     - a refused slot leaves the move table before its list is empty
     - held request overtaken by a newer one
   * - ``self-move``
     - message
     - ALLOC accepts a new home equal to the current home
     - directory reached a home that holds the page
   * - ``early-end-frees-at-once``
     - message
     - that ALLOC frees the slot at once
     - held request overtaken by a newer one
   * - ``early-end-releases-unchanged``
     - message
     - that ALLOC releases held requests to the default home
     - request reached a home that does not hold the page
   * - ``directory-after-answer``
     - message
     - directory flits are taken only after FREEZE_ACK
     - unexpected directory flit
   * - ``freeze-wait-two`` (R2)
     - pipeline
     - the snapshot is taken one cycle early
     - request reached a home that does not hold the page
   * - ``hold-decision-ignored`` (R4)
     - pipeline
     - L4 ignores hold decisions in the decision registers
     - held request overtaken by a newer one
   * - ``own-lane-ignored``
     - pipeline
     - L4 ignores the hold decision of its own lane
     - held request overtaken by a newer one
   * - ``hold-reserve-registers-only`` (R3)
     - pipeline
     - the hold reserve does not count lookups that issue in the same cycle
     - hold decision found no free entry
   * - ``no-capture`` (R5)
     - pipeline
     - a read skipped for a write-back entry takes the bank's old count
     - profiler update lost a count
   * - ``no-p2-bypass`` (R5)
     - pipeline
     - a sample of the row in P2 takes the bank's old count
     - profiler update lost a count
   * - ``hold-decision-unchecked``
     - pipeline
     - COMMIT and FREE both ignore hold decisions
     - held requests have a slot

Findings
========

The models found two faults in the specification (Moves, Move requests and
ALLOC). Both concern an ALLOC whose read gives an old home equal to the
requested new home. Such a request does occur: the profiler's request is a
level that the next sample replaces, so after a commit with no later sample
of the page it asks again for the move just made.

- The specification frees the slot at once. Requests held during the ALLOC
  read are then never released, and newer requests pass them. Trace: a
  request is held in ALLOC, ALLOC ends the move and frees the slot, a newer
  request from the other requester passes to home 0, and the held one stays
  in the list.
- The specification releases held requests unchanged. For a page with a
  STABLE entry that sends them to the default home, which no longer holds the
  page. Trace: the page moves to home 1 and commits, a second request for
  home 1 is taken, a request is held in ALLOC, ALLOC ends the move and
  releases the request to home 0.

The models use this rule instead: the early end behaves as a refusal without
the count. The page stays in the move table, new requests are held, held
requests are released to the current home (redirected when it is not the
default home), and the slot goes FREE when its list is empty and no hold
decision for it is in an L4 register.

The FREEZE wait has no margin. A snapshot of the output queues' write counts
must be taken after edge *m* + 3 for a slot that loads at edge *m*, which is
the three cycles of the specification (Pipelines, Moves). Trace: after a move
to home 1 commits, a request reads the STABLE entry, and the move back is
accepted in the cycle of its move table compare. The request is redirected
to home 1 and written to its output queue at edge *m* + 3. With a snapshot one
cycle earlier, FREEZE is written and leaves first, and the request reaches
home 1 after its FREEZE.

The other rules that the mutants remove are all in the specification, and
each is needed: the hold decision of any lane's L4 register including the
lane's own, the hold reserve that counts the lookups issuing in the same
cycle, a refused slot that keeps its page until the list is empty, directory
flits taken from FREEZE on, and the old home taken from the ALLOC read.

Separate runs of edited copies of the pipeline model showed the following.

- RETIRE has margin. With RETIRE cut to one cycle no property fails, because
  the phase is read at L3, a cycle after the table read. Only the cover of a
  slot that goes FREE between a lookup's compare and its phase read is then
  no longer hit.
- The checks for hold decisions at COMMIT and at FREE back each other up.
  The model passes without either one, with RETIRE at three cycles or at
  one, and fails without both.

Two more points concern the homes.

- No answer with an old epoch, and no repeated answer, reaches the tracker in
  the message model. The epoch check guards against faults only. A move back
  to the default home frees the entry, so the next move of the page uses
  epoch 1 again.
- The new home gets redirected requests before the page's data, because
  DRAIN begins at DIR_ACK. The specification should state that the new home
  keeps such a request until the line's data arrives, without stopping its
  class-2 input. A home that stops class 2 instead can hold a GRANT behind a
  request that waits for another move's data. This case needs two pages and
  was reasoned, not checked.

Decisions
=========

- Sizes: two requests per requester, two lines and three move requests are
  the least that give a held request, a newer request behind it, a move out
  and back, and a repeated request. The pipeline model takes four lookups and
  six samples for the same reason.
- The message model merges the lane output queue, egress and the mesh into
  one class-2 channel per home. Lookups that are in flight when a slot enters
  ALLOC are marked, and FREEZE waits until they have left, which is the
  snapshot rule without its cycle count.
- A lookup in the message model reads the move table and the entry in one
  step. Races between the table read and the phase read belong to the
  pipeline model.
- A set is full by free choice when the page has no entry.
- A home finishes its waiting requests before it takes a FREEZE.
- In the pipeline model the phase of a matched slot is read at L3, as the
  specification says, and the hold buffer and output queues are three
  entries deep, so that both issue rules stop L1 within four lookups.
- The profiler drops a sample at P1 when its write-back queue holds two other
  rows. With that rule the queue never overflows.
- Homes in the pipeline model are two flags. A request that leaves toward a
  home whose flag is clear is an error.
