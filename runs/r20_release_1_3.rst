Release 1.3: record and release runs
====================================

Release 1.3 adds revision B2 (``divcomb_b2``), a mute bit per path as a
metal-only respin of 1.1-B1, beside 1.1-A0 (``divcomb``), 1.1-B1
(``divcomb_b1``) and the compact derivative (``divcomb_compact``). Each run is
``make signoff`` from a clean clone beside the locked limits, with ``build/``
linked to an empty folder. It builds B1's patched copy, 1.1-A0's layout,
B1's ECO and A0's abstract first, and then runs the four levels side by
side.

A first attempt at ``9e2de1e`` started the derivative at once and the three
revisions of the base level in three makes on one build tree. Each make
hashed the inputs of A0's flow stages into the same file, and two of them
raced on it::

   mv: cannot stat 'build/flow/1_synth.sum.new': No such file or directory
   make[2]: *** Deleting file 'build/flow/1_synth.sum'
   signoff step gds failed in 1 s

The deleted hash file then sent A0's make back to synthesis while the other
levels read A0's layout, so the attempt was stopped. Since ``91c6fd1`` each
make hashes into a file of its own and moves it into place only when the
hashes changed, and B1's patched copy, which the derivative synthesizes
too, is built before the levels start, so that no two makes build one file.

Record run: r20, b1k, b2c and c07
---------------------------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of ``91c6fd1``.
Every step passed, and all four levels end in SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS divcomb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS divcomb_b1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS divcomb_b2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS divcomb_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The steps ``a0-unchanged``, ``b1-unchanged`` and ``compact-unchanged`` found
the routed DEF and netlist of 1.1-A0, 1.1-B1 and the derivative equal to
those of r16, b1g and c04, so r20, b1k and c07 are those layouts. The record
check renewed ``runs/signoff.csv``: the rows of the three released levels
came out unchanged and B2's 16 rows are new. The run took 94 minutes, most
of it in the four sign-off runs side by side (65 to 77 minutes each, against
43 to 49 in release 1.2, where two ran at a time).

.. code-block:: text

   divcomb: signoff step b1-src passed in 368 s
   divcomb: signoff step gds passed in 84 s
   divcomb: signoff step b1-eco passed in 11 s
   divcomb: signoff step model-sdc passed in 1 s
   divcomb: signoff step views-a0-lef passed in 3 s
   divcomb: signoff step gds passed in 2 s
   divcomb: signoff step a0-unchanged passed in 2 s
   divcomb: SIGNOFF PASS divcomb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   divcomb: signoff step level-signoff passed in 4346 s
   divcomb: signoff step final-floorplan passed in 5 s
   divcomb: signoff step final-floorplan-selftest passed in 3 s
   divcomb: signoff step clock-report passed in 4 s
   divcomb: signoff step power-table-selftest passed in 33 s
   divcomb: signoff step scan-sim passed in 10 s
   divcomb: signoff step xprop-sim passed in 3 s
   divcomb: signoff step review-bench passed in 11 s
   divcomb: signoff step sram-accesses passed in 3 s
   divcomb: signoff step packed-equivalence-selftest passed in 121 s
   divcomb: signoff step coupling-gate-selftest passed in 3 s
   divcomb: signoff step coupling-share passed in 9 s
   divcomb: signoff step coupling-compare passed in 5 s
   divcomb: signoff step coupling-compare-selftest passed in 7 s
   divcomb_b1: signoff step b1-unchanged passed in 2 s
   divcomb_b1: SIGNOFF PASS divcomb_b1: 30 passed; not applicable: rebuilt, levels, faults, record
   divcomb_b1: signoff step b1-signoff passed in 4641 s
   divcomb_b1: signoff step b1-bench passed in 21 s
   divcomb_b1: signoff step views passed in 87 s
   divcomb_b2: signoff step b2-eco passed in 13 s
   divcomb_b2: signoff step b2-gds passed in 24 s
   divcomb_b2: signoff step b2-xor passed in 52 s
   divcomb_b2: signoff step b2-equivalence passed in 1080 s
   divcomb_b2: SIGNOFF PASS divcomb_b2: 30 passed; not applicable: rebuilt, levels, faults, record
   divcomb_b2: signoff step b2-signoff passed in 3899 s
   divcomb_b2: signoff step b2-bench passed in 23 s
   divcomb_b2: signoff step b2-mute-late passed in 2 s
   divcomb_b2: signoff step b2-floorplan passed in 3 s
   divcomb_b2: signoff step b2-scan-sim passed in 17 s
   divcomb_b2: signoff step b2-xprop-sim passed in 7 s
   divcomb_b2: signoff step views-b2 passed in 58 s
   divcomb_compact: signoff step gds passed in 141 s
   divcomb_compact: signoff step compact-unchanged passed in 5 s
   divcomb_compact: SIGNOFF PASS divcomb_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   divcomb_compact: signoff step level-signoff passed in 3898 s
   divcomb_compact: signoff step final-floorplan passed in 6 s
   divcomb_compact: signoff step final-floorplan-selftest passed in 3 s
   divcomb_compact: signoff step keepout-selftest passed in 3 s
   divcomb_compact: signoff step clock-report passed in 8 s
   divcomb_compact: signoff step coupling-gate passed in 7 s
   divcomb_compact: signoff step coupling-share passed in 11 s
   divcomb_compact: signoff step region-report passed in 2 s
   divcomb_compact: signoff step congestion-report passed in 4 s
   divcomb_compact: signoff step scan-sim passed in 15 s
   divcomb_compact: signoff step xprop-sim passed in 7 s
   divcomb_compact: signoff step views-compact passed in 64 s

