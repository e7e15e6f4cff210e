# Revision B1 on A0's database: spare cells rewired in metal for the lock zeroing and the overrun flags

source flow/settings/place.tcl
source flow/settings/route.tcl
set clock_tree_built [expr {[info exists env(B1_CLOCKED)] && $env(B1_CLOCKED)}]
source flow/open_corners.tcl

set gate_limit 30
set path_names {sat0 sat1 ofdm}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc mean {points} {
  set xs 0.0
  set ys 0.0
  foreach point $points {
    lassign $point x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  return [list [expr {$xs / [llength $points]}] [expr {$ys / [llength $points]}]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  error "b1: [$inst getName] has no output"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Registers by their RTL names, as synthesis wrote them (name, then $ and the flop kind)
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [plain [$inst getName]] -> name]} {
    dict set registers $name $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    error "b1: no register $name"
  }
  return [dict get $::registers $name]
}
proc register_q {name} {
  return [[[register $name] findITerm Q] getNet]
}

# Free spares: every input that the spare stage tied is still held by a tie cell,
# possibly through the buffers that repair put on the tie nets
proc constant {net} {
  if {$net eq "NULL"} {
    return 1
  }
  set inst [driver $net]
  if {$inst eq ""} {
    return 0
  }
  set master [[$inst getMaster] getName]
  if {[string match *tie* $master]} {
    return 1
  }
  if {[string match *_buf_* $master]} {
    return [constant [[$inst findITerm A] getNet]]
  }
  return 0
}

set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_\d+$} [$inst getName]]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL" && $pin ni {RESET_B SCD SCE}} {
      if {![constant [$iterm getNet]]} {
        set free 0
      }
    }
  }
  if {$free} {
    lappend spares $inst
  }
}
puts "b1: [llength $spares] free spare cells"

# Nearest free spare of a master; each use is listed with its distance to the target
set used {}
set held {}
proc take_spare {change master target where {only ""}} {
  set best ""
  set best_distance 1e12
  foreach inst [expr {$only eq "" ? $::spares : [list $only]}] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set d [distance [centre $inst] $where]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "b1: no free $master left"
  }
  set index [lsearch -exact $::spares $best]
  set ::spares [lreplace $::spares $index $index]
  # Spare gates are dont_touch, which also bars new connections: held again after the edits
  lappend ::held $best [$best isDoNotTouch]
  $best setDoNotTouch 0
  lappend ::used [list $change [$best getName] $master $target [centre $best] $best_distance]
  return $best
}

# Nearest spare group that still has free cells of every master in one of the
# choices; returns the chosen masters' cells in order
proc take_group {change choices target where} {
  set best ""
  set best_distance 1e12
  foreach choice $choices {
    set groups [dict create]
    foreach inst $::spares {
      regexp {^spare_(\d+)_} [$inst getName] -> group
      dict lappend groups $group $inst
    }
    dict for {group cells} $groups {
      set picked {}
      set left $cells
      foreach master $choice {
        set found ""
        foreach inst $left {
          if {[[$inst getMaster] getName] eq $master} {
            set found $inst
            break
          }
        }
        if {$found eq ""} {
          set picked ""
          break
        }
        lappend picked $found
        set left [lsearch -all -inline -not -exact $left $found]
      }
      if {$picked eq ""} {
        continue
      }
      set d [distance [mean [lmap inst $picked {centre $inst}]] $where]
      if {$d < $best_distance} {
        set best [list $choice $picked]
        set best_distance $d
      }
    }
  }
  if {$best eq ""} {
    error "b1: no spare group has [join [lindex $choices 0]] free"
  }
  return [lmap master [lindex $best 0] inst [lindex $best 1] {take_spare $change $master $target $where $inst}]
}

# Connections. Every net that gains or loses a pin is rerouted.
set touched {}
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched $net
}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::touched $net
  return $net
}
proc wire_gate {inst inputs name} {
  foreach {pin net} $inputs {
    attach $inst $pin $net
  }
  set out [output_iterm $inst]
  set net [$out getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $out connect $net
  }
  return $net
}
proc gate {change master target where inputs name} {
  return [wire_gate [take_spare $change $master $target $where] $inputs $name]
}

