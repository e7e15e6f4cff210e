# Clock skew, insertion delay and SRAM clock lead at both corners

source flow/settings/cts.tcl
set clock_tree_built 1
source flow/open_corners.tcl

# Routed wires are extracted, placed ones estimated
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics estimated
}

# Early and late arrival of the rising clock edge at a pin
proc arrival {pin corner clock} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [list $early $late]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Register sinks: no macros and no clock gates
proc register_sinks {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[$::block findInst [get_full_name $cell]] getMaster] isBlock]} {
      continue
    }
    set gate 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend pins $pin
    }
  }
  return $pins
}

set sram_cells [get_cells -filter "ref_name == $sram_master" *]
set failures {}
set lines {}
lappend lines [format "clock report on %s wires of %s" $parasitics [file tail $env(FLOW_IN)]]
lappend lines [format "%-8s %-6s %6s %10s %10s %10s %10s" clock corner sinks "min (ns)" "mean (ns)" "max (ns)" "skew (ns)"]

foreach corner {slow fast} {
  foreach clock {clk_core clk_reg} {
    set sinks [register_sinks $clock]
    set middles {}
    set named {}
    foreach pin $sinks {
      set times [arrival $pin $corner $clock]
      if {$times eq ""} {
        lappend failures "$clock: no arrival at [get_full_name $pin] at $corner"
        continue
      }
      lappend middles [mean $times]
      lappend named [list [get_full_name $pin] [mean $times]]
    }
    if {[llength $middles] == 0} {
      lappend failures "$clock: no register sinks at $corner"
      continue
    }
    set low [tcl::mathfunc::min {*}$middles]
    set high [tcl::mathfunc::max {*}$middles]
    if {$high < 0.01} {
      lappend failures "$clock: no clock tree, insertion delay $high ns at $corner"
    }
    lappend lines [format "%-8s %-6s %6d %10.3f %10.3f %10.3f %10.3f" $clock $corner [llength $middles] \
      $low [mean $middles] $high [expr {$high - $low}]]
    dict set insertion $corner $clock [mean $middles]
    dict set extremes $corner $clock [lsort -real -index 1 $named]
  }
}

# SRAM lead: capture flops are the registers that A_DOUT reaches
lappend lines ""
lappend lines [format "%-40s %-6s %10s %10s %10s %10s" sram corner "clock (ns)" "capture" "lead (ns)" "vs mean"]
foreach cell $sram_cells {
  set name [get_full_name $cell]
  set data_pins [get_pins -of_objects $cell -filter "name =~ $sram_data_pins"]
  set captures {}
  foreach end [get_fanout -from $data_pins -endpoints_only] {
    set flop [get_cells -of_objects $end]
    foreach pin [get_pins -of_objects $flop -filter "is_clock"] {
      lappend captures [get_full_name $pin]
    }
  }
  set captures [lsort -unique $captures]
  set clock_pin [get_pins $name/$sram_clock_pin]
  foreach corner {slow fast} {
    set sram_time [mean [arrival $clock_pin $corner clk_core]]
    set capture_times {}
    foreach pin $captures {
      set times [arrival [get_pins $pin] $corner clk_core]
      if {$times ne ""} {
        lappend capture_times [mean $times]
      }
    }
    if {[llength $capture_times] == 0} {
      lappend failures "$name: no capture flops timed at $corner"
      continue
    }
    set lead [expr {[tcl::mathfunc::min {*}$capture_times] - $sram_time}]
    set mean_lead [expr {[dict get $insertion $corner clk_core] - $sram_time}]
    lappend lines [format "%-40s %-6s %10.3f %10d %10.3f %10.3f" $name $corner $sram_time [llength $capture_times] $lead $mean_lead]
    set limit [dict get $sram_lead_limits $corner]
    if {$lead < $limit} {
      lappend failures [format "%s: clock leads its earliest capture flop by %.3f ns at %s, under %.2f ns" $name $lead $corner $limit]
    }
  }
}

