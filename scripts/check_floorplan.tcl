# Floorplan and scan targets on a placed or final database: utilization, keep-out,
# pin sides, macro orientation, chains, routing layers and spares

source flow/settings/floorplan.tcl
source flow/settings/scan.tcl
source flow/settings/place.tcl
source flow/settings/pdn.tcl
source flow/settings/spares.tcl
if {[info exists env(FLOW_VARIANT)]} {
  source flow/settings/$env(FLOW_VARIANT).tcl
}

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
read_db $env(FLOW_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc check {condition message} {
  if {$condition} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    lappend ::failures $message
  }
}
proc overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Outline
check [expr {abs($die_width / $die_height - $aspect_ratio) < 0.01}] \
  [format "outline %.2f x %.2f um is %.3f:1" $die_width $die_height [expr {$die_width / $die_height}]]

# Keep-out: a hard blockage at the north-east corner, at least the size that the
# settings give (else H/3 on a side), with Metal1 to Metal3 blocked and no row,
# cell, pin or wire of those layers inside it
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && ![$blockage isSoft]} {
    set keepout $box
  }
}
check [expr {$keepout ne ""}] "hard placement blockage at the north-east corner"
if {$keepout ne ""} {
  if {[llength $keepout_size]} {
    lassign $keepout_size wanted_width wanted_height
    set wanted [format "the fuse bank's %.2f x %.2f um" $wanted_width $wanted_height]
  } else {
    set wanted_width [expr {$keepout_share * $die_height}]
    set wanted_height $wanted_width
    set wanted [format "H/3 = %.2f um" $wanted_width]
  }
  set width [um [$keepout dx]]
  set height [um [$keepout dy]]
  check [expr {$width >= $wanted_width - 0.01 && $height >= $wanted_height - 0.01
               && $width < $wanted_width + 4 && $height < $wanted_height + 4}] \
    [format "keep-out %.2f x %.2f um at x %.2f, y %.2f against %s" $width $height \
      [um [$keepout xMin]] [um [$keepout yMin]] $wanted]
  foreach name $keepout_layers {
    set blocked 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $name && [$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin]
          && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
        set blocked 1
      }
    }
    check $blocked "keep-out blocks $name"
  }
  set inside 0
  foreach row [$block getRows] {
    if {[overlap [$row getBBox] $keepout]} {
      incr inside
    }
  }
  check [expr {$inside == 0}] "no row enters the keep-out ($inside do)"
  set inside 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > [$keepout xMin] && $y > [$keepout yMin]} {
      incr inside
    }
  }
  check [expr {$inside == 0}] "no cell centre in the keep-out ($inside are)"
  set inside 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] in $keepout_layers && [overlap $sbox $keepout]} {
          incr inside
        }
      }
    }
  }
  check [expr {$inside == 0}] "no supply wire on [join $keepout_layers {, }] in the keep-out ($inside are)"
}

# Utilization: cells with scan flops, clock gates and spares, without fill, decap and
# ties, plus macros, over the core less the keep-out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set skip 0
  foreach pattern $utilization_skip {
    if {[string match $pattern [$master getName]]} {
      set skip 1
    }
  }
  if {!$skip} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free [expr {[um [$core dx]] * [um [$core dy]]}]
if {$keepout ne ""} {
  set free [expr {$free - [um [expr {[$core xMax] - [$keepout xMin]}]] * [um [expr {[$core yMax] - [$keepout yMin]}]]}]
}
set utilization [expr {100 * ($cell_area + $macro_area) / $free}]
check [expr {$utilization >= 100 * ($target_utilization - $utilization_below) && $utilization <= 100 * $target_utilization + 5}] \
  [format "utilization %.2f %% (cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2)" \
    $utilization $cell_area $macro_area $free]

