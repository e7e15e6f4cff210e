Release 1.4.1: record and release runs
======================================

Release 1.4.1 gives the derivative with three 1024x64 SRAMs
(``divcomb_wide``) a planned reset tree and a test or proof for each of its
four fill-logic survivors. The other four levels, 1.1-A0 (``divcomb``),
1.1-B1 (``divcomb_b1``), B2 (``divcomb_b2``) and the compact derivative
(``divcomb_compact``), stay as released. Each run is ``make signoff`` from
a clean clone beside the locked limits, with ``build/`` linked to an empty
folder.

Record run: r24, b1o, b2h, c11 and w09
--------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of ``c541642``
took 84 minutes. All five levels end in SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS divcomb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS divcomb_b1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS divcomb_b2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS divcomb_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS divcomb_wide: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

All 79 of the project's steps passed, among them ``a0-unchanged``,
``b1-unchanged``, ``b2-unchanged`` and ``compact-unchanged``, which found the
released levels' routed DEF and netlist equal to those of r16, b1g, b2c and
c04. 1.1-A0's and the compact derivative's detailed-placement stage now
reads the common reset settings first and has the reset multiplexer check,
and both came out the same. The derivative's routed DEF and netlist equal
those of w06. The record check renewed ``runs/signoff.csv``, in which only
five rows of ``divcomb_wide`` moved. The five sign-off runs side by side took
59 to 73 minutes each, and the three patched copies 389 s together.

The derivative's new steps:

.. code-block:: text

   divcomb_wide: signoff step coupling-gate passed in 6 s
   divcomb_wide: signoff step reset-budget passed in 3 s
   divcomb_wide: signoff step reset-budget-selftest passed in 6 s
   divcomb_wide: signoff step read-buses passed in 3 s
   divcomb_wide: signoff step read-buses-selftest passed in 3 s
   divcomb_wide: signoff step wide-survivor-proofs passed in 97 s
   divcomb_wide: signoff step wide-survivor-proofs-selftest passed in 22 s

with these lines in their logs:

.. code-block:: text

   coupling: 831 reset tree nets and 254 clk_core nets above the leaves, estimate from placement
   PASS coupling gate: none of 831 reset tree nets flagged
   reset-budget: 166 upper nets, longest 305.3 um (reset_tree_net_15) against 400 um; leaf nets
     longest 264.3 um (reset_tree_net_366); gate 831 reset nets, tree 831
   survivor-proof: fill_every_cycle: PASS
   survivor-proof: early_fill_aligned: PASS
   survivor-proof: stamp_need_offset: PASS
   survivor-proof: sat0_join_fill: invariants: UNKNOWN 4 13 after 9 s (sby exit 4)
   survivor-proof: carry_stale: invariants: UNKNOWN 4 15 after 10 s (sby exit 4)

The two caught mutants of the self-test end with their induction step
failed, which the self-test requires. Sign-off's mutant group on the
derivative gives 28 of 30 and 16 of 20, with ``sat0_join_fill`` caught by
``lock_phases``, and its coverage 99.74% of lines and 99.43% of branches.

Figures of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

========================================  ============  ============
Figure                                    w04           w09
========================================  ============  ============
Setup, slow (ns)                          +1.405        +1.544
Hold, fast / slow (ns)                    +0.079 /      +0.080 /
                                          +0.186        +0.270
``shift`` setup, slow (ns)                +4.81         +4.77
Recovery / removal, slow (ns)             +6.31 /       +6.37 /
                                          +0.65         +0.64
Power, workload run (mW)                  10.061        10.064
Static IR drop, VDD / VSS                 0.085 % /     0.087 % /
                                          0.029 %       0.026 %
Clock-pin slew, typical (ps)              96            98
Routed wire length (um)                   1,561,859     1,557,980
========================================  ============  ============

The floorplan check on the final layout passed with 55.27% utilization,
spares at 2.08% and every logic cell within 174.0 um of a spare group. The
clock report gave a ``clk_core`` skew of 0.086 ns at slow and 0.052 ns at
fast, and SRAM clock leads of 0.491 to 0.515 ns at slow. The read buses
reach 1,207 um from sat0's farthest capture flop.

Release run: r25, b1p, b2i, c12 and w10
---------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of ``dbd83da``,
the commit that holds the record, took 46 minutes. All five levels end in
SIGNOFF PASS, now with the record check among the passed groups:

.. code-block:: text

   SIGNOFF PASS divcomb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS divcomb_b1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS divcomb_b2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS divcomb_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS divcomb_wide: 30 passed; not applicable: frozen, rebuilt, levels, faults

All 79 steps passed again. The routed DEF and netlist of every level equal
the record run's byte for byte, so every figure of the record run stands.
The five sign-off runs took 23 to 34 minutes each, against 59 to 73 in the
record run, and the patched copies 295 s.

Not run
-------

No crosstalk or noise analysis was run on any level. The kit's density
rules were not run. The proofs of the fill survivors were run at depth 4
with their written assumptions only.

