Port buffers and the first whole sign-off
=========================================

With ``buffer_ports`` in detailed placement, 65 input and 70 output buffers
were added, and the electrical group passed all its items. The slack group
gave setup +1.626 ns and hold +0.064 ns over both modes and three corners.

The first whole sign-off on this layout then stopped in every check that reads
the routed netlist:

.. code-block:: text

   error run: yosys exited with 1: final.v:37333: ERROR: Cannot add cell
         `\spare_0_tie' because a signal with the same name was already
         created at final.v:5885.7-5885.18!
   fail slow_1p08V_125C: 38 of 28321 loaded nets have no or partial
        parasitics (unrouted or open?): spare_0_tie, spare_10_tie, ...

The spare stage named each group's tie cell and its net alike, which a Verilog
netlist allows but the netlist reader refuses. rtl, structure, crossings, equiv,
power, ir, gatesim and parasitics failed on it. The tie nets are now named
``spare_N_low`` (run r04).

Every other group that judges the layout passed its own items in that run:
placement, macros, grid, routing, antenna, slack, clocks, electrical, sdc,
constrained, exceptions, corners and lvs. They were reported as failed only
because the pending list still held rows from before routing.

========================  ============  ============
Figure                    r01           r02
========================  ============  ============
Port buffers missing      86            0
Setup WNS, sign-off (ns)  +1.596        +1.626
Hold WNS, sign-off (ns)   +0.049        +0.064
========================  ============  ============
