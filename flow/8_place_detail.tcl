# Design repair, detailed placement and the placed timing report at the slow corner

source flow/settings/place.tcl
source flow/open.tcl

set_dont_use $env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair before the clock tree: slew, load and fanout (scan_en gets its tree here),
# then setup
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement -max_displacement $max_displacement
optimize_mirroring
global_connect
check_placement -verbose

# Placed timing: slow corner, 5% derates early and late, the SDC's uncertainty
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement
set report $env(FLOW_OUT)_timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_worst_slack -max
report_tns -max
report_design_area

write_db $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
write_verilog $env(FLOW_OUT).v
