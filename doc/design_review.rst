=============================
Trumpeter-HMT design review
=============================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. R1 to
R11 are the faults of that review. S1 to S6 are the cases of a second review
of the plan. M1 is a fault in the specification that the message model found
(Trumpeter-HMT protocol models, Findings). C1 to C3 are the faults of a
review of the change that keeps the lanes in step (run B2), given the
requirements, the plan and the specification. F1 to F8 are the findings of
the first full pass (run F1), and K1 to K10 the faults of a review of the
changed clock structure, given only the requirements and the changed plan.
P1 and P2 are faults found at the pins after the block was laid out, each
with a failing case, and mended in one RTL change. Each was fixed in the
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
       drop rule is stated and the workload measures the rate.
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
       the longest-queue rule until it leaves, so a head leaves within 23 of
       its ready cycles at the head.
     - a bench run with three lanes saturating one port and one request on
       the fourth
     - Fixed in the RTL (run B3). ``+test=lookup`` has the case from run B4
       and checks both requests against the bound of the 23rd ready cycle at
       the head. It passes, with waits of at most 5 cycles, and fails on a copy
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

   * - F1
     - Every clock gate is ``ICGx1_ASAP7_75t_R``, barred from resizing. Leaf
       gates drive subtrees of their own, so their clock arrives about
       120 ps before the registers that compute their enables. Setup
       -332.3 ps at SS, and 663 clock pins over 60 ps of slew at TT.
     - high
     - LVT gate sized by its load, leaf gates split by placement cluster and
       driving their registers directly, root gates beside the clock pin
       (Clock tree).
     - clock tree stage report, own insertion check, sign-off clocks and
       slack checks of a closing run
     - Open. Run F2's tree has 48 register clock pins over 60 ps at TT
       (137 ps worst) and a leaf gate clock on average one gate delay ahead
       of its registers. Setup before repair is -233.5 ps.

   * - F2
     - Enables computed from the egress arbiter's grant arrive late in the
       cycle at gates whose clock is early: output-queue heads, the
       sequencer's command register and the hold buffer's release register
       were F1's worst endpoints.
     - high
     - Those registers take a register enable (Clock gating). The release
       register was later replaced by two output places that are written
       only while empty, so their gates are enabled from registers alone
       (F6's worst path).
     - bench, coverage and mutants again; gated-flop share and idle power
     - Fixed in the RTL. Bench, coverage and mutants pass on it (run F2).
       Gated share and idle power not measured on it yet.

   * - F3
     - The tree is stock and insertion on ``clk`` spreads from 289 to 539 ps
       at SS. Port registers are 93.6 ps apart against 55.6 ps.
     - high
     - Designed tree (Clock tree), port registers balanced to their mean.
     - own insertion check, sign-off clocks check
     - Open. Run F2: 313 to 544 ps at SS (mean 447 ps). No balancing of
       port registers yet.

   * - F4
     - No timing repair after placement.
     - high
     - Setup and hold repair after the tree and after global route, and a
       scripted ECO stage after detailed route.
     - stage reports with repair runtimes
     - Open. The clock tree and global route stages repair. Run F2's setup
       repair after the tree did not finish in 15 minutes. No ECO stage yet.

   * - F5
     - Scan hold misses of up to 170 ps on QN-to-SI links between neighbours
       on different clock branches.
     - high
     - Chains reordered by clock leaf after the tree, within their
       membership (Scan stitching).
     - hold after repair at SS and FF
     - Open. Run F2: neighbours sharing a leaf rose from 1,903 to 11,709
       of 14,725 links. Hold after repair not measured yet.

   * - F6
     - Detailed routing took 239 minutes at 14 threads and 39.6 GB, with
       50,842 markers after its first pass, most of them end-of-line and
       spacing on M2 (Trumpeter-HMT runs, F1).
     - medium
     - Not found yet. The grid's straps on M5 to M7 were one candidate, but
       they carry few markers.
     - detailed route of the closing run
     - Open. A trial pass on F2's tree gave 41,695 markers, 26,871 on M2
       and 8,835 on M3 against 291 on M6 and M7 (Trumpeter-HMT runs, F2).

   * - F7
     - The final stage cut the pins of F1's older floorplan after routing,
       which left 228 ``drain_in`` nets open and 36 M4.W.5 markers.
     - high
     - The floorplan draws pins at their final size.
     - routing, LVS and DRC of a fresh routed run
     - Open until a fresh run is routed. A trial on F2's tree found that the
       new drawing left all 264 ``drain_in`` pins without an access point,
       because they lay across their horizontal layer. Drawn along it, pin
       access passes (Trumpeter-HMT runs, F2).

   * - F8
     - The sign-off ``rtl`` check reports one output, 6,842 registers and
       four macro inputs of F1's final netlist different from the RTL.
     - medium
     - To be diagnosed on a fresh run, on the synthesized netlist and with
       and without the scan swap.
     - sign-off ``rtl`` check
     - Open.

   * - K1
     - A held request is released while its port is busy. If the hold
       buffer's root gate closed with the release register still full, the
       request would be sent again.
     - high
     - None needed. The root gate's enable stays on while any move slot is
       active, and a request in the release register still counts in its
       slot's list, so its slot cannot end and the gate stays open. The
       same holds for both output places that replaced the release
       register.
     - reading of the RTL; ``+test=holdfull``
     - Closed by reading. No bench run targets this case alone.

   * - K2
     - The ``mesh_out`` header registers keep leaf gates enabled by the
       port's next valid, the OR of this cycle's grants, which is the same
       late logic that failed in F1. About -290 ps is expected.
     - high
     - Gate by a registered early condition and load by the grant through a
       register enable, or move the registers to the register-enable list.
     - clock tree stage report
     - Open. Run F2 has 311 failing header register endpoints before repair,
       F3's tree 326. After the repairs of run F4 no header register is among
       the ten worst endpoints at global route (-54.9 ps worst).

   * - K3
     - A leaf gate enable is checked one gate delay before its registers
       against the gate's enable setup (92 ps for ``ICGx8DC`` at SS), about
       110 ps more than a flop input, plus the wire to every copy. The
       timing budget has no line for it.
     - high
     - A leaf-gate enable line in the budget, smaller gates for small parts,
       and a placement margin on gate enables.
     - clock tree stage report
     - Partly fixed. The hold buffer now reads its next free entries a cycle
       ahead into registers, so its entry gate enables start at a register
       (runs F3 and F4). On F3's tree 239 entry gate enables still failed
       before repair, and none is among F4's ten worst endpoints at
       global route.

   * - K4
     - The port budget section states 30 ps of port-register skew and the
       clock tree section 55.6 ps. Header registers sit one leaf gate after
       their ungated valid registers (36 to 47 ps at SS).
     - medium
     - One limit, the specification's 55.6 ps. Ungated port registers can
       take an always-enabled copy of the leaf gate.
     - sign-off clocks check
     - Open.

   * - K5
     - Root gates beside the clock pin give every unit a second trunk, and
       the ungated branches need delay padding of 150 ps or more, so the
       300 ps insertion target cannot be met.
     - medium
     - Place each root gate at the centre of its sinks, or tap the root
       gates from the root buffer.
     - own insertion check
     - Open. Run F2: 544 ps at SS. Run F4, with the builder's delay chains
       trimmed and early leaves delayed: 532 ps at the latest register, a
       mean of 442 ps.

   * - K6
     - The OCV budget counts 60 ps. Non-common clock paths of about 270 ps
       on each side add 27 ps to the 45 ps of the data path.
     - medium
     - Budget 5% of the launch and capture clock paths below their common
       point as well.
     - stage reports
     - Open.

   * - K7
     - The stage margins do not add up: a place margin of -55 ps cannot
       leave +20 ps after the tree when the tree costs time.
     - medium
     - Margins derived from measured degradation between stages.
     - own stage margin check
     - Margins written (placement 0, clock tree +40, global route 0 ps).
       Run F4 misses all three: -6.5, -43.8 and -54.9 ps.

   * - K8
     - An SRAM clock pin (27.6 fF) on a leaf net adds up to 25 ps of delay
       and can push the net over 60 ps of slew at TT. SRAM inputs need 58 ps
       of hold at every corner.
     - medium
     - A leaf buffer of its own for each SRAM, and the SRAM input hold in the
       budget.
     - sign-off clocks and hold checks
     - Open.

   * - K9
     - A gate that drives SRAMs and registers but no other gate would count
       as a leaf gate and be split, putting an SRAM below a leaf gate.
     - low
     - A gate that drives an SRAM counts as a root gate.
     - clock tree stage log
     - Open. In run F2 the SRAM clock pins are off their nets while gates
       are split, so no SRAM was counted, but the rule is not written.

   * - K10
     - The split netlist has ``ICGx8DC`` and ``ICGx5`` copies that the RTL
       does not have, and the plan does not say how equivalence matches
       them.
     - low
     - Show a passing sign-off equivalence run on a netlist with the split.
     - sign-off ``equiv`` check
     - Open.

   * - P1
     - A move is refused because both ways of its set hold other pages. From
       the cycle after the refusal the slot releases its held requests,
       while an older request for the page, decided before the ALLOC, still
       waits in its lane's output queue, so the held one leaves first.
     - high
     - A refused or early-ended slot releases only once every lookup that
       compared the move table before the slot entered it has left its
       output queue, the wait that already guards the FREEZE write.
     - ``+test=refused_order``
     - Fixed in the RTL. The test fails on the RTL before the fix (188
       checks) and passes after it. Closed.

   * - P2
     - Class-1 and class-2 credits return to one port in different cycles.
       The port's single round-robin pointer moves past every source of the
       other class at each grant, so the lowest source of each class takes
       all of that class's turns. Lanes 1 to 3's class-1 buffers send
       nothing, and a move waits for a DATA_ACK on a starved lane for as
       long as the other traffic runs.
     - high
     - A pointer for each credit group, and the groups in turn when both
       ask. The interface (Order) gives the bounds of 7 and 19 passed-over
       ready cycles.
     - ``+test=egress_credits``, ``+test=lookup``
     - Fixed in the RTL. ``+test=egress_credits`` fails on the RTL before
       the fix (14 checks) and passes after it. Closed.

   * - P3
     - A move is refused while no request for its page is held, so the slot
       leaves ALLOC for RETIRE at once. A request that read the slot's last
       ALLOC cycle is decided hold in RETIRE and released at once, while
       older passes for the page from the same lane still wait in its
       output queue behind a port without credits, so the held one leaves
       first.
     - high
     - A refused or early-ended slot keeps its held requests in every phase
       until the lookups that compared the move table before it entered
       have left the output queues.
     - ``+test=refused_retire``
     - Fixed in the RTL. The test fails on the RTL before the fix (4
       checks, seeds 1 to 10) and passes after it. Closed.
