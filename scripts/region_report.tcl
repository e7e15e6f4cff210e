# Cell area of each unit by region of the floorplan, and each region's density,
# on a placed or final database

source flow/settings/floorplan.tcl
if {[info exists env(FLOW_VARIANT)]} {
  source flow/settings/$env(FLOW_VARIANT).tcl
}

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
read_db $env(FLOW_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![info exists floorplan_regions] || [llength $floorplan_regions] == 0} {
  error "region_report: the settings give no floorplan regions"
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc value_of {values args} {
  if {[dict exists $values {*}$args]} {
    return [dict get $values {*}$args]
  }
  return 0.0
}
proc region_of {x y} {
  foreach {name box} $::floorplan_regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return elsewhere
}

# Units by the first level of the cell name. Cells that the flow added (buffers,
# trees, ties) and spares are counted apart.
set areas [dict create]
set units {}
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match sg13g2_fill_* [$master getName]]
      || [string match sg13g2_decap_* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {[string match spare_* $name]} {
    set unit (spares)
  } elseif {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} {
  } else {
    set unit (flow)
  }
  set box [$inst getBBox]
  set region [region_of [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  dict set areas $unit $region [expr {[value_of $areas $unit $region] + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr placed
}
if {$placed == 0} {
  error "region_report: no standard cell in the database"
}

# Free row area of each region
set row_area [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach {name region} $floorplan_regions {
    lassign $region x0 y0 x1 y1
    set dx [expr {min([um [$box xMax]], $x1) - max([um [$box xMin]], $x0)}]
    set dy [expr {min([um [$box yMax]], $y1) - max([um [$box yMin]], $y0)}]
    if {$dx > 0 && $dy > 0} {
      dict set row_area $name [expr {[value_of $row_area $name] + $dx * $dy}]
    }
  }
}

set names [concat [dict keys $floorplan_regions] elsewhere]
set file [open $env(REGION_REPORT) w]
set header [format "%-22s" unit]
foreach name $names {
  append header [format " %14s" $name]
}
puts $file "Cell area by unit and region (um2), [file tail $env(FLOW_IN)]"
puts $file ""
puts $file "$header [format %10s total]"
set totals [dict create]
foreach unit [lsort [dict keys $areas]] {
  set line [format "%-22s" $unit]
  set sum 0.0
  foreach name $names {
    set area [value_of $areas $unit $name]
    append line [format " %14.0f" $area]
    dict set totals $name [expr {[value_of $totals $name] + $area}]
    set sum [expr {$sum + $area}]
  }
  puts $file "$line [format %10.0f $sum]"
}
set line [format "%-22s" total]
foreach name $names {
  append line [format " %14.0f" [dict get $totals $name]]
}
puts $file $line
set line [format "%-22s" "row area"]
foreach name $names {
  append line [format " %14.0f" [value_of $row_area $name]]
}
puts $file $line
set line [format "%-22s" "density (%)"]
foreach name $names {
  set rows [value_of $row_area $name]
  append line [format " %14s" [expr {$rows > 0 ? [format %.1f [expr {100 * [dict get $totals $name] / $rows}]] : "-"}]]
}
puts $file $line
close $file
puts "region_report: $placed cells in [llength $names] regions, written to $env(REGION_REPORT)"
