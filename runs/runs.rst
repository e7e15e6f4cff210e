Layout runs
===========

Each row is one build of the flow from synthesis to GDS. WNS and TNS are setup
at the slow corner and hold is the worst hold slack (the fast corner), all on
extracted wires as the flow's last stage reports them. Overflow is that of the
global route, DRC the router's markers after detailed routing. Area is the
standard-cell and macro area without fill, with its share of the core.

===  =======  ==========  ========  ========  ========  ========  =====  =====================  ==================================
Run  Commit   Stage       WNS (ns)  TNS (ns)  Hold      Overflow  DRC    Area (um2)             Record
===  =======  ==========  ========  ========  ========  ========  =====  =====================  ==================================
r00  78c1e0f  synthesis   n/a       n/a       n/a       n/a       n/a    25,614 cells at 40     ``r00_first_synthesis.rst``
r01  43b71d2  GDS         +1.613    0.000     +0.072    0         0      1,352,029 (51 %)       ``r01_first_route.rst``
r02  47aa852  sign-off    +1.652    0.000     +0.071    0         0      1,352,817 (51 %)       ``r02_port_buffers.rst``
r03  47aa852  clock tree  +2.03     0.000     +0.10     n/a       n/a    n/a                    ``r03_sram_clock_lead.rst``
r04  448682b  sign-off    +1.475    0.000     +0.066    0         0      1,379,062 (51 %)       ``r04_spare_nets_and_port_buffers.rst``
r05  dc0ae67  sign-off    +1.610    0.000     +0.085    0         0      1,380,956 (51 %)       ``r05_scan_out_buffers.rst``
r06  dc0ae67  sign-off    +1.610    0.000     +0.085    0         0      1,380,956 (51 %)       ``r06_whole_signoff.rst``
r07  749454e  sign-off    +1.610    0.000     +0.085    0         0      1,380,956 (51 %)       ``r07_clean_signoff.rst``
b1a  d1d6f67  sign-off    +1.605    0.000     +0.063    n/a       0      1,380,956 (51 %)       ``b1a_eco_on_r05.rst``
b1b  424748a  sign-off    +1.605    0.000     +0.063    n/a       0      1,380,956 (51 %)       ``b1b_signoff.rst``
r08  f080aa4  sign-off    +1.623    0.000     +0.077    0         0      1,378,039 (51 %)       ``r08_quality_window.rst``
b1c  f080aa4  sign-off    +1.579    0.000     +0.067    n/a       0      1,378,039 (51 %)       ``b1c_on_r08.rst``
r09  7a37313  sign-off    +1.623    0.000     +0.077    0         0      1,378,039 (51 %)       ``r09_latency_samples.rst``
b1d  7a37313  sign-off    +1.579    0.000     +0.067    n/a       0      1,378,039 (51 %)       ``b1d_on_r09.rst``
r10  a6b1a03  sign-off    +1.677    0.000     +0.084    0         0      1,375,555 (51 %)       ``r10_packed_correlator.rst``
b1e  a6b1a03  sign-off    +1.679    0.000     +0.079    n/a       0      1,375,555 (51 %)       ``r10_packed_correlator.rst``
r11  3531b18  release     +1.677    0.000     +0.084    0         0      1,375,555 (51 %)       ``r11_release_1_0.rst``
b1f  3531b18  release     +1.679    0.000     +0.079    n/a       0      1,375,555 (51 %)       ``r11_release_1_0.rst``
r12  52dcaa3  power       +1.616    0.000     +0.066    0         0      1,387,439 (51 %)       ``r12_power_recovery.rst``
r13  6a354ae  power       +1.619    0.000     +0.084    0         0      n/a                    ``r12_power_recovery.rst``
r14  6fc0441  power       +1.661    0.000     +0.087    0         0      n/a                    ``r12_power_recovery.rst``
r15  9e66c7a  sign-off    +1.643    0.000     +0.077    0         0      1,389,089 (51 %)       ``r12_power_recovery.rst``
r16  0871f5a  sign-off    +1.637    0.000     +0.086    0         0      1,380,750 (51 %)       ``r16_release_1_1.rst``
b1g  0871f5a  sign-off    +1.629    0.000     +0.074    n/a       0      1,380,750 (51 %)       ``r16_release_1_1.rst``
r17  8dd2c62  release     +1.637    0.000     +0.086    0         0      1,380,750 (51 %)       ``r16_release_1_1.rst``
b1h  8dd2c62  release     +1.629    0.000     +0.074    n/a       0      1,380,750 (51 %)       ``r16_release_1_1.rst``
c01  n/a      GDS         +1.574    0.000     +0.081    0         0      n/a                    ``c01_compact_derivative.rst``
c02  fafebed  GDS         +1.498    0.000     +0.069    0         0      n/a                    ``c01_compact_derivative.rst``
c03  893e843  sign-off    +1.474    0.000     +0.080    0         0      1,381,858 (62 %)       ``c01_compact_derivative.rst``
c04  8d2a5c9  GDS         +1.495    0.000     +0.072    0         0      1,378,338 (62 %)       ``c01_compact_derivative.rst``
r18  2ce606c  sign-off    +1.629    0.000     +0.074    0         0      1,380,750 (51 %)       ``r18_release_1_2.rst``
b1i  2ce606c  sign-off    +1.629    0.000     +0.074    n/a       0      1,380,750 (51 %)       ``r18_release_1_2.rst``
c05  2ce606c  sign-off    +1.480    0.000     +0.070    0         0      1,378,338 (62 %)       ``r18_release_1_2.rst``
r19  0a52800  release     +1.629    0.000     +0.074    0         0      1,380,750 (51 %)       ``r18_release_1_2.rst``
b1j  0a52800  release     +1.629    0.000     +0.074    n/a       0      1,380,750 (51 %)       ``r18_release_1_2.rst``
c06  0a52800  release     +1.480    0.000     +0.070    0         0      1,378,338 (62 %)       ``r18_release_1_2.rst``
b2a  4a244df  slack       +1.629    0.000     +0.073    n/a       0      1,380,750 (51 %)       ``b2a_revision_b2.rst``
b2b  856638a  sign-off    +1.629    0.000     +0.073    n/a       0      1,380,750 (51 %)       ``b2a_revision_b2.rst``
r20  91c6fd1  sign-off    +1.629    0.000     +0.074    0         0      1,380,750 (51 %)       ``r20_release_1_3.rst``
b1k  91c6fd1  sign-off    +1.629    0.000     +0.074    n/a       0      1,380,750 (51 %)       ``r20_release_1_3.rst``
b2c  91c6fd1  sign-off    +1.629    0.000     +0.073    n/a       0      1,380,750 (51 %)       ``r20_release_1_3.rst``
c07  91c6fd1  sign-off    +1.480    0.000     +0.071    0         0      1,378,338 (62 %)       ``r20_release_1_3.rst``
r21  81530dc  release     +1.629    0.000     +0.074    0         0      1,380,750 (51 %)       ``r20_release_1_3.rst``
b1l  81530dc  release     +1.629    0.000     +0.074    n/a       0      1,380,750 (51 %)       ``r20_release_1_3.rst``
b2d  81530dc  release     +1.629    0.000     +0.073    n/a       0      1,380,750 (51 %)       ``r20_release_1_3.rst``
c08  81530dc  release     +1.480    0.000     +0.071    0         0      1,378,338 (62 %)       ``r20_release_1_3.rst``
w01  549e29c  sign-off    +1.510    0.000     +0.070    0         0      1,341,366 (51 %)       ``w01_wide_derivative.rst``
w02  7ada09d  sign-off    +1.700    0.000     +0.085    0         0      1,341,246 (51 %)       ``w01_wide_derivative.rst``
w03  297cedf  sign-off    +1.402    0.000     +0.058    0         0      1,338,905 (51 %)       ``w01_wide_derivative.rst``
r22  ae9c215  sign-off    +1.629    0.000     +0.074    0         0      1,380,750 (51 %)       ``r22_release_1_4.rst``
b1m  ae9c215  sign-off    +1.629    0.000     +0.074    n/a       0      1,380,750 (51 %)       ``r22_release_1_4.rst``
b2f  ae9c215  sign-off    +1.629    0.000     +0.073    n/a       0      1,380,750 (51 %)       ``r22_release_1_4.rst``
c09  ae9c215  sign-off    +1.480    0.000     +0.071    0         0      1,378,338 (62 %)       ``r22_release_1_4.rst``
w04  ae9c215  sign-off    +1.405    0.000     +0.079    0         0      1,338,905 (51 %)       ``r22_release_1_4.rst``
r23  1667697  release     +1.629    0.000     +0.074    0         0      1,380,750 (51 %)       ``r22_release_1_4.rst``
b1n  1667697  release     +1.629    0.000     +0.074    n/a       0      1,380,750 (51 %)       ``r22_release_1_4.rst``
b2g  1667697  release     +1.629    0.000     +0.073    n/a       0      1,380,750 (51 %)       ``r22_release_1_4.rst``
c10  1667697  release     +1.480    0.000     +0.071    0         0      1,378,338 (62 %)       ``r22_release_1_4.rst``
w05  1667697  release     +1.405    0.000     +0.079    0         0      1,338,905 (51 %)       ``r22_release_1_4.rst``
w06  129ba17  GDS         +1.555    0.000     +0.093    0         0      1,347,742 (51 %)       ``w06_reset_tree_plan.rst``
w07  129ba17  GDS         +1.670    0.000     +0.067    0         0      1,347,598 (51 %)       ``w06_reset_tree_plan.rst``
w08  7ada09d  GDS         +1.704    0.000     +0.079    0         0      1,348,926 (51 %)       ``w06_reset_tree_plan.rst``
r24  c541642  sign-off    +1.629    0.000     +0.074    0         0      1,380,750 (51 %)       ``r24_release_1_4_1.rst``
b1o  c541642  sign-off    +1.629    0.000     +0.074    n/a       0      1,380,750 (51 %)       ``r24_release_1_4_1.rst``
b2h  c541642  sign-off    +1.629    0.000     +0.073    n/a       0      1,380,750 (51 %)       ``r24_release_1_4_1.rst``
c11  c541642  sign-off    +1.480    0.000     +0.071    0         0      1,378,338 (62 %)       ``r24_release_1_4_1.rst``
w09  c541642  sign-off    +1.544    0.000     +0.080    0         0      1,347,742 (51 %)       ``r24_release_1_4_1.rst``
r25  dbd83da  release     +1.629    0.000     +0.074    0         0      1,380,750 (51 %)       ``r24_release_1_4_1.rst``
b1p  dbd83da  release     +1.629    0.000     +0.074    n/a       0      1,380,750 (51 %)       ``r24_release_1_4_1.rst``
b2i  dbd83da  release     +1.629    0.000     +0.073    n/a       0      1,380,750 (51 %)       ``r24_release_1_4_1.rst``
c12  dbd83da  release     +1.480    0.000     +0.071    0         0      1,378,338 (62 %)       ``r24_release_1_4_1.rst``
w10  dbd83da  release     +1.544    0.000     +0.080    0         0      1,347,742 (51 %)       ``r24_release_1_4_1.rst``
r26  240460e  sign-off    +1.475    0.000     +0.071    0         0      1,386,508 (51 %)       ``r26_release_1_5.rst``
b1q  240460e  sign-off    +1.475    0.000     +0.071    n/a       0      1,386,508 (51 %)       ``r26_release_1_5.rst``
b2j  240460e  sign-off    +1.475    0.000     +0.071    n/a       0      1,386,508 (51 %)       ``r26_release_1_5.rst``
c13  240460e  sign-off    +1.534    0.000     +0.056    0         0      1,383,295 (62 %)       ``r26_release_1_5.rst``
w11  240460e  sign-off    +1.684    0.000     +0.075    0         0      1,349,383 (51 %)       ``r26_release_1_5.rst``
r27  633eecd  sign-off    +1.475    0.000     +0.071    0         0      1,386,508 (51 %)       ``r26_release_1_5.rst``
b1r  633eecd  sign-off    +1.475    0.000     +0.071    n/a       0      1,386,508 (51 %)       ``r26_release_1_5.rst``
b2k  633eecd  sign-off    +1.475    0.000     +0.071    n/a       0      1,386,508 (51 %)       ``r26_release_1_5.rst``
c14  633eecd  sign-off    +1.521    0.000     +0.049    0         0      1,389,061 (62 %)       ``r26_release_1_5.rst``
w12  633eecd  sign-off    +1.684    0.000     +0.075    0         0      1,349,383 (51 %)       ``r26_release_1_5.rst``
r28  a4e8e42  release     +1.475    0.000     +0.071    0         0      1,386,508 (51 %)       ``r26_release_1_5.rst``
b1s  a4e8e42  release     +1.475    0.000     +0.071    n/a       0      1,386,508 (51 %)       ``r26_release_1_5.rst``
b2l  a4e8e42  release     +1.475    0.000     +0.071    n/a       0      1,386,508 (51 %)       ``r26_release_1_5.rst``
c15  a4e8e42  release     +1.521    0.000     +0.049    0         0      1,389,061 (62 %)       ``r26_release_1_5.rst``
w13  a4e8e42  release     +1.684    0.000     +0.075    0         0      1,349,383 (51 %)       ``r26_release_1_5.rst``
r29  b8f02de  sign-off    +1.410    0.000     +0.054    0         0      1,385,701 (51 %)       ``r29_release_1_6.rst``
b1t  b8f02de  sign-off    +1.409    0.000     +0.054    n/a       0      1,385,701 (51 %)       ``r29_release_1_6.rst``
b2m  b8f02de  sign-off    +1.409    0.000     +0.054    n/a       0      1,385,701 (51 %)       ``r29_release_1_6.rst``
c16  b8f02de  sign-off    +1.611    0.000     +0.069    0         0      1,390,045 (62 %)       ``r29_release_1_6.rst``
w14  b8f02de  sign-off    +1.625    0.000     +0.074    0         0      1,351,559 (51 %)       ``r29_release_1_6.rst``
r30  ff78124  sign-off    +1.410    0.000     +0.054    0         0      1,385,701 (51 %)       ``r29_release_1_6.rst``
b1u  ff78124  sign-off    +1.409    0.000     +0.054    n/a       0      1,385,701 (51 %)       ``r29_release_1_6.rst``
b2n  ff78124  sign-off    +1.409    0.000     +0.054    n/a       0      1,385,701 (51 %)       ``r29_release_1_6.rst``
c17  ff78124  sign-off    +1.611    0.000     +0.069    0         0      1,390,045 (62 %)       ``r29_release_1_6.rst``
w15  ff78124  sign-off    +1.625    0.000     +0.074    0         0      1,351,559 (51 %)       ``r29_release_1_6.rst``
r31  9783866  release     +1.410    0.000     +0.054    0         0      1,385,701 (51 %)       ``r29_release_1_6.rst``
b1v  9783866  release     +1.409    0.000     +0.054    n/a       0      1,385,701 (51 %)       ``r29_release_1_6.rst``
b2o  9783866  release     +1.409    0.000     +0.054    n/a       0      1,385,701 (51 %)       ``r29_release_1_6.rst``
c18  9783866  release     +1.611    0.000     +0.069    0         0      1,390,045 (62 %)       ``r29_release_1_6.rst``
w16  9783866  release     +1.625    0.000     +0.074    0         0      1,351,559 (51 %)       ``r29_release_1_6.rst``
===  =======  ==========  ========  ========  ========  ========  =====  =====================  ==================================