# Macros: north row R0 with pins down, south row MX with pins up, clear of the keep-out
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set north_end 0
set south_count 0
foreach inst $macros {
  set box [$inst getBBox]
  set north [expr {[$box yMin] > $middle}]
  incr south_count [expr {!$north}]
  set wanted [expr {$north ? "R0" : "MX"}]
  check [expr {[$inst getOrient] eq $wanted}] "macro [$inst getName] in the [expr {$north ? "north" : "south"}] row is [$inst getOrient]"
  if {$north && [$box xMax] > $north_end} {
    set north_end [$box xMax]
  }
}
set masters [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]]
check [expr {[llength $macros] == $macro_count && $masters eq $macro_master}] \
  "$macro_count macros of $macro_master ([llength $macros] of [join $masters {, }])"
check [expr {$south_count == $south_row_size}] \
  "$south_count macros in the south row and [expr {[llength $macros] - $south_count}] in the north row (south row of $south_row_size planned)"
if {$keepout ne ""} {
  set clearance [um [expr {[$keepout xMin] - $north_end}]]
  check [expr {$clearance >= $keepout_clearance}] [format "north row ends %.1f um from the keep-out" $clearance]
}

# Pin sides
set sides [list $west_ports west $south_ports south $east_ports east $north_ports north]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach {patterns edge} $sides {
    foreach pattern $patterns {
      if {$side eq "" && [string match $pattern $name]} {
        set side $edge
      }
    }
  }
  set pins [$bterm getBPins]
  if {$side eq "" || [llength $pins] == 0} {
    check 0 "port $name has a side and a pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      switch $side {
        west  { set right [expr {[$box xMin] == [$die xMin]}] }
        east  { set right [expr {[$box xMax] == [$die xMax]}] }
        south { set right [expr {[$box yMin] == [$die yMin]}] }
        north { set right [expr {[$box yMax] == [$die yMax] && ($keepout eq "" || [$box xMax] <= [$keepout xMin])}] }
      }
      if {!$right || $layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        check 0 "port $name on the $side edge below TopMetal1 ($layer)"
      }
    }
  }
}
check 1 "signal ports checked for their sides"

# Routing layers: signals up to Metal5, supply pins on TopMetal1, nothing on TopMetal2
check [expr {[lindex [split $signal_layers -] end] eq "Metal5"}] "signal layers $signal_layers"
set top_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal2"} {
        incr top_shapes
      }
    }
  }
}
check [expr {$top_shapes == 0}] "no supply wire on TopMetal2 ($top_shapes)"
foreach net_name {VDD VSS} {
  set pin_layers {}
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  check [expr {[llength $pin_layers] > 0 && [lsort -unique $pin_layers] eq $top_layer}] \
    "$net_name pins on [lsort -unique $pin_layers]"
}

# Chains: from scan_in[c] through SCD and Q to scan_out[c], every scan flop once
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set next [$driver findITerm CLK]
        if {$next eq "NULL"} {
          set next [$driver findITerm A]
        }
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}
# The next scan input or scan_out behind a net, through the buffers and inverter pairs
# that repair adds
proc scan_loads {net chain} {
  set queue [list $net 0]
  set next ""
  set reached 0
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]" && !$inverted} {
        set reached 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && $master eq $::scan_flop && !$inverted} {
        set next $inst
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend queue [[$inst findITerm X] getNet] $inverted
      } elseif {$pin eq "A" && [regexp {^sg13g2_inv} $master]} {
        lappend queue [[$inst findITerm Y] getNet] [expr {!$inverted}]
      }
    }
  }
  return [list $next $reached]
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_flop} {
    dict set flops [$inst getName] 0
  }
}
set lengths {}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set wanted [expr {$chain < $core_chains ? $core_clock : $reg_clock}]
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set count 0
  set last ""
  set wrong 0
  set ended 0
  while {$count <= [dict size $flops]} {
    lassign [scan_loads $net $chain] next reached
    if {$next eq ""} {
      set ended $reached
      break
    }
    dict incr flops [$next getName]
    if {[clock_port $next] ne $wanted} {
      incr wrong
    }
    set last [$next getName]
    set net [[$next findITerm Q] getNet]
    incr count
  }
  lappend lengths $count
  check [expr {$ended && $count > 0}] "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $count flops"
  check [expr {$wrong == 0}] "chain $chain holds only $wanted flops ($wrong others)"
  check [expr {$last ne "" && ![string match $sync_first_stage $last]}] "chain $chain ends on $last, no synchronizer's first stage"
}
set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
check [expr {$spread <= 1}] "chains 0 to [expr {$core_chains - 1}] balanced ($core_lengths)"
set missing 0
set twice 0
dict for {name seen} $flops {
  if {$seen == 0} {
    incr missing
  } elseif {$seen > 1} {
    incr twice
  }
}
check [expr {$missing == 0 && $twice == 0}] "every scan flop in one chain ($missing left out, $twice twice)"
set spares 0
dict for {name seen} $flops {
  if {[string match spare_* $name] && $seen == 1} {
    incr spares
  }
}
check [expr {$spares > 0}] "spare flops chained ($spares)"

