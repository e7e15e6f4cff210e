# Design repair, detailed placement and the placed timing report at the slow corner

source flow/settings/place.tcl
source flow/settings/reset.tcl
source flow/open.tcl

set_dont_use $env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Core reset tree. Synthesis leaves the reset net buffered in long chains, so we
# remove its buffers and let the tree builder cluster the reset pins as it would
# clock sinks. Its upper nets get the clocks' wider spacing against coupled
# glitches. Its cells and nets are kept out of repair, which else takes the
# buffers down to the smallest size wherever recovery has slack and strings
# buffers on the long upper nets against coupling. The tree builder makes the
# clocks propagated, which they are not before their own trees. The common
# reset settings are read before a derivative's own file, so that its values
# reach the tree builder.
source flow/reset_root.tcl
set reset_root [reset_root $reset_sync_stage]
set reset_nets [list $reset_root]
set old_buffers {}
for {set index 0} {$index < [llength $reset_nets]} {incr index} {
  foreach iterm [[lindex $reset_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    lappend old_buffers [$inst getName]
    lappend reset_nets [[$inst findITerm X] getNet]
  }
}
if {[llength $old_buffers]} {
  remove_buffers {*}$old_buffers
}
puts "reset: [llength $old_buffers] buffers removed, [llength [$reset_root getITerms]] pins on [$reset_root getName]"

estimate_parasitics -placement
set reset_tree_options [list -buf_list $reset_buffers -root_buf $reset_root_buffer \
  -sink_clustering_size $reset_cluster_size -apply_ndr half -no_timing]
if {[llength $reset_buffer_distance]} {
  lappend reset_tree_options -distance_between_buffers $reset_buffer_distance
}
clock_tree_synthesis -clk_nets [$reset_root getName] {*}$reset_tree_options
if {[llength $reset_length_target]} {
  source flow/reset_plan.tcl
  reset_plan::plan $reset_root $reset_length_target $reset_cluster_size $reset_repeater $reset_repeater
}
set reset_nets [list $reset_root]
set reset_cells {}
for {set index 0} {$index < [llength $reset_nets]} {incr index} {
  set net [lindex $reset_nets $index]
  $net setSigType SIGNAL
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend reset_cells $inst
      lappend reset_nets [[$inst findITerm X] getNet]
    }
  }
}
set count 0
foreach inst $reset_cells {
  $inst rename ${reset_prefix}_$count
  [[$inst findITerm X] getNet] rename ${reset_prefix}_net_$count
  incr count
}
set_dont_touch [get_cells ${reset_prefix}_*]
set_dont_touch [lmap net $reset_nets {get_nets [$net getName]}]
unset_propagated_clock [all_clocks]
puts "reset: [llength $reset_cells] tree buffers on [llength $reset_nets] nets"
detailed_placement -max_displacement $max_displacement

# Repair can buffer the synchronizer's output net, which also feeds the next
# flop of its scan chain, and so put a buffer ahead of the reset multiplexer,
# where the flow and the coupling gate look for the tree's root. The multiplexer
# then goes back onto the synchronizer's net, which repair leaves alone from there.
foreach iterm [$reset_root getITerms] {
  if {[$iterm isOutputSignal]} {
    set reset_mux [$iterm getInst]
  }
}
set reset_stage_net ""
foreach iterm [$reset_mux getITerms] {
  set net [$iterm getNet]
  if {![$iterm isInputSignal] || $net eq "NULL"} {
    continue
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match $reset_sync_stage [[$other getInst] getName]]} {
      set reset_stage_net $net
      set reset_mux_pin [[$iterm getMTerm] getName]
    }
  }
}
proc keep_reset_root {} {
  set iterm [$::reset_mux findITerm $::reset_mux_pin]
  set net [$iterm getNet]
  if {$net eq $::reset_stage_net} {
    return
  }
  $iterm disconnect
  $iterm connect $::reset_stage_net
  set loads 0
  foreach other [$net getITerms] {
    incr loads [$other isInputSignal]
  }
  if {$loads == 0} {
    foreach other [$net getITerms] {
      odb::dbInst_destroy [$other getInst]
    }
    odb::dbNet_destroy $net
  }
  set_dont_touch [get_nets [$::reset_stage_net getName]]
  puts "reset: [$::reset_mux getName] back on [$::reset_stage_net getName]"
}

# Repair before the clock tree: slew, load and fanout (scan_en gets its tree here),
# then setup
estimate_parasitics -placement
repair_design
keep_reset_root
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
keep_reset_root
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
