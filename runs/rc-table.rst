========================
RC table and correlation
========================

``make rc-fit RC_RUN=F1`` fitted per-layer R and C to F1's OpenRCX SPEF over 19,574 nets of 10 um or more (``flow/rc_table.tcl``). The resistance fit is within 0.1%; the capacitance fit has a mean error of 10.6% per net, since coupling varies from net to net. On the 2,000 worst setup paths of F1's global-route database against the same start and end pairs on its final database with the SPEF::

  kit table     paths 2000, mean absolute error 1.32% (bias +0.65%), within 10%: 100.0% of paths, worst 6.8%
  fitted table  paths 2000, mean absolute error 1.60% (bias +1.03%), within 10%: 100.0% of paths, worst 8.8%

Both meet the specification's bounds (5% mean, 10% on 95% of paths). The fitted table was fitted and judged on the same run, so the next run is the first on which it is judged on data it was not fitted to. The check fails on estimates raised by 10% (``make rc-selftest``). The technology set-up now adds the fitted table to the platform's estimates.
