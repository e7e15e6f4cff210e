Derivative's reset tree planned to a length budget
==================================================

Release 1.4 signed off ``divcomb_wide`` with its coupling gate failing on the
final database: the estimate from placement flagged ``reset_tree_net_2`` at
0.65 of the supply in w04 and w05. The derivative's settings capped the wire
between two tree cells at 500 um, a value that had passed on w01's placement.
Runs w06 to w08 replace the cap with a planned upper tree and try it on three
placements, one of them from another netlist. Each was built with ``make
LEVEL=divcomb_wide gds`` on four threads (eight in the route stage), about six
minutes from the chained database to GDS.

What the flagged nets had in common
-----------------------------------

w01, w02 and w04 were rebuilt from their commits (549e29c, 7ada09d and
ae9c215), and the gate gave the recorded results on each final database:
``reset_tree_net_4`` at 0.62 on w01, nothing on w02, ``reset_tree_net_2`` at
0.65 on w04. The two longest-wire trials of w01 (300 and 400 um) were rebuilt
from w02's chained database, whose netlist is w01's, and gave the flags that
w01's record gives for them. For every
net of these trees we took the estimated Steiner length from placement
(``report_long_wires``), the driver and the loads. The specification's Core
reset tree section (derivative) has the table. Three things stood out:

* The flagged nets of w04 and both trials were driven by buf_4 or buf_2, not
  by buf_16, and were 230 to 487 um long. Nets of buf_8 and buf_16 passed up
  to 586 um.
* The only flagged net with a large driver was w01's ``reset_tree_net_4``,
  793 um long, whose five loads spread 352 x 510 um into the south-east.
* On the 400 um trial, setting the flagged net's driver to buf_16 moved the
  flag to the next net, ``reset_tree_net_4`` (buf_2, 334 um, 0.63). Setting
  every upper driver to buf_16 passed the gate on both trials (790 and 800
  reset nets), with nothing else changed.

So the driver matters on nets of a few hundred micrometres, and length on
the long ones. The plan uses buf_16 on every net that feeds tree cells and
a budget of 400 um, about half of the shortest flagged net with a large
driver.

Settings and stage
------------------

The detailed-placement stage read ``flow/settings/reset.tcl`` after the
derivative's own file, so a derivative could never set the tree's buffers.
The stage now reads the common file first. The new settings are
``reset_length_budget`` (400 um, the check's figure), ``reset_length_target``
(320 um, the planning step's, empty for every other level) and
``reset_repeater`` (buf_16). The planning step, ``flow/reset_plan.tcl``, runs
after the tree builder and before the tree's cells and nets are named.

Two faults of the first builds were fixed before the runs below:

* On w02's netlist the split looped. A group that spanned exactly the target
  got a repeater at its nearest load, and the repeater's pin, a few
  micrometres from the point it was placed at, put the new net just over the
  target again. Groups are now kept 20 um inside the target.
* On w07 repair put a slew buffer on the synchronizer's output net, which
  also feeds the next flop of its scan chain, and the buffer took the reset
  multiplexer's input. The route stage's gate then found no multiplexer
  behind the synchronizer and stopped. The stage now puts the multiplexer
  back onto the synchronizer's net after each repair and keeps that net out
  of later repair. It did so once on w07 and not on w06, w08 or the
  released levels.

Placements
----------

=====================================  ========  ==========  =============  =============  ==============
Placement                              Reset     Repeaters   Gate, route    Gate, final    Longest upper
                                       nets                  stage          database       net (um)
=====================================  ========  ==========  =============  =============  ==============
w06, the derivative's RTL              831       45          passed         passed         305
w07, the combiner's region 80 um east  834       49          passed         passed         301
w08, w02's netlist                     827       46          passed         passed         296
=====================================  ========  ==========  =============  =============  ==============

In each, 118 upper drivers of the tree builder were set to buf_16.
``make reset-budget`` passed on the placed and the final database of each,
with the gate following as many reset nets as the tree has. The upper nets
by length on the final databases:

=========  ============  ===========  ===========  ===========  ==========
Placement  Upper nets    Up to        100 to       200 to       Over
                         100 um       200 um       300 um       300 um
=========  ============  ===========  ===========  ===========  ==========
w06        166           88           52           24           2
w07        170           86           54           29           1
w08        167           90           45           32           0
=========  ============  ===========  ===========  ===========  ==========

The five longest upper nets of w06:

.. code-block:: text

   net                      level driver            loads    length    budget  verdict
   reset_tree_net_15            6 sg13g2_buf_16         1     305.3     400.0  ok
   reset_tree_net_364          10 sg13g2_buf_16         2     303.5     400.0  ok
   reset_tree_net_28            7 sg13g2_buf_16         2     297.5     400.0  ok
   reset_tree_net_8             5 sg13g2_buf_16         1     296.3     400.0  ok
   reset_tree_net_1             2 sg13g2_buf_16         1     294.5     400.0  ok

``make reset-budget-selftest`` moved the load of ``reset_tree_net_1`` 600 um
away (the check failed with that net at 894.5 um) and turned
``reset_tree_1`` into an inverter pair (the check failed with the gate
following 2 reset nets against the tree's 831).

Other figures of w06
--------------------

=========================================  ============  ============
Figure                                     w04           w06
=========================================  ============  ============
Setup, routed, slow (ns)                   +1.402        +1.555
Hold, routed, fast (ns)                    +0.058        +0.093
Setup / hold, sign-off slack group (ns)    +1.405 /      +1.544 /
                                           +0.079        +0.080
Power, workload run (mW)                   10.061        10.064
Utilization, final                         54.90 %       55.27 %
Spare cells, share of the others           2.11 %        2.08 %
Farthest cell from a spare group (um)      174           174.0
Clock skew, slow / fast (ns)               0.104 /       0.086 /
                                           0.073         0.052
=========================================  ============  ============

Sign-off's figures come from ``signoff run signoff/divcomb_wide.toml --only
slack,electrical,power`` on w06's layout, every group passing. The tree's
repeaters and larger drivers add about 6,000 um2 of flow cells
(``doc/regions_wide.rst``). The read buses (``make read-buses``, new) reach
1,207 um from sat0's farthest capture flop, 1,178 um from sat1's and 701 um
from ofdm's, and the SRAM clocks lead the register sinks by 0.491 to
0.515 ns at slow and 0.217 to 0.230 ns at fast (``make clock-report``).

Not run
-------

Whole sign-off was not run on w06 to w08; the record run that follows
builds w06's layout again. w07 and w08 were judged by the gate, the budget
check and the routed timing report only (setup +1.670 and +1.704 ns, hold
+0.067 and +0.079 ns at fast, no router marker).
