r10: packed correlator arrays, every register paired, A0 and B1 signed off
==========================================================================

Until run r09 the RTL check of sign-off could not pair the correlator's
shift register and quarter sums. The RTL reader flattens an unpacked array
into one vector with element 0 at the top, while synthesis named each flop
by element and bit (``shift_i[3][2]``), so 1,176 registers in each design
had no partner. Both configurations listed them under ``[[retimed]]``,
although synthesis had moved none of them. B1's three overrun flags stood
there as well, because they live in spare flops whose instance names a
metal-only change cannot alter.

We changed the RTL after freeze for this report alone. In ``marker_corr``
the arrays are now packed, so that both tools name element j, bit b as
``[width * j + b]``, and the quarter sums are cast back to signed where they
are added. B1's ECO script names the output net of each flag flop after the
RTL register (``u_reg_file.overrun_flags[p]``), which the check pairs by.
Both ``[[retimed]]`` entries are gone.

Function
--------

* ``make packed-equivalence`` proved the new ``marker_corr`` equal to the
  one of commit ``08feea2``: 628 register and output points, none left
  open, with the old flat bit names mapped to the new index. Its self-test
  (one sign cast dropped) left 3 points unproved and failed, as it must.
* The stitched netlist of the new RTL was proved equal to it
  (``make equivalence``), as the netlist of ``08feea2`` had been to its RTL.
* A direct proof of the two synthesized netlists, old against new, did not
  finish. The equivalence check paired every register but ran out of its
  time on the quarter-sum adders, which synthesis built differently: 87
  points undecided after 900 s, and 4 (``u_marker_corr_sat0.y_quarter``
  bits 32 to 35) after 3,600 s. It is recorded here as undecided, not as a
  pass. The three proofs above join the two netlists through the two RTL
  versions.
* The twelve sign-off runs, the eleven directed runs and B1's 23 runs all
  passed on the new RTL.

RTL check, before and after
---------------------------

Before is the r09 layout rebuilt from ``08feea2`` with its entries; after
is this run's layout with none. Only the RTL check ran for the before
figures.

========================  ==============  ==============  ==============  ==============
Figure                    A0 before       A0 after        B1 before       B1 after
========================  ==============  ==============  ==============  ==============
Compare points            10,820          14,348          10,820          14,357
Proved                    10,635          14,140          10,635          14,156
On random cycles          185             208             185             201
Registers unpaired        1,176 a side    0               1,179 a side    0
========================  ==============  ==============  ==============  ==============

The 208 random points of A0 are all bits of the correlators' quarter sums,
whose 20-operand adders the check does not prove. Before, the 185 were 90
correlator registers whose inputs had no partner, 88 bits of the combiner
lanes' sums and seven registers of the estimators and the delay tracker.
The last two groups are proved now, because the registers that feed them
have partners.

Layout against r09
------------------

The flow ran from synthesis on the new RTL. Synthesis gave 25,647 cells
(sign-off's count) against 25,632, since the correlators came out 62 cells
larger in all. The floorplan did not move: the outline, the macro rows, the
keep-out and the pin edges are those of r09, and the ``die_area_um2`` goal
passed. Within each edge the pin order changed, because pin placement
follows the new netlist.

=================================  ==============  ==============
Figure                             r09             r10
=================================  ==============  ==============
Starting utilization               53.02%          53.05%
Placed utilization                 53.62%          53.68%
Global route overflow, first       552 on 333      443 on 346
Global route overflow, final       0               0
Setup slack, slow, flow (ns)       +1.623          +1.677
Hold slack, fast, flow (ns)        +0.077          +0.084
Clock buffers, ``clk_core``        792, 8 levels   731, 7 levels
Setup slack, slow, sign-off (ns)   +1.580          +1.679
Hold slack, fast, sign-off (ns)    +0.068          +0.079
Skew ``clk_core``, slow / fast     0.056 / 0.035   0.104 / 0.054
Power, typical (mW)                16.81           15.29
Static IR drop, VDD                0.06%           0.036%
=================================  ==============  ==============

In r09 the worst setup path ran in the OFDM estimator, from its stage
counter to ``denominator[40]`` (+1.62 ns in the flow). In r10 that path is
no longer among the worst, and the worst path is an SRAM read into
``u_buf_ctrl_sat0.capture_odd[2]`` (+1.68 ns). The
worst hold paths are the same SRAM input paths as before, at +0.08 ns in
the fast corner.

The placement of the correlator flops changed with their names, and the
tree builder found a shallower tree for it: 731 buffers in 7 levels, more
of them ``sg13g2_buf_4`` and fewer ``sg13g2_buf_8``. The clock tree's own
power in the workload run fell from 5.81 to 4.35 mW, and the logic's
changed by under 0.1 mW, so sign-off's power figure is 1.5 mW lower. The
skew doubled but stays far inside sign-off's port skew limit, and the SRAM
clocks still lead their capture flops by 0.43 to 0.46 ns at the slow
corner and 0.19 to 0.21 ns at the fast one. The placed and routed pictures
(``doc/layout_placed.png``, ``doc/layout_routed.png``) show the same
floorplan and the same spread of logic as r09.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
``a6b1a03`` with an empty build folder, beside the locked limits.

.. code-block:: text

   signoff step gds passed in 61 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rtl          7 of 7 items passed, 632 s
         note: not a full proof: 208 of 14348 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 2375 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS divcomb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff step a0-signoff passed in 2383 s
   SCAN SHIFT PASS
   XPROP PASS
   PASS: all 628 register and output points of marker_corr proved equal to the unpacked RTL
   signoff step packed-equivalence-selftest passed in 139 s
   SIGNOFF PASS divcomb_b1: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff step b1-signoff passed in 2894 s
   b1-bench: 23 of 23 runs passed
   signoff step views passed in 94 s

B1 (run b1e) was built in the same ``make signoff`` from r10's routed
database. The ECO made the same choices as in b1d, used 3 spare gates for
change 1 and 19 for change 2, touched 47 nets, and the router rerouted 53.
No cell was added, removed, resized or moved, and the base-layer XOR found
0 of 9 layers different. The RTL check paired the overrun flags by their
output nets and proved all three. Both sign-offs wrote their figures to
``runs/signoff.csv``.

==============================  ==========  ==========
Figure                          A0 (r10)    B1 (b1e)
==============================  ==========  ==========
Setup slack, slow (ns)          +1.679      +1.679
Hold slack, fast (ns)           +0.079      +0.079
Power, typical (mW)             15.29       15.29
Synthesized cells               25,647      25,767
Cells added, removed, moved     n/a         0, 0, 0
Nets rerouted                   n/a         53
==============================  ==========  ==========

The whole ``make signoff`` took 94 minutes, most of it in the two DRC runs
with the kit's extra rules (2,375 s for A0 and 2,446 s for B1).
