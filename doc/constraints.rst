Timing constraints
==================

``divcomb`` has two clocks. ``clk_core`` (104 MHz, 9.615 ns) runs the whole
datapath, the SRAMs and the registers, and ``clk_reg`` (25 MHz, 40 ns) runs
the clocked side of the register port. The two are asynchronous, and the
only logic between them is the register port's handshake. Timing is closed at
the slow corner (1.08 V, 125 C) with 5% on-chip variation, and hold is also
checked at the fast corner.

The constraints are in ``constraints/``, one file for each mode and three
files that the modes share.

===========================  ==================================================
File                         Content
===========================  ==================================================
``func.sdc``                 Functional mode, the main mode of sign-off
``shift.sdc``                Scan shift, both clocks at 40 ns
``flow.sdc``                 Place and route: functional clocks, ``scan_en``
                             left free
``divcomb_clocks.sdc``       Clocks, uncertainty and derates
``divcomb_ports.sdc``        Drivers, loads and port budgets, by clock and
                             interface
``divcomb_crossings.sdc``    Bounds on the clock crossing and the reset inputs
===========================  ==================================================

A mode file sets the periods and the interface budgets, then reads the shared
files. It finds them beside itself, or in ``$CONSTRAINTS_DIR`` when a flow
reads a copy from elsewhere. The port budgets use ``at_mean_arrival`` from the
sign-off tool's ``sdc.tcl``, so a synthesis run that reads these files must be
allowed to read that folder.

Clocks
------

=============  ==========  ==========  =====================  ==============
Clock          ``func``    ``shift``   Uncertainty            Source
=============  ==========  ==========  =====================  ==============
``clk_core``   9.615 ns    40 ns       0.3 ns setup, 0.05 ns  ``clk_core``
                                       hold
``clk_reg``    40 ns       40 ns       as above               ``clk_reg``
=============  ==========  ==========  =====================  ==============

Both clocks are ideal until the clock tree is built. When ``clock_tree_built``
is set to 1, they are propagated and the port budgets are taken again from
the mean clock arrival at the registers (the flow reads the mode file once
more after clock tree synthesis for this). Cell and net delays are derated by
5% both ways (0.95 early, 1.05 late).

In ``shift`` every flop takes its scan input (``scan_en`` at 1), test mode
bypasses the reset synchronizers (``scan_mode`` at 1), and both resets are
held released, because a reset during shift would clear the chains. In
``func`` both scan controls are 0. ``flow.sdc`` holds ``scan_mode`` at 0 and
leaves ``scan_en`` free, so that placement and repair see the shift paths for
hold and the functional paths for setup in one run. Test mode is static and
its reset bypass is timed in no mode, so leaving it free would only make the
flow buffer ``scan_mode`` into every reset pin.

Port budgets
------------

Every port is registered at the port. A budget is the external delay given
to the outside, counted from the mean clock arrival at the registers, so that
the clock tree's insertion delay is not charged to either side. What is left
for the block is the period less the external delay, the setup uncertainty
and, for inputs, the scan flop's setup (about 0.35 ns at the slow corner).

==================  ======================================  ========  ========  =======  ========
Interface           Ports                                   Clock     External  Inputs   Outputs
==================  ======================================  ========  ========  =======  ========
Satellite 0 and 1   ``sat0_*``, ``sat1_*``                  clk_core  3.9 ns    5.1 ns   5.4 ns
OFDM demapper       ``ofdm_*``                              clk_core  4.8 ns    4.2 ns   4.5 ns
Decoder             ``dec_*``                               clk_core  4.3 ns    4.7 ns   5.0 ns
Scan, chains 0-6    ``scan_in[6:0]``, ``scan_out[6:0]``,    clk_core  3.85 ns   5.1 ns   5.5 ns
                    ``scan_en``, ``scan_mode``
Register port       ``reg_*``                               clk_reg   16 ns     23.4 ns  23.7 ns
Scan, chain 7       ``scan_in[7]``, ``scan_out[7]``         clk_reg   16 ns     23.4 ns  23.7 ns
==================  ======================================  ========  ========  =======  ========

The two right-hand columns are what is left inside the block. The plan's
figures (5.2 ns from a satellite input, 4.3 ns from the OFDM input) took a
setup of about 0.2 ns, and the scan flop's is larger. The resets have no
budget of their own. They get an input delay of 0 only so that every input
is constrained, and the crossing file bounds them.

