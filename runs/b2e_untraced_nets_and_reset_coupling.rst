B2's untraced rerouted nets and the coupling of two reset leaves
================================================================

Two questions were left open by revision B2's record run (b2c). Sign-off's
frozen check counts 43 nets rerouted against 1.1-B1, while the ECO script
reports 35 nets touched and 5 more moved by its incremental route, so three
nets were not traced. Two of the five moved nets are leaves of the core reset
tree (``reset_tree_net_512`` and ``reset_tree_net_543``), and their coupling
was not looked at again after the ECO. Nothing was rebuilt. Every figure
below is from the layouts of the record run of release 1.3 at ``91c6fd1``
(B1 as run b1k, B2 as run b2c), whose routed DEFs the release run (b1l,
b2d) reproduced byte for byte.

The three untraced nets
-----------------------

We compared B1's and B2's routed DEF net by net with
``scripts/eco_reroutes.py`` (``make eco-reroutes``, commit ``1f30552``).
Compared by name, as the frozen check counts, 43 nets differ. Three of them
exist only in B1, and none of them was moved by the router:

==================  ==============================  ==========================
Net in B1           Net in B2                       Pins
==================  ==============================  ==========================
``spare_21_0_q``    ``u_reg_file.cfg_mute[0]``      ``spare_21_0`` Q to
                                                    ``spare_21_1`` SCD
``spare_20_0_q``    ``u_reg_file.cfg_mute[1]``      ``spare_20_0`` Q to a scan
                                                    input of the tracker
``spare_8_0_q``     ``u_reg_file.cfg_mute[2]``      ``spare_8_0`` Q to a scan
                                                    input of the tracker
==================  ==============================  ==========================

These are the output nets of the three spare flops that hold the mute bits.
The ECO renames each one to the RTL register's name, so that sign-off's RTL
check pairs the flop, connects it to its multiplexer, its nor2 and the
read-back a21oi, and reroutes it as a touched net. In B2 the same net keeps
its scan connection under the new name. A comparison by name therefore sees
each of them twice, once as a net that is gone and once as a new one, and
35 touched nets, 5 moved nets and 3 old names give exactly 43. Joined by
their pins, the layouts differ in 40 nets.

.. code-block:: text

   renamed: spare_20_0_q -> u_reg_file.cfg_mute[1]
   renamed: spare_21_0_q -> u_reg_file.cfg_mute[0]
   renamed: spare_8_0_q -> u_reg_file.cfg_mute[2]
   eco_reroutes: 43 nets differ by name, 40 nets after 3 renames: 35 touched, 5 moved
   eco_reroutes: moved nets on reset or clock pins: reset_tree_net_512 reset_tree_net_543
   PASS eco reroutes: every changed net is touched by the ECO or named in its log

B1's own count has the same cause. Its 53 nets against 1.1-A0 are 48
touched, the three overrun flag flops renamed to
``u_reg_file.overrun_flags``, and two nets that B1's incremental route moved
(``_0022_`` and ``_0142_``), which B1's ECO log does not name and which drive
no reset or clock pin. B1's log has no list of moved nets, so the check fails
on B1 with "gives no count of touched nets or no list of other rerouted
nets".

Why the five nets moved
-----------------------

The ECO destroys the wires of the touched nets only and routes them again.
The detailed router's first pass left 16 violations (11 shorts and 5 spacing
faults on Metal2 to Metal4), and its repair passes cleared them by moving
pieces of neighbouring nets as well. Each of the five moved nets gave up a
piece on the track or via spot that a touched net's new wire now takes, and
each kept its pins. The gap is the distance from that old piece to the
touched net's new wire on the same layer, 0 where they overlap:

============================  ==============  ============  ======  ===========================
Net                           Length (um),    Old piece     Gap     Touched net that took
                              B1 / B2                       (um)    the place
============================  ==============  ============  ======  ===========================
``_0035_``                    133.6 / 133.6   Metal3 jog    0.42    ``u_reg_file._014_``, the
                                              at a pin              address decode to the
                                                                    strobe's nor2
``net1884``                   82.2 / 83.1     Metal2        0.00    ``u_reg_file.cfg_mute[0]``
``reset_tree_net_512``        61.0 / 61.9     Metal2        0.00    ``u_reg_file._225_``, write
                                                                    data bit 4 to the sat0 mute
                                                                    multiplexer
``reset_tree_net_543``        49.9 / 49.9     Metal2        0.00    ``spare_21_low``, the tie
                                                                    net of group 21
``u_delay_tracker._0651_``    94.5 / 95.5     Metal2        0.00    ``b2_ctrl_bit_5``
============================  ==============  ============  ======  ===========================

