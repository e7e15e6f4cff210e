Release 1.6: record and release runs
====================================

Release 1.6 repairs two faults of release 1.5's RTL (a loss of lock in a
pair request's cycle, and the derivative's last-beat fill after a pair load
just before a join) and lays out every level again. Each run is ``make
signoff`` from a clean clone beside the locked limits, with ``build/``
linked to an empty folder. The record runs left the ``*-unchanged`` steps
out (``UNCHANGED_STEPS=no``).

First record run: r29, b1t, b2m, c16 and w14
--------------------------------------------

``make signoff SIGNOFF_FLAGS=--record UNCHANGED_STEPS=no`` at ``b8f02de``
took 42 minutes. Sign-off passed on all five levels, but two of the
project's steps failed; their logs were not kept:

* B2's ``eco-reroutes`` found three nets (``_0573_``, ``net4474`` and
  ``net4565``) moved by a track with the same length, which the ECO's
  fingerprint of length and size did not name. The ECO script now names
  every net whose wire shapes changed (``6b5e15e``).
* The compact derivative's clock report found sat1's even SRAM leading its
  capture flops by 0.142 ns at the fast corner, below the report's 0.15 ns.
  The compact settings now let the SRAM clocks lead by 0.5 ns (``ff78124``).

A0's coupling gate on this run's final database flagged
``reset_tree_net_1`` (0.71), as in release 1.5. The A0, B1, B2 and wide
layouts of r30 equal this run's.

Record run: r30, b1u, b2n, c17 and w15
--------------------------------------

``make signoff SIGNOFF_FLAGS=--record UNCHANGED_STEPS=no`` from a clean
clone of ``ff78124`` took 36 minutes. All five levels end in SIGNOFF PASS,
and all 78 of the project's steps passed. The record check renewed
``runs/signoff.csv``, and the digests of each level's routed DEF and netlist
went into ``runs/r30_final.sha256``, ``b1u``, ``b2n``, ``c17`` and
``w15_final.sha256``. Its figures are in the README and the release notes;
the run's logs were not kept beyond the release run below, which repeats
them.

Release run: r31, b1v, b2o, c18 and w16
---------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of ``9783866``
took 24 minutes (1,442 s). All five levels end in SIGNOFF PASS with the
record check among the passed groups:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS divcomb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS divcomb_b1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS divcomb_b2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS divcomb_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS divcomb_wide: 30 passed; not applicable: frozen, rebuilt, levels, faults

All 83 steps passed, among them:

.. code-block:: text

   divcomb: signoff step a0-unchanged passed in 0 s
   divcomb_b1: signoff step b1-unchanged passed in 1 s
   divcomb_b2: signoff step b2-unchanged passed in 0 s
   divcomb_compact: signoff step compact-unchanged passed in 1 s
   divcomb_wide: signoff step wide-unchanged passed in 1 s
   b1: change 1 uses 3 spare cells, change 2 uses 19 (limit 30 each)
   b2: change 3 uses 19 spare cells (limit 30)
   PASS 9 layers below Metal1 compared, 0 differ
   PASS coupling gate: none of 822 reset tree nets flagged
   reset-budget: 162 upper nets, longest 301.8 um (reset_tree_net_6) against 400 um
   PASS coupling gate: none of 845 reset tree nets flagged
   reset-budget: 182 upper nets, longest 299.3 um (reset_tree_net_2) against 400 um
   read-buses: sat0  927 um from the capture flops' centre, 1310 um from the farthest, budget 1500 um
   review-bench: lock_loss_in_request passed (253 ms)
   wide-directed: wide_pair_load_late: BENCH PASS, FIGURE ready_to_beat_cycles 7
   wide-fill-mutants: load_fill_offset: caught by wide_pair_load_late

The placed utilization (53.85%, 66.97% and 54.66%) is from ``make
check-floorplan`` on this run's placed databases. CI (``make ci``) passed
on a clean clone of the same commit with an empty home folder in 13
minutes (758 s).

Not run
-------

No crosstalk or noise analysis was run on any level. The kit's density
rules were not run. The core reset window was judged by the crossing
check's structure only.
