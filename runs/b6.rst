=======================================================
B6, refused-move release order and egress credit groups
=======================================================

Two faults were seen at the pins of the laid-out design, at ``MOVES`` = 4.

- A move refused because both ways of its set held other pages released its held requests from the cycle after the refusal. An older request for the page, decided before the ALLOC, could still wait in its lane's output queue, so a request sampled at edge 1100 left at edge 1114, before one of the same lane sampled at edge 1097. The wait for the lookups that compared the move table before the slot entered it (the write-count snapshot) was taken only for a move that proceeds, where it guards the FREEZE write.
- Each egress port had one round-robin mask over its 14 sources, moved past every winner. A source asks only while its class has a credit, so when class-1 and class-2 credits came back in different cycles, a winner of one class moved the mask past every source of the other, which then restarted at its lowest source. With a one-deep mesh stop, lane 0's class-1 buffer sent 252 messages in 1,000 cycles and lanes 1 to 3 none, and a move whose new home answered on a starved lane waited for its DATA_ACK for as long as the other traffic ran.

The RTL change (0626a2e) takes the snapshot at either outcome of ALLOC and keeps a refused or early-ended slot's held requests until every lane has read past it, and gives each credit group of a port (the four class-1 buffers, and the ten sources that take a class-2 credit) its own pointer, with the groups taken in turn when both ask. The interface's Order section gives the new bounds: a source that keeps its message is passed over in at most 19 of its ready cycles, a class-1 buffer in at most 7, for any order of returned credits.

The bench gained ``refused_order`` (both ways of a set filled by moved pages, then a third page of the set flooded from every lane to its default home) and ``egress_credits`` (a one-deep mesh stop, three starvation cases with a turn counter at one port, and a move answered on a loaded lane). The sign-off bench takes at most 12 runs, so they run after ``hotpage`` and ``lookup`` in those runs (454190d). The round-robin share check of ``lookup`` now expects the two groups to share the port evenly. On the RTL before the change::

   BENCH FAIL: 188 checks failed in test hotpage
   CHECK FAILED cycle 4894 (5437.234 ns): message 942 overtook older message 930 of lane 1 class 0
   BENCH FAIL: 26 checks failed in test lookup
   CHECK FAILED cycle 8461 (9400.171 ns): lane 1 class 1: message 7572 passed over in 8 ready cycles at port 2, at most 7

On the changed RTL (``signoff run signoff/hmt.toml -j 4 --only lock,design,bench,coverage,mutants``)::

   PASS  bench        16 of 16 items passed, 107 s
   PASS  coverage     4 of 4 items passed, 108 s
   PASS  mutants      2 of 2 items passed, 279 s
         note: survivor 93 (control)

.. list-table::
   :header-rows: 1

   * - case of ``egress_credits`` at port 3
     - sent
     - most ready cycles passed over
   * - class 1 from every lane, class 2 from lane 0, depth 1
     - 86 from each class-1 buffer, 334 class 2
     - 3 (class 1), 0 (class 2)
   * - requests from every lane, class 1 from lane 1
     - 135 or 136 requests a lane, 501 class 1
     - 3 (requests), 1 (class 1)
   * - requests and class 1 from every lane, a move answered on lane 3
     - about 135 requests and 127 or 128 class-1 messages a lane
     - 5 (requests), 3 (class 1); DATA_ACK 294 cycles after FREEZE_ACK
   * - class 1 from every lane, class 2 from lane 0, depth 2
     - 152 or 153 from each class-1 buffer, 400 class 2
     - 5 (class 1), 1 (class 2)

Coverage is 100% of lines (1,420) and 509 of 510 branches. The branch left is the redirect arm of the release of a refused or early-ended slot (``release_mode`` when ``abandon_redirect`` is set). Before the change it counted as covered because it was evaluated in every cycle of an abandoned slot, with or without held requests. A directed search for an early end that holds requests for a page with an entry (five traffic modes, 56 runs with a monitor on the sequencer's ALLOC outcome) found no early end at all: every one of the 68 abandons in the bench list was a refusal. The requests of a page decided from DRAIN on carry the new home, and a move request from an earlier sample reaches the sequencer about 5 cycles after its decision, while the page stays in its slot for at least 130 cycles after DRAIN begins, so the request is dropped. The early end may therefore be unreachable with this sequencer, and the arm stays uncovered with this reason. The same search saw a hold decided while a slot is in ALLOC carry, in its profiler sample, the home left in the slot's register by the slot's previous move, where the interface (Profiler, Sampling) gives the slot's old home, which ALLOC has not read yet. Any move request from such a sample is dropped because the page is in its slot, so no effect at the pins was found.

Mutants: 30 of 30 caught, control 19 of 20 (93, as in B4). The four-state reset check passes (484 core and 53 APB edges) and fails on its planted unknown.