# Logic functions of nets over a few register outputs, as truth tables in
# integers (bit j is the value for input pattern j), from the cells' Liberty functions
proc lib_function {master pin} {
  global lib_functions
  if {![info exists lib_functions($master/$pin)]} {
    set function ""
    set pins [get_lib_pins -quiet */$master/$pin]
    if {[llength $pins]} {
      set function [get_property [lindex $pins 0] function]
    }
    set lib_functions($master/$pin) $function
  }
  return $lib_functions($master/$pin)
}

proc net_functions {variables} {
  set size [expr {1 << [llength $variables]}]
  set ::table_mask [expr {(1 << $size) - 1}]
  set tables [dict create]
  set queue {}
  set k 0
  foreach net $variables {
    set bits ""
    for {set j [expr {$size - 1}]} {$j >= 0} {incr j -1} {
      append bits [expr {($j >> $k) & 1}]
    }
    dict set tables $net [expr "0b$bits"]
    lappend queue $net
    incr k
  }
  set done [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load getIoType] ne "INPUT" || [dict exists $done $inst]} {
        continue
      }
      set values [dict create]
      set known 1
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          if {[$iterm getNet] eq "NULL" || ![dict exists $tables [$iterm getNet]]} {
            set known 0
            break
          }
          dict set values [[$iterm getMTerm] getName] [dict get $tables [$iterm getNet]]
        }
      }
      if {!$known} {
        continue
      }
      dict set done $inst 1
      set out [output_iterm $inst]
      set function [lib_function [[$inst getMaster] getName] [[$out getMTerm] getName]]
      if {$function eq "" || [regexp {IQ} $function] || [$out getNet] eq "NULL"} {
        continue
      }
      set expression [regsub -all {\m([A-Z][A-Z0-9_]*)\M} [string map {* & + | ! ~} $function] {[dict get $values \1]}]
      dict set tables [$out getNet] [expr "($expression) & $::table_mask"]
      lappend queue [$out getNet]
    }
  }
  return $tables
}

# The net of a function nearest a place that can take more loads within the
# cells' Liberty fanout limit of 8, or "" if no net has it
set fanout_limit 8
proc fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}
proc nearest_net {tables table where {loads 1}} {
  set best ""
  set best_distance 1e12
  dict for {net value} $tables {
    set inst [driver $net]
    if {$value != $table || $inst eq "" || [fanout $net] + $loads > $::fanout_limit} {
      continue
    }
    set d [distance [centre $inst] $where]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return $best
}

# A routed start is rerouted incrementally around the edits
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$routed} {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}

# Change 1: each path enable flop takes enable AND lock. The lock level is
# state == LOCK of the path's marker_lock, found by its function of the two state bits.
set change1 {}
foreach path $path_names p {0 1 2} {
  set flop [register "u_combiner.en_q\[$p\]"]
  set enable [[$flop findITerm D] getNet]
  set state0 [register_q "u_marker_lock_$path.state\[0\]"]
  set state1 [register_q "u_marker_lock_$path.state\[1\]"]
  set tables [net_functions [list $state0 $state1]]
  set lock [nearest_net $tables 0b0100 [centre $flop]]
  if {$lock eq ""} {
    error "b1: no net holds the lock level of $path"
  }
  set target [plain [$flop getName]]
  set anded [gate 1 sg13g2_and2_1 $target [centre $flop] [list A $enable B $lock] b1_enable_$p]
  attach $flop D $anded
  lappend change1 $anded
  puts [format "b1: change 1 %s: %s AND %s drives %s" $path [plain [$enable getName]] [plain [$lock getName]] $target]
}

# Change 2: decode nets of the register file over the address, write and access registers
set address {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend address [register_q "u_reg_port.req_addr\[$bit\]"]
}
set write_q [register_q u_reg_port.req_write]
set sync_q [register_q u_reg_file.u_req_sync.data_out]
set done_q [register_q u_reg_file.done_level]
set tables [net_functions [concat $address [list $write_q $sync_q $done_q]]]

set size 2048
set status_address 0x0B
set select_table 0
set access_table 0
set write_table 0
for {set j 0} {$j < $size} {incr j} {
  set select [expr {($j & 0xFF) == $status_address}]
  set access [expr {(($j >> 9) & 1) && !(($j >> 10) & 1)}]
  set write [expr {($j >> 8) & 1}]
  set select_table [expr {$select_table | ($select << $j)}]
  set access_table [expr {$access_table | ($access << $j)}]
  set write_table [expr {$write_table | ($write << $j)}]
}
set mask [expr {(1 << $size) - 1}]

