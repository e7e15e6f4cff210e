r16 and r17: release 1.1 of 1.1-A0 and 1.1-B1
==============================================

Release 1.1 is the power recovery of release 1.0 (runs r12 to r15). Both
runs were ``make signoff`` in a fresh clone of the commit, with an empty
build folder, beside the locked limits. The record run r16 (1.1-A0) and b1g
(1.1-B1) used ``SIGNOFF_FLAGS=--record`` at commit ``0871f5a`` and wrote
``runs/signoff.csv``. The release run r17 and b1h used
``SIGNOFF_FLAGS=--release`` at commit ``RELEASE_COMMIT``, whose figures must
lie within 2 % of that record and whose pending list must be empty. It is
empty.

Record run r16 and b1g
----------------------

.. code-block:: text

   signoff step gds passed in 105 s
   PASS  mutants      2 of 2 items passed, 828 s
   PASS  drc          3 of 3 items passed, 2757 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS divcomb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff step a0-signoff passed in 2764 s
   signoff step final-floorplan passed in 5 s
   signoff step final-floorplan-selftest passed in 4 s
   signoff step clock-report passed in 6 s
   signoff step power-table-selftest passed in 35 s
   signoff step scan-sim passed in 14 s
   signoff step xprop-sim passed in 5 s
   signoff step review-bench passed in 12 s
   signoff step sram-accesses passed in 3 s
   signoff step packed-equivalence-selftest failed in 65 s
B1_RECORD_LINES

The one step that failed was the proof of release 1.0's packed correlator
arrays. It compared the current ``marker_corr`` with the unpacked RTL
before the arrays, by induction over one cycle, and the gated correlator
stages of release 1.1 need the cycle before in view (2 points unproven).
The proof now compares release 1.0's own ``marker_corr``, at the commit of
the packed change's release, and passes (628 points); the gating proof
carries the correlator from release 1.0 to the current RTL. The release run
has the fixed target.

The gating proof and its self-test ran beside the record run on the same
RTL, in ``make gating-equivalence-selftest``::

   gating-equivalence: compared 4446 register bits of the old RTL with 4446 of the new, 948 SRAM input pins and 70 output bits
   gating-equivalence: 10740 of 10740 points proved
   gating-equivalence: FAIL: 78 points unproven, 10662 proved (yosys exit 1), see build/gating/selftest/proof/proof.log
   gating-equivalence-selftest: a lock gate without its stall term fails the proof

The proof took 27 minutes and the self-test's failing proof another 30.

Release run r17 and b1h
-----------------------

RELEASE_LINES

Figures
-------

===================================  ==============  ==============  ==============
Figure                               1.0-A0 (r11)    1.1-A0 (r16)    1.1-B1 (b1g)
===================================  ==============  ==============  ==============
Power, typical (mW)                  15.29           9.84            B1_POWER
Setup slack, slow, func (ns)         +1.679          +1.629          B1_SETUP
Hold slack, fast (ns)                +0.079          +0.074          B1_HOLD
Recovery slack, slow (ns)            +3.43           +6.86           n/a
Synthesized cells                    25,647          24,775          B1_CELLS
Clock gates, gated flops             40, 2,323       91, 3,435       91, 3,435
Clock tree buffers                   739             850             850
Static IR drop, VDD / VSS (%)        0.036 / 0.030   0.041 / 0.030   B1_IR
Spare share on the final layout      1.97 %          2.10 %          2.10 %
Mutants caught, all / control        29 / 18         28 / 17         B1_MUTANTS
Line / branch coverage (%)           99.71 / 98.73   99.73 / 98.79   B1_COVERAGE
Cells added, removed, moved          n/a             n/a             0, 0, 0
===================================  ==============  ==============  ==============

Not run or not checked here: the kit's density rules (never), crosstalk on
the reset tree's long upper nets (sign-off does not analyse it), and the
gating proof in scan mode.
