# Outline, fixed at RTL freeze to what 53% utilization gave the frozen netlist
set frozen_outline {2048.64 1365.84}
set target_utilization 0.53
set utilization_below 0.005
set aspect_ratio 1.5
set core_margin 10.08
set keepout_share [expr {1.0 / 3.0}]
set keepout_size {}
set site_name CoreSite

# Cells left out of the utilization
set utilization_skip {sg13g2_tiehi sg13g2_tielo sg13g2_fill_* sg13g2_decap_*}

# Macros, one column per path, even words north and odd words south
set macro_master RM_IHPSG13_1P_1024x32_c2_bm_bist
set macro_count 6
set macro_halo 20.0
set pin_corridor 100.0
set keepout_clearance 40.0
set path_names {sat0 sat1 ofdm}
set south_row_size 3

# Pins by edge
set west_ports {sat0_* sat1_*}
set south_ports {ofdm_*}
set east_ports {dec_*}
set north_ports {reg_* clk_* rst_* scan_*}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# Keep-out layers
set keepout_layers {Metal1 Metal2 Metal3}

# Regions of the floorplan for the placed and congestion reports, in um: the
# channel west of the ofdm column and in it, the east region below the keep-out
# and the south-east beside the OFDM pins
set floorplan_regions {
  west_channel   {10.08 387.80 903.36 974.14}
  centre_channel {903.36 387.80 1419.68 974.14}
  east_region    {1419.68 387.80 2038.56 907.20}
  south_east     {1419.68 11.34 2038.56 387.80}
}
