# Coupling gate: no net of the core reset tree, and no net of the clk_core tree above
# its leaves, may be flagged by the router's coupling estimate

source flow/settings/reset.tcl
source flow/settings/coupling.tcl
source flow/reset_root.tcl

# Nets below a root net as name, level and upper, with the root at level 0. Cells of
# the kinds given (is_buffer, is_inverter, is_clock_gate) carry the tree on. A net is
# upper when it drives a buffer or an inverter of the tree.
proc tree_nets {root kinds} {
  set nets {}
  set front [list $root]
  set level 0
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set name [get_full_name $net]
      if {[dict exists $nets $name]} {
        continue
      }
      set upper 0
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set passes 0
        foreach kind $kinds {
          if {[get_property $cell $kind]} {
            set passes 1
          }
        }
        if {!$passes} {
          continue
        }
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
          set upper 1
        }
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set output_net [get_nets -of_objects $output]
          if {$output_net ne ""} {
            lappend next $output_net
          }
        }
      }
      dict set nets $name [list $level $upper]
    }
    set front $next
    incr level
  }
  return $nets
}

# Guarded nets by name, each with its tree and level. The reset tree is built of
# buffers alone, and the inverters behind its leaves feed clock gate enables.
proc guarded_nets {} {
  set guarded {}
  set reset_root [get_nets [[reset_root $::reset_sync_stage] getName]]
  dict for {name entry} [tree_nets $reset_root is_buffer] {
    dict set guarded $name [list reset [lindex $entry 0]]
  }
  set clock_root [get_nets -of_objects [get_ports $::coupling_clock]]
  dict for {name entry} [tree_nets $clock_root {is_buffer is_inverter is_clock_gate}] {
    lassign $entry level upper
    if {$upper} {
      dict set guarded $name [list $::coupling_clock $level]
    }
  }
  return $guarded
}

proc coupling_fail {reason} {
  puts "FAIL coupling gate: $reason"
  error "coupling gate: $reason"
}

# The gate on the design in memory, with parasitics estimated from placement or
# global_routing. The hook leaves the design and its parasitics as they were.
proc coupling_gate {estimate} {
  set guarded [guarded_nets]
  set counts [dict create reset 0 $::coupling_clock 0]
  dict for {name entry} $guarded {
    dict incr counts [lindex $entry 0]
  }
  set resets [dict get $counts reset]
  set clocks [dict get $counts $::coupling_clock]
  puts "coupling: $resets reset tree nets and $clocks $::coupling_clock nets above the leaves, estimate from $estimate"
  if {$resets == 0 || $clocks == 0} {
    coupling_fail "a guarded tree has no nets"
  }

  # Router's estimate
  set ::coupling_estimate $estimate
  set ::coupling_flags {}
  set ::coupling_unnamed 0
  set ::coupling_rates_clocks 0
  if {[catch {run_hook coupling_estimate} found]} {
    coupling_fail "no estimate ($found)"
  }
  if {!$found} {
    coupling_fail "no coupling estimate among the hooks"
  }

  # Flagged nets. The router names only the worst of several, so any it leaves
  # unnamed fail the gate too.
  set plain {}
  dict for {name entry} $guarded {
    dict set plain [string map {\\ {}} $name] $entry
  }
  set failed 0
  foreach {net move} $::coupling_flags {
    set name [string map {\\ {}} $net]
    if {[dict exists $plain $name]} {
      lassign [dict get $plain $name] tree level
      puts "flagged $name $tree level $level, may move by $move of the supply"
      incr failed
    } else {
      puts "flagged $name outside the guarded trees, may move by $move of the supply"
    }
  }
  if {$::coupling_unnamed > 0} {
    puts "flagged $::coupling_unnamed more nets that the router does not name"
  }
  if {!$::coupling_rates_clocks} {
    puts "coupling: the estimate does not rate clock nets, so the $clocks $::coupling_clock nets stay unrated"
  }
  if {$failed > 0 || $::coupling_unnamed > 0} {
    coupling_fail "guarded nets flagged $failed, flagged nets left unnamed $::coupling_unnamed"
  }
  puts "PASS coupling gate: none of $resets reset tree nets flagged"
}
