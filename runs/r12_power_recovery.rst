Runs r12 to r15: power recovery of release 1.1
===============================================

Release 1.0 draws 15.29 mW in sign-off's power run (r11), and release 1.1
must draw at most 10.7 mW at the same function, outline and targets. Each
layout below was built from synthesis to GDS with ``make gds`` and judged by
``signoff run signoff/divcomb.toml --only power`` (with ``clocks`` and
``slack`` from r13 on) in an output folder of its own. The power table of
each run was written by ``make power-table`` from that folder.

r12: gated register banks
-------------------------

The first gated RTL (``52dcaa3``, laid out with the flow of ``9ab3ba6``) put
the banks of the marker lock, the delay tracker, the register file and port,
the input ports, the buffer controllers' write count, the output queue and
the quality estimator behind 42 new gates, 3,075 of 4,446 flops in all. The
flops clocked every cycle fell from 2,150 to 1,443, and power from 15.36 to
12.00 mW. The table showed where the rest went::

   Flops clocked every clk_core cycle: 1443 cells, 6.053 mW
   Clock tree buffers: 835 cells, 3.814 mW
   clk_core  always running      7  sg13g2_buf_4     158  1.468

The always running tree still drew 3.6 mW, with buf_16 and buf_8 cells down
to the leaves, because the tree builder aimed at about 90 ps of clock-pin
slew at the slow corner.

r13: slew aim of the tree
-------------------------

The tree now aims at 0.16 ns at the slow corner (``6a354ae``). Sign-off
measured 103 ps at the typical corner against its limit of 150 ps, and power
fell to 11.18 mW. A second try without buf_16 in the tree's cell list gave
more buffers (953 against 769), 0.4 ns more latency and 11.35 mW, so it was
dropped.

r14: correlator stages and the reset term
-----------------------------------------

The correlators' quarter sums, totals and event fields went behind gates on
their stage valid flags (``9545a50``), since each stage can change only in
the cycle after the stage before it loaded. Power fell to 9.70 mW.

The sign-off bench, which runs in a two-state simulator, then failed every
run on the first register read: ``read of register 0x01 returned 0x0000,
expected 0x0007``. The core reset is low from time zero there and shows no
falling edge, so a gated bank never took its reset value. Every gate of a
bank with an asynchronous reset now also opens while the reset is asserted
(``6fc0441``), and the bench passes in both simulators.

r15: spares on the core reset
-----------------------------

B1's ECO on the r14 layout passed its own checks, but its equivalence check
failed::

   Found difference for PO: reg_rdata[10] (index 0)
   diagnosis: points that differ ... (3): _4699_[0]:clear, _4699_[1]:clear, _4699_[2]:clear
   diagnosis: suspect: max_cap4486 (sg13g2_buf_2) net net4486, should be the golden's _108_

The spare stage had joined the spare flops to the reset net with the most
flop reset pins. With the gated RTL that was the tied-off reset of the flops
that have none, so B1's overrun flags, held in spare flops, had no reset.
The spare flops now join the core reset's root net, and the reset tree
spreads them over 48 of its nets (``9e66c7a``). The floorplan check traces
every spare flop's reset to the core synchronizer, and failed on the r14
layout (0 of 84). The spare groups are also sized for 10 % growth of the
other cells after placement, since the reset tree adds about 5 %.

B1's ECO on r15 used 3 spare cells for the lock change and 20 for the
overrun flags, its equivalence check passed and the base-layer XOR found 0
of 9 layers different.

Figures
-------

=====  ========  ==========  ========  =======  =========  ============
Run    Power mW  Setup (ns)  Hold      Gates    Gated      Clock tree
=====  ========  ==========  ========  =======  =========  ============
r11    15.29     +1.679      +0.079    40       2,323      4.35 mW
r12    12.00     +1.616      +0.066    82       3,075      3.81 mW
r13    11.18     +1.602      +0.041    82       3,075      n/a
r14    9.70      +1.636      +0.070    91       3,435      2.66 mW
r15    9.66      +1.642      +0.066    91       3,435      2.60 mW
=====  ========  ==========  ========  =======  =========  ============

Setup and hold of r11 and r13 to r15 are sign-off's, those of r12 the flow's
own after the routed stage. Power of release 1.0's layout rebuilt with the
flow changes alone (reset tree and spares, RTL of 1.0) was 15.36 mW, so the
flow's own changes neither cost nor saved power.

Not run here: the whole sign-off of r12 to r14. The whole sign-off of r15
was run as a probe before the record run (see r16).
