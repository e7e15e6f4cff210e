Whole sign-off of the routed layout
===================================

The third whole sign-off (``make signoff``) judged the layout of r05: 25,600
synthesized cells, 1,381,000 um2 of cells and macros (51 % of the core), no
global route overflow and no router marker. Every check of the layout passed
its own items:

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  macros       7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 2623 s

Timing at both corners, on extracted wires:

=======================  ============  ============
Figure                   Flow          Sign-off
=======================  ============  ============
Setup WNS, slow (ns)     +1.610        +1.605
Setup TNS (ns)           0.000         0.000
Hold WNS, fast (ns)      +0.085        +0.063
Hold WNS, slow (ns)      +0.256
=======================  ============  ============

The clock report on the same layout:

.. code-block:: text

   clock    corner  sinks   min (ns)  mean (ns)   max (ns)  skew (ns)
   clk_core slow     4527      1.353      1.393      1.443      0.090
   clk_reg  slow       53      0.330      0.331      0.331      0.001
   clk_core fast     4527      0.582      0.603      0.625      0.043
   clk_reg  fast       53      0.142      0.142      0.143      0.001

Each SRAM clock leads its earliest capture flop by 0.370 to 0.419 ns at the
slow corner and 0.151 to 0.180 ns at the fast one. The scan shift simulation
passed through all eight chains, and the four-state simulation found no
unknown output after reset.

One check of the netlist failed in this run:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 1112 s
         fail registers: 90 of 3324 registers' next states differ from the
              RTL: u_marker_corr_ofdm.i_quarter[0], ...
         note: 1176 registers of the RTL have no partner:
              u_marker_corr_sat0.shift_q[121], ...

The unpaired registers are the correlators' shift and quarter arrays, named
with one index in the RTL as read and with two in the netlist. The previous
whole run read the same RTL and the same synthesized netlist (equal checksums),
paired all 4,512 registers and proved 4,301 of them, the rest on random runs.
In this run the equiv check proved all 4,500 registers of the routed netlist
equal to that synthesized netlist, and all twelve bench runs passed on it at
gate level. A second run of the rtl check alone gave the same result. The
layouts of the two runs differ only in the eight scan output buffers, so we
take the miss to lie in how the check pairs the registers, and it stands in the
pending list as a fault of the command with equiv and the earlier proof in its
place.

The verdict was FAIL: gatesim, equiv, power and ir failed only on pending rows
written before routing that nothing fails under any more, and record has no
row yet because no whole run has passed.

.. code-block:: text

   figures: setup_slack_ns=1.6053 hold_slack_ns=0.062916 power_mw=15.86
            cell_area_um2=5.3986e+05 wire_length_um=1.4343e+06
   SIGNOFF FAIL divcomb (not signed off): 24 passed; failed: gatesim, equiv,
            power, ir; open: rtl, record
