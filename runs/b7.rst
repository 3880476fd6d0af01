=================================================
B7, a refused slot's late hold released in RETIRE
=================================================

A fault was seen at the pins at ``MOVES`` = 4 and 8, after B6's change. A move refused while no request for its page was held took its slot from ALLOC to RETIRE at once, before the lookups that compared the move table before the slot entered it had left the output queues. A lookup that read the slot's last ALLOC cycle decides hold one cycle later, with the slot in RETIRE, and the release mode of a slot that is not clear fell through to the phase rule, which gives REDIRECT in RETIRE. The held request was released at once and left on ``mesh_out`` ahead of older passes for the page from the same lane, which waited in the lane's output queue for a class-2 credit.

The RTL change (8fd4a07, ``hmt_move_slot``) makes the release mode of a refused or early-ended slot KEEP in every phase until its lanes are clear, and its own mode (PASS, or REDIRECT when the page's current home is not its default home) after that. The interface's Move requests and ALLOC section and the lookup decision table say so.

The bench gained ``refused_retire`` (ee6b136), chained after ``refused_order`` in the ``hotpage`` run, so the bench keeps 12 runs. Two moved pages fill a set. For a third page of the set, lane 0 leaves three passes and the sampled request in its output queue behind a port whose class-2 credits are held back, and sends one more request at a distance after the sampled one that shrinks by a cycle in each round, from 16 cycles. The first round in which the later request is held is the one in which its lookup read the last ALLOC cycle (15 cycles in every seed tried), and the test fails if no round reaches that case, if the first round is held already, or if the refusal count or hold count is not as planned. The bench's per-lane order check then needs the held request to leave after the four passes. On the RTL before the change, ``+test=refused_retire`` alone::

   cycle 1586: refused move of page 17b9e338b, request 16 cycles after the sample passed
   CHECK FAILED cycle 2080 (2310.880 ns): message 73 overtook older message 69 of lane 0 class 0
   CHECK FAILED cycle 2080 (2310.880 ns): message 73 overtook older message 72 of lane 0 class 0
   BENCH FAIL: 4 checks failed in test refused_retire

.. list-table::
   :header-rows: 1

   * - ``+test=refused_retire``, seeds 1 to 10
     - result
     - failed checks
   * - RTL before 8fd4a07
     - 10 of 10 fail
     - 4 each
   * - 8fd4a07
     - 10 of 10 pass
     - 0

The chained ``hotpage`` run grows from 9,695 to 12,396 cycles. A randomized variant (hot pages of full sets under four-lane traffic with late credits, THRESHOLD 1 and 2, 3,000 cycles) was tried and left out, since the slots stayed busy with moves and evictions, it gave 0 to 9 refusals a run, and it caught the RTL before the change in none of 10 seeds.

On 8fd4a07 with ee6b136's bench (``signoff run signoff/hmt.toml --only lock,design,bench,coverage,mutants -j 4``, 351 s)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 199 s
   PASS  coverage     4 of 4 items passed, 201 s
   PASS  mutants      2 of 2 items passed, 350 s
         note: survivor 93 (control)

Coverage is 100% of lines (1,421) and 511 of 512 branches. The branch left is the same as in B6, the redirect arm of the release of a refused or early-ended slot, for the reason given there. Mutants: 30 of 30 caught, control 19 of 20 (93, as in B4). The four-state reset check passes (484 core and 53 APB edges) and fails on its planted unknown. The workload figures are unchanged: 4,000 lookups per 1,000 cycles, 128 cycles a page, 5 cycles to the decision.
