Release notes
=============

The combiner is released by commit. For every release, ``make signoff``
builds each level from a clean checkout and signs it off beside the locked
limits twice. The record run uses ``SIGNOFF_FLAGS=--record`` and writes
``runs/signoff.csv``, and the release run uses ``--release`` at the commit
that holds that record and checks its figures against it. ``runs/runs.rst``
lists every run and its record.

Revision names follow the sign-off configurations. A0 is the base-layer
layout (``divcomb``), B1 its metal-only respin (``divcomb_b1``) and B2 a
metal-only respin of B1 (``divcomb_b2``). Release 1.1 has a new base-layer
layout, so its revisions are called 1.1-A0 and 1.1-B1, and release 1.0's are
1.0-A0 and 1.0-B1. Release 1.2 adds the compact derivative
(``divcomb_compact``), a base layout of its own, and release 1.3 adds B2 on
the 1.1 base. Release 1.4 adds the derivative with three 1024x64 SRAMs
(``divcomb_wide``). Release 1.5 repairs the RTL and lays out every level
again, so its revisions are called 1.5-A0, 1.5-B1 and 1.5-B2. Release 1.6
repairs the RTL again, and its revisions are called 1.6-A0, 1.6-B1 and
1.6-B2.

=======  =========  ===============================  ==============================  ==================
Release  Commit     Levels                           Record run (commit)             Release run
=======  =========  ===============================  ==============================  ==================
1.6      9783866    1.6-A0, 1.6-B1, 1.6-B2,          r30, b1u, b2n, c17, w15         r31, b1v, b2o, c18,
                    compact, wide                    (ff78124)                       w16
1.5      a4e8e42    1.5-A0, 1.5-B1, 1.5-B2,          r27, b1r, b2k, c14, w12         r28, b1s, b2l, c15,
                    compact, wide                    (633eecd)                       w13
1.4.1    dbd83da    1.1-A0, 1.1-B1, B2, compact,     r24, b1o, b2h, c11, w09         r25, b1p, b2i, c12,
                    wide                             (c541642)                       w10
1.4      1667697    1.1-A0, 1.1-B1, B2, compact,     r22, b1m, b2f, c09, w04         r23, b1n, b2g, c10,
                    wide                             (ae9c215)                       w05
1.3      81530dc    1.1-A0, 1.1-B1, B2, compact      r20, b1k, b2c, c07 (91c6fd1)    r21, b1l, b2d, c08
1.2      0a52800    1.1-A0, 1.1-B1, compact          r18, b1i, c05 (2ce606c)         r19, b1j, c06
1.1      8dd2c62    1.1-A0, 1.1-B1                   r16, b1g (0871f5a)              r17, b1h
1.0      3531b18    1.0-A0, 1.0-B1                   r10, b1e (a6b1a03)              r11, b1f
=======  =========  ===============================  ==============================  ==================

Release 1.6: pair loads after a loss of lock and before a join
---------------------------------------------------------------