Every minimum delay is 0. The budget of an interface holds in both directions,
so a ready output has the same external delay as the data it answers. The
scan ports get 40% of the period of the clock that they are timed on. In
``shift`` every port gets 40% of 40 ns, which is 16 ns.

Inputs are driven by ``sg13g2_buf_4``, except the OFDM and register port
inputs, which come from farther away and are driven by ``sg13g2_buf_2``. The
loads are 10 fF on the satellite and decoder outputs, 50 fF on
``ofdm_ready``, 30 fF on the register port and 20 fF on the scan outputs.
In ``shift`` the tester drives every input with ``sg13g2_buf_4`` and loads
every output with 20 fF.

Internal budgets
----------------

The tightest paths inside the block are those around the SRAMs, whose clock
to ``A_DOUT`` is 7.25 to 7.55 ns at the slow corner. The planned budgets
below are estimates from the figures of finding R8 in the document Design
review. The routed figures are under Checks.

=====================================  =================================================
Path                                   Budget at the slow corner
=====================================  =================================================
SRAM ``A_DOUT`` to capture flop        7.55 x 1.05, plus 0.30 uncertainty and 0.31
                                       setup, is 8.54 ns, which leaves 1.07 ns for wire
                                       and skew, plus the 0.4 ns by which the SRAM
                                       clock leads
Capture flop to combiner input         0.4 clock to output, 0.3 select, 2.0 wire and
(1,500 um)                             0.6 setup and margin, 3.3 ns in all
Read issue to the farthest SRAM        0.4 clock to output, 2.0 issue, increment and
address (1,000 um)                     wrap, 1.4 wire, 0.4 hold padding, 1.0 setup,
                                       0.4 early SRAM clock and 0.3 uncertainty, 5.9 ns
                                       in all
Correlator tree stage                  at most 7.5 ns of logic after clock to output,
                                       setup and uncertainty
=====================================  =================================================

Hold at the SRAM inputs reaches 1.4 ns at the slow corner. The SRAM clock's
lead and the launching flop's clock to output cover part of it, and every
SRAM input gets about 0.4 ns of hold padding for the rest.
None of these paths has an exception.

Crossing scheme
---------------

The register port is the only crossing. ``reg_port`` captures a request in
``clk_reg`` and raises a request level, which reaches ``clk_core`` through a
two-flop synchronizer. ``reg_file`` performs the access and raises a done
level, which returns to ``clk_reg`` through another two-flop synchronizer.
The address, write data and write flag are held in ``clk_reg`` flops from
before the request level rises until the request ends, and the read data are
held in ``clk_core`` flops from before the done level rises. Each held word is
read only once the level that qualifies it has passed both stages of its
synchronizer, so it has been stable for at least one period of the reading
clock.

Resets assert asynchronously and are released through a reset synchronizer
in each domain. ``rst_core_n`` also feeds a synchronizer in ``clk_reg``, which
clears the ``clk_reg`` copy of the done level, so ``reg_ack`` never rises
while the core is in reset.

Exceptions
----------

There are no clock groups, multicycle paths or false paths for setup. Each
exception keeps a maximum delay on the paths it touches.

=============================  ==========================================================
Exception                      Reason
=============================  ==========================================================
``set_max_delay 9.6`` from     The request level and the held address, data and write
``clk_reg`` to ``clk_core``,   flag. One ``clk_core`` period bounds the level and the
ignoring clock latency         words together, and a word is used at least one period
                               after its level leaves the first synchronizer stage, so
                               the words have settled by then.
``set_max_delay 9.6`` from     The done level and the held read data, bounded alike.
``clk_core`` to ``clk_reg``
``set_false_path -hold``       Hold has no meaning between asynchronous clocks. The
between the clocks, both ways  maximum delays above stay in force.
``set_max_delay 9.6`` from     Both resets assert asynchronously, and their release is
the reset inputs               synchronized, so only the wire to the synchronizers and
                               to the flops they clear is bounded.
``set_false_path -hold`` from  The release is synchronized, so the reset inputs need no
the reset inputs               removal or hold check.
Case analysis on ``scan_en``,  Selects the mode, as described under Clocks.
``scan_mode`` and the resets
=============================  ==========================================================

The bound of 9.6 ns is one ``clk_core`` period. The bounds ignore clock
latency, because the two clock trees have no fixed relation.

Checks
------