B2's ECO (b2c) used the same 19 spare cells as runs b2a and b2b, touched 35
nets, and left no router marker, antenna violation or limit miss. Its XOR
against 1.1-A0's GDS found 0 of 9 layers below Metal1 different. Sign-off's
frozen check found nothing added, removed or moved against 1.1-B1's routed
DEF and 43 nets rerouted, its equivalence and RTL checks proved all 4,452
registers' clocks and resets and 4,146 next states (the other 306 rest on
64 random runs, as on B1), and DRC and LVS passed. ``make b2-bench`` passed
24 of 24 runs, and ``make b2-mute-late`` gave:

.. code-block:: text

   b2-mute-late: mute run on the RTL: BENCH PASS
   b2-mute-late: mute run on the late mute: BENCH FAIL: beat 161 (segment 0 beat 161) at cycle 3521:
                 expected data 0xc18c8dd908 frame start 0, got 0x9ad6dacd6b frame start 0 (8 errors)

B2's new rows of the record:

.. code-block:: text

   divcomb_b2,setup_slack_ns,1.62942
   divcomb_b2,hold_slack_ns,0.073193
   divcomb_b2,power_mw,9.84362
   divcomb_b2,cell_area_um2,539653
   divcomb_b2,synth_cells,24849
   divcomb_b2,wire_length_um,1.45225e+06

Figures of the record run:

=========================================  ===============  ===============  ===============  ===============
Figure                                     1.1-A0 (r20)     1.1-B1 (b1k)     B2 (b2c)         Compact (c07)
=========================================  ===============  ===============  ===============  ===============
Setup WNS, slow (ns)                       +1.629           +1.629           +1.629           +1.480
Hold WNS, fast / slow (ns)                 +0.074 / +0.247  +0.074 / +0.246  +0.073 / +0.246  +0.071 / +0.201
Power, typical (mW)                        9.842            9.843            9.844            9.627
Static IR drop, VDD / VSS                  0.041% / 0.030%  0.041% / 0.030%  0.041% / 0.030%  0.027% / 0.024%
Mutants caught, all / control              30 / 17          30 / 17          30 / 17          30 / 17
Line / branch coverage                     99.73% / 98.79%  99.73% / 98.81%  99.73% / 99.11%  99.73% / 98.81%
Synthesized cells / registers              24,775 / 4,446   24,872 / 4,449   24,849 / 4,452   24,872 / 4,449
=========================================  ===============  ===============  ===============  ===============

The coupling gate failed on 1.1-A0's routed database as its self-test needs
(``flagged reset_tree_net_1 reset level 2, may move by 0.71 of the supply``),
and ``make coupling-compare`` gave the same figures as in document
Constraints::

   coupling_compare: reset_tree_net_1: router 98.0 of 165.3 fF, sign-off 0.0 of 162.8 fF
   coupling_compare: clknet_0_clk_core: router 75.9 of 111.9 fF, sign-off 0.0 of 110.5 fF

