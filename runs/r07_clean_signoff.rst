r07: whole sign-off from a clean checkout
=========================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
749454e with an empty build folder: synthesis, floorplan in the frozen
outline, power grid, scan, placement, spares, chains, clock tree, routing,
fill, GDS, then the whole ``signoff`` run, the clock report, the scan-shift
and four-state simulations, B1 and the hand-off views. The layout equals
r05's in every figure, since only the outline's source changed (fixed at
RTL freeze instead of computed, to the same size).

The sign-off of A0 passed. In the clone there is no locked copy of the
limits beside the checkout, so ``lock`` had nothing to compare, and
``record`` wrote ``runs/signoff.csv`` instead of comparing with it. CI
checks ``lock`` at every landing.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 49 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  slack        36 of 36 items passed, 197 s
   PASS  gatesim      24 of 24 items passed, 338 s
   PASS  power        4 of 4 items passed, 436 s
   PASS  ir           2 of 2 items passed, 557 s
   PASS  mutants      2 of 2 items passed, 765 s
   PASS  lvs          10 of 10 items passed, 767 s
   PASS  rtl          7 of 7 items passed, 1190 s
   PASS  drc          3 of 3 items passed, 2679 s
   SIGNOFF PASS divcomb: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The project's own checks on the routed netlist passed as well:

.. code-block:: text

   clock    corner  sinks   min (ns)  mean (ns)   max (ns)  skew (ns)
   clk_core slow     4527      1.353      1.393      1.443      0.090
   clk_core fast     4527      0.582      0.603      0.625      0.043
   SCAN SHIFT PASS   (8 chains, 201 bits each)
   XPROP PASS        (30,198 clk_core cycles judged, 399 beats)

================================  ===================
Figure                            r07
================================  ===================
Setup slack, slow, func (ns)      +1.605
Hold slack, fast (ns)             +0.063
Setup slack, slow, shift (ns)     +3.963
Clock skew at sign-off (ns)       0.084
Power, typical, workload (mW)     15.86
Static IR drop (%)                0.037
Synthesized cells                 25,608
Placed cells                      30,200
Lines, branches covered (%)       99.7, 98.7
Mutants caught, all, control (%)  93.3, 80.0
DRC, LVS, router markers          pass, pass, 0
================================  ===================

The sign-off took 45 minutes, DRC with the extra rules being 2,679 s of it,
and the whole ``make signoff`` 67 minutes. Its B1 part was stopped by hand
after 17 minutes: that checkout's B1 configuration predates the pairing of
the overrun flags in the RTL check (commit 424748a), so it could only have
repeated run b1a's miss, and B1 was signed off from the later commit instead
(run b1b). The hand-off views were then written and their checks passed, so
``make signoff`` ended with an error only for the stopped B1 step.