Every landing runs the sign-off tool's early check on the placed layout in
both modes (``make early``). It holds the constraints to the specification's
limits, finds unconstrained endpoints and exceptions that match nothing, and
checks that every exception has a reason. The first such run failed in
``shift``, where the OFDM and register port inputs still had their
functional drivers and the decoder outputs 10 fF, and the mode files now
state drivers and loads by mode. OpenSTA's ``check_setup`` is clean in all
three modes on the placed layout of run r05 (``make ci-flow``).

On the routed layout of run r05 with extracted wires, the sign-off slack and
electrical checks pass in both modes at all three corners. The worst
figures in ``func`` were:

=====================  ===========  ===========  ==================================
Check                  Slow         Fast         Worst path (slow, or fast for hold)
=====================  ===========  ===========  ==================================
Setup                  +1.605 ns    +3.857 ns    quality estimator's divider
Output setup           +3.631 ns    +4.181 ns    ``ofdm_ready``
Hold                   +0.282 ns    +0.063 ns    packer lane to SRAM ``A_DIN``
Recovery               +3.211 ns    +6.955 ns    core reset to a correlator flop
Removal                +0.638 ns    +0.226 ns    core reset copy in ``clk_reg``
=====================  ===========  ===========  ==================================

The final timing report of the same run gives the SRAM paths:

=====================================  ==========  ==========
Path                                   Slow        Fast
=====================================  ==========  ==========
SRAM ``A_DOUT`` to capture flop        +1.61 ns    +6.48 ns
Read issue to the SRAM inputs          +4.66 ns    +7.42 ns
Hold at the SRAM inputs                +0.26 ns    +0.09 ns
=====================================  ==========  ==========

The SRAM input hold is met by the flow's hold repair, as the internal
budgets plan.

Release 1.1 gates most register banks, builds the clock tree for a slower
slew and plans the core reset tree, with the same constraints. On its record
run r16 the worst figures in ``func`` were:

=====================  ===========  ===========  ==================================
Check                  Slow         Fast         Worst path (slow, or fast for hold)
=====================  ===========  ===========  ==================================
Setup                  +1.629 ns    +3.994 ns    quality estimator's multiply step
Hold                   +0.247 ns    +0.074 ns    packer lane to SRAM ``A_DIN``
Recovery               +6.857 ns    +8.318 ns    core reset to a correlator flop
Removal                +0.630 ns    +0.221 ns    core reset copy in ``clk_reg``
=====================  ===========  ===========  ==================================

The eleven exceptions did not change, but they now cover 568 endpoints
against 526 in release 1.0, as sign-off counts them. The endpoints that were
added were not traced one by one.

The layout of run r08, built from the RTL with the quality window and the
rejoin check, keeps the same worst paths. Its sign-off gives +1.580 ns of
setup slack at the slow corner on an estimator divider, and +0.068 ns of hold
slack at the fast corner on a packer lane into an SRAM data input.

Coupling on the reset and clock trees
-------------------------------------

A glitch on the asynchronous core reset clears about 3,700 flops, and one on
the upper ``clk_core`` tree clocks whole subtrees. Before detailed routing we
therefore hold these nets to the router's coupling estimate: no net of the core
reset tree and no ``clk_core`` net above the leaves may be flagged. The guarded
nets are found from the tree structure, not by name.

==============  ==========================================================  =================
Tree            Guarded nets                                                1.1-A0
==============  ==========================================================  =================
Core reset      The root net, driven by the multiplexer behind              779 nets, levels
                ``u_reset_sync_core.stage2``, and every net behind a        0 to 6
                buffer fed from it
``clk_core``    Nets reached from the ``clk_core`` port through buffers,    266 nets, levels
                inverters and clock gates that drive at least one buffer    0 to 7
                or inverter of the tree
==============  ==========================================================  =================

A net's level counts the tree cells between the root net and the net. On
1.1-A0 the multiplexer output ``_0940_`` is level 0, ``reset_tree_net_0``
behind the root buffer is level 1, and ``reset_tree_net_1``, which takes the
reset from there to the five buffers of level 3, is level 2. A ``clk_core``
net is a leaf when it drives only register clock pins, clock gates and SRAM
clock pins. A gated clock net that drives buffers is above the leaves like any
other. The inverters behind some reset leaves feed clock gate enables and do
not belong to the reset tree.

