Revision B2: the mute ECO on 1.1-B1's routed database
=====================================================

Revision B2 adds a mute bit per path in ``CTRL[6:4]`` as a metal-only respin
of 1.1-B1. Runs b2a and b2b are its first two ECO runs. Both start from a
copy of 1.1-B1's routed database, which ``make b1-eco`` rebuilt byte for byte
equal to run b1g's (``make b1-unchanged``), and both use the RTL of the
second patch at ``33f6b4c``.

Run b2a: the ECO script
-----------------------

Run b2a is ``eco/b2_eco.tcl`` at ``4a244df`` in a clone of its own, taken to
``make b2-eco b2-equivalence b2-gds b2-xor b2-floorplan`` and to sign-off's
slack and electrical groups. The script found no net in B1's database that
carries the ``CTRL`` write strobe alone: ``CTRL``'s clock gate gets the
strobe ORed with the reset, which is finding M1 in the netlist. It therefore
builds the strobe from a spare nor2 on the complements of the address
decode and of access-and-write. The read strobe is the address decode
alone, because bits 6:4 of the read word load only on an access, which the
script checks at their clock gate's enable.

.. code-block:: text

   b2: CTRL write strobe b2_ctrl_write, read strobe u_reg_file._067_
   b2: gates by kind: 3 sg13g2_sdfrbpq_1, 3 sg13g2_mux2_1, 6 sg13g2_inv_1, 4 sg13g2_nor2_1, 3 sg13g2_a21oi_1
   b2: change 3 uses 19 spare cells (limit 30)
   b2: 35 nets touched
   b2: 0 markers, 0 antenna violations
   b2: 5 other nets rerouted: _0035_ u_delay_tracker._0651_ net1884 reset_tree_net_512 reset_tree_net_543
   b2: limits missed: slew 0, capacitance 0, fanout 0

The mute flops went to groups 21, 20 and 8 beside B1's enable gates (28.8
to 133.6 um from the enable flops), the write strobe and the read-back of bit
4 to group 22 by the register file, and the read-back of bits 5 and 6 to the
groups of the other mute flops (up to 189 um from the read word). The
equivalence checker proved the routed netlist equal to the RTL with both
patches, and found B1's routed netlist not equal to it, as a control. The XOR
found 0 of 9 layers below Metal1 different from 1.1-A0's, and the floorplan
check passed with the 86 spare flops still chained and on the core reset.
Sign-off's slack group gave B2 the setup and hold of B1 within a few
picoseconds:

==========================  ==============  ==============
Figure                      1.1-B1 (r18)    B2 (b2a)
==========================  ==============  ==============
Setup WNS, slow (ns)        +1.6294         +1.6294
Hold WNS, fast (ns)         +0.0735         +0.0732
==========================  ==============  ==============

The new nets have at least 4.71 ns of setup slack (the read-back of bit 4)
and 0.198 ns of hold slack at the fast corner (``cfg_mute[2]``), with 5%
derates. The script was seen to stop at each of its own limits on a bad
input: 19 gates against a limit set to 10, one cell moved after the start,
a late derate of 3.0 that leaves 19 new nets with negative slack, and 1.1-A0's
database, whose enable flops have no B1 gate.

Run b2b: the whole sign-off, stopped in DRC
-------------------------------------------

Run b2b rebuilt the ECO from ``856638a`` in the main build tree and gave the
same 19 cells, 35 nets and timing report as b2a. ``make b2-floorplan``,
``b2-scan-sim`` (201 bits through each chain, all equal), ``b2-xprop-sim``
and ``views-b2`` passed, B2's abstract has A0's 140 pins and 218 pin shapes,
and ``make spare-map`` wrote ``doc/spare_map_b2.rst`` (change 1 3 cells,
change 2 19, change 3 19, 35 of 43 groups free) with A0's and B1's maps
unchanged. The whole sign-off of ``divcomb_b2`` passed 28 groups, frozen
(nothing added, removed or moved against B1's routed DEF), equivalence, RTL
check, gate-level bench, mutants and LVS among them. DRC had not finished
after about 45 minutes, when the record run of release 1.3 had started
beside it and the machine was oversubscribed, and it was stopped. DRC of
B2 was first judged in the record run (b2c).

The RTL groups of the same copy, run alone before (``--only
lock,design,bench,coverage,mutants``), drew 1.1-B1's 30 and 20 mutants and
caught 30 of 30 and 17 of 20, with 99.73% of lines and 99.11% of branches.
