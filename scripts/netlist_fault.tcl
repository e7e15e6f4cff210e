# Copy of a gate-level netlist with one known fault, for the self-tests of the gate-level checks

lassign $argv netlist_path kind output_path
set handle [open $netlist_path r]
set text [read $handle]
close $handle

# Scan inputs in file order, as {start end net}, chain inputs left out
proc scan_inputs {text} {
  set found {}
  foreach {match net} [regexp -all -inline -indices {\.SCD\(\s*([^()]*?)\s*\)} $text] {
    set name [string range $text {*}$net]
    if {![string match scan_in* $name]} {
      lappend found [list {*}$match $name]
    }
  }
  return $found
}
# An escaped name keeps the space that ends it
proc written {net} {
  return [expr {[string match "\\\\*" $net] ? "$net " : $net}]
}
proc replace_at {text entry replacement} {
  lassign $entry start end
  return [string replace $text $start $end $replacement]
}

switch $kind {
  scan-cut {
    # A scan input in mid-chain left open
    set inputs [scan_inputs $text]
    set entry [lindex $inputs [expr {[llength $inputs] / 2}]]
    set text [replace_at $text $entry ".SCD()"]
    puts "netlist_fault: scan input from [lindex $entry 2] left open"
  }
  scan-swap {
    # Two scan inputs in mid-chain swapped
    set inputs [scan_inputs $text]
    set first [lindex $inputs [expr {[llength $inputs] / 3}]]
    set second [lindex $inputs [expr {2 * [llength $inputs] / 3}]]
    # The later one first, so the earlier offsets stay valid
    set text [replace_at $text $second ".SCD([written [lindex $first 2]])"]
    set text [replace_at $text $first ".SCD([written [lindex $second 2]])"]
    puts "netlist_fault: scan inputs from [lindex $first 2] and [lindex $second 2] swapped"
  }
  reset-float {
    # The root of the largest reset tree left without its driver
    set through [dict create]
    set drivers [dict create]
    foreach statement [split $text ";"] {
      if {![regexp {^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$} $statement -> master name pins]} {
        continue
      }
      set connections [dict create]
      foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $pins] {
        dict set connections $pin $net
      }
      foreach pin {X Y} {
        if {[dict exists $connections $pin]} {
          dict set drivers [dict get $connections $pin] $pin
          if {[regexp {^sg13g2_(buf|inv|dlygate)} $master] && [dict exists $connections A]} {
            dict set through [dict get $connections $pin] [dict get $connections A]
          }
        }
      }
    }
    set counts [dict create]
    foreach {-> net} [regexp -all -inline {\.RESET_B\(\s*([^()]*?)\s*\)} $text] {
      while {[dict exists $through $net]} {
        set net [dict get $through $net]
      }
      dict incr counts $net
    }
    set chosen ""
    foreach {net count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
      if {[dict exists $drivers $net]} {
        set chosen $net
        break
      }
    }
    if {$chosen eq ""} {
      puts stderr "netlist_fault: no reset net with a driver"
      exit 1
    }
    set pin [dict get $drivers $chosen]
    set at [string first ".$pin\([written $chosen])" $text]
    if {$at < 0} {
      puts stderr "netlist_fault: driver of $chosen not found"
      exit 1
    }
    set text [string replace $text $at [expr {$at + [string length ".$pin\([written $chosen])"] - 1}] ".$pin\()"]
    puts "netlist_fault: reset net $chosen, behind [dict get $counts $chosen] reset pins, left without its driver"
  }
  default {
    puts stderr "usage: tclsh scripts/netlist_fault.tcl NETLIST scan-cut|scan-swap|reset-float OUTPUT"
    exit 2
  }
}

set handle [open $output_path w]
puts -nonewline $handle $text
close $handle
