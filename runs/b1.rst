=========
B1, bench
=========

``signoff run signoff/hmt.toml --only lock,design,bench`` passed 15 of 16 items. The workload run failed::

  FIGURE lookups_per_kcycle 2803
  FIGURE drain_cycles_per_page 128
  FIGURE decision_latency_cycles 5
  FIGURE sample_drop_permille 1
  CHECK FAILED cycle 4196 (4662.207 ns): 5607 lookups in 2000 steady cycles

A probe showed all four lanes issuing in only 257 of 401 cycles, and most refusals came from the output-queue admission rule, which asks for more free entries than the lane has lookups in flight. The hold-buffer rule refused 9 cycles. The cause of the queues' occupancy under conflict-free traffic is not found yet. A trial with eight-entry output queues broke the queue counters, whose widths assume six entries, and was not pursued. The miss is listed in signoff/pending.
