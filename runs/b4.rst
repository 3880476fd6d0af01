========================
B4, coverage and mutants
========================

With the workload passing, the sign-off command's coverage and mutant checks run for the first time (``signoff run signoff/hmt.toml -j 4 --only lock,design,bench,coverage,mutants``). Added stimulus inside the existing runs covers a saturating profiler candidate, shared reads and bank conflicts in every bank, the port round robin's shares, every credit count of every port and class, repeated answers and stray flits for every slot. One coverage exclusion stands, the ``default`` arm of the slot's phase case, which no input reaches. A first run on the RTL of B3 caught 29 of 30 drawn mutants and 18 of 20 in control logic. ``+test=lookup`` then gained the cases of review rows C1 (three lanes saturating a port, one request of the fourth lane to it and one to an idle port, each taken by its 17th cycle at the head) and C2 (one port's class-2 credits stopped, then returned once in ten cycles, with the other lanes held to their rate), and ``+test=profiler`` a test in which three pages of one bank are sampled in consecutive cycles, so that the second write-back entry is used, followed by an exact threshold check. Each new check was seen to fail on a scratch copy of the RTL without the rule it covers. Then::

  PASS  bench        16 of 16 items passed
  PASS  coverage     lines 100 % (1365 of 1365), branches 100 % (490 of 490)
  PASS  mutants      all 29 of 30 caught (1 others proved equivalent)
                     control 19 of 20 caught (1 others proved equivalent)

Two mutants survive, and neither changes a pin. Mutant 93 toggles slot 2's ``granted`` flag while the slot is FREE, and that flag is read only together with a drain page of the slot, which a FREE slot never holds, and leaving FREE clears it. Mutant 14 clocks one hold-buffer entry on the inverted clock, so the entry takes its write data half a cycle early. The data comes from registers and is stable all cycle, and an entry is never read in the cycle in which it is written, so only timing analysis can see the fault.
