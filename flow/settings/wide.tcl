# Derivative with three 1024x64 SRAMs: the values that differ from release 1.1's layout, by stage

# Floorplan: 53% starting utilization, the fuse bank's own square at the
# north-east corner, one macro per path. The outline is what the first synthesis
# of the derivative's RTL gave (25,524 cells).
set frozen_outline {2014.56 1343.16}
set keepout_size {455.52 458.64}
set macro_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set macro_count 3

# Macro rows, each packed from the west with halo gaps: sat0 north in R0 (pins
# down), sat1 and ofdm south in MX (pins up), so that ofdm stands nearest its
# south pins and the combiner
set north_row {sat0}
set south_row {sat1 ofdm}
set south_row_size 2

# Regions of the floorplan for the placed and congestion reports, in um: the
# channel under sat0's macro and in the centre, the north-middle east of sat0's
# macro, the east region below the keep-out and the south-east beside the OFDM pins
set floorplan_regions {
  west_channel   {10.08 387.80 834.24 951.46}
  centre_channel {834.24 387.80 1559.04 951.46}
  north_middle   {834.24 951.46 1559.04 1329.30}
  east_region    {1559.04 387.80 2004.48 884.52}
  south_east     {1638.72 10.08 2004.48 387.80}
}

# Placement. The combiner stands in the channel near x = 1,060 um, so that each
# read bus stays within 1,500 um, the OFDM front end by its south pins and the
# output queue below the keep-out beside the decoder pins.
set unit_regions {
  combiner       {880.00 410.00 1300.00 930.00} {u_combiner.*}
  ofdm_front_end {1638.72 10.08 2004.48 600.00} {u_in_port_ofdm.* u_marker_corr_ofdm.* u_marker_lock_ofdm.* u_quality_est_ofdm.*}
  output_queue   {1559.04 600.00 2004.48 884.52} {u_out_fifo.*}
}

# Core reset tree. It spans the die from the north middle into the south-east
# corner, and the router's coupling estimate from placement flagged upper nets
# of the tree builder's trees (design review T2, T3). The upper tree is planned
# to a length budget instead: every net of the tree spans at most 400 um of
# estimated Steiner length, and buf_16 drives every net that feeds tree cells.
# The plan builds to 320 um, so that legalization and the estimate's own tree
# stay inside the budget.
set reset_length_budget 400
set reset_length_target 320

# Clock tree: double spacing on the upper levels as in the compact derivative.
# The SRAM clocks lead by 0.5 ns, because at 0.4 ns the ofdm macro led its
# earliest capture flop by only 0.133 ns at the fast corner, against 0.15 ns.
set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set sram_clock_lead 0.5
set clock_ndr half

# Spares: the chain inputs can end up at either end of the north pin window,
# beyond the reach of the spare grid's top row, and their buffers come after the
# spare stage
set spare_ports {scan_in*}

# Scan: a chain can start beside its port, so each gets a buffer of its own
set scan_in_buffer sg13g2_buf_1

# Routing: the coupling gate stops the stage before detailed routing
set coupling_gate 1
