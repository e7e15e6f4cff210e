# Scan chain lengths of a gate-level netlist, as plusargs for the scan shift testbench

source flow/settings/scan.tcl

lassign $argv netlist_path plusargs_path
if {$netlist_path eq "" || $plusargs_path eq ""} {
  puts stderr "usage: tclsh scripts/scan_chains.tcl NETLIST PLUSARGS_FILE"
  exit 2
}
set chain_count [expr {$core_chains + 1}]

# Statements of the netlist, with escaped names kept as they are written
set handle [open $netlist_path r]
set text [read $handle]
close $handle
regsub -all {//[^\n]*} $text {} text

# Instances and the loads of every net
set masters [dict create]
set loads [dict create]
set outputs [dict create]
set aliases [dict create]
set scan_flops {}
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
    dict lappend aliases $source $target
    continue
  }
  if {![regexp {^(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name pins]} {
    continue
  }
  dict set masters $name $master
  if {$master eq $scan_flop} {
    lappend scan_flops $name
  }
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $pins] {
    if {$net eq ""} {
      continue
    }
    dict lappend loads $net [list $name $pin]
    dict set outputs $name $pin $net
  }
}

# Next scan flop behind a net, through buffers, inverter pairs and assignments
proc next_stage {net chain} {
  set queue [list $net 0]
  set found {}
  set reached 0
  set visited [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    if {$net eq "scan_out\[$chain\]" && !$inverted} {
      set reached 1
    }
    if {[dict exists $::aliases $net]} {
      foreach target [dict get $::aliases $net] {
        lappend queue $target $inverted
      }
    }
    if {![dict exists $::loads $net]} {
      continue
    }
    foreach load [dict get $::loads $net] {
      lassign $load name pin
      set master [dict get $::masters $name]
      if {$pin eq "SCD" && $master eq $::scan_flop} {
        if {$inverted} {
          error "chain $chain: $name takes its scan input inverted"
        }
        lappend found $name
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend queue [dict get $::outputs $name X] $inverted
      } elseif {$pin eq "A" && [regexp {^sg13g2_inv} $master]} {
        lappend queue [dict get $::outputs $name Y] [expr {!$inverted}]
      }
    }
  }
  if {[llength $found] > 1} {
    error "chain $chain: one scan net feeds [llength $found] flops ([join $found {, }])"
  }
  return [list [lindex $found 0] $reached]
}

# Every chain from scan_in[c] to scan_out[c], every scan flop in exactly one chain
set seen [dict create]
set lengths {}
set failures 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net "scan_in\[$chain\]"
  set count 0
  set ended 0
  while {1} {
    if {[catch {next_stage $net $chain} result]} {
      puts "scan_chains: $result"
      incr failures
      break
    }
    lassign $result flop reached
    if {$flop eq ""} {
      set ended $reached
      break
    }
    if {[dict exists $seen $flop]} {
      puts "scan_chains: chain $chain: $flop is already in chain [dict get $seen $flop]"
      incr failures
      break
    }
    dict set seen $flop $chain
    set net [dict get $outputs $flop Q]
    incr count
  }
  if {!$ended} {
    puts "scan_chains: chain $chain does not reach scan_out\[$chain\] (stops after $count flops)"
    incr failures
  }
  lappend lengths $count
  puts "scan_chains: chain $chain, $count flops"
}
set left_out [expr {[llength $scan_flops] - [dict size $seen]}]
if {$left_out != 0} {
  puts "scan_chains: $left_out of [llength $scan_flops] scan flops are in no chain"
  incr failures
}
if {$failures} {
  puts "scan_chains: $failures faults in $netlist_path"
  exit 1
}

set handle [open $plusargs_path w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $handle "+chain_length$chain=[lindex $lengths $chain]"
}
close $handle
puts "scan_chains: [llength $scan_flops] scan flops in $chain_count chains"
