Release 1.4: record and release runs
====================================

Release 1.4 adds the derivative with three 1024x64 SRAMs (``divcomb_wide``)
beside 1.1-A0 (``divcomb``), 1.1-B1 (``divcomb_b1``), B2 (``divcomb_b2``)
and the compact derivative (``divcomb_compact``). Each run is ``make
signoff`` from a clean clone beside the locked limits, with ``build/``
linked to an empty folder. It builds the three patched copies (B1's, B2's
and the derivative's) side by side, then 1.1-A0's layout, B1's ECO and A0's
abstract, and then runs the five levels side by side.

Record run: r22, b1m, b2f, c09 and w04
--------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of ``ae9c215``
took 92 minutes. All five levels end in SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS divcomb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS divcomb_b1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS divcomb_b2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS divcomb_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS divcomb_wide: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The steps ``a0-unchanged``, ``b1-unchanged``, ``b2-unchanged`` and
``compact-unchanged`` found the routed DEF and netlist of the four released
levels equal to those of r16, b1g, b2c and c04, and the derivative's routed
DEF equals that of run w03 in the main build. The record check renewed
``runs/signoff.csv``: the rows of the four released levels came out
unchanged and the 16 rows of ``divcomb_wide`` are new. The five sign-off
runs side by side took 70 to 82 minutes each (release 1.3: 65 to 77 with
four), and the three patched copies 324 s together.

Of 72 steps, 71 passed. The derivative's ``coupling-gate`` on its final
database failed:

.. code-block:: text

   coupling: 791 reset tree nets and 260 clk_core nets above the leaves, estimate from placement
   flagged reset_tree_net_2 reset level 3, may move by 0.65 of the supply
   FAIL coupling gate: guarded nets flagged 1, flagged nets left unnamed 0

The same gate in the route stage, on the global routes before detailed
routing, passed on the same layout:

.. code-block:: text

   coupling: 791 reset tree nets and 260 clk_core nets above the leaves, estimate from global_routing
   PASS coupling gate: none of 791 reset tree nets flagged

On a saved database the router estimates from placement and cannot see
the double spacing of the tree's upper nets, and its flags moved between
nets from one placement to the next in runs w01 and w02 (the run record
of w01). The specification asks for the gate before detailed routing,
which passes. The flag on the final database stays listed as an open item
in the README, and no crosstalk analysis was run. The layout was not
changed for it, because that would have needed a new record run.

The derivative's steps:

.. code-block:: text

   divcomb_wide: signoff step gds passed in 122 s
   divcomb_wide: signoff step equivalence passed in 55 s
   divcomb_wide: SIGNOFF PASS divcomb_wide: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   divcomb_wide: signoff step level-signoff passed in 4535 s
   divcomb_wide: signoff step final-floorplan passed in 5 s
   divcomb_wide: signoff step final-floorplan-selftest passed in 4 s
   divcomb_wide: signoff step keepout-selftest passed in 2 s
   divcomb_wide: signoff step clock-report passed in 6 s
   divcomb_wide: signoff step coupling-gate failed in 4 s
   divcomb_wide: signoff step coupling-share passed in 8 s
   divcomb_wide: signoff step region-report passed in 1 s
   divcomb_wide: signoff step congestion-report passed in 3 s
   divcomb_wide: signoff step scan-sim passed in 10 s
   divcomb_wide: signoff step xprop-sim passed in 4 s
   divcomb_wide: signoff step wide-bench passed in 19 s
   divcomb_wide: signoff step wide-directed passed in 44 s
   divcomb_wide: signoff step wide-carry-stale passed in 4 s
   divcomb_wide: signoff step wide-fill-late-join passed in 4 s
   divcomb_wide: signoff step views-wide passed in 44 s
   divcomb_wide: signoff step wide-lint passed in 1 s

Figures of the derivative (sign-off's, with the floorplan check and the
clock report on the final layout):

==========================================  ====================
Figure                                      w04
==========================================  ====================
Setup, slow / shift mode                    +1.405 / +4.811 ns
Hold, fast / slow                           +0.079 / +0.186 ns
Recovery / removal, slow                    +6.313 / +0.649 ns
Power, workload run                         10.061 mW
SRAM power                                  1.068 mW
Static IR drop, VDD / VSS                   1.02 / 0.35 mV (0.085% / 0.029%)
Clock skew, clk_core slow / fast            0.104 / 0.073 ns
SRAM clock lead, slow / fast                0.538 to 0.554 / 0.241 to 0.246 ns
Utilization, final                          54.90%
Spare cells                                 2.11%, 44 groups, farthest 174 um
Routed wire length                          1,561,859 um
Mutants caught, all / control               28 of 30 / 15 of 20
Line / branch coverage                      99.74% / 99.14%
==========================================  ====================

Release run: r23, b1n, b2g, c10 and w05
---------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of ``1667697``,
which holds the record and an empty ``tb/pending``, took 58 minutes. All
five levels end in SIGNOFF PASS, each with its record check passed:

.. code-block:: text

   SIGNOFF PASS divcomb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS divcomb_b1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS divcomb_b2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS divcomb_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS divcomb_wide: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every level's routed DEF and netlist equal the record run's byte for byte,
and ``a0-unchanged``, ``b1-unchanged``, ``b2-unchanged`` and
``compact-unchanged`` passed again. Of 73 steps, 72 passed. The
derivative's ``coupling-gate`` on its final database failed as in the
record run, on ``reset_tree_net_2`` at 0.65 of the supply. The steps
added after the record (``wide-fill-mutants``, and ``wide_lead`` in the
directed runs) passed. The sign-off runs took 32 to 44 minutes each,
against 70 to 82 in the record run, which shared the machine with a whole
CI run and the builds of the directed runs.

The derivative's steps:

.. code-block:: text

   divcomb_wide: signoff step gds passed in 237 s
   divcomb_wide: signoff step equivalence passed in 77 s
   divcomb_wide: SIGNOFF PASS divcomb_wide: 30 passed; not applicable: frozen, rebuilt, levels, faults
   divcomb_wide: signoff step level-signoff passed in 2081 s
   divcomb_wide: signoff step final-floorplan passed in 5 s
   divcomb_wide: signoff step final-floorplan-selftest passed in 3 s
   divcomb_wide: signoff step keepout-selftest passed in 2 s
   divcomb_wide: signoff step clock-report passed in 7 s
   divcomb_wide: signoff step coupling-gate failed in 5 s
   divcomb_wide: signoff step coupling-share passed in 9 s
   divcomb_wide: signoff step region-report passed in 1 s
   divcomb_wide: signoff step congestion-report passed in 3 s
   divcomb_wide: signoff step scan-sim passed in 12 s
   divcomb_wide: signoff step xprop-sim passed in 4 s
   divcomb_wide: signoff step wide-bench passed in 21 s
   divcomb_wide: signoff step wide-directed passed in 77 s
   divcomb_wide: signoff step wide-carry-stale passed in 5 s
   divcomb_wide: signoff step wide-fill-late-join passed in 5 s
   divcomb_wide: signoff step wide-fill-mutants passed in 27 s
   divcomb_wide: signoff step views-wide passed in 59 s
   divcomb_wide: signoff step wide-lint passed in 1 s

Not run
-------

No crosstalk analysis, no density deck and no gate-level simulation beyond
sign-off's own, the scan shift and the four-state run. CI (``make ci``)
ran in full on a clean clone of ``ae9c215`` (52 minutes on a loaded
machine, passed), and its last step, the three benches side by side, on a
clean clone of ``b8be348`` (22 minutes beside the release run, passed).
After the release, CI ran in full on a clean clone of ``0c3eff3`` with an
empty home folder in 27 minutes and passed.
