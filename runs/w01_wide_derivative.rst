Derivative with three 1024x64 SRAMs: first layouts
==================================================

The derivative (level ``divcomb_wide``) lays out its own RTL, the copy with
B1's, B2's and the third patch applied, with one RM_IHPSG13_1P_1024x64_c2_bm_bist
per path. Runs w01 and w02 built it with ``make LEVEL=divcomb_wide gds`` on
eight threads and were judged at placement and global route before sign-off.
Synthesis of the patched copy took about 5 minutes, and each layout from
the floorplan to GDS about 2 minutes.

Outline and macros (both runs)
------------------------------

The first synthesis gave 25,524 cells, and the outline solve with the fuse
bank's own square gave the outline that the settings now freeze:

.. code-block:: text

   floorplan: the netlist gives 2014.56 x 1343.16 um
   floorplan: keep-out 455.52 x 458.64 um at x 1559.04, y 884.52
   floorplan: cells 492914 um2 with scan flops, spares 9858 um2, macros 791838 um2
   floorplan: macro u_buf_ctrl_ofdm.u_sram.u_macro MX at x 834.24 to 1618.72, y 31.34 to 367.80
   floorplan: macro u_buf_ctrl_sat0.u_sram.u_macro R0 at x 29.76 to 814.24, y 971.46 to 1307.92
   floorplan: macro u_buf_ctrl_sat1.u_sram.u_macro MX at x 29.76 to 814.24, y 31.34 to 367.80
   floorplan: channel y 387.80 to 951.46 between the halos
   floorplan: pins north x 834.24 to 1539.04, south x 1638.72 to 1984.48, east y 31.34 to 864.52, west y 387.80 to 951.46
   floorplan: utilization 53.22 %, north row clearance 744.8 um

The die is 2,705,877 um2 against the ceiling of 2,760,000 um2. The channel
is 604 um tall between the macros and 564 um between their halos. The
released floorplan script stops on a macro without a bank in its name, so
the level has a step of its own (``flow/2_floorplan_wide.tcl``) that finds
the macros by master and path and packs each row from the west.

Trial before the RTL
--------------------

Before the derivative's RTL was ready, the floorplan step and the stages
after it ran on a trial netlist: B2's synthesized netlist with its even
macros turned into 1024x64 ones and the odd ones removed. It placed and
routed clean, and it showed one fault of the flow. The floorplan check
failed with

.. code-block:: text

   FAIL every cell within 200 um of a spare group (farthest 234.4 um, scan_in_0_buffer, 0 physical-only cells left out)

The pin placer had put ``scan_in[0]`` at the east end of the north window,
next to the keep-out, beyond the reach of the spare grid's top row, and the
chain stage places that pin's buffer after the spare stage. The spare stage
now also counts the ports that the settings name (``spare_ports``, the
chain inputs for this level, none for the others) as cells to reach. The
compact derivative's chained DEF and netlist came out byte-identical with
the change. ``ci-flow`` and ``early`` failed on the trial netlist, as they
must, on the 480 capture flops left without a macro.

Placement
---------

Global placement holds the combiner to a box in the channel around
x = 1,060 um, the OFDM front end to the south-east corner by its pins and
the output queue below the keep-out by the decoder pins. Everything else is
placed freely. The placer put the delay tracker in the west channel between
the sat0 and sat1 macros, not in the north-middle as first planned, and the
sat0 correlator and quality estimator in the north-middle. We kept that,
because the tracker then sits between two of the three macros it addresses
and placed timing met (+1.31 ns, the SRAM reads, before the SRAM clock
lead). The buffer controllers line their macros'
pin edges. Placed utilization is 54.24% and every region stays below 44%
density (``doc/regions_wide.rst``).

The read buses are measured between cell centres on w02's final layout. The
combiner's centre is at (1,053, 677) um. From the centre of each path's 64
capture flops it is 891 um for sat0, 906 um for sat1 and 460 um for ofdm, and
from the farthest sat0 capture flop about 1,290 um, inside the 1,500 um
budget.

w01: two misses behind a clean route
------------------------------------

w01 routed with no overflow and no marker, passed the coupling gate in the
route stage (781 reset tree nets, none flagged) and met sign-off's slack and
electrical groups (setup +1.477 ns, hold +0.061 ns). Two of the level's own
checks on the final database failed:

.. code-block:: text

   flagged reset_tree_net_4 reset level 3, may move by 0.62 of the supply
   FAIL coupling gate: guarded nets flagged 1, flagged nets left unnamed 0

   FAIL u_buf_ctrl_ofdm.u_sram.u_macro: clock leads its earliest capture flop by 0.133 ns at fast, under 0.15 ns