Run r03 built the clock tree without the SRAM clock lead, to see the clock
report fail, and went no further. Its figures are on placed wires. From r04 on
the RTL holds 25,600 cells (MARKER_MATCH of 40) in place of 24,400, and r04's
row is the rebuild that the second whole sign-off judged.

Run r08 is the first layout of the RTL with the quality window and the
rejoin check (findings S4 and S7 of the design review), signed off from a
clean checkout beside the locked limits. Run b1c is B1 on r08's routed
database, from the same ``make signoff``. Run r09 signed off the same
layout again with the testbench's per-beat latency samples and the
``default_frame`` run, and b1d is B1 in that run.

Run r10 is the layout of the RTL with packed correlator arrays, signed off
from a clean checkout with ``--record``, so that every register pairs in
the RTL check. Run b1e is B1 on r10's routed database, from the same
``make signoff``. Runs r11 and b1f are release 1.0: the same layout built
again from commit ``3531b18`` and signed off under the release bars.

Run b1a is revision B1, the metal-only ECO on r05's routed database. Its slack
is the sign-off's, and its DRC count is that of the router after the
incremental route.

``runs/signoff.csv`` holds the figures that the record check compares
against, and that a release run must meet. It is written by
``make signoff SIGNOFF_FLAGS=--record`` (A0, runs r08, r09 and r10) and by
B1's sign-off with ``--record`` in the same run (b1c, b1d, b1e and b1g). The
committed copy is that of r24, b1o, b2h, c11 and w09, release 1.4.1's record
run, in which the rows of the four released levels came out as in release
1.4's record run and five rows of ``divcomb_wide`` moved with its new
layout.

