Scan output buffers
===================

The second whole sign-off ran on the layout of r04, with the port buffers added
before global placement, rebuilt after the RTL had grown to 25,600 cells
(MARKER_MATCH of 40). DRC (36 minutes with the extra rules), LVS, routing,
antenna, placement, grid, macros, parasitics, power (15.7 mW), ir, slack,
clocks and the netlist checks passed their own items. One item failed:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 128 s
         fail port_buffers: 3 ports meet logic with no buffer or pad between:
              scan_out[1], scan_out[3], scan_out[7]

Before the chains are stitched, each ``scan_out`` port is held low by a tie
cell, and ports driven by a constant get no buffer. The chain stage then joined
the port straight to the last flop of its chain. Five of the eight chain ends
had picked up a repair buffer on the way; three had not.

The chain stage now puts a buffer of its own between the last flop and each
``scan_out`` port, placed on that flop, and connects its supplies. The first
build with it failed the CI's supply check on the eight new buffers (no
``global_connect`` after they were made), which the same commit mends.

=========================  ============  ============
Figure                     r04           r05
=========================  ============  ============
Ports without a buffer     3             0
Setup WNS, slow (ns)       +1.475        +1.610
Hold WNS, fast (ns)        +0.066        +0.085
Setup, sign-off (ns)       +1.454        +1.605
Hold, sign-off (ns)        +0.063        +0.063
Router markers             0             0
=========================  ============  ============
