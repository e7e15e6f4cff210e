r11: release 1.0 of A0 and B1
==============================

Release 1.0 hands over both revisions. ``make signoff
SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit ``3531b18`` with an
empty build folder, beside the locked limits. Under the release bars every
check runs, the pending list must be empty (it is), and the main figures
must lie within 2% of ``runs/signoff.csv``, which run r10 wrote. Sign-off
refuses ``--release`` and ``--record`` in one run, so the record came first.

The layout is r10's, rebuilt: the routed DEF and netlist came out byte for
byte the same, and the GDS differs only in the time stamps of its
structures. Runs r11 (A0) and b1f (B1) therefore have the figures of r10 and
b1e.

Report lines
------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rtl          7 of 7 items passed, 484 s
   PASS  drc          3 of 3 items passed, 750 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS divcomb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff step a0-signoff passed in 757 s
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 548 s
   PASS  rtl          7 of 7 items passed, 1252 s
   PASS  drc          3 of 3 items passed, 1298 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS divcomb_b1: 31 passed; not applicable: rebuilt, levels, faults
   b1-bench: 23 of 23 runs passed
   spare_map: A0 has 40 groups, 40 free, 0 in use, 0 with another mix, 0 cells of no known change
   spare_map: B1 has 40 groups, 33 free, 7 in use, 0 with another mix, 0 cells of no known change
   PASS 9 layers below Metal1 compared, 0 differ
   views-b1: divcomb.lef has 138 signal pins for 138 ports, 9040 obstructions
   views-b1: divcomb_fast has 138 pins for 138 ports
   views-b1: divcomb_fast.spef leaves 0 loaded drivers without parasitics
   PASS: build/views/b1/divcomb.lef has the 140 pins and 218 pin shapes of build/views/a0/divcomb.lef
         on Metal3, Metal4, TopMetal1, the same CLASS, FOREIGN, SIZE lines
   views-lef-selftest: every fault seen (pin-moved pin-removed size-changed)
   signoff step views passed in 113 s

The release's DRC ran the kit's main rules only, as sign-off does for a
release of over 10,000 cells. The extra rules ran on the same layout in
run r10 and passed for both revisions. The kit's density rules ran in
neither run, since the block has no metal fill (see the integration
notes).

Wall time
---------

======================================  ========
Step                                    Time (s)
======================================  ========
Flow, synthesis to GDS                  68
A0 sign-off                             757
Clock report                            5
Scan-shift simulation                   10
Four-state simulation                   3
Directed runs                           10
Packed-array proof and its self-test    132
B1: patch, cases, synthesis, ECO, GDS,  1,869
XOR and sign-off
B1 testbench runs                       18
Views of both revisions and checks      113
Whole ``make signoff``                  2,986
======================================  ========

Figures
-------

===================================  ==============  ==============
Figure                               A0 (r11)        B1 (b1f)
===================================  ==============  ==============
Setup slack, slow, func (ns)         +1.679          +1.679
Hold slack, fast (ns)                +0.079          +0.079
Power, typical (mW)                  15.29           15.29
Synthesized cells                    25,647          25,767
Static IR drop, VDD / VSS (%)        0.036 / 0.030   0.036 / 0.030
Cells added, removed, moved          n/a             0, 0, 0
Nets rerouted                        n/a             53
Spare groups free                    40 of 40        33 of 40
===================================  ==============  ==============

The views handed over are those that ``make views`` wrote in this run into
``build/views/a0`` and ``build/views/b1``: GDS, abstract LEF, routed
netlist, SPEF and Liberty at the slow, typical and fast corners, the SDC of
``func`` and ``shift``, the spare-cell map, and for B1 the base-layer XOR
report. The doc copies of both spare maps were taken from this run.

Not run or not checked here: the kit's extra DRC rules (run r10 instead),
its density rules (never), and a direct proof of the netlists before and
after the packed arrays (undecided in r10).

Later finding: spares on the final layout
-----------------------------------------

The floorplan check had only been run on the placed database, where the
spares were 2.03 % of the other cells. Run on this release's final
database it fails twice::

   FAIL every cell within 200 um of a spare group (farthest 395.6 um)
   FAIL spare cells 10233 um2, 1.97 % of the other cells' 519051 um2 (at least 2 %)

The clock tree and repair buffers grow the other cells after placement, so
release 1.0 misses the 2 % spare share on its final layout. The farthest
cells were 2,641 filler cells in the empty east rows, and no logic cell
was beyond 200 um (165 um at most). Release 1.1 sizes the spares for the
growth after placement, leaves physical-only cells out of the reach, and
runs the check on the final database as a step of ``make signoff``.
