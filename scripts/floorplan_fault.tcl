# A bad input for the floorplan check: one logic cell moved to the row spot
# farthest from every spare group

source flow/settings/spares.tcl

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
read_db $env(FLOW_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spare group centres
set sums [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_\d+$} [$inst getName] -> group]} {
    lassign [$inst getLocation] x y
    dict lappend sums $group [list $x $y]
  }
}
set centres {}
dict for {group points} $sums {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}
if {![llength $centres]} {
  error "floorplan_fault: no spare groups"
}

# Farthest row spot, on a 20 um grid
set best 0.0
set spot {}
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set x [$box xMin]} {$x < [$box xMax] - 20 * $dbu} {incr x [expr {20 * $dbu}]} {
    set near 1e18
    foreach centre $centres {
      lassign $centre cx cy
      set near [expr {min($near, hypot($x - $cx, [$box yMin] - $cy))}]
    }
    if {$near > $best} {
      set best $near
      set spot [list $x [$box yMin]]
    }
  }
}

# Where every row spot lies within reach, as in the compact derivative, the
# farthest spot of the core outside the keep-out (macro halos and corners
# included) on the same grid
if {$best <= $spare_reach * $dbu} {
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set keepout ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && ![$blockage isSoft]} {
      set keepout $box
    }
  }
  for {set x [$core xMin]} {$x < [$core xMax] - 20 * $dbu} {incr x [expr {20 * $dbu}]} {
    for {set y [$core yMin]} {$y < [$core yMax] - 20 * $dbu} {incr y [expr {20 * $dbu}]} {
      if {$keepout ne "" && $x >= [$keepout xMin] - 20 * $dbu && $y >= [$keepout yMin] - 20 * $dbu} {
        continue
      }
      set near 1e18
      foreach centre $centres {
        lassign $centre cx cy
        set near [expr {min($near, hypot($x - $cx, $y - $cy))}]
      }
      if {$near > $best} {
        set best $near
        set spot [list $x $y]
      }
    }
  }
}

# One inverter of the logic, not a spare
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_inv_1" && ![string match spare_* [$inst getName]]} {
    $inst setLocation {*}$spot
    puts [format "floorplan_fault: %s moved to (%.1f, %.1f) um, %.1f um from the nearest spare group" \
      [$inst getName] [expr {[lindex $spot 0] / double($dbu)}] [expr {[lindex $spot 1] / double($dbu)}] [expr {$best / $dbu}]]
    write_db $env(FLOW_OUT)
    exit 0
  }
}
error "floorplan_fault: no logic inverter"
