# Global placement, timing driven

source flow/settings/place.tcl
source flow/open.tcl

set_dont_use $env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# A buffer at every port that switches, so that the port sees one known cell. They
# come before placement, so that the spare groups reach them too.
buffer_ports -inputs -outputs

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $env(FLOW_OUT).odb
