b1c: revision B1 on the layout of run r08
=========================================

The RTL change of run r08 gave A0 a new routed database, so B1 was built
again from it in the same ``make signoff`` (clean clone of commit f080aa4).
The patch in ``eco/`` was rebased onto the new A0 sources first. Its RTL
part is unchanged. In the patched model and generator, a path that loses
lock now leaves at the next beat in the two directed runs with a missed
marker (``rejoin_blanked`` and ``lock_loss_override``), because B1 zeroes it
there, and the B1 bench now runs the ten directed runs besides the twelve
sign-off runs (22 of 22 passed).

The ECO script found its spares and nets by query on the new database
without change. Change 1 took three and2 spares, the farthest 205 um from
its enable flop, with 6.86 ns of setup slack or more on the rewired D
inputs. Change 2 took 19 spare cells, against 20 on the layout of run r05,
since the script picks the nearest free spares of each kind and the spare
groups stand in slightly different places.

.. code-block:: text

   b1: change 1 uses 3 spare cells, change 2 uses 19 (limit 30 each)
   b1: 49 nets touched
   b1: 0 markers, 0 antenna violations
   PASS 9 layers below Metal1 compared, 0 differ
   PASS  frozen       6 of 6 items passed, 216 s
   PASS  equiv        6 of 6 items passed, 245 s
   PASS  drc          3 of 3 items passed, 2474 s
   PASS  rtl          7 of 7 items passed, 2610 s
   SIGNOFF PASS divcomb_b1: 30 passed; not applicable: rebuilt, levels, faults, record

==============================  ==========  ==========
Figure                          A0 (r08)    B1 (b1c)
==============================  ==========  ==========
Setup slack, slow (ns)          +1.580      +1.579
Hold slack, fast (ns)           +0.068      +0.067
Power, typical (mW)             16.81       16.81
Cells added, removed, moved     n/a         0, 0, 0
Nets rerouted                   n/a         58
Base-layer XOR                  n/a         0 of 9 layers differ
==============================  ==========  ==========

Both sign-offs ran with ``--record`` and wrote ``runs/signoff.csv``.
