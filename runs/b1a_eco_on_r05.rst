Revision B1 on the r05 layout
=============================

Once ``MARKER_MATCH`` had become 40, the B1 patch no longer applied, because
it carried the generated case files of the older generator. The patch now holds
only the hand-written files (RTL, model, case generator, testbench and
documents). ``make b1-src`` stops with the rejected hunks when it does not
apply, and otherwise runs the patched generator inside the copy. B1's twelve
runs take 493,412 ``clk_core`` cycles, against 486,788 for A0.

``make b1-bench`` passed 12 of 12 runs, and ``make bench`` on A0 passed 12 of
12 as well. B1's testbench and cases run once on A0's RTL failed where B1
differs, and passed elsewhere:

.. code-block:: text

   lock_phases  BENCH FAIL: beat 279 (segment 0 beat 279) at cycle 5427: expected
                data 0xd68c6c9b66 frame start 0, got 0xfd42afb02c (10 errors)
   overrun      BENCH FAIL: read of register 0x0b returned 0x003f, expected 0x023f
                (4 errors)
   registers    BENCH FAIL: beat 282 (segment 0 beat 282) at cycle 10631 (6 errors)
   workload     BENCH PASS

The first ECO run on the new database stopped at the status register:

.. code-block:: text

   Error: b1_eco.tcl, 389 b1: no net holds the status write strobe

With the new netlist, synthesis keeps only the complement of the status write
strobe (``u_reg_file._0272_``, a nand2 with three loads). The ECO script now
takes the complement when the strobe itself is missing and turns it round with
a spare inverter, which adds one gate to change 2.

A first whole sign-off of B1 on the r04 layout was stopped after 13 groups had
passed, because A0 was rebuilt as r05 in the meantime. B1 now starts from a copy
of A0's layout in its own build folder, so its frozen check and XOR compare
against exactly the database that the ECO read.

Gate counts and spares
----------------------

Change 1 uses three and2 spares and no buffer. Change 2 uses 20 cells: the
strobe inverter, one and2 for the read strobe, and for each path a spare scan
flop with a nand2, an and2 and an or2 for the flag, plus an a21oi and an
inverter that merge the flag into the read word. Distances are from the place
that the script aimed at (the driven flop, or for a flag the mean of the
overrun flop, the read word flop and the strobe driver).

========  ====================================  =====  =================
Change    Cells                                 Gates  Distance (um)
========  ====================================  =====  =================
1         and2 in groups 21, 20 and 11          3      37, 52, 202
2, sat0   flag in group 22, read in group 7     6      65 to 146
2, sat1   flag and read in group 9              6      188 to 217
2, ofdm   flag in group 8, read in group 28     6      181 to 243
2         strobes: inv in 22, and2 in 7         2      29, 143
========  ====================================  =====  =================

The and2 for the ofdm enable flop is the farthest cell of change 1, because the
two groups beside the enable flops hold one and2 each.

Rewired nets
------------

Slack of the worst path through each new net, on extracted wires with 5%
derates, setup at the slow corner and hold at the fast one, from the ECO's own
timing report. The sign-off timing of the flops that these nets feed agrees:
setup +6.83 to +7.19 ns at the enable flops and +3.96 to +4.68 ns at the flag
and read word flops (slow), hold +0.26 to +0.45 ns (fast).

=====================  ==========  =========
Net                    Setup (ns)  Hold (ns)
=====================  ==========  =========
``b1_enable_0``        +7.125      +0.378
``b1_enable_1``        +7.287      +0.377
``b1_enable_2``        +6.960      +0.475
``b1_overrun_next_0``  +4.907      +0.270
``b1_overrun_next_1``  +4.876      +0.290
``b1_overrun_next_2``  +4.859      +0.294
``b1_status_bit_9``    +4.642      +0.346
``b1_status_bit_10``   +4.613      +0.295
``b1_status_bit_11``   +4.360      +0.450
=====================  ==========  =========

Layout checks
-------------

The router rerouted the 49 touched nets and ended with 0 markers (17 after its
first pass) and 0 antenna violations. Slew, capacitance and fanout limits were
met. The frozen check found 0 cells added, removed, resized or moved, and 53
nets rerouted. B1's routed netlist is equivalent to the patched RTL (the equivalence checker,
scan_en held at 0). The base-layer XOR against A0's GDS found no difference on
the 9 layers below Metal1 (Activ, GatPoly, Cont, pSD, NWell, the SRAM and
digital boundary layers, text and the diode recognition layer). A copy of B1's
GDS with one added contact failed the same script.

=========================  ============  ============
Figure                     A0 (r05)      B1
=========================  ============  ============
Setup WNS, slow (ns)       +1.610        +1.61
Hold WNS, fast (ns)        +0.085        +0.09
Setup, sign-off (ns)       +1.605        +1.605
Hold, sign-off (ns)        +0.063        +0.063
Router markers             0             0
Cells added or moved       n/a           0
Base-layer XOR             n/a           0 of 9 layers
=========================  ============  ============

Sign-off
--------

The whole sign-off of B1 (``make b1-signoff``, 4 threads) started once A0's own
sign-off had ended. Its first 26 groups passed every item: lock, design, size,
structure, crossings, placement, antenna, grid, equiv, frozen, parasitics,
electrical, corners, slack, bench, constrained, exceptions, clocks, sdc, macros,
lvs, routing, coverage, power, ir and gatesim. The bench measured the same figures as
A0's (15.84 cycles per symbol, 7 cycles from ready to beat).

DRC passed. The rtl check failed one item:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 2708 s
         fail registers: 93 of 3324 registers' next states differ from the RTL:
              u_marker_corr_ofdm.i_quarter[0], ... and 88 more

Ninety of them are correlator registers that A0's rtl check also failed to
pair on the r05 layout. The other three are ``u_reg_file.rd_word[9]`` to ``[11]``, because the
overrun flags that feed them are the spare flops ``spare_22_0``,
``spare_9_0`` and ``spare_8_0``, which a metal-only change cannot rename to
``u_reg_file.overrun_flags``. The equivalence check against the patched
synthesis proves those flops. Listing the flags under ``[[retimed]]`` in B1's
sign-off file, so that the read word rests on the random runs, is the next
step and has not been tried. Mutants and goals passed too, and the record
check failed because runs/signoff.csv holds no row for B1 yet:

.. code-block:: text

   SIGNOFF FAIL divcomb_b1 (not signed off): 29 passed; failed: rtl, record;
   not applicable: rebuilt, levels, faults