set word_flops {}
for {set p 0} {$p < 3} {incr p} {
  lappend word_flops [register "u_reg_file.rd_word\[[expr {9 + $p}]\]"]
}
set word_place [mean [lmap flop $word_flops {centre $flop}]]
set flag_place [centre [register "u_reg_file.lock_lost_flags\[0\]"]]

# Write strobe of the status register, as used by the lock-lost clears. Synthesis
# may keep only its complement, and a spare inverter then gives the strobe.
set strobe_table [expr {$select_table & $access_table & $write_table}]
set status_write [nearest_net $tables $strobe_table $flag_place 3]
if {$status_write eq ""} {
  set status_write_n [nearest_net $tables [expr {~$strobe_table & $mask}] $flag_place]
  if {$status_write_n eq ""} {
    error "b1: no net holds the status write strobe or its complement"
  }
  set status_write [gate 2 sg13g2_inv_1 "status write strobe" [centre [driver $status_write_n]] \
    [list A $status_write_n] b1_status_write]
}

# Read strobe: access to the status register, from a net of A0 or from spare
# gates on the access and select nets of either polarity
set status_read [nearest_net $tables [expr {$select_table & $access_table}] $word_place 3]
if {$status_read eq ""} {
  set access [nearest_net $tables $access_table $word_place]
  set access_n [nearest_net $tables [expr {~$access_table & $mask}] $word_place]
  set select [nearest_net $tables $select_table $word_place]
  set select_n [nearest_net $tables [expr {~$select_table & $mask}] $word_place]
  if {$access_n ne "" && $select_n ne ""} {
    set status_read [gate 2 sg13g2_nor2_1 "status read strobe" $word_place [list A $access_n B $select_n] b1_status_read]
  } else {
    if {$access eq "" && $access_n ne ""} {
      set access [gate 2 sg13g2_inv_1 "status read strobe" $word_place [list A $access_n] b1_access]
    }
    if {$select eq "" && $select_n ne ""} {
      set select [gate 2 sg13g2_inv_1 "status read strobe" $word_place [list A $select_n] b1_status_select]
    }
    if {$access eq "" || $select eq ""} {
      error "b1: no nets for the status read strobe"
    }
    set status_read [gate 2 sg13g2_and2_1 "status read strobe" $word_place [list A $access B $select] b1_status_read]
  }
}
puts "b1: status write strobe [plain [$status_write getName]], read strobe [plain [$status_read getName]]"

