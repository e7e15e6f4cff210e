SRAM clock lead
===============

The SRAM clock pins get a latency of -0.4 ns before the tree is built, and the
tree builder turns it into skew, so the six macros sit on an early branch. The
clock report measures each macro's lead over the earliest of its 32 capture
flops and fails under 0.3 ns at the slow corner or 0.15 ns at the fast one.

To see the check fail, the clock tree stage was run once without the router's
hook, so that the macros were balanced with the registers:

.. code-block:: text

   FAIL u_buf_ctrl_ofdm.u_sram_even.u_macro: clock leads its earliest capture
        flop by 0.073 ns at slow, under 0.30 ns
   FAIL u_buf_ctrl_sat0.u_sram_even.u_macro: clock leads its earliest capture
        flop by 0.032 ns at fast, under 0.15 ns

With the hook every macro passes. The lead costs setup on the paths into the
macros (the read issue budget counts 0.4 ns for it) and hold buffers on paths
that the early branch shortens, and it returns the same time to the read path
from A_DOUT.

The run without the lead was measured after the tree stage on placed wires, the
one with it on the routed layout.

===============================  ==============  ==============
Figure                           without lead    with lead
===============================  ==============  ==============
Lead, slow (ns)                  0.06 to 0.12    0.38 to 0.40
Lead, fast (ns)                  0.03 to 0.05    0.16 to 0.19
clk_core skew, slow (ns)         0.085           0.074
Hold buffers                     5               110
Setup WNS, placed wires (ns)     +2.03           +1.67
===============================  ==============  ==============
