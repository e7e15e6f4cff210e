# Planned upper reset tree. Every net of the tree whose loads spread beyond the
# length target is split: its loads are grouped by location, farthest from the
# driver first, and each group gets a repeater that stands where the route from
# the driver enters the group. A repeater is moved along that route towards the
# driver by the length its group leaves free, so a lone far load is reached by a
# chain of repeaters that follows the free rows around the macros and the keep-out.
# The drivers of nets that drive tree cells are then set to the upper size.

namespace eval reset_plan {
  variable pitch 10.0
  variable free
  variable columns
  variable rows
  variable origin
  variable count 0
}

# Free places of the grid: on a row and outside every placement blockage
proc reset_plan::map_free {} {
  variable pitch
  variable free
  variable columns
  variable rows
  variable origin
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set origin [list $x0 $y0]
  set columns [expr {int(ceil(([$core xMax] / double($dbu) - $x0) / $pitch))}]
  set rows [expr {int(ceil(([$core yMax] / double($dbu) - $y0) / $pitch))}]
  set free [lrepeat [expr {$columns * $rows}] 0]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set c0 [expr {int(ceil(([$box xMin] / double($dbu) - $x0) / $pitch - 0.5))}]
    set c1 [expr {int(floor(([$box xMax] / double($dbu) - $x0) / $pitch - 0.5))}]
    set r0 [expr {int(ceil(([$box yMin] / double($dbu) - $y0) / $pitch - 0.5))}]
    set r1 [expr {int(floor(([$box yMax] / double($dbu) - $y0) / $pitch - 0.5))}]
    for {set r [expr {max($r0, 0)}]} {$r <= min($r1, $rows - 1)} {incr r} {
      for {set c [expr {max($c0, 0)}]} {$c <= min($c1, $columns - 1)} {incr c} {
        lset free [expr {$r * $columns + $c}] 1
      }
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set c0 [expr {int(floor(([$box xMin] / double($dbu) - $x0) / $pitch))}]
    set c1 [expr {int(floor(([$box xMax] / double($dbu) - $x0) / $pitch))}]
    set r0 [expr {int(floor(([$box yMin] / double($dbu) - $y0) / $pitch))}]
    set r1 [expr {int(floor(([$box yMax] / double($dbu) - $y0) / $pitch))}]
    for {set r [expr {max($r0, 0)}]} {$r <= min($r1, $rows - 1)} {incr r} {
      for {set c [expr {max($c0, 0)}]} {$c <= min($c1, $columns - 1)} {incr c} {
        lset free [expr {$r * $columns + $c}] 0
      }
    }
  }
}

proc reset_plan::cell_of {point} {
  variable pitch
  variable columns
  variable rows
  variable origin
  lassign $point x y
  lassign $origin x0 y0
  set c [expr {min(max(int(($x - $x0) / $pitch), 0), $columns - 1)}]
  set r [expr {min(max(int(($y - $y0) / $pitch), 0), $rows - 1)}]
  return [expr {$r * $columns + $c}]
}

proc reset_plan::point_of {cell} {
  variable pitch
  variable columns
  variable origin
  lassign $origin x0 y0
  return [list [expr {$x0 + ($cell % $columns + 0.5) * $pitch}] [expr {$y0 + ($cell / $columns + 0.5) * $pitch}]]
}

# Steps from the driver over free places; a blocked start cell still spreads
proc reset_plan::distances {point} {
  variable free
  variable columns
  variable rows
  set start [cell_of $point]
  set distance [lrepeat [llength $free] -1]
  lset distance $start 0
  set front [list $start]
  while {[llength $front]} {
    set next {}
    foreach cell $front {
      set d [expr {[lindex $distance $cell] + 1}]
      set c [expr {$cell % $columns}]
      set neighbours {}
      if {$c > 0} { lappend neighbours [expr {$cell - 1}] }
      if {$c < $columns - 1} { lappend neighbours [expr {$cell + 1}] }
      if {$cell >= $columns} { lappend neighbours [expr {$cell - $columns}] }
      if {$cell < ($rows - 1) * $columns} { lappend neighbours [expr {$cell + $columns}] }
      foreach neighbour $neighbours {
        if {[lindex $distance $neighbour] < 0 && [lindex $free $neighbour]} {
          lset distance $neighbour $d
          lappend next $neighbour
        }
      }
    }
    set front $next
  }
  return $distance
}

# The nearest cell that the driver's route reaches, in rings of growing size
proc reset_plan::reachable {cell distance} {
  variable columns
  variable rows
  if {[lindex $distance $cell] >= 0} {
    return $cell
  }
  set c0 [expr {$cell % $columns}]
  set r0 [expr {$cell / $columns}]
  for {set ring 1} {$ring < 20} {incr ring} {
    for {set r [expr {$r0 - $ring}]} {$r <= $r0 + $ring} {incr r} {
      for {set c [expr {$c0 - $ring}]} {$c <= $c0 + $ring} {incr c} {
        if {$r < 0 || $r >= $rows || $c < 0 || $c >= $columns} {
          continue
        }
        set candidate [expr {$r * $columns + $c}]
        if {[lindex $distance $candidate] >= 0} {
          return $candidate
        }
      }
    }
  }
  return -1
}

