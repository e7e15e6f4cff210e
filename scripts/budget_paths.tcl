# Worst slow-corner setup slack of each budgeted path class on a routed database,
# with extracted wires, for the timing budgets of the specification

set clock_tree_built 1
source flow/open_corners.tcl
extract_parasitics -for_timing

proc cells {patterns} {
  set found {}
  foreach pattern $patterns {
    set found [concat $found [get_cells -quiet $pattern]]
  }
  return $found
}
proc sequential {patterns} {
  set found {}
  foreach cell [cells $patterns] {
    if {[get_property $cell is_sequential] || [get_property $cell is_memory]} {
      lappend found $cell
    }
  }
  return $found
}

# Classes: name, launch cells, capture cells (patterns, registers and SRAMs only)
set sram_cells {u_buf_ctrl_*.u_sram*.u_macro}
set classes [list \
  "SRAM read to capture flop"           $sram_cells                         {u_buf_ctrl_*} \
  "Capture flop to combiner"            {u_buf_ctrl_*}                      {u_combiner.*} \
  "Read issue to SRAM inputs"           {u_delay_tracker.* u_buf_ctrl_*}    $sram_cells \
  "OFDM port registers to front end"    {u_in_port_ofdm.*}                  {u_marker_corr_ofdm.* u_marker_lock_ofdm.* u_quality_est_ofdm.* u_buf_ctrl_ofdm.*} \
  "OFDM front end to tracker"           {u_marker_corr_ofdm.* u_marker_lock_ofdm.* u_quality_est_ofdm.*} {u_delay_tracker.* u_combiner.*} \
  "Correlator tree stage"               {u_marker_corr_*}                   {u_marker_corr_*} \
  "Quality estimator"                   {u_quality_est_*}                   {u_quality_est_*} \
  "Combiner to output queue"            {u_combiner.*}                      {u_out_fifo.*}]

set file [open $env(BUDGET_REPORT) w]
puts $file [format "%-36s %12s %12s" class "setup (ns)" endpoints]
foreach {name from to} $classes {
  set launch [sequential $from]
  set capture [sequential $to]
  if {![llength $launch] || ![llength $capture]} {
    error "budget_paths: no registers for $name"
  }
  set paths [find_timing_paths -from $launch -to $capture -path_delay max -scene slow -group_path_count 1]
  if {![llength $paths]} {
    error "budget_paths: no path for $name"
  }
  puts $file [format "%-36s %12.3f %12d" $name [get_property [lindex $paths 0] slack] [llength $capture]]
}

# Ports, by interface
foreach {name ports} {"Satellite inputs" {sat0_* sat1_*} "OFDM inputs" {ofdm_*} "Decoder outputs" {dec_*}} {
  set inputs [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  foreach {kind list} [list from $inputs to $outputs] {
    if {![llength $list]} {
      continue
    }
    set paths [find_timing_paths -$kind $list -path_delay max -scene slow -group_path_count 1]
    puts $file [format "%-36s %12.3f %12d" "$name ($kind port)" [get_property [lindex $paths 0] slack] [llength $list]]
  }
}
close $file
puts "budget_paths: written to $env(BUDGET_REPORT)"
