Compact derivative: first layouts
=================================

The compact derivative (level ``divcomb_compact``) lays out B1's patched RTL
in an outline of its own. Runs c01 to c04 built it with ``make
LEVEL=divcomb_compact gds`` and were judged at placement and global route
before any whole sign-off. Each took under seven minutes from synthesis to
GDS on eight threads.

Outline and macros (all runs)
-----------------------------

The outline solve with the fuse bank's own keep-out gave the outline that
the settings now freeze:

.. code-block:: text

   floorplan: the netlist gives 1861.44 x 1241.10 um
   floorplan: north row clearance 5.9 um is short, so the ofdm pair moves south
   floorplan: keep-out 455.52 x 458.64 um at x 1405.92, y 782.46
   floorplan: cells 482493 um2 with scan flops, spares 9650 um2, macros 841096 um2
   floorplan: utilization 65.28 %, north row clearance 522.6 um

The die is 2,310,213 um2 against the limit of 2,340,000 um2.

c01: regions kept through legalization
--------------------------------------

Global placement held the OFDM correlator, lock unit and quality estimator
to the north-middle region and the OFDM port registers to the south strip,
as INCLUSIVE regions. The layout routed clean (setup +1.574 ns, hold
+0.081 ns at the fast corner, no overflow), but the floorplan check failed:

.. code-block:: text

   FAIL every cell within 200 um of a spare group (farthest 389.6 um,
        u_marker_corr_ofdm.shift_q\[42\]$_DFF_PP0_, 0 physical-only cells left out)

The spare stage had put about 1,700 um2 of spares into the north-middle, and
the region report of the placed database showed none left there. Detailed
placement treats a region as a fence, so it pushed every cell outside the
group, spares and repair buffers alike, out of the region. The regions now
bind global placement only, and the flow drops them before the spare stage.
c01 was built from the working tree before commit ``fafebed``.

c02 and c03: the check passes, sign-off finds one port
------------------------------------------------------

With the regions dropped after global placement, c02 (``fafebed``) met every
floorplan target at placement: 66.41% placed utilization, the keep-out
square exact and empty, four macros south, the farthest cell 148 um from a
spare group. It routed with no overflow at +1.498 ns and +0.069 ns.

c03 added the coupling gate to the route stage, which passed (566 reset tree
nets, none flagged), and a buffer at each scan chain's start. Its whole
sign-off (``build/compact/so_full2``, from a copy of the layout) passed every
check but two:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 194 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for divcomb_compact: run once with --record, and commit it

The record needs a run with ``--record``. The chain-start buffers had been
placed on the first flop, and repair took every one out again, because no
limit needed them. ``scan_in[0]``'s first flop, a spare at x = 42 um, was
reached without a repair buffer, where in 1.1-A0 all eight chain inputs had
picked one up. The first sign-off attempt of the derivative, on c01, is not
counted: its layout was rebuilt under it into c02, and LVS stopped on a cell missing
from the GDS.

c04: port buffers at the chain inputs
-------------------------------------

The chain stage now places each chain's input buffer inside the core by its
pin and sets it dont_touch. Sign-off's electrical check on c04 passes (19 of
19). The other figures barely moved:

=====================================  ==========  ==========  ==========
Figure                                 c02         c03         c04
=====================================  ==========  ==========  ==========
Setup, flow (ns)                       +1.498      +1.474      +1.495
Hold, flow, fast (ns)                  +0.069      +0.080      +0.072
Setup, sign-off (ns)                   n/a         +1.455      n/a
Hold, sign-off (ns)                    n/a         +0.067      n/a
Power, sign-off (mW)                   n/a         9.79        n/a
Global-route overflow                  0           0           0
Router markers                         0           0           0
Utilization, placed                    66.41%      66.41%      66.41%
Farthest cell from a spare group (um)  148.0       148.0       148.0
Reset tree nets flagged by the gate    n/a         0 of 566    0 of 566
=====================================  ==========  ==========  ==========

Judgement at placement and global route
---------------------------------------

Every region ends at 51 to 52% density (``make LEVEL=divcomb_compact
region-report``). Global-route use by layer (``congestion-report``, guide
length over the tracks that the adjustments leave) puts the derivative's
channel centre and east region at or below 1.1-A0's channel centre on Metal1
to Metal4, and 1.1-A0 routes clean:

.. code-block:: text

   c04 (compact)      Metal1   Metal2   Metal3   Metal4   Metal5
   centre_channel       40.7    171.2    101.3     38.5     29.8
   east_region          38.9    160.1     92.2     31.1     17.0
   north_middle         37.6    163.0     85.8     28.8     10.8

   r16 (1.1-A0)       Metal1   Metal2   Metal3   Metal4   Metal5
   centre_channel       41.2    179.3    102.2     43.3     25.1
   east_region          26.1    108.2     64.5     19.9      9.3

The guide measure counts each guide's whole global-route cell, so it reads
about twice the router's own use on Metal2. The regions are compared with
each other, not with 100%. The router's own figure for the whole core in
c04 is 37.8% on Metal2 and 28.8% on Metal3, with no overflow.

Placed setup at the slow corner was +1.33 ns in every run (1.1-A0: +1.34).
The first whole sign-off of c04 is the record run of release 1.2.
