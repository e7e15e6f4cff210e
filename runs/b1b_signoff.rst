b1b: sign-off of revision B1
============================

Run b1a left two misses in B1's whole sign-off: the RTL check could not pair
the correlator arrays (as on A0 before run r07) or the three overrun flags,
which stand in spare scan flops that a metal-only change cannot rename, and
``runs/signoff.csv`` had no row for B1. B1's sign-off file now lists both
kinds of register under ``[[retimed]]`` with the reason, and the run
recorded its figures (``signoff run signoff/divcomb_b1.toml --record``, on
the b1a layout and commit 424748a).

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 347 s
   PASS  equiv        6 of 6 items passed, 522 s
   PASS  rtl          7 of 7 items passed, 2860 s
   PASS  drc          3 of 3 items passed, 2932 s
   PASS  mutants      2 of 2 items passed, 3120 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS divcomb_b1: 30 passed; not applicable: rebuilt, levels, faults, record

==============================  ==========  ==========
Figure                          A0 (r07)    B1 (b1b)
==============================  ==========  ==========
Setup slack, slow (ns)          +1.605      +1.605
Hold slack, fast (ns)           +0.063      +0.063
Power, typical (mW)             15.86       15.86
Cells added, removed, moved     n/a         0, 0, 0
Nets rerouted                   n/a         53
Base-layer XOR                  n/a         0 of 9 layers differ
==============================  ==========  ==========

The lock check passed in this run, since it ran in the project's own
checkout.