The coupling gate on a saved database estimates parasitics from placement,
where the route stage uses the global routes. ``reset_tree_net_4`` is a
level-3 net of the core reset tree driven by a buf_16 in the centre channel,
with five loads down into the south-east corner (a box of 352 x 510 um).
A full double-spacing rule on the reset tree left the flag as it was, so the
estimate does not see the spacing. We therefore capped the wire between two
cells of the reset tree (``reset_buffer_distance``). On w01's chained
database the gate gave:

========================  =========================================
Longest wire (um)         Gate on the database after the clock tree
========================  =========================================
none (w01)                reset_tree_net_4 flagged (0.62)
300                       reset_tree_net_5 flagged (0.65), 3 more
400                       reset_tree_net_2 flagged (0.65), 1 more
500                       passed, 785 nets
600                       passed, 785 nets
800                       reset_tree_net_4 flagged (0.62)
========================  =========================================

The result is not monotonic, so 500 um is a setting that passes on this
placement, not a margin. With 500 um the route stage's gate passes too and
the layout routes clean.

The SRAM clocks were asked to lead the register sinks by 0.4 ns, as in 1.1.
In w01 the register sinks' mean insertion was 1.54 ns at the slow corner
(1.1-A0: 1.33 ns), and the SRAM branches landed 0.377 ns ahead of the mean
at slow and 0.152 ns at fast, so the ofdm macro led its earliest capture
flop by 0.133 ns. A lead of 0.5 ns gives 0.212 ns at fast, and 0.6 ns
gives 0.263 ns. We took 0.5 ns. It also needed fewer hold buffers after the
tree (161 against 175 on the same placement).

w02: the settings of both fixes
-------------------------------

========================================  ============  ============
Figure                                    w01           w02
========================================  ============  ============
Setup, placed, slow (ns)                  +1.31         +1.31
Setup after the tree, slow (ns)           +1.51         +1.71
Hold after the tree (ns)                  +0.10         +0.10
Global-route overflow                     0             0
Tightest global-route area                74 %          76 %
Coupling gate, route stage                passed (781)  passed (785)
Coupling gate, final database             failed        passed
Router markers, antenna violations        0, 0          0, 0
Setup, routed, slow (ns)                  +1.510        +1.700
Hold, routed, fast (ns)                   +0.070        +0.085
Setup, sign-off slack group (ns)          +1.477        +1.671
Hold, sign-off slack group (ns)           +0.061        +0.071
SRAM clock lead at fast, ofdm (ns)        0.133         0.212
Utilization, placed and final             54.24, n/a    54.24, 55.14
Farthest cell from a spare group (um)     167.9         169.2
Spare cells, share of the others          2.09 %        2.09 %
========================================  ============  ============

Global-route use by region (``make LEVEL=divcomb_wide congestion-report``,
the guide measure of ``c01_compact_derivative.rst``) puts every region of
w02 below 1.1-A0's channel centre on Metal2 and Metal3 (179.3 and 102.2):

.. code-block:: text

   w02 (wide)         Metal1   Metal2   Metal3   Metal4   Metal5
   west_channel         24.2    102.2     60.8     19.4     15.1
   centre_channel       33.7    132.8     78.9     30.2     27.9
   north_middle         22.1     92.2     50.7     17.9      6.9
   east_region          25.9    112.4     64.4     22.0     15.2
   south_east           30.2    129.6     67.5     19.7      5.0

The router's own figure for the whole core is 28.7% on Metal2 and 21.8% on
Metal3.

The worst routed setup slack of each budgeted path class at the slow corner
(``make LEVEL=divcomb_wide budget-report``, w02):

====================================  ============
Path class                            w02 (ns)
====================================  ============
SRAM read to capture flop             +1.707
Capture flop to combiner              +4.568
Read issue to SRAM inputs             +1.869
OFDM port registers to front end      +4.036
OFDM front end to tracker             +3.310
Correlator tree stage                 +2.984
Quality estimator                     +1.700
Combiner to output queue              +6.334
====================================  ============

The read issue is the class that moved most (compact derivative +4.739 ns).
Its worst path runs from ``u_delay_tracker.aligned[0]`` through the issue
logic, now with the fill terms, to sat0's ``A_MEN``, and the SRAM clock is
0.1 ns earlier than before.

Checks of the level on w02
--------------------------

CI's steps passed: ``ci-flow`` (every mode), ``equivalence`` (the chained
netlist against the derivative's RTL, 44 s), ``check-floorplan``,
``keepout-selftest`` (a third-of-height keep-out fails) and ``early``. On the
final layout ``final-floorplan``, ``final-floorplan-selftest``,
``clock-report``, ``coupling-gate``, ``scan-sim`` (eight chains, 652 to 653
flops on clk_core and 53 on clk_reg) and ``xprop-sim`` passed.

