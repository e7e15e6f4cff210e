# Clock trees with the SRAM clocks early, repair at both corners and legalization

source flow/settings/cts.tcl
source flow/settings/place.tcl
source flow/open_corners.tcl

set_dont_use $env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM clock pins get a negative latency, which the router's hook has the tree
# builder turn into skew: their branch ends sram_clock_lead ahead of the register
# sinks. The clock report checks the lead.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "name == $sram_clock_pin"]
set_clock_latency -$sram_clock_lead $sram_clock_pins

# Trees of clk_core and clk_reg
set clock_tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew -max_slew $clock_max_slew]
if {[llength $clock_ndr]} {
  lappend clock_tree_options -apply_ndr $clock_ndr
}
run_hook clock_tree
clock_tree_synthesis {*}$clock_tree_options

# Port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $env(SDC)
estimate_parasitics -placement

# Repair: limits, setup (the slow corner binds), hold (the fast corner, and the SRAM
# inputs at both)
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $max_displacement
global_connect
check_placement -verbose

# Timing after the tree
estimate_parasitics -placement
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

write_db $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
