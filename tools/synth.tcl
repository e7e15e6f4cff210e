# Synthesis of the flat block, from the make flow's variables

set_thread_count $env(THREADS)

# Libraries
foreach lib $env(LIB_SLOW) {
  read_liberty $lib
}
read_lef -tech $env(TECH_LEF)
set_dont_use $env(DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Registers stay as written, so that the RTL's registers pair with the netlist's by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Optimized flat, with each cell grouped into its unit so that it can be counted
set_keep_hierarchy -all -across
set_flatten_separator .

# Sources
read_rtl -top $env(TOP) {*}$env(RTL)
link_design $env(TOP)
foreach sdc $env(SDC) {
  read_sdc -read_dir $env(SDC_HELPER_DIR) $sdc
}

synthesize -stages $env(SYNTH_STAGES)
write_netlist -flat -paths $env(SYNTH_NETLIST)
report_cell_usage > $env(SYNTH_REPORT)
report_checks -path_count 20 >> $env(SYNTH_REPORT)

# Cells by unit, from the first level of each flattened name
set counts [dict create]
foreach cell [get_cells *] {
  set unit [lindex [split [get_full_name $cell] ./] 0]
  if {![string match u_* $unit]} {
    set unit (top)
  }
  dict incr counts $unit
}
set file [open $env(SYNTH_UNITS) w]
puts $file [format "%-28s %8s" unit cells]
set total 0
foreach unit [lsort [dict keys $counts]] {
  puts $file [format "%-28s %8d" $unit [dict get $counts $unit]]
  incr total [dict get $counts $unit]
}
puts $file [format "%-28s %8d" total $total]
close $file
