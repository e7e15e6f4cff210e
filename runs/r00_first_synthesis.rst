r00: first synthesis and the marker length
==========================================

The first synthesis of the whole RTL (commit 78c1e0f, flat, slow corner,
registers kept as written) counted 24,325 cells with ``MARKER_MATCH`` = 32.
The hand-off sheet estimates about 32,000, and the plan lets the first
synthesis move ``MARKER_MATCH`` within 24 to 40 to come nearest. Only the
correlators grow with it, so 40 was synthesized next (``make synth
B=build/synth40``, 8 s).

=======================  ============  ============
Unit                     N = 32        N = 40
=======================  ============  ============
``marker_corr`` (each)   about 2,210   about 2,655
``quality_est`` (each)   about 1,720   about 1,710
``combiner``             4,629         4,644
``delay_tracker``        2,834         2,799
``out_fifo``             1,150         1,153
``buf_ctrl`` (each)      about 480     about 490
``marker_lock`` (each)   about 417     about 420
``reg_file``             584           563
Whole block              24,325        25,614
=======================  ============  ============

At 40 the count is still 6,400 short of the estimate, so the parameter is
set to its upper end and the planned size in the specification is
corrected to about 25,600 synthesized cells. Nothing is added to reach the
old figure. The combiner is the unit furthest above the plan's estimate
(4,600 against 3,000): its 24 multipliers are 4 x 6 bits with a separate
sign, and each lane keeps its sums in registers.

The twelve bench runs pass unchanged at 40 in Verilator and in the
simulator, with the cases regenerated for 40 (only the register reads of
``CORR_THRESH`` and the threshold writes of ``lock_phases`` change). The
worst path that synthesis reports at 40 is the 41-bit subtraction in the
quality estimator's sequential unit, 1.14 ns short before placement; the
placed run's repair closes it, and it can be split over two of the
divider's spare cycles if a later layout misses it.