Whole sign-off
--------------

w01's layout was copied to ``build/wide/w01`` and signed off there
(``signoff run signoff/divcomb_wide.toml -D layout=build/wide/w01/final``),
so that w02 could be built meanwhile. w02 was signed off with ``make
LEVEL=divcomb_wide level-signoff``. Each took about 49 minutes, 48 of them in
DRC:

.. code-block:: text

   w01: SIGNOFF FAIL divcomb_wide (not signed off): 28 passed; failed: goals, record; not applicable: frozen, rebuilt, levels, faults
        fail power_mw: 10.741 (at most 10.7)
   w02: SIGNOFF FAIL divcomb_wide (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
        error run: runs/signoff.csv has no row for divcomb_wide: run once with --record, and commit it

On w02 every check of the design passes, DRC and LVS included, and only the
record is missing, as it was for the compact derivative before its record
run. A run with ``--record`` writes the level's row.

=====================================  ============  ============
Sign-off figure                        w01           w02
=====================================  ============  ============
Setup, worst mode and corner (ns)      +1.476        +1.671
Hold, worst mode and corner (ns)       +0.061        +0.071
Power, workload run (mW)               10.741        10.107
Clock tree buffers (power table)       961           853
Clock tree power (mW)                  3.458         2.822
Clock latency, slow (ns)               1.624         1.513
Clock skew (ns)                        0.125         0.078
Static IR drop                         0.053 %       0.025 %
Decoder latency, cycles                7 (max 8)     7 (max 8)
Cycles per symbol                      15.84         15.84
DRC violations                         0             0
=====================================  ============  ============

The power split (``make power-table`` on each run) shows that only the clock
tree differs: w01's tree has 108 more buffers, mostly buf_16 and buf_8 on
levels 2 to 8 of the free-running ``clk_core`` tree, and one level more.
w02's tree is the size of 1.1-A0's (850 buffers, 2.794 mW). On w02's
placement, SRAM leads of 0.4, 0.5 and 0.6 ns gave 833, 836 and 832 tree
buffers from the tree builder, so the lead is not the cause. The two placements differ only in the
reset tree, so the tree builder's result moves by about 0.6 mW between
placements that differ that little. w02's 0.59 mW margin is therefore not
safe against a re-placement, and a power check belongs to each layout run of
this level.

w03: the final RTL
------------------

The third patch changed twice after w02. The fill is now decided from
registers (a registered "word written" flag and ``frame_first`` for the
rejoin), which took the SRAM enable from 7.8 to 3.8 ns after the clock in
synthesis, and a joining candidate is also filled in the frame's last beat,
so that a write of the joining path in the rejoin cycle no longer delays the
frame's first beat. w03 is the layout of that RTL at commit 297cedf with
w02's settings, built in about six minutes from synthesis to GDS.

============================================  ============
Figure                                        w03
============================================  ============
Synthesized cells                             25,155
Setup, routed, slow (ns)                      +1.402
Hold, routed, fast (ns)                       +0.058
Global-route overflow                         0
Router markers, antenna violations            0, 0
Design area at the route stage (um2)          1,338,905 (51 %)
Setup, sign-off slack group (ns)              +1.405
Hold, sign-off slack group (ns)               +0.079
Power, workload run (mW)                      10.061
Line and branch coverage                      99.74 % / 99.14 %
Mutants caught, all / control                 28 of 30 / 15 of 20
============================================  ============

The sign-off figures come from ``signoff run signoff/divcomb_wide.toml
--only slack,electrical,power`` and ``--only design,bench,coverage,mutants``
on w03's layout, every group passing. The worst setup path is the quality
estimator's multiply step, as in 1.1-A0. Coverage is at or above B2's
(99.73 % / 99.11 %). The mutant sample, drawn from the derivative's RTL,
has four new survivors in the fill logic (27, 31, 94 and 96) beside the
three old control survivors, so both mutant figures lie below B2's (30 of
30 and 17 of 20). The Verification plan gives each survivor's test or the
reason why none can catch it.

Not run
-------

``make signoff`` of all five levels together and a record run were not
run. The released levels were not rebuilt to their routed digests. Their
chained and placed DEF and netlist (1.1-A0 and the compact derivative,
rebuilt from the release build's global placement with this flow) came out
byte-identical, and the floorplan check still passes on their placed and
final databases. The hand-off views of the level (``views-wide``) and the
coupling share were built on w02 and passed.