The router's repair of slew and load rates each net ahead of a set or reset
pin by how far switching neighbours may move it, as a share of the supply, and
flags the nets that it cannot cure. The reset tree is kept out of repair, so
its flagged nets stay flagged. The gate runs this repair in a trial that is
undone, prints a line for each flagged net and fails when a guarded net is
among them. The estimate is made at the platform's wire values, because under
the kit's extraction rules it flags no net of 1.1-A0. The gate leaves the
design as it was. On 1.1-A0's clock tree database after global routing, the
DEF, the route guides and the worst slacks were the same before and after it.

In the route stage the gate is called after global routing, before any other
repair in the same session:

.. code-block:: tcl

   source flow/coupling_gate.tcl
   coupling_gate global_routing

``make coupling-gate`` runs it on a saved database (``COUPLED``, by default the
final one), with parasitics from the placement, because a saved database holds
no current global routes. ``make coupling-gate-selftest`` passes only when the
gate fails on 1.1-A0's routed database and names ``reset_tree_net_1``.

Three limits of the estimate shape the gate:

* The router names only the worst of several flagged nets, with their count.
  The unnamed ones fail the gate too, so the nets are cured one at a time.
* The router names a flagged net once a session, so the gate refuses a second
  call in one session.
* The estimate rates no clock net. With the clock nets of 1.1-A0 set to signal
  nets and their buffers cut to ``sg13g2_buf_1``, no clock net was flagged.
  The gate lists the ``clk_core`` nets as unrated, and the coupling share
  below follows them.

On run r16 the gate fails at one net:

=====================================  =============  ======================  ==========
Database of r16                        Parasitics     Flagged                 Estimate
=====================================  =============  ======================  ==========
Routed (``final.odb``)                 Placement      ``reset_tree_net_1``    0.71
Clock tree (``9_cts.odb``), after the  Global routes  ``reset_tree_net_1``    0.62
route stage's global routing
=====================================  =============  ======================  ==========

The estimate grows with the length of the net and falls with the strength of
its driver and the space and layer of its wire. ``reset_tree_net_1`` is
1,595 um long and is driven by the largest buffer (``sg13g2_buf_16``). A
``sg13g2_buf_8`` or ``sg13g2_buf_4`` in its place raised the estimate from the
placement of the routed database from 0.71 to 0.72 and 0.74. Its wire already carries the tree builder's rule,
0.44 um to 0.56 um of spacing on Metal2 to Metal5 against 0.21 um. We tried one
change at a time on this net before the route stage's global routing:

=======================================  ================
Change on ``reset_tree_net_1``           Estimate
=======================================  ================
None, the tree builder's rule            0.62, flagged
Minimum spacing                          0.65, flagged
Three times the minimum spacing          0.62, flagged
Four times the minimum spacing           not flagged
Twice the width and twice the spacing    not flagged
Metal4 and Metal5 only                   not flagged
Metal5 only                              not flagged
=======================================  ================

A flagged net is thus cured by four times the minimum spacing, a wider wire
with wider spacing, or the upper layers. Only the estimate from global routes
sees spacing and layers, so a cure is judged in the route stage. Whether the
Metal5 route ran beside a supply strap was not checked.

``make coupling-share`` extracts the routed database with its couplings and
prints, for every guarded net, its length and its coupling capacitance as a
share of its total. ``SHARE_SPEF`` reads another SPEF of the same layout, and
``SHARE_RUN`` names the run in the table. It is a figure, not a check, but it
fails when a guarded net is missing from the SPEF or nothing can be read, and
``make coupling-share-selftest`` shows both. The upper nets of r16, with the
share in sign-off's typical SPEF beside the router's:

==============================  ======  ===========  ==========  ==========  =======  ========
Net                             Level   Length (um)  Total (fF)  Coupling    Share    Sign-off
                                                                 (fF)                 share
==============================  ======  ===========  ==========  ==========  =======  ========
``_0940_``                      0       57           6.8         4.2         63%      0%
``reset_tree_net_0``            1       300          26.1        11.2        43%      0%
``reset_tree_net_1``            2       1,595        165.3       98.0        59%      0%
``reset_tree_net_2`` to ``_6``  3       221 to 580   22.9 to     11.6 to     51% to   0%
                                                     61.0        43.7        74%
``clk_core``                    0       852          82.3        50.5        61%      0%
``clknet_0_clk_core``           1       1,023        111.9       75.9        68%      0%
``clknet_leaf_0_clk_core``      2       1,426        137.7       71.8        52%      0%
Whole reset tree, 779 nets      0 to 6               10,088      6,303       62%      16%
``clk_core`` above the leaves,  0 to 7               6,290       3,930       62%      1.3%
266 nets
==============================  ======  ===========  ==========  ==========  =======  ========

