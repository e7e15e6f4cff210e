Release 1.5: record and release runs
====================================

Release 1.5 repairs five faults of the RTL (the tracker's pair load and
join, the lock unit's ``FRAME_LEN`` and ``STALL_LIMIT`` compares, and the
register port's reset crossing) and lays out every level again: 1.5-A0
(``divcomb``), 1.5-B1 (``divcomb_b1``) and 1.5-B2 (``divcomb_b2``) as ECOs
on the new A0, the compact derivative (``divcomb_compact``) and the
derivative with three 1024x64 SRAMs (``divcomb_wide``). Each run is ``make
signoff`` from a clean clone beside the locked limits, with ``build/``
linked to an empty folder. The record runs left the ``*-unchanged`` steps
out (``UNCHANGED_STEPS=no``), because they made new layouts that no digest
described yet.

First record run: r26, b1q, b2j, c13 and w11
--------------------------------------------

``make signoff SIGNOFF_FLAGS=--record UNCHANGED_STEPS=no`` at ``240460e``
took 42 minutes. Sign-off passed on all five levels, but two of the
project's steps failed:

.. code-block:: text

   divcomb_compact: signoff step coupling-gate failed in 3 s
   divcomb_wide: signoff step wide-lint failed in 0 s

The compact derivative's coupling gate on the final database, which uses
the router's estimate from placement, flagged the root net of the tree
builder's reset tree. The same gate had passed in the route stage on the
estimate from global routing:

.. code-block:: text

   coupling: 560 reset tree nets and 261 clk_core nets above the leaves, estimate from placement
   flagged reset_tree_net_0 reset level 1, may move by 0.67 of the supply
   FAIL coupling gate: guarded nets flagged 1, flagged nets left unnamed 0

The new placement had moved the compact derivative's reset synchronizer
and tree, as release 1.4 had seen on the derivative with three 1024x64
SRAMs (w04). The compact settings now ask for the same planned upper tree
(``reset_length_budget`` 400, ``reset_length_target`` 320), and
``reset-budget`` joins the level's steps. A trial layout of that commit
passed the gate on its final database (none of 599 reset nets flagged) and
the budget (127 upper nets, longest 303.7 um), with 39 repeaters and 89
upper drivers made buf_16.

The derivative's lint found a warning that B2's RTL does not have:

.. code-block:: text

   wide-lint: 5 warnings on the derivative's RTL, 4 on B2's
   %Warning-UNUSEDSIGNAL: rtl/delay_tracker.sv: bits [1:0] of the signal are not used: load_value

The repaired fill flag selected a whole load address and read only its word
bits. The patch now selects the word address, and the routed DEF of the
derivative came out the same. The other levels' figures of this run are
those of r27 below, whose A0, B1, B2 and wide layouts are the same.

Record run: r27, b1r, b2k, c14 and w12
--------------------------------------

``make signoff SIGNOFF_FLAGS=--record UNCHANGED_STEPS=no`` from a clean
clone of ``633eecd`` took 40 minutes. All five levels end in SIGNOFF PASS,
and all 78 of the project's steps passed:

.. code-block:: text

   SIGNOFF PASS divcomb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS divcomb_b1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS divcomb_b2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS divcomb_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS divcomb_wide: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The five sign-off runs took 26 to 34 minutes side by side. B1's ECO used 3
and 19 spare cells and B2's 19 on the new A0, the base-layer XOR found 0 of
9 layers different, and the derivatives' new steps passed:

.. code-block:: text

   b1: change 1 uses 3 spare cells, change 2 uses 19 (limit 30 each)
   PASS 9 layers below Metal1 compared, 0 differ
   b2: change 3 uses 19 spare cells (limit 30)
   PASS coupling gate: none of 599 reset tree nets flagged
   reset-budget: 127 upper nets, longest 303.7 um (reset_tree_net_1) against 400 um
   PASS coupling gate: none of 840 reset tree nets flagged
   reset-budget: 175 upper nets, longest 302.9 um (reset_tree_net_1) against 400 um
   read-buses: sat0  940 um from the capture flops' centre, 1327 um from the farthest, budget 1500 um

The mutant copies of the new survivors each fail their run, and the RTL
passes them:

.. code-block:: text

   mutant-cases: hunt_hit_sat0, run phase_slip on the mutant: BENCH FAIL: beat 0 (segment 0 beat 0) at cycle 188
   mutant-cases: hunt_hit_sat1, run default_frame on the mutant: BENCH FAIL: read of register 0x12 returned 0x0031, expected 0x0039
   mutant-cases: pair_step_bit3, run pair_load_beat on the mutant: BENCH FAIL: beat 448 (segment 0 beat 448) at cycle 2166
   mutant-cases: anchor_step_bit9, run pair_load_beat on the mutant: BENCH FAIL: beat 256 (segment 0 beat 256) at cycle 1142
   wide-mutant-cases: anchor_step_bit9, run pair_load_beat on the mutant: BENCH FAIL: beat 256 (segment 0 beat 256) at cycle 1142

Figures against release 1.4.1's record run:

========================================  ============  ============  ============  ============  ============  ============
Figure                                    r24           r27           c11           c14           w09           w12
========================================  ============  ============  ============  ============  ============  ============
Setup, slow (ns)                          +1.629        +1.475        +1.480        +1.521        +1.544        +1.684
Hold, fast / slow (ns)                    +0.074 /      +0.071 /      +0.071 /      +0.049 /      +0.080 /      +0.075 /
                                          +0.247        +0.258        +0.201        +0.220        +0.270        +0.233
``shift`` setup, slow (ns)                +4.91         +4.70         +5.85         +5.37         +4.77         +3.26
Recovery / removal, slow (ns)             +6.86 /       +6.82 /       +7.00 /       +6.95 /       +6.37 /       +6.67 /
                                          +0.63         +0.62         +0.64         +0.62         +0.64         +0.64
Power, workload run (mW)                  9.842         9.801         9.627         9.882         10.064        10.106
Static IR drop, VDD / VSS (%)             0.041 /       0.026 /       0.027 /       0.022 /       0.087 /       0.026 /
                                          0.030         0.028         0.024         0.046         0.026         0.025
Utilization, placed / final (%)           53.72 /       53.87 /       66.41 /       66.78 /       54.38 /       54.62 /
                                          54.51         54.74         67.23         67.76         55.27         55.33
Routed wire length (um)                   1,445,845     1,452,775     1,406,760     1,417,452     1,557,980     1,580,136
Synthesized cells                         24,775        25,051        24,872        25,071        25,152        25,737
Mutants caught, all / control             30 / 17       26 / 16       30 / 17       27 / 16       28 / 16       26 / 16
========================================  ============  ============  ============  ============  ============  ============

B1 and B2 have A0's timing (+1.475 ns, +0.071 ns), 9.801 and 9.802 mW and
the same IR drop. The clock report gave ``clk_core`` skews of 0.079 /
0.039 ns (A0), 0.112 / 0.055 ns (compact) and 0.142 / 0.064 ns (wide) at
slow and fast, and SRAM clock leads of 0.41 to 0.42, 0.42 to 0.47 and 0.59
to 0.62 ns at slow. The placed utilization comes from ``make
check-floorplan`` on a build of the same commit whose routed DEFs equal the
record run's. The record check renewed ``runs/signoff.csv``, and the
digests of each level's routed DEF and netlist went into
``runs/r27_final.sha256``, ``b1r``, ``b2k``, ``c14`` and
``w12_final.sha256``.

Release run: r28, b1s, b2l, c15 and w13
---------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of ``a4e8e42``,
the commit that holds the record and the digests, took 28 minutes. All five
levels end in SIGNOFF PASS, now with the record check among the passed
groups:

.. code-block:: text

   SIGNOFF PASS divcomb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS divcomb_b1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS divcomb_b2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS divcomb_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS divcomb_wide: 30 passed; not applicable: frozen, rebuilt, levels, faults

All 83 steps passed, the record run's 78 and the five digest checks:

.. code-block:: text

   divcomb: signoff step a0-unchanged passed in 0 s
   divcomb_b1: signoff step b1-unchanged passed in 1 s
   divcomb_b2: signoff step b2-unchanged passed in 1 s
   divcomb_compact: signoff step compact-unchanged passed in 2 s
   divcomb_wide: signoff step wide-unchanged passed in 2 s

So every level's routed DEF and netlist equal the record run's byte for
byte, and every figure of the record run stands. The five sign-off runs took
15 to 21 minutes each. CI (``make ci``) passed on a clean clone of the same
commit with an empty home folder in 22 minutes, beside the release run.

Not run
-------

No crosstalk or noise analysis was run on any level. The kit's density
rules were not run. The register port's reset window was judged by the
crossing check's structure only, without a simulation of the assertion.
