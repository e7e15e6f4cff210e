First routed layout
===================

The first pass through the new stages took the placed design to GDS in about a
minute: clock trees with the SRAM clocks early, setup repair at the slow corner
and hold repair at both, global route with the layer adjustments of the route
settings, antenna repair, fill and detailed route.

.. code-block:: text

   GRT-9038 Overflow of the first routes: 469 tracks on 235 gcell edges
   GRT-9011 Tightest area (1094.4, 705.6) (1123.2, 734.4) um: 69% of what
            detailed routing can fill; 0.0% of the die is above 100%.
   route: 0 markers, 0 antenna violations
   eco: routed timing and limits met, nothing to repair

Global routing cleared its first overflow in two extra rounds, and detailed
routing had no marker left after its first optimization round. The worst setup
path runs through the SNR divider of ``u_quality_est_sat0``, with 1.6 ns to
spare at the slow corner.

The routed slack and limit groups of the sign-off command then failed one item:

.. code-block:: text

   fail port_buffers: 86 ports meet logic with no buffer or pad between:
        dec_data[0], dec_data[19], dec_data[20], dec_data[30], dec_data[3]
        and 81 more

The output register drives ``dec_data`` directly, and most inputs go straight
to their port registers, so these ports saw the register's own pins. Detailed
placement now puts a buffer on every input and output before repair (run r02).

========================  ================  ============
Figure                    Flow              Sign-off
========================  ================  ============
Setup WNS, slow (ns)      +1.613            +1.596
Hold WNS, fast (ns)       +0.072            +0.049
Overflow                  0
Router markers            0
Cell area (um2)           1,352,029 (51 %)
========================  ================  ============
