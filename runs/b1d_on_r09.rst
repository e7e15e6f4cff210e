b1d: revision B1 in the sign-off run r09
========================================

B1 was built again in run r09 (clean clone of commit 7a37313) from that run's
routed A0 database, which equals r08's. The patch in ``eco/`` was rebased
onto the A0 sources with the per-beat latency samples. The A0 expected
beats now use bit 41 for a count of 8 cycles, so B1's flag for the first
beat zeroed after a loss of lock moved to bit 42. The ECO made the same
choices as in run b1c, and the patched copy passed all 23 runs (twelve
sign-off runs and eleven directed runs).

.. code-block:: text

   b1: change 1 uses 3 spare cells, change 2 uses 19 (limit 30 each)
   b1: 49 nets touched
   b1: 0 markers, 0 antenna violations
   PASS 9 layers below Metal1 compared, 0 differ
   PASS  frozen       6 of 6 items passed, 201 s
   PASS  equiv        6 of 6 items passed, 259 s
   PASS  rtl          7 of 7 items passed, 1957 s
   PASS  drc          3 of 3 items passed, 2229 s
   SIGNOFF PASS divcomb_b1: 30 passed; not applicable: rebuilt, levels, faults, record

==============================  ==========  ==========
Figure                          A0 (r09)    B1 (b1d)
==============================  ==========  ==========
Setup slack, slow (ns)          +1.580      +1.579
Hold slack, fast (ns)           +0.068      +0.067
Power, typical (mW)             16.81       16.81
Ready-to-beat, largest          8           8
Cells added, removed, moved     n/a         0, 0, 0
Nets rerouted                   n/a         58
Base-layer XOR                  n/a         0 of 9 layers differ
==============================  ==========  ==========

Both sign-offs ran with ``--record``, and ``runs/signoff.csv`` came out
unchanged from runs r08 and b1c.