Runs r12 to r15 are the power recovery of release 1.1, each judged by
sign-off's power check on the routed layout, and r16 (with b1g) and r17
(with b1h) are release 1.1's record and release runs. Commits of r12 to r14
name the change that the layout was built for.

Runs c01 to c04 are the compact derivative of release 1.2 (level
``divcomb_compact``), built with ``make LEVEL=divcomb_compact`` into
``build/compact``. Runs r18, b1i and c05 are release 1.2's record run, and
r19, b1j and c06 its release run, each one ``make signoff`` of all three
levels. Its area share is of its own, smaller core. c01 was built
from the working tree before ``fafebed`` and c03 from the state of
``893e843`` with the chain-start buffers of ``4156889``.

Runs b2a and b2b are revision B2 (level ``divcomb_b2``), the mute ECO on
1.1-B1's routed database. b2a went to sign-off's slack and electrical groups,
and b2b's whole sign-off was stopped in DRC, which the record run judged.
Runs r20, b1k, b2c and c07 are release 1.3's record run, and r21, b1l, b2d
and c08 its release run, each one ``make signoff`` of all four levels side by
side.

Runs w01 and w02 are the derivative with three 1024x64 SRAMs of release 1.4
(level ``divcomb_wide``), built with ``make LEVEL=divcomb_wide`` into
``build/wide``. w01's whole sign-off judged a copy of its layout, so that
w02 could be built beside it. w03 is the layout of the final third patch,
judged by sign-off's slack, electrical, power, bench, coverage and mutant
groups.
Runs r29, b1t, b2m, c16 and w14 are the first record run of release 1.6,
which passed sign-off on every level but failed B2's ``eco-reroutes`` and
the compact derivative's clock report. Runs r30, b1u, b2n, c17 and w15 are
the record run after those two fixes, and r31, b1v, b2o, c18 and w16 its
release run. Their area column adds sign-off's cell area and the SRAMs.

Runs r22, b1m, b2f, c09 and w04 are release 1.4's record run, and r23, b1n,
b2g, c10 and w05 its release run, each one ``make signoff`` of all five
levels side by side.

Runs w06 to w08 are the derivative's planned reset tree of release 1.4.1:
w06 on the derivative's RTL, w07 from the same commit with the combiner's
region moved 80 um east, and w08 on w02's RTL (commit ``7ada09d``) with the
flow files of ``129ba17``. Their slack and hold are the flow's, as for the
other GDS rows. Runs r24, b1o, b2h, c11 and w09 are release 1.4.1's record
run, one ``make signoff`` of all five levels side by side, and w09 rebuilt
w06's routed DEF and netlist byte for byte. Runs r25, b1p, b2i, c12 and w10
are its release run.

Runs r26, b1q, b2j, c13 and w11 are the first record run of release 1.5,
which laid out every level again from the repaired RTL. Sign-off passed on
every level, but the compact derivative's coupling gate and the
derivative's lint failed. Runs r27, b1r, b2k, c14 and w12 are the record
run after those two fixes, and r28, b1s, b2l, c15 and w13 its release run.