# Earliest and latest register sinks
foreach corner {slow fast} {
  foreach clock {clk_core clk_reg} {
    set named [dict get $extremes $corner $clock]
    lappend lines ""
    lappend lines "$clock at $corner: earliest and latest register sinks"
    foreach entry [concat [lrange $named 0 4] [lrange $named end-4 end]] {
      lappend lines [format "  %8.3f  %s" [lindex $entry 1] [lindex $entry 0]]
    }
  }
}

# Tree cells by level and cell, from each clock port through buffers and gates.
# A cell below a clock gate stops with it.
foreach clock {clk_core clk_reg} {
  set counts [dict create]
  set todo [list [list [[$block findBTerm $clock] getNet] 0 0]]
  while {[llength $todo]} {
    lassign [lindex $todo 0] net level gated
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        dict incr counts [list [expr {$level + 1}] [expr {$gated ? "gated" : "free"}] $master]
        lappend todo [list [[$inst findITerm X] getNet] [expr {$level + 1}] $gated]
      } elseif {[string match sg13g2_*lgcp* $master]} {
        dict incr counts [list [expr {$level + 1}] [expr {$gated ? "gated" : "free"}] $master]
        lappend todo [list [[$inst findITerm GCLK] getNet] [expr {$level + 1}] 1]
      }
    }
  }
  lappend lines ""
  lappend lines "$clock tree cells by level (free: clocked every cycle, gated: below a clock gate)"
  lappend lines [format "  %5s %-6s %-18s %6s" level branch cell count]
  set total 0
  foreach key [lsort -index 0 -integer [lsort -index 2 [dict keys $counts]]] {
    lassign $key level branch master
    lappend lines [format "  %5d %-6s %-18s %6d" $level $branch $master [dict get $counts $key]]
    incr total [dict get $counts $key]
  }
  lappend lines "  $total cells"
}

# Core reset tree: arrival at the reset pins after the synchronizer's clock edge,
# and the recovery and removal slack of the asynchronous checks
source flow/settings/reset.tcl
set reset_stage [get_cells $reset_sync_stage]
set reset_pins {}
foreach pin [get_pins -hierarchical */RESET_B] {
  set cell [get_cells -of_objects $pin]
  if {[get_full_name $cell] ne [get_full_name $reset_stage] && ![string match u_reset_sync_* [get_full_name $cell]]} {
    lappend reset_pins $pin
  }
}
lappend lines ""
lappend lines [format "%-10s %-6s %6s %10s %10s %10s %12s %12s" "core reset" corner pins "min (ns)" "mean (ns)" "max (ns)" "recovery" "removal"]
foreach corner {slow fast} {
  set clock_time [mean [arrival [get_pins -of_objects $reset_stage -filter "is_clock"] $corner clk_core]]
  set delays {}
  foreach pin $reset_pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {[regexp {\(clk_core \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      lappend delays [expr {($early + $late) / 2.0 - $clock_time}]
    }
  }
  if {[llength $delays] < [llength $reset_pins] / 2} {
    lappend failures "core reset: [llength $delays] of [llength $reset_pins] reset pins timed at $corner"
    continue
  }
  set slacks {}
  foreach kind {max min} {
    with_output_to_variable text {report_checks -path_delay $kind -path_group asynchronous -scenes $corner -format end -digits 3}
    if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
      lappend failures "core reset: no $kind asynchronous check at $corner"
      set slack nan
    } elseif {$slack < 0} {
      lappend failures "core reset: $kind asynchronous slack $slack ns at $corner"
    }
    lappend slacks $slack
  }
  lappend lines [format "%-10s %-6s %6d %10.3f %10.3f %10.3f %12s %12s" "" $corner [llength $delays] \
    [tcl::mathfunc::min {*}$delays] [mean $delays] [tcl::mathfunc::max {*}$delays] {*}$slacks]
}

# Path skew as the timer reports it
lappend lines ""
foreach corner {slow fast} {
  with_output_to_variable text {report_clock_skew -scenes $corner -digits 3}
  lappend lines $text
}

set report [open $env(CLOCK_REPORT) w]
puts $report [join $lines \n]
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report
puts [join $lines \n]
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "clock report: [llength $failures] failures"
}
puts "PASS clock report"