Release run: r21, b1l, b2d and c08
----------------------------------

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of ``81530dc``,
which holds the record above. Every step passed, and all four levels end in
SIGNOFF PASS with the record check met (16 of 16 figures of each level
within 2% of ``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF PASS divcomb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS divcomb_b1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS divcomb_b2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS divcomb_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The routed DEF and netlist of every level equal those of the record run
(compared by their digests): r21 is r20 (and r16), b1l is b1k (and b1g),
b2d is b2c, and c08 is c07 (and c04). As in release 1.2, sign-off runs only
the kit's main DRC rules (590) for a release of over 10,000 cells, and the
extra rules (862 in all) passed on the same layouts in the record run. The
run took 55 minutes.

.. code-block:: text

   divcomb: signoff step b1-src passed in 372 s
   divcomb: signoff step gds passed in 95 s
   divcomb: signoff step b1-eco passed in 12 s
   divcomb: signoff step model-sdc passed in 1 s
   divcomb: signoff step views-a0-lef passed in 3 s
   divcomb: signoff step gds passed in 2 s
   divcomb: signoff step a0-unchanged passed in 3 s
   divcomb: SIGNOFF PASS divcomb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   divcomb: signoff step level-signoff passed in 1443 s
   divcomb: signoff step final-floorplan passed in 8 s
   divcomb: signoff step final-floorplan-selftest passed in 5 s
   divcomb: signoff step clock-report passed in 10 s
   divcomb: signoff step power-table-selftest passed in 44 s
   divcomb: signoff step scan-sim passed in 16 s
   divcomb: signoff step xprop-sim passed in 13 s
   divcomb: signoff step review-bench passed in 25 s
   divcomb: signoff step sram-accesses passed in 7 s
   divcomb: signoff step packed-equivalence-selftest passed in 153 s
   divcomb: signoff step coupling-gate-selftest passed in 5 s
   divcomb: signoff step coupling-share passed in 12 s
   divcomb: signoff step coupling-compare passed in 6 s
   divcomb: signoff step coupling-compare-selftest passed in 11 s
   divcomb_b1: signoff step b1-unchanged passed in 3 s
   divcomb_b1: SIGNOFF PASS divcomb_b1: 31 passed; not applicable: rebuilt, levels, faults
   divcomb_b1: signoff step b1-signoff passed in 2106 s
   divcomb_b1: signoff step b1-bench passed in 36 s
   divcomb_b1: signoff step views passed in 115 s
   divcomb_b2: signoff step b2-eco passed in 16 s
   divcomb_b2: signoff step b2-gds passed in 23 s
   divcomb_b2: signoff step b2-xor passed in 57 s
   divcomb_b2: signoff step b2-equivalence passed in 848 s
   divcomb_b2: SIGNOFF PASS divcomb_b2: 31 passed; not applicable: rebuilt, levels, faults
   divcomb_b2: signoff step b2-signoff passed in 1734 s
   divcomb_b2: signoff step b2-bench passed in 32 s
   divcomb_b2: signoff step b2-mute-late passed in 4 s
   divcomb_b2: signoff step b2-floorplan passed in 3 s
   divcomb_b2: signoff step b2-scan-sim passed in 15 s
   divcomb_b2: signoff step b2-xprop-sim passed in 5 s
   divcomb_b2: signoff step views-b2 passed in 55 s
   divcomb_compact: signoff step gds passed in 167 s
   divcomb_compact: signoff step compact-unchanged passed in 4 s
   divcomb_compact: SIGNOFF PASS divcomb_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   divcomb_compact: signoff step level-signoff passed in 1396 s
   divcomb_compact: signoff step final-floorplan passed in 9 s
   divcomb_compact: signoff step final-floorplan-selftest passed in 4 s
   divcomb_compact: signoff step keepout-selftest passed in 3 s
   divcomb_compact: signoff step clock-report passed in 10 s
   divcomb_compact: signoff step coupling-gate passed in 8 s
   divcomb_compact: signoff step coupling-share passed in 12 s
   divcomb_compact: signoff step region-report passed in 2 s
   divcomb_compact: signoff step congestion-report passed in 5 s
   divcomb_compact: signoff step scan-sim passed in 15 s
   divcomb_compact: signoff step xprop-sim passed in 7 s
   divcomb_compact: signoff step views-compact passed in 73 s