# Spares: groups of the planned cells, every other cell within reach of a group
# Physical-only cells (fill, decap and taps) need no spare within reach
set groups [dict create]
set cells {}
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [string match sg13g2_decap_* [$master getName]] || [string match sg13g2_fill_* [$master getName]]} {
    incr physical
    continue
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[regexp {^spare_(\d+)_\d+$} [$inst getName] -> group]} {
    dict lappend groups $group [list $x $y [$master getName]]
  } else {
    lappend cells [list $x $y [$inst getName]]
  }
}
set incomplete 0
set centres {}
dict for {group members} $groups {
  if {[lsort [lmap member $members {lindex $member 2}]] ne [lsort $spare_group]} {
    incr incomplete
  }
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
check [expr {[dict size $groups] > 0 && $incomplete == 0}] "[dict size $groups] spare groups of [llength $spare_group] cells ($incomplete differ)"
set farthest 0.0
set farthest_cell ""
foreach cell $cells {
  lassign $cell x y name
  set best 1e12
  foreach centre $centres {
    lassign $centre cx cy
    set best [expr {min($best, hypot($x - $cx, $y - $cy))}]
  }
  if {$best > $farthest} {
    set farthest $best
    set farthest_cell $name
  }
}
check [expr {$farthest <= $spare_reach}] [format "every cell within %.0f um of a spare group (farthest %.1f um, %s, %d physical-only cells left out)" \
  $spare_reach $farthest $farthest_cell $physical]

# Spare flops on the core reset, through buffers, and spread over its leaves
set spare_flops 0
set on_core_reset 0
set reset_leaves [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_\d+$} [$inst getName]] || [[$inst getMaster] getName] ne $scan_flop} {
    continue
  }
  incr spare_flops
  set net [[$inst findITerm RESET_B] getNet]
  dict incr reset_leaves [$net getName]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set core 0
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach source [[$iterm getNet] getITerms] {
        if {[$source isOutputSignal] && [string match u_reset_sync_core.stage2* [[$source getInst] getName]]} {
          set core 1
        }
      }
    }
  }
  incr on_core_reset $core
}
check [expr {$spare_flops > 0 && $on_core_reset == $spare_flops && [dict size $reset_leaves] > 1}] \
  "spare flops on the core reset ($on_core_reset of $spare_flops, over [dict size $reset_leaves] reset nets)"

# Spare area against the other cells, counted as for the utilization
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_\d+$} [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set other_area [expr {$cell_area - $spare_area}]
check [expr {$spare_area >= $spare_share * $other_area}] \
  [format "spare cells %.0f um2, %.2f %% of the other cells' %.0f um2 (at least %.0f %%)" \
    $spare_area [expr {100 * $spare_area / $other_area}] $other_area [expr {100 * $spare_share}]]

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: all targets met"