The router's extraction is asked for the couplings by pairs of nets over all
layers. Without that it gives about half as much, 31% on ``reset_tree_net_1``
and 37% over the reset tree, and it couples ``reset_tree_net_1`` to 96 nets
instead of 671.

The two extractions disagree on exactly these nets. The router's puts about
60% of every guarded net's capacitance into coupling, at every level.
Sign-off's, which is OpenROAD's extractor with the kit's pattern rules, finds
no coupling on any net of reset levels 0 to 3 and almost none on the upper
``clk_core`` nets, while its total capacitances are within 5% of the router's.
The same extractor run again on r16's DEF with a coupling threshold of
0.001 fF, against sign-off's 0.1 fF, wrote the same SPEF, so the zeros do not
come from the threshold. The next section gives the cause. The router's figure
is the larger one, and it is the one that ``make coupling-share`` prints.

The compact derivative runs the gate in its route stage (the setting
``coupling_gate``). Release 1.1-A0 keeps its layout of record, so its route
stage does not. In run c04 the gate passed on the global routes: none of the
566 reset tree nets was flagged, and the 232 ``clk_core`` nets above the
leaves stayed unrated. The same gate on c04's routed database, with
parasitics from the placement, passed too. The derivative's reset tree is
shorter at the top, because its channel is: ``reset_tree_net_1`` is 679 um
long against 1,595 um in 1.1-A0. Its coupling shares are close to 1.1-A0's:

==============================  ======  ===========  ==========  ==========  =======  ========
Net of c04                      Level   Length (um)  Total (fF)  Coupling    Share    Sign-off
                                                                 (fF)                 share
==============================  ======  ===========  ==========  ==========  =======  ========
``_0935_``                      0       107          11.3        7.0         62%      0%
``reset_tree_net_0``            1       1,032        102.3       53.3        52%      0%
``reset_tree_net_1`` to ``_3``  2       679 to       66.9 to     40.2 to     60% to   0%
                                        1,055        108.4       65.0        69%
``clk_core``                    0       952          96.5        61.0        63%      0%
``clknet_0_clk_core``           1       2,111        207.3       106.9       52%      0%
Whole reset tree, 566 nets      0 to 6               9,356       5,748       61%      16%
``clk_core`` above the leaves,  0 to 7               5,708       3,547       62%      1.2%
232 nets
==============================  ======  ===========  ==========  ==========  =======  ========

The sign-off share is that of sign-off's typical SPEF of the same layout
(``signoff run --only parasitics``). Both layouts therefore leave the same
open question: the router's extraction puts about 60% of every upper tree
net's capacitance into coupling and sign-off's puts almost none, and no
crosstalk analysis was run to settle it. The next section compares the two
extractions net by net and estimates the glitch that the larger figure
allows.

The derivative with three 1024x64 SRAMs runs the gate in its route stage
too, and ``make signoff`` runs it on the final database. Its reset tree
crosses the whole die, and on the final databases of w01 and w04 the
estimate from placement flagged an upper net (``reset_tree_net_4`` at 0.62,
``reset_tree_net_2`` at 0.65), while the route stage's gate on the global
routes passed both times. The estimate from placement sees no spacing or
layer, so only length and driver are left to work with there. The
specification's Core reset tree section (derivative) derives a budget from
the flagged and passing nets of w01 to w04: every net that feeds tree cells
is driven by buf_16 and spans at most 400 um. The tree is built to it, and
``make reset-budget`` checks it. The plan was accepted on these placements:

======================================  ==========  ===========  ============  ================
Placement                               Reset nets  Gate, route  Gate, final   Longest upper
                                                    stage        database      net (um)
======================================  ==========  ===========  ============  ================
w06, the derivative's RTL               831         passed       passed        305
w07, the combiner's region 80 um east   834         passed       passed        301
w08, w02's netlist                      827         passed       passed        296
======================================  ==========  ===========  ============  ================

Each of the three also passes ``make reset-budget`` on its placed and final
databases. 1.1-A0 keeps its flag on ``reset_tree_net_1``: its base layers
are released and the estimate reads placement only, so no metal change
reaches it.

Coupling in the router's and sign-off's extractions
---------------------------------------------------

