# Revision B2 on B1's routed database: spare cells rewired in metal for the mute bits

source flow/settings/place.tcl
source flow/settings/route.tcl
set clock_tree_built 1
source flow/open_corners.tcl

set gate_limit [expr {[info exists env(B2_GATE_LIMIT)] ? $env(B2_GATE_LIMIT) : 30}]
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
  error "b2: [$inst getName] has no output"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Every instance with its master and place, to prove at the end that none was
# added, removed, resized or moved
proc placement {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set placed_before [placement]

# Registers by their RTL names, as synthesis wrote them (name, then $ and the flop kind)
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [plain [$inst getName]] -> name]} {
    dict set registers $name $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    error "b2: no register $name"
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
puts "b2: [llength $spares] free spare cells"

# Nearest free spare of a master; each use is listed with its distance to the target
set used {}
set held {}
proc take_spare {master target where {only ""}} {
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
    error "b2: no free $master left"
  }
  set index [lsearch -exact $::spares $best]
  set ::spares [lreplace $::spares $index $index]
  # Spare gates are dont_touch, which also bars new connections: held again after the edits
  lappend ::held $best [$best isDoNotTouch]
  $best setDoNotTouch 0
  lappend ::used [list [$best getName] $master $target [centre $best] $best_distance]
  return $best
}

# Nearest spare group that still has free cells of every master in one of the
# choices; returns the chosen masters' cells in order
proc take_group {choices target where} {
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
    error "b2: no spare group has [join [lindex $choices 0]] free"
  }
  return [lmap master [lindex $best 0] inst [lindex $best 1] {take_spare $master $target $where $inst}]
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
  if {[$::block findNet $name] ne "NULL"} {
    error "b2: a net $name is already in the database"
  }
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
  lappend ::change_nets $net
  return $net
}
set change_nets {}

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

# A net of the AND of two functions: a net of the database, or one spare gate on
# nets of either polarity, or a gate behind spare inverters. The gate is taken
# between its input nets' drivers and the place of its loads.
proc and_net {tables a b target where loads name} {
  set mask $::table_mask
  set net [nearest_net $tables [expr {$a & $b}] $where $loads]
  if {$net ne ""} {
    return $net
  }
  set a_n [nearest_net $tables [expr {~$a & $mask}] $where]
  set b_n [nearest_net $tables [expr {~$b & $mask}] $where]
  if {$a_n ne "" && $b_n ne ""} {
    set place [mean [list $where [centre [driver $a_n]] [centre [driver $b_n]]]]
    return [wire_gate [take_spare sg13g2_nor2_1 $target $place] [list A $a_n B $b_n] $name]
  }
  set inputs {}
  foreach table [list $a $b] inverted [list $a_n $b_n] suffix {a b} {
    set net [nearest_net $tables $table $where]
    if {$net eq "" && $inverted ne ""} {
      set net [wire_gate [take_spare sg13g2_inv_1 $target $where] [list A $inverted] ${name}_$suffix]
    }
    if {$net eq ""} {
      error "b2: no nets for the $target"
    }
    lappend inputs $net
  }
  set place [mean [concat [list $where] [lmap net $inputs {centre [driver $net]}]]]
  return [wire_gate [take_spare sg13g2_and2_1 $target $place] [list A [lindex $inputs 0] B [lindex $inputs 1]] $name]
}

