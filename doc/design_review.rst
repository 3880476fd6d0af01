=============================
Trumpeter-HMT design review
=============================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. R1 to
R11 are the faults of that review. S1 to S6 are the cases of a second review
of the plan. M1 is a fault in the specification that the message model found
(Trumpeter-HMT protocol models, Findings). C1 to C3 are the faults of a
review of the change that keeps the lanes in step (run B2), given the
requirements, the plan and the specification. Each was fixed in the
Trumpeter-HMT specification and plan and in the Trumpeter-HMT interface, or
settled there as a rule. No requirement was eased. The review also corrected
the flop overhead at SS to about 150 ps and applied OCV to the clock paths
below the root gates. No path was shown to fail by either.

The protocol models have been run with ``make model``. Where a model covers a
row, the status names the mutant that removes the rule and is rejected by
that model. Bench results are those of run B4 and the floorplan check that of
run P5 (Trumpeter-HMT runs). A row stays open while any part of its cover has
not run or fails.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 18 18

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
     - Status
   * - R1
     - A hot page crosses the threshold in two consecutive samples. Both move
       requests reach ALLOC before either writes the entry, and two slots
       freeze the same page. Two pages of one set can likewise take the one
       free way.
     - high
     - A request for a page already in the move table is dropped. Only one
       slot is in ALLOC at a time, and ALLOC reserves its way. The request
       is a level, so a refused page asks again.
     - ``+test=hotpage``, message model
     - message model rejects ``two-slots``. ``+test=hotpage`` passes. Closed.

   * - R2
     - A request compares the move table just before the slot enters it and
       reaches egress after the FREEZE has left, so the old home sees it
       after freezing the page.
     - high
     - The slot enters the move table at ALLOC. FREEZE waits until every
       earlier lookup has left its output queue, and lane results enter
       egress ahead of protocol messages.
     - ``+test=freeze_order``, message model, pipeline model
     - message model rejects ``freeze-early``, pipeline model rejects ``freeze-wait-two``. ``+test=freeze_order`` passes. Closed.

   * - R3
     - With one free hold entry, four lanes decide hold in one cycle and
       three requests are lost, because lookups past L1 cannot stall.
     - high
     - One shared hold buffer of 4 x ``MOVES`` + 16 entries with four write
       ports. L1 issues class 0 only while the free entries cover every
       lookup in flight.
     - ``+test=holdfull``, pipeline model
     - pipeline model rejects ``hold-reserve-registers-only``. ``+test=holdfull`` passes with the buffer full at 32 entries. Closed.

   * - R4
     - A redirected request reaches the new home before its directory,
       because the mesh and ``drain_out`` keep no order between them. A
       request one cycle behind a hold decision can also be redirected ahead
       of it.
     - high
     - DIR ends only on DIR_ACK from the new home. A hold decision still in
       L4 counts as a held request, and COMMIT waits for the slot's list to
       be empty.
     - ``+test=move``, message model, pipeline model
     - message model rejects ``redirect-in-dir`` and ``hold-in-flight-ignored``, pipeline model rejects ``hold-decision-ignored``. ``+test=move`` passes. Closed.

   * - R5
     - In the sequence A, B, A in one bank, the second A skips its read but
       finds A neither in P2 nor in the write-back register, and loses A's
       update. A single write-back register also drops about a quarter of
       the samples.
     - high
     - A skipped read captures the matching write-back value at the end of
       P1, and each bank has a write-back queue of two entries. The expected
       drop rate (8.4% at full load) is stated and measured.
     - ``+test=profiler``, ``+test=workload``, pipeline model
     - pipeline model rejects ``no-capture`` and ``no-p2-bypass``. ``+test=profiler`` passes. The workload measures 1 dropped sample per mille but fails on throughput, so the row stays open.

   * - R6
     - At four lookups per cycle the modulo-four count wraps at the same lane
       every cycle, so three ports are never sampled.
     - medium
     - The lane at which each cycle's count starts rotates by one every
       cycle.
     - ``+test=profiler``
     - ``+test=profiler`` passes, with all four lanes sampled. Closed.

   * - R7
     - Root gate enables reset to off, so gated registers keep random state
       through reset and a garbage header leaves after release.
     - high
     - Every gate enable is forced on while its domain is in reset, and the
       minimum reset length gives every gated register two clocked edges.
     - ``+test=reset_core`` and ``+test=reset_apb`` on gate-level netlists
       from random starts, four-state simulation
     - open: the reset runs pass on RTL, and gate-level runs are not made yet.

   * - R8
     - Credits return before the tables are written, so lookups read
       unwritten rows. A core reset mid-move leaves a MOVING entry with no
       slot. Scan shift writes the macros.
     - high
     - The core sweeps both tables to invalid after reset and returns no
       credit until done. The SRAM wrappers hold ``ce_in`` low while
       ``scan_en`` is high. The project writes its own macro models, because
       the kit's ``fakeram_256x64`` model ORs writes.
     - ``+test=reset_core``, ``+test=profiler`` (row rewritten with fewer
       bits set), scan shift simulation
     - open: ``+test=reset_core`` and ``+test=profiler`` pass, and the scan shift simulation passes on the placed netlist of run T1 (all sixteen chains), but has not yet run on a final netlist.

   * - R9
     - Configuration held in both domains diverges when only ``rst_n``
       pulses, and a short ``rst_n`` falls between ``pclk`` edges.
     - high
     - Configuration and status live only in the core and are reached
       through one handshake. Each reset is synchronized into the other
       domain and ends a pending access with an error. Either reset lasts at
       least 40 ns.
     - ``+test=reset_apb``
     - ``+test=reset_apb`` passes. Closed.

   * - R10
     - After an idle stretch the lane root gate is off, and the header
       register of an unannounced request keeps stale data while its valid
       bit loads.
     - medium
     - Port registers are never behind a root gate. Header and data port
       registers have leaf gates enabled by the pin's valid, and the lane
       root enable comes from the valid pins.
     - ``+test=lookup``, port register skew in sign-off timing
     - open: ``+test=lookup`` passes, and port-register skew is not timed before a clock tree exists.

   * - R11
     - The east column (drain block, directory pairs and north band) is
       166.8 um against a 166 um core, and east pins cannot use the vertical
       layers M5 and M7.
     - medium
     - The directory buffer moves west of the drain block. The east column
       is ``drain_in`` registers, drain block and ``drain_out`` registers,
       with east pins on M4 and M6. Bands are set by script.
     - floorplan check, first floorplan
     - the floorplan check passes on the placed design (P5). Closed.

   * - S1
     - Two trackers with full hold buffers each stop the other's class-0
       ingress, which also carries their FREEZE commands, so neither move
       can finish. One tracker alone never shows it.
     - high
     - A third class (2) carries everything sent to homes, with its own
       buffers and credits, and passes every tracker without lookup or hold.
     - ``+test=holdfull``. The message model has one tracker and does not
       cover this case.
     - open: ``+test=holdfull`` passes with classes 1 and 2 flowing while class 0 is stopped, and two trackers are not simulated.

   * - S2
     - A refused ALLOC frees its slot with a request still held, which is
       then lost or sent to another page's home. In RETIRE, a request decided
       hold just after the list emptied can be stranded.
     - high
     - A refused move keeps its page in the move table and releases its
       held requests to the page's current home. A slot goes FREE only with
       an empty list and no hold decision for it in L4.
     - ``+test=hotpage``, message model, pipeline model
     - message model rejects ``eviction-switches-early`` and ``free-with-hold-in-flight``, pipeline model rejects ``hold-decision-unchecked``. ``+test=hotpage`` passes. Closed.

   * - S3
     - With eight moves in flight the old homes interleave their data flits,
       the drain buffer fills with partial pages, and moves either hang or
       take about 1,000 cycles a page.
     - high
     - The old home sends data only after GRANT, which follows the
       reservation of a whole drain page. A page leaves only when complete.
     - ``+test=drain``. The message model has one page and does not cover
       contention for the drain pages.
     - ``+test=drain`` passes. Closed.

   * - S4
     - A core reset alone forgets a moved page, which then has two homes, and
       leaves the mesh stop's credits out of step with the tracker.
     - high
     - No change in the tracker. The system reset rule resets the mesh stop,
       the drain network and every home slice of the cluster with ``rst_n``,
       and no neighbour sends before new credits. The testbench follows it.
     - ``+test=reset_core``
     - ``+test=reset_core`` passes with the bench following the system reset rule. Closed.

   * - S5
     - Counts saturate at 255 and never age, so a page either stays with its
       old accessor for ever or moves back and forth between two tiles.
     - medium
     - An increment at 255 first halves both counts, and a tie keeps the
       current home.
     - ``+test=profiler``
     - ``+test=profiler`` passes, halving at 255 and the tie included. Closed.

   * - S6
     - Entries of pages that are no longer used are never freed, so full
       sets refuse every later move and migration slowly stops.
     - medium
     - A refusal starts an eviction move of a STABLE page of the set back to
       its default home, which frees the way for the next request.
     - ``+test=hotpage``
     - ``+test=hotpage`` passes, with way 0 evicted first. Closed.

   * - M1
     - An ALLOC read finds that the requested new home already is the page's
       current home. The specification freed the slot at once, so a request
       held during the read was passed by newer ones, and it released held
       requests unchanged, so for a moved page they went to the default home,
       which no longer holds the page.
     - high
     - The move ends like a refusal without the refusal count. The page
       stays in the move table and new requests for it are held. Held
       requests go to the current home, redirected when that is not the
       default home. The slot goes FREE only with an empty list and no hold
       decision for it in L4.
     - message model, a bench run still to be named
     - message model rejects ``self-move``, ``early-end-frees-at-once`` and ``early-end-releases-unchanged``. Open: no bench run ends a move early, and no stimulus at the pins can. A move request follows its sample by about five cycles and names a leader other than the sample's home, and that home changes only at a commit, while the page is still in the move table, so such a request is dropped. The early end is kept in the RTL as a guard that the pins cannot reach.

   * - C1
     - Lanes 1 to 3 keep port 0 busy with three to five queued entries each,
       and lane 0 queues one request for port 0 and one for the idle port 1.
       The longest-queue-first arbiter never admits lane 0's head, so both
       requests wait for ever, and a FREEZE whose snapshot holds them waits
       too.
     - high
     - A head that was ready and not taken for three cycles is exempt from
       the longest-queue rule until it leaves, so a head whose port has a
       credit in every cycle leaves within 17 cycles at the head.
     - a bench run with three lanes saturating one port and one request on
       the fourth
     - Fixed in the RTL (run B3). ``+test=lookup`` has the case from run B4
       and checks both requests against the bound of the 17th cycle at the
       head. It passes, with waits of at most 5 cycles, and fails on a copy
       of the RTL without the exemption. Closed.

   * - C2
     - One port's class-2 credits return once in ten cycles. The lane whose
       traffic goes there is refused by its own output-queue rule, counts as
       lagging and holds back every lane's class-0 credits, so all four lanes
       run at a tenth of their rate.
     - medium
     - Only a lane that both issue rules would let issue counts as lagging.
     - a bench run with one slow port
     - Fixed in the RTL (run B3). ``+test=lookup`` has the case from run B4,
       with port 0 first never credited and then credited once in ten
       cycles. Lanes 1 to 3 keep one request and one class-0 credit per
       cycle, less one cycle for each credit that lane 0 gets back. It
       passes, and fails on a copy of the RTL in which a refused lane lags.
       Closed.

   * - C3
     - A request that loses its bank in the port register does not hold back
       the other lanes' credits in that cycle, where the interface said it
       did.
     - low
     - The interface now says that a port-register request counts from the
       next cycle.
     - specification
     - Closed.