The router's extraction and sign-off's extraction of one layout agree on the
total capacitance of the guarded nets, but the router puts about 60% of it into
coupling and sign-off almost none. We compared the two on ``reset_tree_net_1``
and on ``clknet_0_clk_core``, the ``clk_core`` net of level 1. Every figure in
this section is from run r19's routed layout of 1.1-A0, which is equal to
r16's. Sign-off's figures are those of its typical corner, because the router's
extraction has no corner.

``make coupling-compare`` reads two SPEF files of one layout (``COMPARE_FIRST``
and ``COMPARE_SECOND``, by default the router's and sign-off's typical one) and
prints, for the nets in ``COMPARE_NETS``, the total, ground and coupling
capacitance in each file with the largest neighbours. It converts both files to
fF and fails when a net is missing from either file, a file cannot be read or
its capacitance unit is unknown. ``make coupling-compare-selftest`` shows a
missing net and an unknown unit.

``reset_tree_net_1`` (level 2, 1,595 um):

===========================  ======================  ======================
Figure                       Router                  Sign-off, typical
===========================  ======================  ======================
Total capacitance            165.3 fF                162.8 fF
Ground capacitance           67.4 fF                 162.8 fF
Coupling capacitance         98.0 fF                 0
Neighbours with coupling     650                     none (68 at 0 fF)
Largest neighbour            ``_1025_``, 6.4 fF      none
===========================  ======================  ======================

``clknet_0_clk_core`` (level 1, 1,023 um):

===========================  ======================  ======================
Figure                       Router                  Sign-off, typical
===========================  ======================  ======================
Total capacitance            111.9 fF                110.5 fF
Ground capacitance           36.0 fF                 110.5 fF
Coupling capacitance         75.9 fF                 0
Neighbours with coupling     440                     none (54 at 0 fF)
Largest neighbour            ``_0612_``, 15.8 fF     none
===========================  ======================  ======================

The ten largest neighbours of ``reset_tree_net_1`` are listed with the glitch
estimate below. Those of ``clknet_0_clk_core`` after ``_0612_`` are ``_0614_``
(5.5 fF) and lane 2's ``_0667_`` (5.0 fF) and ``_0669_`` (4.4 fF).

Why they differ
~~~~~~~~~~~~~~~

Sign-off's extractor takes coupling from the kit's pattern rules. On Metal2 to
Metal5 those rules give coupling to a neighbour on the same layer only at their
smallest spacing, 0.21 um, where it is about 0.12 fF per um of parallel run.
From 0.42 um on the coupling column of every table is zero, and all the
capacitance to the neighbour stands in the ground column. Metal1 has no
coupling at any spacing. The extractor
interpolates between table rows, and it counts capacitance to wires on other
layers as ground. A neighbour therefore couples in sign-off's extraction only
where it runs on the next track.

Both nets carry the tree builder's double spacing (0.44 um on Metal3 and
Metal5, 0.56 um on Metal2 and Metal4). We measured the routed layout.
``reset_tree_net_1`` runs 1,156 um on Metal5, 410 um on Metal4 and 27 um lower,
and no neighbour on the same layer comes closer than 0.64 um, except for 0.1 um
of run at 0.43 um. ``clknet_0_clk_core`` (819 um on Metal5, 199 um on Metal4)
has none closer than 0.64 um. Every neighbour of both nets lies where the rules
hold no coupling, so sign-off writes each of them with 0 fF and puts the
capacitance to ground. The double-spaced levels (reset levels 0 to 3,
``clk_core`` levels 0 to 4) get under 0.1% of their capacitance as coupling
in sign-off's extraction, and the sign-off shares of the whole trees come from
the levels below them.

An ordinary net shows the rule at work. ``_1025_`` has 234 um of run beside a
neighbour on the next Metal3 or Metal5 track (0.22 um) and 165 um on the next
Metal2 or Metal4 track (0.28 um). The rules interpolated at those spacings give
39.2 fF, and sign-off's extraction holds 38.8 fF.

The threshold is not the cause. Sign-off extracts with a coupling threshold of
0.1 fF, and the same extractor run on r19's layout at 0.001 fF wrote the same
capacitance on every net.

The router's extraction reads the same rules file but keeps coupling to
neighbours at wider spacings. Asked for same-layer coupling only, it gives
``reset_tree_net_1`` 50.7 fF to 91 nets. The share table asks it for
couplings by pairs of nets over all layers, which also turns the capacitance to
crossing wires above and below into couplings, and that gives 98.0 fF to
650 nets. The total stays 165.3 fF in every case. At sign-off's threshold of
0.1 fF it still gives 73.9 fF. For ``clknet_0_clk_core`` the same-layer figure
is 41.4 fF against 75.9 fF over all layers.

