r08: quality window and rejoin check, whole sign-off from a clean checkout
==========================================================================

Two RTL changes came out of the second reading of the plan (findings S4 and
S7 in the document Design review). The estimator now measures each frame
over its quality window, which ends 64 symbols before the closing marker, so
the division ends while the marker arrives and every weight reaches the
tracker in the cycle after its boundary. Before, a combined frame start
waited up to 33 cycles for the latest path's weight when that path burst its
marker at one symbol per cycle, and the ``latency`` run gave 33 cycles
against the requirement of 8. The tracker also lets a paired path join only
with fewer than 2040 unread words, because a path that pairs again after an
overrun and a long decoder stall could otherwise read overwritten words.

The outline, floorplan, grid and flow settings are those of run r07. The
flow from synthesis to GDS takes about 75 seconds on this machine, so each
change was laid out at once (commits bb37919 and 1af2105) before the whole
sign-off. ``make signoff SIGNOFF_FLAGS=--record`` then ran in a fresh clone
of commit f080aa4 with an empty build folder, beside the locked limits, so
``lock`` was checked too.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 26 s
   PASS  slack        36 of 36 items passed, 133 s
   PASS  equiv        6 of 6 items passed, 165 s
   PASS  gatesim      24 of 24 items passed, 414 s
   PASS  mutants      2 of 2 items passed, 690 s
   PASS  lvs          10 of 10 items passed, 834 s
   PASS  rtl          7 of 7 items passed, 1194 s
   PASS  drc          3 of 3 items passed, 2449 s
   SIGNOFF PASS divcomb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   clock    corner  sinks   min (ns)  mean (ns)   max (ns)  skew (ns)
   clk_core slow     4473      1.238      1.265      1.294      0.056
   clk_core fast     4473      0.530      0.548      0.565      0.035
   SCAN SHIFT PASS   (8 chains, 201 bits each)
   XPROP PASS        (30,198 clk_core cycles judged, 411 beats)
   review-bench: 0 failed (ten directed runs)

The worst setup path is still the OFDM estimator's divider, and the worst
hold path a packer lane into an SRAM data input. The estimator lost its
pending-stamp registers and the tracker its compare, and the window compare
in the lock unit is small, so the cell count moved by 24.

================================  ==============  ==============
Figure                            r07             r08
================================  ==============  ==============
Setup slack, slow, func (ns)      +1.605          +1.580
Hold slack, fast (ns)             +0.063          +0.068
Setup slack, slow, shift (ns)     +3.963          +4.424
Clock skew, slow / fast (ns)      0.090 / 0.043   0.056 / 0.035
SRAM clock lead, slow (ns)        0.37 to 0.42    0.40 to 0.41
SRAM clock lead, fast, least      0.151           0.171
Power, typical, workload (mW)     15.86           16.81
Static IR drop (%)                0.037           0.060
Synthesized cells                 25,608          25,632
Placed cells                      30,200          29,964
Utilization, placed (%)           53.76           53.62
Ready-to-beat latency (cycles)    7               7
Mutants caught, all, control (%)  93.3, 80.0      96.7, 90.0
DRC, LVS, router markers          pass, pass, 0   pass, pass, 0
================================  ==============  ==============

The power figure comes from the ``workload`` run's activity, whose weights
now come from the quality window. The latency figure now also counts the
first beat of a combined frame. Two estimator mutants that no test could
reach before went away with the pending stamp.

Not checked in this run: the ready-to-beat count at a frame start whose
latest path sends its marker and the next frame's first word in one
unbroken burst, since the previous beat then leaves only 4 cycles earlier
and the count has no sample there (the ``latency`` run checks those beats'
data and weights only).
