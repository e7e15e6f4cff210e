Spare tie nets and early port buffers
=====================================

The spare tie nets were renamed ``spare_N_low`` (run r02), and the layout was
built again beside the first one. The checks that had stopped on the netlist
then passed all their own items: rtl, structure, crossings, equiv, parasitics,
power (15.2 mW) and ir.

The floorplan check on that layout failed one target:

.. code-block:: text

   FAIL every cell within 200 um of a spare group (farthest 210.1 um)

The port buffers of detailed placement stand at the die edge, and the spare
stage had placed its groups before they existed. They are now added before
global placement, so the spare stage sees them like any other cell.

The figures below are from the first build with both changes, on the RTL of
24,400 cells. The rebuild on the larger RTL is in the table of runs.

=============================  ============  ============
Figure                         r02           r04
=============================  ============  ============
Farthest cell from spares      210.1 um      175.8 um
Setup WNS, slow (ns)           +1.652        +1.642
Hold WNS, fast (ns)            +0.071        +0.085
Router markers                 0             0
=============================  ============  ============