Every moved piece stays within 1.5 um of its old place. The ECO log
named all five, because its wire fingerprint (length and segment count)
changed for each. The fingerprint would miss a net that moved to another
track with the same length and segment count. The new check compares the
wires themselves, and it fails when a net moved that the log does not name
or the log names a net that did not move. ``make eco-reroutes-selftest``
passes only when the check fails on a log without its last moved net
(``reset_tree_net_543`` reported as not in the log), on a final DEF with one
more net moved by a track (``_0009_``), and on an empty DEF. It passed on
B2's record layout.

Coupling of the two reset leaves
--------------------------------

Both nets are level 6 leaves driven by a ``sg13g2_buf_4``, without the
double spacing of reset levels 0 to 3. ``reset_tree_net_512`` resets six
flops in the register file, the tracker and the sat1 estimator, and
``reset_tree_net_543`` resets five in the combiner, among them the path
enable flops ``en_q[1]`` and ``en_q[2]``. We ran ``make coupling-share`` on
B1's and B2's routed databases for the router's extraction with couplings,
and ``make coupling-compare`` on those two files and on sign-off's typical
SPEF of b1k and b2c:

.. code-block:: text

   coupling_compare: reset_tree_net_512: B1-router 9.4 of 11.6 fF, B2-router 9.7 of 12.1 fF
   coupling_compare: reset_tree_net_543: B1-router 5.8 of 8.5 fF, B2-router 6.0 of 8.6 fF
   coupling_compare: reset_tree_net_512: B1-r20 4.4 of 10.8 fF, B2-r20 5.1 of 11.3 fF
   coupling_compare: reset_tree_net_543: B1-r20 2.3 of 7.6 fF, B2-r20 2.5 of 8.0 fF

==========================  ============  ============  ============  ============
Figure                      512, B1       512, B2       543, B1       543, B2
==========================  ============  ============  ============  ============
Router, total (fF)          11.64         12.14         8.47          8.59
Router, coupling (fF)       9.39          9.70          5.78          6.00
Router, share               80.7%         79.9%         68.3%         69.9%
Router, neighbours          54            54            39            44
Sign-off, total (fF)        10.81         11.28         7.61          7.97
Sign-off, coupling (fF)     4.45          5.09          2.31          2.52
Sign-off, share             41.1%         45.1%         30.4%         31.7%
==========================  ============  ============  ============  ============

The ECO added at most 0.64 fF of coupling to either net. The largest new
neighbour of ``reset_tree_net_512`` is ``u_reg_file._225_``, which took its
old track and couples 0.92 fF in the router's extraction (0.19 fF in B1) and
0.69 fF in sign-off's. ``reset_tree_net_543`` gained ``b2_ctrl_write``
(0.23 fF and 0.18 fF) and a few hundredths of a femtofarad from three other
nets of change 3. Both new neighbours follow the register port: the first
changes with a new request's write data, and the second pulses on a
``CTRL`` write.
Over the whole reset tree the router's coupling went from 6,313.3 to
6,314.9 fF. The SPEF totals leave out pin capacitance, and the six and five
``RESET_B`` pins add about 30.6 and 25.5 fF (typical Liberty). With them, the
charge-sharing bound of all neighbours falling at once on an undriven net is
22.7% of the supply on ``reset_tree_net_512`` (22.2% in B1) and 17.6% on
``reset_tree_net_543`` (17.0%) from the router's figures, and 12.2% and 7.5%
from sign-off's. These are estimates.

``make coupling-gate`` on both routed databases gave the same result. The
estimate from the placement flags ``reset_tree_net_1`` at 0.71 of the supply
and no other net ahead of a set or reset pin:

.. code-block:: text

   flagged reset_tree_net_1 reset level 2, may move by 0.71 of the supply
   FAIL coupling gate: guarded nets flagged 1, flagged nets left unnamed 0

A saved database has no global routes, so this estimate does not see the
wires that the ECO moved, and it cannot judge them.

What stays open
---------------

* No crosstalk or noise analysis of the two leaves was run, as for the upper
  reset nets.
* The switching threshold of the flops' ``RESET_B`` input was not measured,
  so the bounds above are not compared with a dip at which a flop resets. A
  glitch that reached the flops of ``reset_tree_net_543`` would clear three
  combiner weight bits until their next load.
* The ECO runs no coupling estimate on its own global routes, and the gate
  names only the worst net, which is ``reset_tree_net_1`` on every revision
  of this layout. A leaf flagged behind it would stay unnamed.
* The ECO script's own moved-net report rests on its length and segment
  fingerprint. It was not changed, because B2's script must give the same
  layout, and ``make eco-reroutes`` now checks its list.