Neither figure is the physical one. A wire 0.64 um from its neighbour still
couples to it, so sign-off's zero is too low, and the router counts every
crossing wire as an aggressor, which is high. No field solver was run to settle
it.

Sign-off's timing reads sign-off's own extraction, the slow corner's at the
slow corner and the fast corner's at the fast one. The three corners come from
one extraction, with the capacitance scaled by 1.12 at the slow corner and
0.88 at the fast one and the resistance the same in all three. The timer takes
every coupling as capacitance to ground at full value and makes no crosstalk
analysis. Only the totals matter to sign-off's timing, therefore, and these are
within 2% of the router's on both nets.

Glitch on reset_tree_net_1 (estimate)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In operation the core reset is deasserted, so ``reset_tree_net_1`` is held
high by its ``sg13g2_buf_16`` and a falling neighbour can pull it down towards
the five ``sg13g2_buf_4`` of level 3. We took the router's couplings, the larger
figure, and the ten largest neighbours, which hold 40.2 of its 98.0 fF. Their
falling slews (20% to 80%) are those at the driver pin, the fastest point of
each net, from a session of the open timer on r19's layout with sign-off's slow
and fast parasitics, the slow and fast Liberty and the functional constraints.

=================================================  ========  ======================  ========  ========
Neighbour                                          Coupling  Driver                  Fall,     Fall,
                                                   (fF)                              slow      fast
=================================================  ========  ======================  ========  ========
``_1025_``                                         6.36      ``sg13g2_inv_2``        0.618 ns  0.212 ns
``u_combiner.gen_lane[2].u_lane.product_q[25]``    5.29      ``sg13g2_sdfrbpq_1``    0.152 ns  0.058 ns
``u_combiner.gen_lane[2].u_lane.product_q[26]``    5.26      ``sg13g2_sdfrbpq_1``    0.203 ns  0.075 ns
``u_marker_corr_sat1.shift_q[138]``                4.23      ``sg13g2_sdfrbpq_1``    0.189 ns  0.072 ns
``_0427_``                                         4.13      ``sg13g2_sdfrbpq_1``    0.564 ns  0.198 ns
``_0579_``                                         3.65      ``sg13g2_sdfrbpq_1``    0.399 ns  0.144 ns
``u_combiner._133_``                               3.22      ``sg13g2_nand2_1``      0.352 ns  0.137 ns
``net2207``                                        3.17      ``sg13g2_buf_8``        0.084 ns  0.031 ns
``_0586_``                                         2.49      ``sg13g2_sdfrbpq_1``    0.410 ns  0.142 ns
``u_combiner.gen_lane[0].u_lane._0689_``           2.43      ``sg13g2_a22oi_1``      0.510 ns  0.196 ns
=================================================  ========  ======================  ========  ========

