p00: placed timing of the frozen RTL
====================================

Detailed placement of the frozen RTL (commit 749454e, ``make place``,
``MARKER_MATCH`` = 40) in the frozen outline, at the slow corner with ideal
clocks, estimated wires, scan flops, clock gates, spares, 5% derates and the
limits' uncertainty. The target was a worst slack no worse than -0.48 ns
(5% of the period).

.. code-block:: text

   floorplan: die 2048.64 x 1365.84 um, core 2028.48 x 1341.90 um
   floorplan: keep-out 455.52 x 458.64 um at x 1593.12, y 907.20
   floorplan: utilization 53.13 %, north row clearance 193.1 um
   worst slack max 1.34
   tns max 0.00

The worst path is an SRAM read into its capture flop, which the clock tree
later helps by clocking the SRAMs early:

.. code-block:: text

   Startpoint: u_buf_ctrl_ofdm.u_sram_even.u_macro
   Endpoint: u_buf_ctrl_ofdm.capture_even[31]$_DFF_P_
      7.64   7.64 ^ u_buf_ctrl_ofdm.u_sram_even.u_macro/A_DOUT[31]
     -0.30   9.32   clock uncertainty
     -0.34   8.98   library setup time
              1.34   slack (MET)

The worst recovery path, from the core reset synchronizer through its
buffer tree into the correlators' reset pins, has 3.27 ns of slack.
