================
B3, review fixes
================

A review of B2's change found that the longest-queue-first arbiter can starve a lane's head (row C1 of the Trumpeter-HMT design review), and that a lane refused by its own output-queue rule held back every lane's class-0 credits (row C2). Each lane now counts the cycles in which its head was ready and not taken, and after three the head is exempt from the longest-queue rule. The longer-queue comparison is registered from the counts before the cycle's grants, so the arbiter's path gains only a registered bit. Only a lane that both issue rules would let issue counts as lagging. With these::

  PASS  bench        16 of 16 items passed
  FIGURE lookups_per_kcycle 4000
  FIGURE sample_drop_permille 18
  FIGURE commit_wait_cycles 96

The workload gave 4,000 with bench seeds 2 to 9. The starvation case of C1, in a scratch testbench that is not part of the project, sent lane 0's two requests 9 cycles after sampling, where B2's RTL sent neither in 5,100 cycles. No bench run has either case yet.
