========================
RC table and correlation
========================

``make rc-fit RC_RUN=F1`` fitted per-layer R and C to F1's OpenRCX SPEF over 19,574 nets of 10 um or more (``flow/rc_table.tcl``). The resistance fit is within 0.1%; the capacitance fit has a mean error of 10.6% per net, since coupling varies from net to net. On the 2,000 worst setup paths of F1's global-route database against the same start and end pairs on its final database with the SPEF::

  kit table     paths 2000, mean absolute error 1.32% (bias +0.65%), within 10%: 100.0% of paths, worst 6.8%
  fitted table  paths 2000, mean absolute error 1.60% (bias +1.03%), within 10%: 100.0% of paths, worst 8.8%

Both meet the specification's bounds (5% mean, 10% on 95% of paths). The fitted table was fitted and judged on the same run, so the next run is the first on which it is judged on data it was not fitted to. The check fails on estimates raised by 10% (``make rc-selftest``). The technology set-up now adds the fitted table to the platform's estimates.

Refit on F7
-----------

``make rc-fit RC_RUN=F7`` fitted the table again to F7's final extraction, over 18,702 nets of 10 um or more: mean and 95th-percentile error 10.8% and 32.5% in C, 0.1% and 0.2% in R. The per-layer figures moved by at most 9% (M2 C 0.185 to 0.171 fF/um, M5 C 0.169 to 0.184 fF/um), and the signal average R fell from 21.9 to 20.7 ohm/um. The clock average stays at 23.5 ohm/um, because the leaf gates' own output nets run on M2 and M3 (9.0 mm and 21.7 mm of F7's 67.8 mm of clock wire) while the tree above them runs on M4 to M7. F8 is the first run that uses this table. F10 is the first routed one, and its correlation, on data that the table was not fitted to, reads 2.09% mean absolute error (bias +1.49%) with every one of the 2,000 paths within 10%, worst 9.3% (F10 record). F11, on the same table, reads 2.17% (bias +1.57%) with 99.4% of paths within 10%, worst 10.5% (F11 record). F13, the whole ``make signoff`` run, reads 2.61% (bias +2.11%) with every path within 10%, worst 7.7% (F13 record). F14, also a whole ``make signoff`` run, reads 2.18% (bias +1.85%) with 98.9% of paths within 10%, worst 19.1% (F14 record). F15, the layout of the RTL change of B6, reads 2.07% (bias +1.34%) with every path within 10%, worst 8.8% (F15 record). F16 reads 1.86% (bias +1.31%) with 99.9% of paths within 10%, worst 33.4% (F16 record). F17, the layout of the RTL change of B7, reads 2.40% (bias +1.75%) with 98.3% of paths within 10%, worst 13.3% (F17 record).

On F7 the placement estimate put lane 3's ``queue_read[0]`` clock pin at 374 ps (early arrival at SS), and extraction at 348 ps. The mesh port register that launches into it read 497 ps in both. The 26 ps on the lane's root-gated branch is the largest difference between estimate and extraction that F7's worst paths show on the clock.
