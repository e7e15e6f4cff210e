# Global route, antenna repair, fill and detailed route

source flow/settings/route.tcl
source flow/settings/place.tcl
set clock_tree_built 1
source flow/open_corners.tcl

set_dont_use $env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $env(FLOW_OUT)_congestion.rpt -verbose
estimate_parasitics -global_routing

# Coupling gate, where the settings ask for it: no reset tree net and no clk_core
# net above the leaves open to coupling before detailed routing
if {$coupling_gate} {
  source flow/coupling_gate.tcl
  coupling_gate global_routing
}
report_worst_slack -max
report_worst_slack -min

# Antennas on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $env(FLOW_OUT)_antenna_global.rpt

# Fill before detailed routing, so that the router sees the final rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Detailed route
detailed_route -output_drc $env(FLOW_OUT)_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set file [open $env(FLOW_OUT)_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
set antennas [check_antennas -report_file $env(FLOW_OUT)_antenna.rpt]
puts "route: $markers markers, $antennas antenna violations"

# The database and DEF are written before extraction, which drops the router's patches
write_db $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
write_verilog $env(FLOW_OUT).v

# Routed timing on extracted wires
extract_parasitics -for_timing
set report $env(FLOW_OUT)_timing.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns -max >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area

if {$markers > 0 || $antennas > 0} {
  error "route: $markers markers and $antennas antenna violations left"
}