Release 1.6 repairs two faults of release 1.5's RTL and lays out every level
again from the repaired sources. Its revisions are called 1.6-A0, 1.6-B1 and
1.6-B2. Release 1.6 is commit ``9783866``, where ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout beside the locked limits
signs off all five levels in 24 minutes (runs r31, b1v, b2o, c18 and w16),
with the record check passing (18 of 18 on each level) and all 83 of the
project's steps passed; the five ``*-unchanged`` steps found every routed
DEF and netlist equal to those of the record run r30, b1u, b2n, c17 and w15
(``make signoff SIGNOFF_FLAGS=--record UNCHANGED_STEPS=no`` from a clean
checkout of ``ff78124``, SIGNOFF PASS on all five levels in 36 minutes, all
78 of the project's steps passed; ``runs/r29_release_1_6.rst``). An earlier
record run, r29, b1t, b2m, c16 and w14 at ``b8f02de``, also passed sign-off
on every level but failed two project steps, which the two changes below
mended. ``tb/pending`` was empty throughout.

The repairs
~~~~~~~~~~~

==================================  =========================================  ==============================
Fault                               Repair                                     Run that shows it
==================================  =========================================  ==============================
A loss of lock in the request       The pair load is registered with the       lock_loss_in_request: the
cycle of a pairing did not discard  request cycle's ~lock_lost, on A0 and so   frame's first beat 169 cycles
it: the path joined later with its  on every level                             after its earliest cycle, and
old offset, ahead of its data, and                                             STATUS 0x009b for 0x008b
the output stopped
Derivative: a pair load in the      The last beat's early fill also serves a   wide_pair_load_late: each
frame's last beat or the cycle      path whose pair load falls in that beat    first beat two cycles late
before it left the joining path's   or the cycle before, with the row and the  (four segments)
fill to the rejoin cycle, so the    written flag taken from the loaded
first beat came a cycle after B2's  address
==================================  =========================================  ==============================

The reference model now discards a pending pair request at a loss of lock in
the request or load cycle, and its stall drop takes a path out of ``LOCK`` at
the edge that the Specification gives, one cycle later than before; only the
end event of the latency case moved. The Specification's derivative latency
has no exception now. The Interface gives the core reset's length against
the ``clk_reg`` period and says which flop decides on the cleared done
level, and the crossing entry of each sign-off configuration gives that
reason.

Two project steps of the first record run r29 failed. B2's
``eco-reroutes`` found three nets (``_0573_``, ``net4474`` and ``net4565``)
moved by a track with their length unchanged, which its fingerprint of
length and size did not name; the ECO script now names every net whose wire
shapes changed. The compact derivative's clock report found the even
macro of sat1 leading its capture flops by 0.142 ns at the fast corner, below
its 0.15 ns bound; the compact settings now let the SRAM clocks lead by
0.5 ns. The A0, B1, B2 and wide layouts of r30 equal r29's.

Figures against release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================================  ==================  ==================  ==================
Figure                              A0: r27 / r30       Compact: c14 / c17  Wide: w12 / w15
==================================  ==================  ==================  ==================
Synthesized cells                   25,051 / 25,061     25,071 / 25,130     25,737 / 25,920
Setup, slow (ns)                    +1.475 / +1.410     +1.521 / +1.611     +1.684 / +1.625
Hold, fast (ns)                     +0.071 / +0.054     +0.049 / +0.069     +0.075 / +0.074
``shift`` setup, slow (ns)          +4.70 / +4.11       +5.37 / +5.74       +3.26 / +5.35
Power, workload run (mW)            9.801 / 9.783       9.882 / 9.756       10.106 / 10.075
Utilization, final                  54.74% / 54.71%     67.76% / 67.80%     55.33% / 55.42%
Routed wire length (um)             1,452,775 /         1,417,452 /         1,580,136 /
                                    1,459,747           1,432,284           1,536,875
Mutants caught, all / control       26 / 16 to 26 / 16  27 / 16 to 27 / 16  26 / 16 to 26 / 15
==================================  ==================  ==================  ==================

B1 and B2 follow A0 (setup +1.409 ns, hold +0.054 ns, 9.784 mW each), with
3 and 19 spare cells for B1's changes and 19 for B2's, as before. The
derivative's mended fill costs 183 synthesized cells. Its new draw leaves
the join fill survivor under a new number (#29, proved equal to the RTL) and
adds control #103, whose copy ``load_fill_offset`` ``wide_pair_load_late``
catches outside sign-off's bench; its control figure of 15 still meets the
limit of 14. The draws of A0, B1, B2 and the compact derivative leave release
1.5's survivors.

Known weaknesses added in release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The derivative's control #103 is caught only by ``wide_pair_load_late``,
  which is not in sign-off's bench, so it stands as a survivor in sign-off's
  figure.
* A pair load in the frame's last beat is reached only with the pairing's
  stamps placed just before that beat. The way by a decoder stall was looked
  for in generated cases and not found, and no run takes it.

Release 1.5: repair of the tracker, the lock unit and the register port
-----------------------------------------------------------------------

Release 1.5 repairs five faults of the RTL that inputs within the Interface
and the specification's limits reach, and lays out every level again from
the repaired sources. A0's RTL carries the repairs, so B1's and B2's patches
and the derivative's patch apply on top of them, and B1 and B2 are the same
metal-only ECOs on the new A0. Its revisions are called 1.5-A0, 1.5-B1 and
1.5-B2. Release 1.5 is commit ``a4e8e42``, where ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout beside the locked limits
signs off all five levels in 28 minutes (runs r28, b1s, b2l, c15 and w13),
with the record check passing and all 83 of the project's steps passed.
The record run r27, b1r, b2k, c14 and w12 (``make signoff
SIGNOFF_FLAGS=--record UNCHANGED_STEPS=no`` from a clean checkout of
``633eecd``) gave SIGNOFF PASS on all five levels in 40 minutes, and all 78
of the project's steps passed (``runs/r26_release_1_5.rst``). The steps ``a0-unchanged``,
``b1-unchanged``, ``b2-unchanged``, ``compact-unchanged`` and the new
``wide-unchanged`` now hold each level to that run's routed DEF and
netlist. The record run left them out because it made the layouts, and the
release run found every level equal byte for byte. An earlier record run, r26, b1q,
b2j, c13 and w11, also passed sign-off on every level but failed two
project steps, which the two changes below mended. ``tb/pending`` was empty
throughout.

The repairs
~~~~~~~~~~~

Each repair has a directed run that fails on the RTL before it and passes
after it, on A0 and on each patched copy that shares the fault.

==================================  =========================================  ==============================
Fault                               Repair                                     Run that shows it
==================================  =========================================  ==============================
A pair load added the offset to     The tracker keeps the request cycle's      anchor_change: beat 192
the address of the anchor of the    anchor (pair_anchor) and loads from that   carries sat1 and OFDM only
load cycle, not to that of the      path's address
anchor whose stamp gave it
A re-pairing load in the cycle of   No pair load is taken for a path that      pair_load_join and
steps 1 and 2 cleared the joining   joins in that cycle, and the derivative    wide_pair_load_join: latency
path's availability (and the        keeps that path's fill state               10 and 11 cycles against 8
derivative's fill), so the frame's
first beat came late
FRAME_LEN written below a path's    The expected symbol is the one at which    frame_len_in_verify: no beat
count in VERIFY kept the path       the count reaches FRAME_LEN or more        for 65,536 symbols
there until the 16-bit count
wrapped
STALL_LIMIT lowered below a         The stall compares the idle time with the  stall_limit_lowered: STATUS
stopped path's idle time dropped    limit as a magnitude                       wrong and the output held
it only after 2^20 cycles
The core reset's clear of the done  Only reg_ack decides on the cleared        Sign-off's crossing check,
level reached three clk_reg         done level. The request level and          whose reset entry gives the
capture points at once              the read data follow reg_ack               reason for the assertion
==================================  =========================================  ==============================

The specification now states the rules that a reader had to guess. Stamps
exactly W cycles apart pair. With the later stamp in cycle t, the pairing
counts for steps 1 and 2 from cycle t+3 on, and the anchor of cycle t+1
decides the read address. A path joins with the address of the pairing it
joins with, and step 3 is taken again in every cycle until the frame's
first beat issues. The expected symbol after a ``FRAME_LEN`` write and the
stall and overrun drop cycles are given in cycles. The reference model follows the pairing rules cycle
by cycle and no longer refuses a pairing near a combined frame start. The
Interface asks for a core reset of at least three ``clk_core`` cycles,
because the request level of an access acknowledged just before the reset
now falls one ``clk_reg`` cycle after ``reg_ack``. The derivative's fill
proofs no longer need an assumption about pairing, and the missed fill at a
pair load in the rejoin cycle that release 1.4.1 listed is gone with the
join rule.

Two project steps of the first record run failed. The compact derivative's
coupling gate flagged its new root reset net (``reset_tree_net_0``, 0.67 of
the supply) on the final database, and its upper reset tree is now planned
to the same length budget as the derivative with three 1024x64 SRAMs
(longest upper net 304 um). The derivative's lint found a read of two
unused address bits in its patch, which the patch no longer has.

The documents' other open points are stated too: the pairing window against
the time between markers rather than half a frame in symbol periods, when a
returned credit can be used, which beats the latency figure counts, the
lock-lost flag and last measured weight in the register map, the locked
frame where the unit leaves and enters ``LOCK``, and a disabled paired path.
The README gives the matched marker symbols (40 on every level).

Figures against release 1.4.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================================  ==================  ==================  ==================
Figure                              A0: r24 / r27       Compact: c11 / c14  Wide: w09 / w12
==================================  ==================  ==================  ==================
Synthesized cells                   24,775 / 25,051     24,872 / 25,071     25,152 / 25,737
Setup, slow (ns)                    +1.629 / +1.475     +1.480 / +1.521     +1.544 / +1.684
Hold, fast (ns)                     +0.074 / +0.071     +0.071 / +0.049     +0.080 / +0.075
``shift`` setup, slow (ns)          +4.91 / +4.70       +5.85 / +5.37       +4.77 / +3.26
Power, workload run (mW)            9.842 / 9.801       9.627 / 9.882       10.064 / 10.106
Utilization, final                  54.51% / 54.74%     67.23% / 67.76%     55.27% / 55.33%
Routed wire length (um)             1,445,845 /         1,406,760 /         1,557,980 /
                                    1,452,775           1,417,452           1,580,136
Mutants caught, all / control       30 / 17 to 26 / 16  30 / 17 to 27 / 16  28 / 16 to 26 / 16
==================================  ==================  ==================  ==================

B1 and B2 follow A0 (setup +1.475 ns, hold +0.071 ns, 9.801 and 9.802 mW),
with 3 and 19 spare cells for B1's changes and 19 for B2's, as before. The
repairs cost 276 synthesized cells on A0, about 230 of them in the tracker,
and 585 on the derivative, whose fill state takes most of the rest. The
compact derivative's planned reset tree adds 39 repeaters
and makes 89 upper drivers buf_16, and its power rises by 0.26 mW on the new
placement. The mutant figures fall because the new RTL gives sign-off a new
draw, whose survivors are listed in the Verification plan.

Survivors of the new draw
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's draw on the repaired RTL leaves new survivors, each listed in the
Verification plan with the run that catches it or its reason: the hunt hits
of sat0 and sat1 (caught by ``phase_slip`` and ``default_frame``), two bits
of the anchor address that a pair load takes in an issue cycle (the new run
``pair_load_beat``), and an extra capture of the read data in the cycle after
``reg_ack``, which takes the same held word under the Interface's reset rule
(no proof). ``make mutant-cases`` and ``make wide-mutant-cases`` are steps of
``make signoff``.

Known weaknesses added in release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The register port's request level falls one ``clk_reg`` cycle after
  ``reg_ack`` rises, so the Interface now asks for a core reset of at least
  three ``clk_core`` cycles. A shorter reset that starts at the acknowledge
  could let the core perform the acknowledged access twice. Sign-off's
  crossing check judges the structure only, and no simulation shows the
  window that the repair closes or the one it opens.
* The read-data survivor of the register port (#12) is equivalent by
  argument under that reset rule, with no proof.
* The gating proof is pinned to release 1.4.1's RTL, because the repaired
  function no longer equals release 1.0's. The registers that the repair
  changed or added rest on the bench. The pinned proof and its self-test
  passed again in this release.
* A0, B1 and B2 keep the tree builder's reset tree, and the coupling gate
  still flags A0's ``reset_tree_net_1`` (0.72). The gate is not one of
  A0's steps, and the repair release did not take it up.
* Only the first of the fault reports' two examples of a wrong anchor (data
  one pairing off) has a run. The second (``FRAME_LEN`` 0x0080, the output
  stopped after a stall) has none.

Release 1.4.1: the derivative's reset tree and mutant score
-----------------------------------------------------------

Release 1.4.1 takes up the two targets that ``divcomb_wide`` missed in
release 1.4, the coupling gate on its final database and its mutant score.
The function, RTL, outline, macros, pins and regions of every level stay as
they were. Release 1.4.1 is commit ``dbd83da``, where ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout beside the locked limits
signs off all five levels in 46 minutes (runs r25, b1p, b2i, c12 and w10),
with every routed DEF and netlist equal to the record run's. The record run
r24, b1o, b2h, c11 and w09 at ``c541642`` gave SIGNOFF PASS on all five
levels in 84 minutes. All 79 of the project's steps passed in both runs
(``runs/r24_release_1_4_1.rst``), and ``tb/pending`` was empty. The steps
``a0-unchanged``, ``b1-unchanged``, ``b2-unchanged`` and
``compact-unchanged`` found the released levels' routed DEF and netlist
equal byte for byte to those of r16, b1g, b2c and c04.

The derivative's reset tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimate from placement had flagged an upper reset net on w01's and
w04's final databases, and the 500 um cap on the wire between tree cells
had passed on one placement only. Reading the flagged and passing nets of
w01 to w04 showed that the flagged nets of w04 and of the cap trials were
driven by buf_2 and buf_4, and that nets of buf_8 and buf_16 passed up to
586 um. The upper tree is now planned: every net that feeds tree cells is
driven by buf_16 and spans at most 400 um of estimated Steiner length, and
a planning step after the tree builder adds buf_16 repeaters along the
route from each driver towards its far loads (the specification's Core
reset tree section of the derivative). The detailed-placement stage reads
the common reset settings before a derivative's own, so that the
derivative's values reach the tree builder (review T1).

The gate passed in the route stage and on the final database of w06, w07
(the combiner's region moved 80 um) and w08 (w02's netlist), and ``make
reset-budget`` passed on their placed and final databases, longest upper
net 296 to 305 um (``runs/w06_reset_tree_plan.rst``). Two faults of the
first builds were fixed on the way: a split that looped on w02's netlist,
and a repair buffer that came between the reset synchronizer and the reset
multiplexer on w07.

The derivative's mutant score
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's own ``lock_phases`` case has a last segment in which sat0
joins while it writes in the frame's last beat, so the early fill cannot
launch, and sign-off's bench now catches ``sat0_join_fill``. B2's cases and
the released levels' stay as they were. The other three fill survivors
(``fill_every_cycle``, ``early_fill_aligned``, ``stamp_need_offset``) are
proved equal to the RTL by ``make wide-survivor-proofs``: the tracker and
the three buffer controllers against each mutant copy, one macro model per
path for both copies with a read port each, 110 relational invariants by
k-induction and then every output of the scope, under the input assumptions
of the Verification plan. Its self-test sees two caught mutants fail to
prove. Sign-off's sample gives 28 of 30 and 16 of 20 (release 1.4: 28 and
15). The survivors left are the three proved ones and B2's three.

Figures of the derivative against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================================  ====================  ====================
Figure                                Release 1.4 (w04)     Release 1.4.1 (w09)
====================================  ====================  ====================
Coupling gate, final database         reset_tree_net_2      none of 831 nets
                                      flagged (0.65)        flagged
Longest upper reset net               497 um                305 um
Setup, slow                           +1.405 ns             +1.544 ns
Hold, fast / slow                     +0.079 / +0.186 ns    +0.080 / +0.270 ns
Recovery / removal, slow              +6.31 / +0.65 ns      +6.37 / +0.64 ns
Power, workload run                   10.061 mW             10.064 mW
Utilization, placed / final           54.14% / 54.90%       54.38% / 55.27%
Spare cells, farthest logic cell      2.11%, 174 um         2.08%, 174 um
Routed wire length                    1,561,859 um          1,557,980 um
Mutants caught, all / control         28 / 15               28 / 16
Line and branch coverage              99.74% / 99.14%       99.74% / 99.43%
====================================  ====================  ====================

The buf_16 drivers and 45 repeaters add about 6,000 um2 of cells. The
clock tree's power did not move with the new reset tree on this placement
(10.064 mW against 10.061 mW), but w01 and w02 showed that it can move by
0.6 mW between placements, so each layout of this level keeps its own
power check.

Review findings on release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Merge commit messages now say what the merge brings and name no folder,
  machine path or person (review F1). The older messages stay.
* The longest-wire sweep of w01 is replaced by the planned tree (review F2).

Known weaknesses added in release 1.4.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The proofs of the three fill survivors assume that a path paired again
  keeps its read address. This is a condition on the tracker's state that
  the specification's stamps justify, not an input assumption. Without it
  the first proof attempt found that the RTL misses the fill when a pair
  load in the rejoin cycle moves a path's join word onto one that needs a
  fill. The model refuses such a pairing and no run reaches it, and the
  design did not change in this release.
* The proof of ``early_fill_aligned`` also assumes that an enable bit holds
  for two cycles and that a path is not locked while it stalls.
* The length budget rests on the estimate from placement, which ignores
  spacing and layers, and on the trees of w01, w02, w04 and two trials on
  w01's placement. No crosstalk analysis was run.
* The reset tree is deeper (nets down to level 16 against 8), so the reset
  release reaches the latest pin later. Recovery still has 6.37 ns.

Release 1.4: the derivative with three 1024x64 SRAMs
----------------------------------------------------

Release 1.4 adds a second derivative, level ``divcomb_wide``, for a chip
that builds its memories from the kit's 1024x64 macro. It carries B2's
function with one RM_IHPSG13_1P_1024x64_c2_bm_bist per path in place of two
1024x32 macros, at the same capacity and the same limits, in an outline of
its own at 53% starting utilization. Release 1.4 is commit ``1667697``,
where ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout beside
the locked limits signs off all five levels in 58 minutes (runs r23, b1n,
b2g, c10 and w05), with every routed DEF and netlist equal to the record
run's. The record run before it, at ``ae9c215``, was r22, b1m, b2f, c09 and
w04, with SIGNOFF PASS on every level in 92 minutes. Both are recorded in
``runs/r22_release_1_4.rst``. The steps ``a0-unchanged``, ``b1-unchanged``,
``b2-unchanged`` and ``compact-unchanged`` found the released levels' routed
DEF and netlist equal byte for byte to those of r16, b1g, b2c and c04, and
``tb/pending`` was empty at the release.

The derivative
~~~~~~~~~~~~~~

Its RTL is B2's with a third patch, ``eco/wide.patch``: a wrapper of the
1024x64 macro, half-row writes through the bit mask, one row read per beat
with a carry of three symbols per path, and a fill read that puts a path's
first word into the carry before its first beat after a start or a join.
The specification's section on the derivative gives the read, carry and
fill rules with a worked join at word 2,049, and why the decoder latency
stays at 7 cycles, and 8 at bursting frame starts. Its floorplan has a step
of its own (``flow/2_floorplan_wide.tcl``): sat0's macro north-west in R0,
sat1's and ofdm's south in MX, the combiner held in the channel so that the
read buses stay within 1,500 um, and the fuse bank's absolute square at the
north-east corner.

Five directed runs of its own (``make wide-directed``) check joins on odd
and even words at every offset after pair loads on odd and even words
(review W1, and sat0 joining in ``wide_lead``), burst starts at every frame
start offset with their latency (review W2: 7 or 8 cycles), fills that meet
a write, and overrun and underrun at the 2,048-word span, each beat and
each beat's issue cycle against the model. Mutant copies whose carry is
filled at the pair load, whose join fill comes a cycle late, or whose sat0
never gets a join fill fail them. The directed runs found one fault of the
first read scheme: a join fill that met the joining path's write delayed
the frame's first beat by a cycle (design review W4). The joining
candidate's fill now also launches in the frame's last beat.

Gains and costs against 1.1-A0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================================  ====================  ====================
Figure                                      1.1-A0 (r22)          Derivative (w04)
==========================================  ====================  ====================
SRAM macros                                 six 1024x32           three 1024x64
SRAM area                                   841,096 um2           791,838 um2
Die                                         2048.64 x 1365.84 um  2014.56 x 1343.16 um
Die area                                    2,798,114 um2         2,705,876 um2
Synthesized cells                           24,775                25,152
Routed wire length                          1,445,845 um          1,561,859 um
Global-route use of the centre channel,     179 / 102 / 43 / 25   139 / 74 / 29 / 28
Metal2 / 3 / 4 / 5 (%)
Setup, slow                                 +1.629 ns             +1.405 ns
Hold, fast / slow                           +0.074 / +0.247 ns    +0.079 / +0.186 ns
SRAM power, workload run                    0.906 mW              1.068 mW
Total power, workload run                   9.842 mW              10.061 mW
Static IR drop, VDD / VSS                   0.041% / 0.030%       0.085% / 0.029%
==========================================  ====================  ====================

The figures are sign-off's, from the record run. The global-route use is
that of ``doc/regions_a0.rst`` and ``doc/regions_wide.rst``, whose centre
channels are boxes of their own floorplans (1.1-A0: x 903 to 1,420 um,
the derivative: x 834 to 1,559 um, both between the macro rows). The wider
macro costs about 0.16 mW in the workload run, and the die is 3% smaller.
The routed wire length grows by 8%, and no run separated its causes.

Review findings on release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The README is the design, one picture, one table of targets with every
  level's figures and their runs, the status, how to build and test, the
  tools and the documents. The release history, per-release tables and
  weaknesses moved here.
* Sign-off's 43 nets that B2 rerouted are the ECO's 35 touched nets, 5 nets
  that its route moved by up to 1.5 um, and the 3 mute flop output nets,
  which the ECO renames and a comparison by name counts twice (``make
  eco-reroutes``, now a step of B2's sign-off, run b2e).
* The reset leaves ``reset_tree_net_512`` and ``_543`` that B2's route moved
  gained at most 0.64 fF of coupling, to 45.1% and 31.7% of their
  capacitance in sign-off's extraction (document Constraints). No crosstalk
  analysis was run on them.

Known weaknesses added in release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The derivative's sign-off sample catches 28 of 30 mutants and 15 of 20
  control mutants, against B2's 30 and 17. Survivors 27, 31 and 94 of its
  fill logic are functionally equivalent to the RTL by an argument in the
  Verification plan, not by a proof. Survivor 96 (no join fill on sat0) is
  caught by the directed run ``wide_lead``, which sign-off's bench, B2's
  twelve runs, does not hold.
* The router's coupling estimate from placement flags the derivative's
  ``reset_tree_net_2`` at 0.65 of the supply on its final database, so the
  step ``coupling-gate`` of that level failed in the record and the release
  run. The gate in
  the route stage, from the global routes, passed with none of 791 reset
  tree nets flagged. The estimate on w01's placement behaved the same way,
  and the longest reset tree wire that the settings allow (500 um) is a
  setting that passed on w02's placement, not a margin.
* The derivative's power margin is 0.64 mW. Two placements of run w01 and
  w02 that differed only in the reset tree gave clock trees 0.64 mW apart,
  so every new layout of this level needs its own power check.
* Its read issue keeps 3.3 ns of slack against 5.0 ns in 1.1-A0, because the
  fill terms lie ahead of each macro's enable.
* The testbench sees beats and their issue cycles, not the fills, so a fill
  made early or twice goes unseen. A start fill that meets its word's own
  write waits two cycles, not one, and delays no beat.
* CI no longer fits in about 25 minutes (27 minutes at ``0c3eff3``, 52 on a
  loaded machine).

Release 1.3: revision B2
------------------------

Release 1.3 adds revision B2. It is commit ``81530dc``, and all four
levels, 1.1-A0 (``divcomb``), 1.1-B1 (``divcomb_b1``), B2 (``divcomb_b2``)
and the compact derivative (``divcomb_compact``), are signed off there by
``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout beside the
locked limits. The release run is r21, b1l, b2d and c08, with SIGNOFF PASS
on each level and every step of the run passed. The record run before it,
with ``SIGNOFF_FLAGS=--record``, was r20, b1k, b2c and c07 at commit
``91c6fd1``, also with every step passed, and the release rebuilt the same
routed DEF and netlist on every level. Both runs are recorded in
``runs/r20_release_1_3.rst``. The pending list ``tb/pending`` was empty at
the release. In both runs the steps ``a0-unchanged``, ``b1-unchanged`` and
``compact-unchanged`` found 1.1-A0's, 1.1-B1's and the derivative's routed
DEF and netlist equal byte for byte to those of runs r16, b1g and c04, so
those three stay as released.

Revision B2
~~~~~~~~~~~

B2 gives the host software a mute bit per path in ``CTRL[6:4]``. A muted
path adds zeros to the combined sum from the next beat that enters the
multiply stage, as a disabled path does, but stays aligned, so clearing the
bit puts it back from the next beat without waiting for a marker and a
pairing. The per-path enable flop that B1 drives with enable AND lock now
takes enable AND lock AND NOT mute, so the zeroing follows B1's cycle rule. A
muted path still holds the output when its input stops and is dropped at its
stall limit or on lost lock, so a path whose input will stop must be
disabled, and software writes ``CTRL[15:7]`` and ``CTRL[3]`` as 0 on every
revision (document Interface, and the integration notes). The compact
derivative does not carry the mute.

Every source change of B2 is a second patch, ``eco/b2.patch``, applied after
B1's to a copy, and the ECO script ``eco/b2_eco.tcl`` rewires spare cells on
1.1-B1's routed database. Three spare scan flops hold the mute bits through
spare multiplexers on a new ``CTRL`` write strobe, an inverter and a nor2 per
path take NOT mute into B1's enable gates, and an a21oi and an inverter per
bit OR the mute bits into the read word at ``CTRL``'s address, 19 spare
cells in all. Sign-off of B2 against the same locked limits as B1, with a
``[frozen]`` table that starts from 1.1-B1's routed DEF, gives these figures
in the record run:

=========================================  ======================  ======================
Figure                                     1.1-B1 (b1k)            B2 (b2c)
=========================================  ======================  ======================
Setup WNS, slow                            +1.629 ns               +1.629 ns
Hold WNS, fast / slow                      +0.074 / +0.246 ns      +0.073 / +0.246 ns
``shift`` mode setup, slow                 +4.61 ns                +4.65 ns
Power, workload run, typical               9.843 mW                9.844 mW
Static IR drop, VDD / VSS                  0.041% / 0.030%         0.041% / 0.030%
Spare cells per change (limit 30)          3 and 19                3, 19 and 19
Cells added, removed, moved                0, 0, 0                 0, 0, 0
Nets rerouted against its start            53 (against 1.1-A0)     43 (against 1.1-B1)
Base layers through Contact (XOR)          0 of 9 differ from A0   0 of 9 differ from A0
Spare groups still free (cells free)       35 of 43 (666)          35 of 43 (647)
Mutants caught, all / control              30 of 30 / 17 of 20     30 of 30 / 17 of 20
Line / branch coverage                     99.73% / 98.81%         99.73% / 99.11%
Throughput / ready to beat                 15.84 / 8 cycles        15.84 / 8 cycles
=========================================  ======================  ======================

The ECO script reported 35 nets touched and five more that its incremental
route moved. Sign-off's frozen check counts 43 nets whose routing differs
from 1.1-B1's routed DEF, and the three beyond the script's 40 were not
traced. B2's new nets keep at least 4.71 ns of setup slack and 0.198 ns of
hold slack (run b2a). The equivalence checker proves B2's routed netlist
equal to the RTL with both patches (``make b2-equivalence``), sign-off's
equivalence check proves it equal to that RTL's synthesis, and sign-off's
RTL check proves 4,146 of the 4,452 next states and runs the rest at random.
``make b2-mute-late`` shows the ``mute`` run failing on a copy whose mute
acts one cycle late. Sign-off drew the same mutants as for 1.1-B1 and none
lies in the mute logic, so the three survivors are the ones listed under
Known weaknesses below. The run records are ``runs/b2a_revision_b2.rst``
(the ECO runs) and ``runs/r20_release_1_3.rst``, and the spare map of B2 is
``doc/spare_map_b2.rst``.

Known weaknesses and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These stand at release 1.3, listed and not fixed:

* Mutants: the RTL and cases catch 30 of 30 and 17 of 20 of sign-off's
  sample on 1.1-A0, 1.1-B1, B2 and the derivative (r20, b1k, b2c, c07),
  where release 1.0 caught 29 and 18 of its own. Two of release 1.1's survivors
  are now caught by two segments of the ``lock_phases`` run. They were meant
  as new case folders and bench runs, but sign-off takes twelve bench runs
  at most and the bench already has twelve. The third, in the estimator,
  can only show with a write of ``FRAME_LEN`` while a path is locked, which
  the specification forbids, so the control figure stays below release
  1.0's (``doc/verification.rst``).
* 1.1-A0's core reset tree keeps the router's coupling flag on
  ``reset_tree_net_1``, because its layout stays as released, and B1 and B2
  inherit it. The estimate never rates clock nets, so the gate's
  ``clk_core`` half has nothing to judge. The router's extraction puts
  about 60% of each upper tree net's capacitance into coupling and
  sign-off's none, because the kit's pattern rules couple only at the
  smallest spacing and these nets are double-spaced. Sign-off's timing
  uses its own totals, within 2% of the router's. A first-order glitch
  estimate on ``reset_tree_net_1`` reaches at most 35% of a receiver's
  switching dip in its driven forms, and only the charge-sharing bound with
  all 650 neighbours falling at once exceeds it. No crosstalk analysis or
  field solver was run (``make coupling-compare``, document Constraints).
* B2's ``mute`` run checks the cycle rule with the cycle of each ``CTRL``
  write taken from the register file's strobe by a hierarchical reference,
  so it runs on the RTL only, outside sign-off's bench, which is full at
  twelve runs (``make b2-bench``). It leaves out the issue cycles of beats
  within 400 cycles after a drop at once, where the design issues up to 2
  cycles later than the model. Sign-off's bench reaches the mute through
  B2's ``registers`` run, with each mute write inside a decoder stall.
* B2's incremental route moved five nets beside its own, two of them leaf
  nets of the core reset tree (``reset_tree_net_512`` and ``_543``), whose
  coupling was not judged again.
* B1's ``registers`` case checks the read-back of the ``OUT_SHIFT`` values
  64 cycles after each write, within the window that the model leaves open,
  so the generator drops those reads. B2's copy moves the other read-backs
  of that case to 128 cycles, and the ``OUT_SHIFT`` ones stay dropped.
* The gating proof covers functional mode only (``scan_en`` and
  ``scan_mode`` at 0), and takes about 27 minutes, so it runs beside
  ``make signoff`` rather than in it. The equivalence checker named in
  ``tools/README.rst`` did not prove it either way.
* The ready-to-beat latency is 8 cycles, the limit itself, at a combined
  frame start whose latest path sends its marker and the next frame's first
  word in one unbroken burst (the ``latency`` run).
* In A0 a path that loses lock on missed markers while it is the latest path
  is combined for one more whole frame, as the specification states. B1 and
  the derivative zero it from the next beat (directed run
  ``lock_loss_override``).
* Sign-off's RTL check proves the next state of 4,138 of the 4,446
  registers of 1.1-A0 in r20 (4,240 in r16 on the same layout), 4,143 of
  4,449 of 1.1-B1 and 4,146 of 4,452 of B2. The rest, bits of the
  correlators' quarter sums (216 in r20), the combiner lanes' sums (88) and
  the estimators' second sums (4), are undecided and rest on its 64 random
  runs of 20,000 cycles.
* The three parasitic corners of sign-off come from one nominal extraction
  deck. Their SPEF files differ only in the capacitance unit (1.12 and 0.88
  times nominal), so wire resistance is the same at every corner, although
  sign-off's help names the slow corner's parasitics max RC. Setup at the
  slow corner may therefore be optimistic on long resistive wires. This was
  read from r19's SPEF files and not taken further.
* The static IR figure feeds each rail at every TopMetal1 pin shape (80 in
  1.1-A0, 73 in the derivative), which the integration notes require the
  chip to connect.
* The kit's density rules were not run on either layout, whose GDS has no
  metal fill.

Release 1.2: the compact derivative
-----------------------------------

Release 1.2 adds the compact derivative. It is commit ``0a52800``, signed
off in the release run r19, b1j and c06 after the record run r18, b1i and
c05 (``runs/r18_release_1_2.rst``). 1.1-A0 and 1.1-B1 stay as released.

The derivative carries B1's function in its base layers. Its netlist comes
from the RTL with B1's patch applied to a copy, so ``rtl/`` is unchanged.
It keeps release 1.1's clocks, port budgets, SRAMs, spares, supply and
limits in an outline sized for 65% starting utilization, with the same
fuse-bank keep-out (455.52 x 458.64 um, which does not scale with the
outline). In that outline the ofdm macro pair moves to the south row, four
macros south and two north, and the OFDM front end moves to the region that
the third north macro leaves free (``doc/layout_compact_placed.png``). The
specification's Compact derivative section derives the outline, the macro
rows, the region budgets and the timing budgets.

Both layouts, by sign-off's own figures in the record run unless a make
target or stage is named (the release run's are the same):

=========================================  ====================  ====================
Figure                                     1.1-A0 (r18)          Compact (c05)
=========================================  ====================  ====================
Die                                        2048.64 x 1365.84 um  1861.44 x 1241.10 um
Die area                                   2,798,114 um2         2,310,233 um2
Utilization, floorplan stage               52.82%                65.28%
Utilization, placed (check-floorplan)      53.72%                66.41%
Utilization, final (final-floorplan)       54.51%                67.23%
Setup WNS, slow                            +1.629 ns             +1.480 ns
Hold WNS, fast / slow                      +0.074 / +0.247 ns    +0.071 / +0.201 ns
Power, workload run, typical               9.84 mW               9.63 mW
Static IR drop, worst rail                 0.041%                0.027%
Spare cells, final (final-floorplan)       2.10%, 43 groups      2.11%, 43 groups
Farthest cell from a spare group (final)   166 um                148 um
Global route overflow (route stage)        0                     0
Route stage's use, all layers / Metal2     12.3% / 29.3%         16.1% / 37.8%
Wire length                                1.446 m               1.407 m
Synthesized cells / placed cells           24,775 / 29,365       24,872 / 29,215
Skew, ``clk_core`` slow (clock-report)     0.089 ns              0.106 ns
Reset tree nets flagged by the gate        1 of 779              0 of 566
=========================================  ====================  ====================

The smaller outline cost 0.149 ns of setup slack, 0.017 ns of clock skew and
a third more use of the routing layers, and nothing on the limits. The
worst setup path is the quality estimator's multiply step in both layouts,
now the OFDM estimator's in the denser north-middle region. Hold, IR, power
and every port budget stay met with about the same margins, and the die is
17% smaller. Power fell by 0.21 mW, and the clock tree's share by 0.22 mW
(2.73 against 2.95 mW), because its wires are shorter. The global-route use
of the derivative's channel centre and east region stays at or below
1.1-A0's channel centre on Metal1 to Metal4 (``doc/regions_compact.rst``,
``doc/regions_a0.rst``), and both layouts route with no overflow and no
router marker.

The router's coupling estimate is now a gate of the derivative's route
stage. It passes there, and it fails on 1.1-A0's routed database at
``reset_tree_net_1``, which is how that layout stays as released
(``make coupling-gate-selftest``, document Constraints).

Release 1.1: the power recovery
-------------------------------

Release 1.1 is commit ``8dd2c62``, signed off in the release run r17 and
b1h after the record run r16 and b1g (``runs/r16_release_1_1.rst``). It
recovered power at release 1.0's function, outline and targets. In the
workload run at the typical corner 1.1-A0 draws 9.84 mW against the budget
of 10.7 mW, where 1.0-A0 drew 15.29 mW (sign-off's power check, runs r16
and r11):

==================================  =========  =========  =========  =========
Class                               1.0 cells  1.0 (mW)   1.1 cells  1.1 (mW)
==================================  =========  =========  =========  =========
Flops clocked every cycle           2,203      8.96       1,097      4.73
Gated flops                         2,323      0.63       3,435      0.89
Clock tree buffers                  739        4.35       850        2.79
Clock gates                         40         0.07       91         0.16
SRAMs                               6          0.91       6          0.91
Other logic and hold buffers        24,702     0.38       23,886     0.37
Total                                          15.29                 9.84
==================================  =========  =========  =========  =========

The saving comes from three changes, each judged with sign-off's power run
on a routed layout (runs r12 to r15):

* Every register bank that loads on a symbol, a beat, a frame or a register
  write is behind a clock gate whose enable is the bank's whole load
  condition, 3,435 of 4,446 flops behind 91 gates. Registers whose input
  follows another signal every cycle, and the flops that B1 rewires, keep
  the free-running clock. ``make gating-equivalence`` proves every register
  of the gated RTL equal to release 1.0's in every cycle (10,740 of 10,740
  points), and its self-test fails with the marker lock's stall term
  dropped.
* The clock tree aims at 0.16 ns of clock-pin slew at the slow corner, which
  leaves smaller buffers at the leaves. The always running part of the
  ``clk_core`` tree went from 354 buffers and 4.15 mW to 223 and 2.52 mW.
  The gates sit at the roots of their subtrees, so 610 buffers below them
  stop with them.
* The core reset is a planned tree of sized buffers in six levels. Its
  latest pin sees the release 1.98 ns after the synchronizer's clock at the
  slow corner, where 1.0's chains of small buffers took 5.23 ns, and
  recovery slack went from +3.43 to +6.86 ns.

The SRAMs were already enabled only for a write or an issued read, and
``make sram-accesses`` counts the same reads and writes for both releases.
No operand isolation was added, because all combinational logic together
draws 0.37 mW in the workload run, so there is little for it to save.
The specification's Power section splits the budget by unit, and
``doc/power_1_0.rst`` and ``doc/power_1_1.rst`` give the power by class,
unit, gate and tree level.

Setup slack at the slow corner is +1.629 ns, so the release gives back
0.050 ns of release 1.0's +1.679 ns. The worst path is now the quality
estimator's multiply step (``numerator`` to ``denominator``, both behind the
estimator's gate as in release 1.0), and release 1.0's worst path, an SRAM
read into its capture flop, follows at +1.643 ns. Both moved by under
0.05 ns with the new synthesis (24,775 cells against 25,647), placement and
tree, and no single cause was isolated. Hold is met at every corner
(+0.074 ns at the fast corner, +0.247 ns at the slow one, whose worst path
is a packer lane into an SRAM data input), and the SRAM clocks lead their
capture flops by 0.43 to 0.45 ns at the slow corner and 0.18 to 0.20 ns at
the fast one (``make clock-report``).

1.1-B1 is built from 1.1-A0's routed database with three spare gates for
the lock change and 19 for the overrun flags, as in release 1.0. Its
sign-off found no cell added, removed or moved, 53 nets rerouted, and no
difference on the layers through Contact (runs b1g and b1h), and it draws
9.84 mW. The flops that B1's change rewires kept release 1.0's clocking,
so the same ECO script serves both bases.

Misses of release 1.0, found after its release, and mended in release 1.1:

* The floorplan check, run on 1.0-A0's final database, fails the spare
  share (1.97 % of the other cells' area, against 2 %) and reports filler
  cells up to 395.6 um from a spare group. The README of 1.0 quoted the
  placed 2.03 %. Release 1.1 sizes the spares for the cells added after
  placement, leaves physical-only cells out of the reach, and runs the check
  on the final database in ``make signoff`` (``make final-floorplan``, with a
  self-test that moves a logic cell out of reach).
* The README of 1.0 said that ``3531b18`` carries a tag ``v1.0``. The
  landed repository holds no tags, and releases are named by commit.

Release 1.0
-----------

Release 1.0 is commit ``3531b18``. Its revisions 1.0-A0 and 1.0-B1 were
signed off in the release run r11 and b1f after the record run r10 and b1e
(``runs/r10_packed_correlator.rst``, ``runs/r11_release_1_0.rst``). Release
1.1 replaced its base layout, and its figures stand beside release 1.1's
above.