# A point moved by up to length um along the route towards the driver
proc reset_plan::towards {point length distance} {
  variable pitch
  variable columns
  set cell [reachable [cell_of $point] $distance]
  if {$cell < 0} {
    return $point
  }
  set steps [expr {int(($length - [manhattan $point [point_of $cell]]) / $pitch)}]
  if {$steps <= 0} {
    return $point
  }
  while {$steps > 0 && [lindex $distance $cell] > 0} {
    set here [lindex $distance $cell]
    set c [expr {$cell % $columns}]
    set moved 0
    foreach neighbour [list [expr {$cell - $columns}] [expr {$cell + $columns}] [expr {$cell - 1}] [expr {$cell + 1}]] {
      if {$neighbour < 0 || $neighbour >= [llength $distance]} {
        continue
      }
      if {abs($neighbour % $columns - $c) > 1} {
        continue
      }
      if {[lindex $distance $neighbour] == $here - 1} {
        set cell $neighbour
        set moved 1
        break
      }
    }
    if {!$moved} {
      break
    }
    incr steps -1
  }
  return [point_of $cell]
}

proc reset_plan::manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Rectilinear spanning tree length, an upper bound of the Steiner length
proc reset_plan::span {points} {
  set n [llength $points]
  if {$n < 2} {
    return 0.0
  }
  set best [lrepeat $n 1e12]
  set done [lrepeat $n 0]
  lset best 0 0.0
  set total 0.0
  for {set k 0} {$k < $n} {incr k} {
    set pick -1
    for {set i 0} {$i < $n} {incr i} {
      if {![lindex $done $i] && ($pick < 0 || [lindex $best $i] < [lindex $best $pick])} {
        set pick $i
      }
    }
    lset done $pick 1
    set total [expr {$total + [lindex $best $pick]}]
    set p [lindex $points $pick]
    for {set i 0} {$i < $n} {incr i} {
      if {![lindex $done $i]} {
        set d [manhattan $p [lindex $points $i]]
        if {$d < [lindex $best $i]} {
          lset best $i $d
        }
      }
    }
  }
  return $total
}

proc reset_plan::pin_point {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc reset_plan::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "reset plan: [$net getName] has no driver"
}

# A repeater at point that takes over the loads (iterms) from net
proc reset_plan::repeater {net loads point master} {
  variable count
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name reset_repeater_$count
  set output [odb::dbNet_create $block ${name}_net]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  incr count
  lassign $point x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  $output setSigType SIGNAL
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    $output setNonDefaultRule $rule
  }
  return $inst
}

# Split one net until its loads and the driver span at most target um, with at
# most fanout loads
proc reset_plan::split_net {net target fanout master} {
  set driver [pin_point [driver_of $net]]
  set margin [expr {2 * $reset_plan::pitch}]
  set distance {}
  set made {}
  for {set round 0} {$round < 50} {incr round} {
    set loads {}
    set points [list $driver]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list $iterm [pin_point $iterm]]
        lappend points [pin_point $iterm]
      }
    }
    if {[span $points] <= $target && [llength $loads] <= $fanout} {
      return $made
    }

    # Groups, farthest from the driver first
    if {![llength $distance]} {
      set distance [distances $driver]
    }
    set order {}
    foreach load $loads {
      set d [lindex $distance [cell_of [lindex $load 1]]]
      if {$d < 0} {
        set d [expr {[manhattan $driver [lindex $load 1]] / $reset_plan::pitch}]
      }
      lappend order [list $d $load]
    }
    set order [lsort -real -decreasing -index 0 $order]
    set left [lmap entry $order {lindex $entry 1}]
    set groups {}
    while {[llength $left]} {
      set seed [lindex $left 0]
      set group [list $seed]
      set left [lrange $left 1 end]
      set near [lsort -real -index 0 [lmap load $left {list [manhattan [lindex $seed 1] [lindex $load 1]] $load}]]
      foreach entry $near {
        set load [lindex $entry 1]
        if {[llength $group] >= $fanout} {
          break
        }
        set trial [concat $group [list $load]]
        if {[span [lmap member $trial {lindex $member 1}]] <= $target - $margin} {
          set group $trial
          set left [lsearch -all -inline -not -exact $left $load]
        }
      }
      lappend groups $group
    }

    # A repeater for each group that cannot stay on the net; groups that can
    # stay are those near the driver, as long as the net keeps to the target
    set kept [list $driver]
    set moved 0
    foreach group [lreverse $groups] {
      set members [lmap member $group {lindex $member 1}]
      set trial [concat $kept $members]
      if {[span $trial] <= $target && [llength $trial] - 1 <= $fanout && [llength $groups] > 1} {
        set kept $trial
        continue
      }
      set start [lindex $members 0]
      foreach point $members {
        set a [lindex $distance [cell_of $point]]
        set b [lindex $distance [cell_of $start]]
        if {$a >= 0 && ($b < 0 || $a < $b)} {
          set start $point
        }
      }
      set room [expr {$target - $margin - [span $members]}]
      set place [towards $start $room $distance]
      lappend made [repeater $net [lmap member $group {lindex $member 0}] $place $master]
      incr moved
    }
    if {$moved == 0} {
      error "reset plan: [$net getName] cannot be split"
    }
  }
  error "reset plan: [$net getName] not within $target um after 50 rounds"
}

# The whole tree below the root, top down
proc reset_plan::plan {root target fanout master upper_master} {
  map_free
  set nets [list $root]
  set repeaters 0
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    incr repeaters [llength [split_net $net $target $fanout $master]]
    if {$repeaters > 1000} {
      error "reset plan: more than 1000 repeaters"
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }

  # Upper drivers
  set resized 0
  set upper [[ord::get_db] findMaster $upper_master]
  foreach net $nets {
    set drives_tree 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set drives_tree 1
      }
    }
    set driver [[driver_of $net] getInst]
    if {$drives_tree && [string match sg13g2_buf_* [[$driver getMaster] getName]] && [$driver getMaster] ne $upper} {
      $driver swapMaster $upper
      incr resized
    }
  }
  puts "reset plan: [llength $nets] nets, $repeaters repeaters, $resized upper drivers set to $upper_master, target $target um"
}
