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
