r09: whole sign-off with the per-beat latency samples
=====================================================

After run r08 the testbench and model changed, the RTL did not. Every beat
whose data are ready while earlier beats are still in flight can now be a
latency sample, counted to the cycle in which ``dec_valid`` is high with that
beat, and the model marks the samples that the registered frame-start
decision makes 8 cycles long. The ``latency`` run's two frame starts in an
unbroken OFDM burst, which r08 could not measure, are samples now. A new
directed run, ``default_frame``, runs nine frames of the reset length of
16,384 symbols, so every path's 17-bit count and stamps wrap once.

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
7a37313 with an empty build folder, beside the locked limits. The layout is
that of r08, built again from the same sources: the routed DEF came out
byte for byte the same, and so did every layout figure.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 30 s
   PASS  mutants      2 of 2 items passed, 697 s
   PASS  rtl          7 of 7 items passed, 994 s
   PASS  drc          3 of 3 items passed, 2077 s
   SIGNOFF PASS divcomb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SCAN SHIFT PASS   (8 chains, 201 bits each)
   XPROP PASS        (30,198 clk_core cycles judged, 412 beats)
   review-bench: 0 failed (eleven directed runs)

==================================  ==============  ==============
Figure                              r08             r09
==================================  ==============  ==============
Setup slack, slow, func (ns)        +1.580          +1.580
Hold slack, fast (ns)               +0.068          +0.068
Ready-to-beat, largest (cycles)     7               8
Ready-to-beat, workload (cycles)    7               7
Latency samples, twelve runs        3,560           6,934
Mutants caught, all, control (%)    96.7, 90.0      96.7, 90.0
Lines, branches covered (%)         99.7, 98.7      99.7, 98.7
==================================  ==============  ==============

The largest count, 8 cycles, is that of the two unbroken-burst frame starts
of the ``latency`` run, as the specification predicts. It meets the
requirement of 8 with no cycle to spare. A copy of the RTL with the
frame-start decision one cycle later failed the run with 9 cycles at both,
and so did a case with one expected cycle moved.