The buffer's holding resistance is the slope of its rise delay against load in
the Liberty tables divided by ln 2, 0.39 kOhm at the slow corner and
0.16 kOhm at the fast one. We used two first-order forms. The charge-sharing
bound, V = Vdd Cc / Ctotal, holds for a victim that nobody drives. The driven
form adds V = R Cc dV/dt over the neighbours, with dV/dt = 0.6 Vdd / slew, and
is capped by the bound. With the wire included, R is the driver's resistance
plus the wire resistance shared by the coupling point and the receiver, summed
over the couplings (Devgan's metric), taken at the worst receiver
(``reset_tree_5``).

A DC sweep of the kit's transistor netlist of ``sg13g2_buf_4`` in ngspice puts
its upper unity-gain input at 0.573 V (slow models, 1.08 V, 125 C) and
0.709 V (fast models, 1.32 V, -40 C), just above its switching point of 0.562
and 0.693 V. The net must therefore dip by about 0.51 V or 0.61 V before a
receiver starts to switch.

=========================================================  ===============  ===============
Estimate (all aggressors falling at the same instant)      Slow, 1.08 V     Fast, 1.32 V
=========================================================  ===============  ===============
Charge sharing, ten largest neighbours                     263 mV           321 mV
Charge sharing, all 650 neighbours                         640 mV           782 mV
Driven, holding resistance only                            43 mV            57 mV
Driven, with the router's wire resistance                  64 mV            125 mV
Driven, with the wire resistance scaled to sign-off's      90 mV            212 mV
Dip at which a receiver starts to switch                   507 mV           611 mV
=========================================================  ===============  ===============

The driven estimates reach at most 35% of the dip that a receiver needs, and
the charge-sharing bound of the ten largest neighbours stays below it too.
Only the bound with all 650 neighbours falling in the same instant exceeds it,
and that bound assumes that the buffer does not hold the net.

These are estimates, not an analysis. They leave out timing windows (six of
the ten are flop outputs launched on the same ``clk_core`` edge, so their
alignment is possible), the logic that decides whether a neighbour falls at
all, the Miller effect, the nonlinear driver, and the receivers' noise
immunity, which would filter a pulse as short as these ramps (0.1 to 1 ns).
The DC threshold makes the comparison pessimistic.

What stays open:

* No crosstalk or noise analysis of the guarded nets was run, in the flow or in
  sign-off.
* Which extraction is nearer the silicon is not known, because no field solver
  was run.
* The router's wire resistance of ``reset_tree_net_1`` is 814 Ohm over the net,
  and sign-off's is 1,846 Ohm. We have not traced the difference, and the last
  driven row above uses sign-off's.
* No estimate was made for ``clknet_0_clk_core`` or the other guarded nets. On a
  clock net coupling moves delay and adds jitter rather than a glitch, and no
  figure for that exists.
* Sign-off's slow and fast parasitics scale the capacitance and not the
  resistance.

Reset leaves moved by revision B2's ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

B2's ECO reroutes only the nets that gain or lose a pin, but its detailed
route moved five more nets by up to 1.5 um to clear its first pass's shorts
and spacing faults. Two of them are reset leaves (level 6, a
``sg13g2_buf_4`` each, no double spacing). ``reset_tree_net_512`` resets six
flops in the register file, the tracker and the sat1 estimator.
``reset_tree_net_543`` resets five in the combiner, among them the path
enables ``en_q[1]`` and ``en_q[2]``.
``make coupling-compare`` on B1's layout (run b1k) and B2's (run b2c) gives:

=============================  ================  ================  ================  ================
Figure                         ``_512``, B1      ``_512``, B2      ``_543``, B1      ``_543``, B2
=============================  ================  ================  ================  ================
Router, total / coupling (fF)  11.64 / 9.39      12.14 / 9.70      8.47 / 5.78       8.59 / 6.00
Router, share                  80.7%             79.9%             68.3%             69.9%
Sign-off typical, total /      10.81 / 4.45      11.28 / 5.09      7.61 / 2.31       7.97 / 2.52
coupling (fF)
Sign-off typical, share        41.1%             45.1%             30.4%             31.7%
=============================  ================  ================  ================  ================

The router's figures come from ``make coupling-share`` on each routed
database. Unlike the double-spaced upper levels, the leaves couple in
sign-off's extraction too, because some of their neighbours run on the next
track, where the kit's rules hold coupling. The ECO adds at most 0.64 fF. The largest new neighbour is the write data
bit that the ECO takes to sat0's mute multiplexer (``u_reg_file._225_``,
0.92 fF in the router's extraction and 0.69 fF in sign-off's, on
``reset_tree_net_512``), and the ``CTRL`` write strobe ``b2_ctrl_write``
couples 0.23 fF and 0.18 fF to ``reset_tree_net_543``. Both switch only with
the register port.

The SPEF totals leave out pin capacitance, and each ``RESET_B`` pin of
``sg13g2_sdfrbpq_1`` adds 5.1 fF (typical). With the pins, the
charge-sharing bound of every neighbour falling at once on an undriven net
is 22.7% of the supply on ``reset_tree_net_512`` and 17.6% on
``reset_tree_net_543`` from the router's couplings (22.2% and 17.0% in B1),
and 12.2% and 7.5% from sign-off's. These are estimates.

The coupling gate cannot judge these moves. On a saved database it estimates
from the placement, and on B1's and B2's routed databases it gave the same
result, ``reset_tree_net_1`` flagged at 0.71 and no other net ahead of a set
or reset pin. The ECO itself runs no estimate on its global routes. What
stays open for the leaves:

* No crosstalk or noise analysis was run on them.
* The ``RESET_B`` threshold of the flops was not measured, so the bounds are
  not held against a dip at which a flop resets.
* The gate names only the worst net, ``reset_tree_net_1`` on every revision
  of this layout, so a flagged leaf would stay unnamed behind it.

The run record is ``runs/b2e_untraced_nets_and_reset_coupling.rst``.
