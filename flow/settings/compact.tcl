# Compact derivative: the values that differ from release 1.1's layout, by stage

# Floorplan: 65% starting utilization, and the fuse bank's own square at the
# north-east corner, whatever the outline
set frozen_outline {1861.44 1241.10}
set target_utilization 0.65
set utilization_below 0.0
set keepout_size {455.52 458.64}
set south_row_size 4

# Regions of the floorplan for the placed report, in um: the channel west and in
# the centre, the north-middle beside the two north macros, the east region below
# the keep-out and the strip by the south pins
set floorplan_regions {
  west_channel   {10.08 387.80 903.36 849.40}
  centre_channel {903.36 387.80 1405.92 849.40}
  north_middle   {903.36 849.40 1405.92 1228.50}
  east_region    {1405.92 387.80 1851.36 782.46}
  south_strip    {1756.32 11.34 1851.36 387.80}
}

# Placement. The OFDM front end fills the north-middle, because the east region
# has room for the combiner and output queue only, and its port registers stay
# by the south pins.
set unit_regions {
  ofdm_front_end {903.36 849.40 1405.92 1228.50} {u_marker_corr_ofdm.* u_marker_lock_ofdm.* u_quality_est_ofdm.*}
  ofdm_port      {1756.32 11.34 1851.36 387.80} {u_in_port_ofdm.*}
}

# Core reset tree, planned to the same length budget as in the derivative
# with three 1024x64 SRAMs, because the tree builder's tree on release 1.5's
# placement gave a root net that the coupling estimate from placement flagged
set reset_length_budget 400
set reset_length_target 320

# Clock tree: the clk_core levels above the leaves get double spacing, as the
# core reset tree's upper levels do
set clock_ndr half

# The SRAM clocks lead by 0.5 ns, as in the derivative with three 1024x64 SRAMs,
# because at 0.4 ns sat1's even macro led its earliest capture flop by only
# 0.142 ns at the fast corner in run c16, against 0.15 ns
set sram_clock_lead 0.5

# Scan: a chain can start beside its port, so each gets a buffer of its own
set scan_in_buffer sg13g2_buf_1

# Routing: the coupling gate stops the stage before detailed routing
set coupling_gate 1
