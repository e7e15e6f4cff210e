# Length budget of the core reset tree on a saved database (FLOW_IN): every net
# that feeds tree cells against the level's budget, by the Steiner length that the
# placement estimate gives, and the coupling gate's count of reset nets against
# the tree's own

source flow/settings/place.tcl
source flow/coupling_gate.tcl
source flow/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set failures {}
if {![info exists reset_length_budget] || ![llength $reset_length_budget]} {
  puts "FAIL reset budget: the level sets no reset_length_budget"
  exit 1
}

# Steiner lengths by driver pin
estimate_parasitics -placement
set wires_file [file rootname $env(RESET_BUDGET_REPORT)]_wires.txt
report_long_wires 1000000 > $wires_file
set steiner {}
set unread 0
set handle [open $wires_file]
foreach line [split [read $handle] \n] {
  if {[regexp {^(\S+) manhtn ([0-9.]+) steiner ([0-9.]+) } $line -> driver manhattan length]} {
    dict set steiner $driver $length
  } elseif {[string trim $line] ne "" && ![string match "Driver *" $line]} {
    incr unread
  }
}
close $handle
if {$unread} {
  lappend failures "$unread lines of the wire report not read"
}

# Tree nets from the root through buffers, as the gate follows them
set block [ord::get_db_block]
set root [reset_root $reset_sync_stage]
set upper_nets {}
set leaf_longest 0.0
set leaf_name ""
set report [open $env(RESET_BUDGET_REPORT) w]
puts $report [format "%-24s %5s %-16s %6s %9s %9s  %s" net level driver loads length budget verdict]
dict for {name entry} [guarded_nets] {
  lassign $entry tree level
  if {$tree ne "reset"} {
    continue
  }
  set net [$block findNet [string map {\\ {}} $name]]
  set driver ""
  set loads 0
  set feeds_tree 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      incr loads
      if {[string match ${reset_prefix}_* [$inst getName]]} {
        set feeds_tree 1
      }
    }
  }
  if {$driver eq ""} {
    lappend failures "$name has no driver"
    continue
  }
  set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  set master [[[$driver getInst] getMaster] getName]
  if {![dict exists $steiner $driver_name]} {
    lappend failures "$name: no length in the wire report"
    continue
  }
  set length [dict get $steiner $driver_name]
  if {!$feeds_tree} {
    if {$length > $leaf_longest} {
      set leaf_longest $length
      set leaf_name $name
    }
    continue
  }
  set verdict ok
  if {$length > $reset_length_budget} {
    set verdict over
    lappend failures "$name is $length um long, over the budget of $reset_length_budget um"
  }
  if {$net ne $root && $master ne $reset_repeater} {
    set verdict "$verdict, driver $master"
    lappend failures "$name is driven by $master, not $reset_repeater"
  }
  lappend upper_nets [list $name $level $master $loads $length $verdict]
}
foreach entry [lsort -real -decreasing -index 4 $upper_nets] {
  lassign $entry name level master loads length verdict
  puts $report [format "%-24s %5d %-16s %6d %9.1f %9.1f  %s" $name $level $master $loads $length $reset_length_budget $verdict]
}
close $report

# Counts: the gate's reset nets against the root and one net for each tree cell
set gate_count 0
dict for {name entry} [guarded_nets] {
  if {[lindex $entry 0] eq "reset"} {
    incr gate_count
  }
}
set tree_count 1
foreach inst [$block getInsts] {
  if {[string match ${reset_prefix}_* [$inst getName]]} {
    incr tree_count
  }
}
if {$gate_count < $tree_count} {
  lappend failures "the gate follows $gate_count reset nets, fewer than the tree's $tree_count"
}

set longest [lindex [lsort -real -decreasing -index 4 $upper_nets] 0]
puts [format "reset-budget: %d upper nets, longest %.1f um (%s) against %s um; leaf nets longest %.1f um (%s); gate %d reset nets, tree %d" \
  [llength $upper_nets] [lindex $longest 4] [lindex $longest 0] $reset_length_budget $leaf_longest $leaf_name $gate_count $tree_count]
if {[llength $upper_nets] == 0} {
  lappend failures "no upper nets found"
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL reset budget: $failure"
  }
  exit 1
}
puts "PASS reset budget: every upper net within $reset_length_budget um and driven by $reset_repeater"
