Release 1.2: record and release runs
====================================

Release 1.2 adds the compact derivative (``divcomb_compact``) beside 1.1-A0
(``divcomb``) and 1.1-B1 (``divcomb_b1``). Each run is ``make signoff`` from a
clean clone beside the locked limits, with ``build/`` linked to an empty
folder, and runs the base level and the derivative side by side.

Record run: r18, b1i and c05
----------------------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of ``2ce606c``.
All three levels end in SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS divcomb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS divcomb_b1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS divcomb_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The base level rebuilt 1.1-A0's routed DEF and netlist equal to r16's
(``a0-unchanged``: both digests OK), so r18 is r16's layout, and B1's ECO
on it gave b1g's routed DEF and netlist byte for byte (compared by hand
with r16's build). The derivative
rebuilt c04's routed DEF and netlist byte for byte, so c05 is c04's layout.
The run took 102 minutes. The steps of each level:

.. code-block:: text

   divcomb: signoff step gds passed in 81 s
   divcomb: signoff step a0-unchanged passed in 2 s
   divcomb: signoff step level-signoff passed in 2927 s
   divcomb: signoff step final-floorplan passed in 6 s
   divcomb: signoff step final-floorplan-selftest passed in 4 s
   divcomb: signoff step clock-report passed in 7 s
   divcomb: signoff step power-table-selftest passed in 33 s
   divcomb: signoff step scan-sim passed in 11 s
   divcomb: signoff step xprop-sim passed in 4 s
   divcomb: signoff step review-bench passed in 13 s
   divcomb: signoff step sram-accesses passed in 2 s
   divcomb: signoff step packed-equivalence-selftest passed in 128 s
   divcomb: signoff step coupling-gate-selftest passed in 6 s
   divcomb: signoff step coupling-share passed in 10 s
   divcomb: signoff step b1-signoff passed in 2779 s
   divcomb: signoff step b1-bench passed in 21 s
   divcomb: signoff step views passed in 103 s
   divcomb_compact: signoff step gds passed in 509 s
   divcomb_compact: signoff step level-signoff passed in 2582 s
   divcomb_compact: signoff step final-floorplan passed in 5 s
   divcomb_compact: signoff step final-floorplan-selftest failed in 3 s
   divcomb_compact: signoff step keepout-selftest passed in 2 s
   divcomb_compact: signoff step clock-report passed in 6 s
   divcomb_compact: signoff step coupling-gate passed in 3 s
   divcomb_compact: signoff step coupling-share passed in 9 s
   divcomb_compact: signoff step region-report passed in 2 s
   divcomb_compact: signoff step congestion-report passed in 3 s
   divcomb_compact: signoff step scan-sim passed in 10 s
   divcomb_compact: signoff step xprop-sim passed in 4 s
   divcomb_compact: signoff step views-compact passed in 55 s

One step failed: the derivative's ``final-floorplan-selftest``. The
self-test moves a logic inverter to the row spot farthest from every spare
group and needs the floorplan check to fail. In the derivative no row spot
lies farther than 156 um from a group, so the moved cell stayed within reach
and the check passed:

.. code-block:: text

   floorplan_fault: _1089_ moved to (1816.5, 11.3) um, 156.2 um from the nearest spare group
   PASS every cell within 200 um of a spare group (farthest 155.9 um, _1089_, ...)
   final-floorplan-selftest: a logic cell out of reach passed

The fault generator now falls back to the farthest spot of the core outside
the keep-out when every row spot is within reach. On the derivative that is
the south-west corner beside the sat0 odd macro's halo, 441 um from a group,
and the check fails there as it must. On 1.1-A0 the row spot (297.6 um) is
still used, so its self-test is unchanged.

The record check compares with ``runs/signoff.csv``, which the run renewed.
1.1-A0's and 1.1-B1's rows came out unchanged. 1.1-B1 used the same spare
gates as in release 1.1 (three for the lock change, 19 for the overrun
flags), with no cell added, removed or moved and 0 of 9 base layers
different in the XOR. The derivative's rows are new:

.. code-block:: text

   divcomb_compact,setup_slack_ns,1.47952
   divcomb_compact,hold_slack_ns,0.069854
   divcomb_compact,power_mw,9.62719
   divcomb_compact,die_area_um2,2.31023e+06
   divcomb_compact,cell_area_um2,537242
   divcomb_compact,wire_length_um,1.40676e+06

Figures of the record run:

=========================================  ==================  ==================  ==================
Figure                                     1.1-A0 (r18)        1.1-B1 (b1i)        Compact (c05)
=========================================  ==================  ==================  ==================
Setup WNS, slow (ns)                       +1.629              +1.629                       +1.480
Hold WNS, fast / slow (ns)                 +0.074 / +0.247     +0.074 / +0.246               +0.071 / +0.201
Power, typical (mW)                        9.84                9.84                         9.63
Static IR drop, VDD / VSS                  0.041% / 0.030%     0.041% / 0.030%                 0.027% / 0.024%
Mutants caught, all / control              30 / 17 of 30 / 20  30 / 17 of 30 / 20             30 / 17 of 30 / 20
Line / branch coverage                     99.73% / 98.79%     99.73% / 98.81%                99.73% / 98.81%
Die area (um2)                             2,798,114           2,798,114           2,310,233
=========================================  ==================  ==================  ==================

The coupling gate failed on 1.1-A0's routed database as its self-test
needs (``flagged reset_tree_net_1 reset level 2, may move by 0.71 of the
supply``) and passed on the derivative's (0 of 566 reset tree nets). The
coupling share of the guarded nets in the router's extraction is 62.5% for
both trees of 1.1-A0 and 61.4% (reset) and 62.1% (``clk_core``) for the
derivative.

Release run: r19, b1j and c06
-----------------------------

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of ``0a52800``,
which holds the record above and the mended self-test. Every step of both
levels passed, and all three levels end in SIGNOFF PASS with the record
check met (18 of 18 figures within 2% of ``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF PASS divcomb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS divcomb_b1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS divcomb_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The routed DEF and netlist of each level equal those of the record run: r19
is r18 (and r16), c06 is c05 (and c04), and b1j is b1i (and b1g). As in
release 1.1, sign-off runs only the kit's main DRC rules for a release of
over 10,000 cells, and the extra rules passed on the same layouts in r18,
b1i and c05. The run took 52 minutes.

.. code-block:: text

   divcomb: signoff step gds passed in 100 s
   divcomb: signoff step a0-unchanged passed in 2 s
   divcomb: signoff step level-signoff passed in 1107 s
   divcomb: signoff step final-floorplan passed in 5 s
   divcomb: signoff step final-floorplan-selftest passed in 3 s
   divcomb: signoff step clock-report passed in 5 s
   divcomb: signoff step power-table-selftest passed in 31 s
   divcomb: signoff step scan-sim passed in 13 s
   divcomb: signoff step xprop-sim passed in 6 s
   divcomb: signoff step review-bench passed in 13 s
   divcomb: signoff step sram-accesses passed in 3 s
   divcomb: signoff step packed-equivalence-selftest passed in 129 s
   divcomb: signoff step coupling-gate-selftest passed in 5 s
   divcomb: signoff step coupling-share passed in 7 s
   divcomb: signoff step b1-signoff passed in 1576 s
   divcomb: signoff step b1-bench passed in 31 s
   divcomb: signoff step views passed in 103 s
   divcomb_compact: signoff step gds passed in 566 s
   divcomb_compact: signoff step level-signoff passed in 985 s
   divcomb_compact: signoff step final-floorplan passed in 5 s
   divcomb_compact: signoff step final-floorplan-selftest passed in 3 s
   divcomb_compact: signoff step keepout-selftest passed in 1 s
   divcomb_compact: signoff step clock-report passed in 6 s
   divcomb_compact: signoff step coupling-gate passed in 4 s
   divcomb_compact: signoff step coupling-share passed in 8 s
   divcomb_compact: signoff step region-report passed in 1 s
   divcomb_compact: signoff step congestion-report passed in 3 s
   divcomb_compact: signoff step scan-sim passed in 11 s
   divcomb_compact: signoff step xprop-sim passed in 4 s
   divcomb_compact: signoff step views-compact passed in 58 s
