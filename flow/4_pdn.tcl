# Power grid: Metal1 rails and TopMetal1 straps over the rows, Metal5 straps over the
# macros, TopMetal1 straps as the block's pins

source flow/settings/pdn.tcl
source flow/open.tcl

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer -starts_with POWER
add_pdn_stripe -grid core -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid core -layer $top_layer -width $top_width -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid core -layers [list $rail_layer $top_layer]

# Macros: Metal5 straps pick up the Metal4 pins and meet the TopMetal1 straps
define_pdn_grid -name macros -macro -default -starts_with POWER -halo $macro_halo
add_pdn_stripe -grid macros -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid macros -layers [list Metal4 $strap_layer]
add_pdn_connect -grid macros -layers [list $strap_layer $top_layer]

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $env(FLOW_OUT).odb
