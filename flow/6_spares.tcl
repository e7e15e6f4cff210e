# Spare cell groups over the placed design, inputs tied, flops on clk_core

source flow/settings/spares.tcl
source flow/settings/scan.tcl
source flow/settings/reset.tcl
source flow/open.tcl
source flow/reset_root.tcl

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Rows, for the free places of a group
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc in_rows {x y} {
  foreach row $::rows {
    lassign $row x0 y0 x1 y1
    if {$x >= $x0 + 10 && $x <= $x1 - 10 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Cells to be covered
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend cells [list [um [expr {$x + [$master getWidth] / 2}]] [um [expr {$y + [$master getHeight] / 2}]]]
}

# Ports whose buffers come after this stage, such as the chain inputs, count as cells
foreach pattern $spare_ports {
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend cells [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
}

# Group places: a grid over the rows, one beside each group of anchor registers,
# and then one at each cell left out of reach
set places {}
set core [$block getCoreArea]
for {set x [expr {[um [$core xMin]] + $spare_pitch / 2}]} {$x < [um [$core xMax]]} {set x [expr {$x + $spare_pitch}]} {
  for {set y [expr {[um [$core yMin]] + $spare_pitch / 2}]} {$y < [um [$core yMax]]} {set y [expr {$y + $spare_pitch}]} {
    if {[in_rows $x $y]} {
      lappend places [list $x $y]
    }
  }
}
foreach pattern $spare_anchors {
  set xs 0.0
  set ys 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      set xs [expr {$xs + [um $x]}]
      set ys [expr {$ys + [um $y]}]
      incr count
    }
  }
  if {$count == 0} {
    puts "spares: no register matches $pattern"
    continue
  }
  lappend places [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

proc farthest {cells places} {
  set worst 0.0
  set where {}
  foreach cell $cells {
    lassign $cell x y
    set best 1e12
    foreach place $places {
      lassign $place px py
      set distance [expr {hypot($x - $px, $y - $py)}]
      if {$distance < $best} {
        set best $distance
      }
    }
    if {$best > $worst} {
      set worst $best
      set where $cell
    }
  }
  return [list $worst $where]
}
# Groups are aimed 20 um inside the reach, as legalization moves their cells. Further
# groups go to the cells farthest from one until the spares reach their share.
while 1 {
  lassign [farthest $cells $places] worst where
  if {$worst <= $spare_reach - 20.0} {
    break
  }
  lappend places $where
}
set group_area 0.0
foreach name $spare_group {
  set master [[ord::get_db] findMaster $name]
  set group_area [expr {$group_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
while {[llength $places] * $group_area < $spare_share * $spare_growth * $cell_area} {
  lappend places [lindex [farthest $cells $places] 1]
}

# Nets that the spares use
set clock [[$block findBTerm $core_clock] getNet]
set reset [reset_root $reset_sync_stage]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Groups: two rows of cells around each place, left to the detailed placer to legalize
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set spare_area 0.0
set group 0
set dont_touch {}
foreach place $places {
  lassign $place gx gy
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie] spare_${group}_tie]
  set tie_net [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L_LO] connect $tie_net
  lappend dont_touch $tie
  set index 0
  set x [expr {$gx - 20.0}]
  foreach name $spare_group {
    set master [[ord::get_db] findMaster $name]
    set inst [odb::dbInst_create $block $master spare_${group}_${index}]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set iterm [$inst findITerm [$mterm getName]]
      switch [$mterm getName] {
        CLK     { $iterm connect $clock }
        RESET_B { $iterm connect $reset }
        SCE     { $iterm connect $scan_enable }
        default { $iterm connect $tie_net }
      }
    }
    if {$name ne $scan_flop} {
      lappend dont_touch $inst
    }
    set row [expr {$index % 2}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round(($gy + $row * $row_height) * $dbu)}]
    $inst setPlacementStatus PLACED
    if {$row} {
      set x [expr {$x + [um [$master getWidth]] + 0.96}]
    }
    incr index
  }
  $tie setLocation [expr {round($x * $dbu)}] [expr {round($gy * $dbu)}]
  $tie setPlacementStatus PLACED
  incr group
}
foreach inst $dont_touch {
  $inst setDoNotTouch 1
}
global_connect

puts [format "spares: %d groups, %.0f um2, %.2f %% of the standard-cell area" \
  $group $spare_area [expr {100 * $spare_area / $cell_area}]]
puts [format "spares: farthest cell %.1f um from a group before legalization" [lindex [farthest $cells $places] 0]]

write_db $env(FLOW_OUT).odb