# Per path: flag = overrun | (flag & ~(write strobe & wdata[9+p])), and the
# read word's D becomes D | (read strobe & flag)
set change2 {}
foreach path $path_names p {0 1 2} {
  set bit [expr {9 + $p}]
  set overrun_flop [register "u_delay_tracker.overrun\[$p\]"]
  set overrun [nearest_net [net_functions [list [[$overrun_flop findITerm Q] getNet]]] 0b10 [centre $overrun_flop]]
  set wdata_flop [register "u_reg_port.req_wdata\[$bit\]"]
  set wdata [nearest_net [net_functions [list [[$wdata_flop findITerm Q] getNet]]] 0b10 [centre $wdata_flop]]
  if {$overrun eq "" || $wdata eq ""} {
    error "b1: no net of overrun\[$p\] or req_wdata\[$bit\] can take another load"
  }
  set word_flop [lindex $word_flops $p]
  set word_old [[$word_flop findITerm D] getNet]
  set target "overrun flag $path"

  set flag_place [mean [list [centre $overrun_flop] [centre $word_flop] [centre [driver $status_write]]]]
  lassign [take_group 2 {{sg13g2_sdfrbpq_1 sg13g2_nand2_1 sg13g2_and2_1 sg13g2_or2_1}} $target $flag_place] \
    flag_flop nand and or
  # The spare keeps its instance name, so its output net takes the RTL register's
  # name, by which the RTL check pairs the flop
  set flag_name "u_reg_file.overrun_flags\\\[$p\\\]"
  if {[$block findNet $flag_name] ne "NULL"} {
    error "b1: a net $flag_name is already in the database"
  }
  set flag [[$flag_flop findITerm Q] getNet]
  if {$flag eq "NULL"} {
    set flag [new_net $flag_name]
    [$flag_flop findITerm Q] connect $flag
  } else {
    $flag rename $flag_name
  }
  lappend touched $flag
  set clear_n [wire_gate $nand [list A $status_write B $wdata] b1_overrun_clear_n_$p]
  set hold [wire_gate $and [list A $flag B $clear_n] b1_overrun_hold_$p]
  set next [wire_gate $or [list A $overrun B $hold] b1_overrun_next_$p]
  attach $flag_flop D $next

  set target [plain [$word_flop getName]]
  set cells [take_group 2 {{sg13g2_a21oi_1 sg13g2_inv_1} {sg13g2_and2_1 sg13g2_or2_1}} $target [centre $word_flop]]
  if {[[[lindex $cells 0] getMaster] getName] eq "sg13g2_a21oi_1"} {
    set term_n [wire_gate [lindex $cells 0] [list A1 $status_read A2 $flag B1 $word_old] b1_status_term_n_$bit]
    set word_new [wire_gate [lindex $cells 1] [list A $term_n] b1_status_bit_$bit]
  } else {
    set term [wire_gate [lindex $cells 0] [list A $status_read B $flag] b1_status_term_$bit]
    set word_new [wire_gate [lindex $cells 1] [list A $word_old B $term] b1_status_bit_$bit]
  }
  attach $word_flop D $word_new
  lappend change2 $next $word_new
  puts [format "b1: change 2 %s: flag %s in %s, read into %s" $path [plain [$flag getName]] [$flag_flop getName] $target]
}

foreach {inst flag} $held {
  $inst setDoNotTouch $flag
}

# Gate counts and spares
set count1 0
set count2 0
puts [format "b1: %-6s %-12s %-18s %8s %8s %8s  %s" change spare master x_um y_um dist_um target]
foreach use $used {
  lassign $use change name master target where d
  lassign $where x y
  puts [format "b1: %-6s %-12s %-18s %8.1f %8.1f %8.1f  %s" $change $name $master $x $y $d $target]
  incr count$change
}
puts "b1: change 1 uses $count1 spare cells, change 2 uses $count2 (limit $gate_limit each)"
if {$count1 > $gate_limit || $count2 > $gate_limit} {
  error "b1: a change uses more than $gate_limit spare cells"
}

# Routing: old wires of every touched net go, then the incremental routes
set touched [lsort -unique $touched]
puts "b1: [llength $touched] nets touched"
if {$routed} {
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $env(FLOW_OUT)_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  set file [open $env(FLOW_OUT)_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  set antennas [check_antennas -report_file $env(FLOW_OUT)_antenna.rpt]
  puts "b1: $markers markers, $antennas antenna violations"
}

write_db $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
write_verilog $env(FLOW_OUT).v

# Timing of the rewired paths: slow corner for setup, fast for hold, 5% derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {$routed} {
  extract_parasitics -for_timing
} else {
  estimate_parasitics -placement
}
proc worst_slack_through {name delay corner} {
  set slack 1e9
  foreach path [find_timing_paths -through [get_nets $name] -path_delay $delay -corner $corner] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}
set report $env(FLOW_OUT)_timing.rpt
set file [open $report w]
puts $file [format "%-24s %10s %10s" net setup_ns hold_ns]
foreach net [concat $change1 $change2] {
  set name [plain [$net getName]]
  set setup [worst_slack_through $name max slow]
  set hold [worst_slack_through $name min fast]
  puts $file [format "%-24s %10.3f %10.3f" $name $setup $hold]
}
close $file
puts [exec cat $report]
foreach net [concat $change1 $change2] {
  report_checks -through [get_nets [plain [$net getName]]] -path_delay max -corner slow \
    -fields {slew capacitance fanout} >> $report
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
set limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts "b1: limits missed: slew [lindex $limits 0], capacitance [lindex $limits 1], fanout [lindex $limits 2]"

if {$routed && ($markers > 0 || $antennas > 0 || [tcl::mathop::+ {*}$limits] > 0)} {
  error "b1: $markers markers, $antennas antenna violations and $limits limit misses left"
}