# Clock gate that a flop's clock comes from, through the tree's buffers and inverters
proc clock_gate_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set inst [driver $net]
    if {$inst eq ""} {
      return ""
    }
    set master [[$inst getMaster] getName]
    if {[string match *slgcp* $master]} {
      return $inst
    }
    if {![regexp {_(buf|inv)_} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Shapes of every signal and clock net's wire, to name the nets whose metal changed. A
# wire's length and size alone miss a segment moved by a track.
proc wiring {} {
  set wires [dict create]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set wire [$net getWire]
    set fingerprint {}
    if {$wire ne "NULL"} {
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {![$shape isVia]} {
          set layer [$shape getTechLayer]
        } elseif {[$shape getTechVia] ne "NULL"} {
          set layer [$shape getTechVia]
        } else {
          set layer [$shape getVia]
        }
        lappend fingerprint [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
    dict set wires [$net getName] $fingerprint
  }
  return $wires
}
set wired_before [wiring]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# B1's enable AND gates: the gate that drives each path enable flop, kept as it is
set enable_flops {}
set enables {}
foreach path $path_names p {0 1 2} {
  set flop [register "u_combiner.en_q\[$p\]"]
  set enable [[$flop findITerm D] getNet]
  set gate [driver $enable]
  if {$gate eq "" || [[$gate getMaster] getName] ne "sg13g2_and2_1" || [fanout $enable] != 1} {
    error "b2: [plain [$flop getName]] is not driven by B1's and2 alone"
  }
  lappend enable_flops $flop
  lappend enables $enable
}

# Decode nets of the register file over the address, write and access registers
set address {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend address [register_q "u_reg_port.req_addr\[$bit\]"]
}
set write_q [register_q u_reg_port.req_write]
set sync_q [register_q u_reg_file.u_req_sync.data_out]
set done_q [register_q u_reg_file.done_level]
set tables [net_functions [concat $address [list $write_q $sync_q $done_q]]]

set size 2048
set ctrl_address 0x01
set select_table 0
set access_table 0
set write_table 0
for {set j 0} {$j < $size} {incr j} {
  set select [expr {($j & 0xFF) == $ctrl_address}]
  set access [expr {(($j >> 9) & 1) && !(($j >> 10) & 1)}]
  set write [expr {($j >> 8) & 1}]
  set select_table [expr {$select_table | ($select << $j)}]
  set access_table [expr {$access_table | ($access << $j)}]
  set write_table [expr {$write_table | ($write << $j)}]
}

# Spares of the mute bits, one group beside each enable flop, taken ahead of the
# strobe so that the strobe's gate does not break up such a group
set mute_groups {}
foreach path $path_names flop $enable_flops {
  lappend mute_groups [take_group {{sg13g2_sdfrbpq_1 sg13g2_mux2_1 sg13g2_inv_1 sg13g2_nor2_1}
                                   {sg13g2_sdfrbpq_1 sg13g2_mux2_1 sg13g2_inv_1 sg13g2_and2_1}} "mute $path" [centre $flop]]
}
set hold_place [mean [lmap cells $mute_groups {centre [lindex $cells 1]}]]

# CTRL write strobe. In A0 it reaches CTRL's clock gate only ORed with the core
# reset, and that form must not load the mute bits, so the strobe is taken from
# the decode before the OR.
set ctrl_write [and_net $tables $select_table [expr {$access_table & $write_table}] "CTRL write strobe" \
  $hold_place 3 b2_ctrl_write]

# CTRL read strobe. The read word's bits 6:4 are clocked only on an access, so
# the address decode alone serves as their strobe.
set word_flops {}
foreach p {0 1 2} {
  set flop [register "u_reg_file.rd_word\[[expr {4 + $p}]\]"]
  set gate [clock_gate_of $flop]
  if {$gate eq ""} {
    error "b2: [plain [$flop getName]] has no clock gate"
  }
  set gate_enable [[$gate findITerm GATE] getNet]
  if {![dict exists $tables $gate_enable] || [dict get $tables $gate_enable] != $access_table} {
    error "b2: the clock gate of [plain [$flop getName]] is not enabled by the access"
  }
  lappend word_flops $flop
}
set word_place [mean [lmap flop $word_flops {centre [driver [[$flop findITerm D] getNet]]}]]
set ctrl_read [nearest_net $tables $select_table $word_place 3]
if {$ctrl_read eq ""} {
  set select_n [nearest_net $tables [expr {~$select_table & $table_mask}] $word_place]
  if {$select_n eq ""} {
    error "b2: no net holds the CTRL address decode or its complement"
  }
  set ctrl_read [wire_gate [take_spare sg13g2_inv_1 "CTRL read strobe" $word_place] [list A $select_n] b2_ctrl_read]
}
puts "b2: CTRL write strobe [plain [$ctrl_write getName]], read strobe [plain [$ctrl_read getName]]"

# Per path: mute = write strobe ? wdata[4+p] : mute, in a spare flop beside the
# enable flop, whose D becomes B1's enable AND NOT mute
set mute_nets {}
foreach path $path_names p {0 1 2} flop $enable_flops enable $enables cells $mute_groups {
  lassign $cells mute_flop hold inverter gate
  set bit [expr {4 + $p}]
  set wdata_flop [register "u_reg_port.req_wdata\[$bit\]"]
  set wdata [nearest_net [net_functions [list [[$wdata_flop findITerm Q] getNet]]] 0b10 [centre $hold]]
  if {$wdata eq ""} {
    error "b2: no net of req_wdata\[$bit\] can take another load"
  }

  # The spare keeps its instance name, so its output net takes the RTL register's
  # name, by which the RTL check pairs the flop
  set mute_name "u_reg_file.cfg_mute\\\[$p\\\]"
  if {[$block findNet $mute_name] ne "NULL"} {
    error "b2: a net $mute_name is already in the database"
  }
  set mute [[$mute_flop findITerm Q] getNet]
  if {$mute eq "NULL"} {
    set mute [new_net $mute_name]
    [$mute_flop findITerm Q] connect $mute
  } else {
    $mute rename $mute_name
  }
  lappend touched $mute
  lappend change_nets $mute
  lappend mute_nets $mute

  set next [wire_gate $hold [list A0 $mute A1 $wdata S $ctrl_write] b2_mute_next_$p]
  attach $mute_flop D $next

  if {[[$gate getMaster] getName] eq "sg13g2_nor2_1"} {
    set enable_n [wire_gate $inverter [list A $enable] b2_enable_n_$p]
    set enable_new [wire_gate $gate [list A $enable_n B $mute] b2_enable_$p]
  } else {
    set mute_n [wire_gate $inverter [list A $mute] b2_mute_n_$p]
    set enable_new [wire_gate $gate [list A $enable B $mute_n] b2_enable_$p]
  }
  attach $flop D $enable_new
  puts [format "b2: change 3 %s: mute in %s, %s AND NOT mute drives %s" $path [$mute_flop getName] \
    [plain [$enable getName]] [plain [$flop getName]]]
}

# Read-back: the read word's D becomes D OR (CTRL read strobe AND mute)
foreach path $path_names p {0 1 2} flop $word_flops mute $mute_nets {
  set bit [expr {4 + $p}]
  set word_old [[$flop findITerm D] getNet]
  set target [plain [$flop getName]]
  set cells [take_group {{sg13g2_a21oi_1 sg13g2_inv_1} {sg13g2_and2_1 sg13g2_or2_1}} $target \
    [centre [driver $word_old]]]
  if {[[[lindex $cells 0] getMaster] getName] eq "sg13g2_a21oi_1"} {
    set term_n [wire_gate [lindex $cells 0] [list A1 $ctrl_read A2 $mute B1 $word_old] b2_ctrl_term_n_$bit]
    set word_new [wire_gate [lindex $cells 1] [list A $term_n] b2_ctrl_bit_$bit]
  } else {
    set term [wire_gate [lindex $cells 0] [list A $ctrl_read B $mute] b2_ctrl_term_$bit]
    set word_new [wire_gate [lindex $cells 1] [list A $word_old B $term] b2_ctrl_bit_$bit]
  }
  attach $flop D $word_new
  puts [format "b2: change 3 %s: %s read into %s" $path [plain [$mute getName]] $target]
}

foreach {inst flag} $held {
  $inst setDoNotTouch $flag
}

# Spares of change 3
puts [format "b2: %-12s %-18s %8s %8s %8s  %s" spare master x_um y_um dist_um target]
foreach use $used {
  lassign $use name master target where d
  lassign $where x y
  puts [format "b2: %-12s %-18s %8.1f %8.1f %8.1f  %s" $name $master $x $y $d $target]
}
set kinds [dict create]
foreach use $used {
  dict incr kinds [lindex $use 1]
}
puts "b2: gates by kind: [join [lmap {master count} $kinds {expr {"$count $master"}}] {, }]"
puts "b2: change 3 uses [llength $used] spare cells (limit $gate_limit)"
if {[llength $used] > $gate_limit} {
  error "b2: change 3 uses more than $gate_limit spare cells"
}

# Nothing added, removed, resized or moved, and no clock net edited
if {[placement] ne $placed_before} {
  error "b2: the instances or their places changed"
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getSigType] ne "SIGNAL"} {
    error "b2: the edits touched [plain [$net getName]] of type [$net getSigType]"
  }
}

# Routing: old wires of every touched net go, then the incremental routes
puts "b2: [llength $touched] nets touched"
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
puts "b2: $markers markers, $antennas antenna violations"

# Nets whose metal the router changed beyond the touched ones
set wired_after [wiring]
set touched_names [lmap net $touched {$net getName}]
set moved {}
dict for {name data} $wired_after {
  if {$name ni $touched_names && (![dict exists $wired_before $name] || [dict get $wired_before $name] ne $data)} {
    lappend moved [plain $name]
  }
}
puts "b2: [llength $moved] other nets rerouted[expr {[llength $moved] ? ": [join $moved { }]" : ""}]"

write_db $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
write_verilog $env(FLOW_OUT).v

# Timing of the new nets through their drivers: slow corner for setup, fast for hold, 5% derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
extract_parasitics -for_timing
proc worst_slack_through {pin delay corner} {
  set slack 1e9
  foreach path [find_timing_paths -through $pin -path_delay $delay -corner $corner] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}
proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  error "b2: [plain [$net getName]] has no driver"
}
set report $env(FLOW_OUT)_timing.rpt
set file [open $report w]
puts $file [format "%-24s %10s %10s" net setup_ns hold_ns]
set failing {}
foreach net [lsort -unique $change_nets] {
  set name [plain [$net getName]]
  set pin [driver_pin $net]
  set setup [worst_slack_through $pin max slow]
  set hold [worst_slack_through $pin min fast]
  puts $file [format "%-24s %10.3f %10.3f" $name $setup $hold]
  if {$setup < 0 || $hold < 0} {
    lappend failing $name
  }
}
close $file
puts [exec cat $report]
foreach net [lsort -unique $change_nets] {
  report_checks -through [driver_pin $net] -path_delay max -corner slow \
    -fields {slew capacitance fanout} >> $report
  report_checks -through [driver_pin $net] -path_delay min -corner fast \
    -fields {slew capacitance fanout} >> $report
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
set limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts "b2: limits missed: slew [lindex $limits 0], capacitance [lindex $limits 1], fanout [lindex $limits 2]"

if {$markers > 0 || $antennas > 0 || [tcl::mathop::+ {*}$limits] > 0 || [llength $failing]} {
  error "b2: $markers markers, $antennas antenna violations, $limits limit misses and\
    [llength $failing] new nets with negative slack ([join $failing { }]) left"
}
