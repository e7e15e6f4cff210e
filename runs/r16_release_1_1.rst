r16 and r17: release 1.1 of 1.1-A0 and 1.1-B1
==============================================

Release 1.1 is the power recovery of release 1.0 (runs r12 to r15). Both
runs were ``make signoff`` in a fresh clone of the commit, with an empty
build folder, beside the locked limits. The record run r16 (1.1-A0) and b1g
(1.1-B1) used ``SIGNOFF_FLAGS=--record`` at commit ``0871f5a`` and wrote
``runs/signoff.csv``. The release run r17 and b1h used
``SIGNOFF_FLAGS=--release`` at commit ``8dd2c62``, whose figures must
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
   b1: change 1 uses 3 spare cells, change 2 uses 19 (limit 30 each)
   PASS  frozen       6 of 6 items passed, 304 s
   PASS  mutants      2 of 2 items passed, 2772 s
   PASS  drc          3 of 3 items passed, 2875 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS divcomb_b1: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff step b1-signoff passed in 3255 s
   signoff step b1-bench passed in 20 s
   spare_map: A0 has 43 groups, 43 free, 0 in use, 0 with another mix, 0 cells of no known change
   spare_map: B1 has 43 groups, 35 free, 8 in use, 0 with another mix, 0 cells of no known change
   signoff step views passed in 96 s

The whole run took 106 minutes. B1's frozen check found 0 changes of pins,
outline, placement, base layers and clock tree, and none on Contact, with 53
nets rerouted. Its change used the same spare gate counts as release 1.0's
(3 and 19).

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

Every step of ``make signoff`` passed, in 49 minutes.

.. code-block:: text

   signoff step gds passed in 70 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 848 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS divcomb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff step a0-signoff passed in 857 s
   signoff step final-floorplan passed in 4 s
   signoff step final-floorplan-selftest passed in 2 s
   signoff step clock-report passed in 5 s
   signoff step power-table-selftest passed in 29 s
   signoff step scan-sim passed in 8 s
   signoff step xprop-sim passed in 3 s
   signoff step review-bench passed in 11 s
   signoff step sram-accesses passed in 3 s
   signoff step packed-equivalence-selftest passed in 108 s
   PASS  frozen       6 of 6 items passed, 297 s
   PASS  drc          3 of 3 items passed, 1124 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS divcomb_b1: 31 passed; not applicable: rebuilt, levels, faults
   signoff step b1-signoff passed in 1728 s
   signoff step b1-bench passed in 18 s
   signoff step views passed in 91 s

The release rebuilt r16's routed DEF and netlist byte for byte, so r17 and
b1h have the figures of r16 and b1g. The views handed over are those that
``make views`` wrote in this run into ``build/views/a0`` and
``build/views/b1``. The kit's extra DRC rules ran on the same layout in the
record run r16.

Figures
-------

===================================  ==============  ==============  ==============
Figure                               1.0-A0 (r11)    1.1-A0 (r16)    1.1-B1 (b1g)
===================================  ==============  ==============  ==============
Power, typical (mW)                  15.29           9.84            9.84
Setup slack, slow, func (ns)         +1.679          +1.629          +1.629
Hold slack, fast (ns)                +0.079          +0.074          +0.074
Recovery slack, slow (ns)            +3.43           +6.86           n/a
Synthesized cells                    25,647          24,775          24,872
Clock gates, gated flops             40, 2,323       91, 3,435       91, 3,435
Clock tree buffers                   739             850             850
Static IR drop, VDD / VSS (%)        0.036 / 0.030   0.041 / 0.030   0.041 / 0.030
Spare share on the final layout      1.97 %          2.10 %          2.10 %
Mutants caught, all / control        29 / 18         28 / 17         28 / 17
Line / branch coverage (%)           99.71 / 98.73   99.73 / 98.79   99.73 / 98.81
Cells added, removed, moved          n/a             n/a             0, 0, 0
===================================  ==============  ==============  ==============

Clock and reset trees
---------------------

From ``make clock-report`` on the final layouts of r11 (run on release 1.0's
final database with the same script) and r16, and from the power tables.
Insertion is the mean arrival at the register clock pins of ``clk_core``.

=========================================  ================  ================
Figure                                     1.0-A0 (r11)      1.1-A0 (r16)
=========================================  ================  ================
Tree buffers, always running (clk_core)    354, 4.15 mW      223, 2.52 mW
  of them buf_16 / buf_8 / buf_4 / buf_2   24 / 68 / 249 /   25 / 37 / 7 /
                                           13                154
Tree buffers below gates (clk_core)        377, 0.15 mW      610, 0.24 mW
Insertion, slow / fast (ns)                1.236 / 0.536     1.333 / 0.580
Skew, slow / fast (ns)                     0.104 / 0.054     0.089 / 0.043
Clock-pin slew, typical (ps)               74                89
SRAM clock lead, slow (ns)                 0.43 to 0.46      0.43 to 0.45
SRAM clock lead, fast (ns)                 0.19 to 0.21      0.18 to 0.20
Latest core reset pin, slow / fast (ns)    5.23 / 2.16       1.98 / 0.83
Core reset recovery, slow / fast (ns)      +3.43 / +6.90     +6.93 / +8.33
Removal, slow / fast (ns)                  +0.65 / +0.23     +0.63 / +0.22
=========================================  ================  ================

The reset figures are the clock report's, measured from the synchronizer's
clock edge. Removal is that of every asynchronous check, whose worst is the
register port's own reset synchronizer in both releases.

Not run or not checked here: the kit's density rules (never), crosstalk on
the reset tree's long upper nets (sign-off does not analyse it), and the
gating proof in scan mode.
