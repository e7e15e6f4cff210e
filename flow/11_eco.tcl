# Routed repair where extracted timing or limits miss, then the final database

source flow/settings/cts.tcl
source flow/settings/route.tcl
set clock_tree_built 1
source flow/open_corners.tcl

proc misses {} {
  return [list \
    setup [sta::worst_slack -max] \
    hold [sta::worst_slack -min] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
}
proc missed {figures} {
  dict with figures {
    return [expr {$setup < 0 || $hold < 0 || $slew + $capacitance + $fanout > 0}]
  }
}

extract_parasitics -for_timing
set before [misses]
puts "eco: routed $before"
if {[missed $before]} {
  if {![run_hook routed_repair]} {
    error "eco: routed timing misses, and the router has no routed repair"
  }
  set after [misses]
  puts "eco: repaired $after"
  set file [open $env(FLOW_OUT)_drc.rpt w]
  close $file
  drt::check_drc -output_file $env(FLOW_OUT)_drc.rpt
  set file [open $env(FLOW_OUT)_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  if {$markers > 0} {
    error "eco: $markers markers after the routed repair"
  }
} else {
  puts "eco: routed timing and limits met, nothing to repair"
}

# Final database, DEF and netlist
write_db $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
write_verilog $env(FLOW_OUT).v

# Final figures on extracted wires, by corner
extract_parasitics -for_timing
set report $env(FLOW_OUT)_timing.rpt
set file [open $report w]
puts $file [format "%-6s %12s %12s %12s %12s" corner "setup (ns)" "TNS (ns)" "hold (ns)" "hold TNS"]
foreach corner {slow fast} {
  puts $file [format "%-6s %12.3f %12.3f %12.3f %12.3f" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
puts $file "limits: [lrange [misses] 4 end]"
close $file
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# SRAM paths by corner: hold into the inputs, setup from A_DOUT to the capture flops
set sram_cells [get_cells -filter "ref_name == $sram_master" *]
set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input"]
set sram_outputs [get_pins -of_objects $sram_cells -filter "name =~ $sram_data_pins"]
foreach corner {slow fast} {
  report_checks -path_delay min -to $sram_inputs -scene $corner >> $report
  report_checks -path_delay max -to $sram_inputs -scene $corner >> $report
  report_checks -path_delay max -through $sram_outputs -scene $corner >> $report
}
report_design_area >> $report
report_design_area
