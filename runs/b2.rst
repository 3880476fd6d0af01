=======================
B2, workload throughput
=======================

The probe of B1 counted refusals without asking why the output queues were full. A second probe, which printed every lane's L1 state, bank and output queue count in each cycle, showed the cause. Up to the first sequencer access of the workload (the ALLOC read of the first move) all four lanes issued in every cycle. That access took one lane's bank for a cycle, the lane fell one request behind, and its queue head from then on met the other lanes' heads on a bank or a port in most cycles. In the steady window 1,630 lane-cycles were lost to bank conflicts and 790 to the output-queue rule. The bench keeps every lane queue topped up, so the lanes never drained together and never fell back into step. The ports sent in about 69% of cycles with credits to spare, near the known limit of four first-in, first-out inputs whose heads contend.

Neither queue depth nor the admission rule was the cause. Every credit loop has the occupancy that full rate needs: the class-0 loop is 4 cycles against 4 entries, a lookup holds an output queue entry for 4 cycles (L2, L3, L4 and the decision register) and the rule asks for one more for the issuing lookup, which 6 entries cover with one to spare, and the ``mesh_out`` loop is 3 cycles against the 8 credits that the bench returns. The rule counts each lookup in flight once and the registered queue head adds no bubble. Output queues of 8 and of 15 entries, with widened counters, gave 2,790 and 2,754.

The fix keeps the lanes in step. Class-0 credits now return in the same cycle in every lane, and no lane returns one while another lane holds an unissued request and owes none, so a lane that falls behind holds the others until all have drained. Each port arbiter lets only the lane heads of the longest output queues into its round robin, so the queues even out. The credits alone gave 3,966, and both rules together give::

  PASS  bench        16 of 16 items passed, 110 s
  FIGURE lookups_per_kcycle 4000
  FIGURE sample_drop_permille 20
  FIGURE commit_wait_cycles 63

The workload gave 4,000 with bench seeds 2 to 9 as well. The rules add 12 flops and the comparators of the port arbiters. The same run carries the ``drain_out`` schedule that sends the lowest ready slot's burst first, as the interface asks. No bench run has a data burst ready beside another burst, so that change is not exercised. No placement has been run on this RTL, and the port arbiters' new term lies on the path to the ``mesh_out`` header registers, which were among the worst endpoints of P5.

.. list-table::
   :header-rows: 1

   * - run
     - lookups per 1,000 cycles
     - bench runs passing
   * - B1
     - 2,803
     - 11 of 12
   * - B2
     - 4,000
     - 12 of 12
