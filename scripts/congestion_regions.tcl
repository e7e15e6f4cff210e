# Global-route use of each signal layer by region of the floorplan, from the route
# guides that a routed database keeps: guide length along the layer's direction
# over the track length that the region offers after the router's adjustment

source flow/settings/floorplan.tcl
source flow/settings/route.tcl
if {[info exists env(FLOW_VARIANT)]} {
  source flow/settings/$env(FLOW_VARIANT).tcl
}

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
read_db $env(FLOW_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
if {![info exists floorplan_regions] || [llength $floorplan_regions] == 0} {
  error "congestion_regions: the settings give no floorplan regions"
}
set core [$block getCoreArea]
set regions [concat $floorplan_regions [list core [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]]]
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Guide length by layer and region
set demand [dict create]
set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni $layers} {
      continue
    }
    incr guides
    set box [$guide getBox]
    set horizontal [expr {[[$guide getLayer] getDirection] eq "HORIZONTAL"}]
    foreach {name region} $regions {
      lassign [lmap value $region {expr {round($value * $dbu)}}] x0 y0 x1 y1
      set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
      set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
      if {$dx <= 0 || $dy <= 0} {
        continue
      }
      set length [expr {($horizontal ? $dx : $dy) / double($dbu)}]
      dict set demand $name $layer [expr {([dict exists $demand $name $layer] ? [dict get $demand $name $layer] : 0.0) + $length}]
    }
  }
}
if {$guides == 0} {
  error "congestion_regions: the database keeps no route guides"
}

set file [open $env(CONGESTION_REPORT) w]
puts $file "Global-route use by layer and region (%), [file tail $env(FLOW_IN)], $guides guides"
puts $file ""
set header [format "%-16s" region]
foreach layer $layers {
  append header [format " %8s" $layer]
}
puts $file $header
foreach {name region} $regions {
  lassign $region x0 y0 x1 y1
  set line [format "%-16s" $name]
  foreach layer $layers {
    set tech_layer [$tech findLayer $layer]
    set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
    set pitch [expr {($horizontal ? [$tech_layer getPitchY] : [$tech_layer getPitchX]) / double($dbu)}]
    set adjustment [dict get $layer_adjustments $layer]
    set tracks [expr {($x1 - $x0) * ($y1 - $y0) / $pitch * (1.0 - $adjustment)}]
    set used [expr {[dict exists $demand $name $layer] ? [dict get $demand $name $layer] : 0.0}]
    append line [format " %8.1f" [expr {100.0 * $used / $tracks}]]
  }
  puts $file $line
}
close $file
puts "congestion_regions: $guides guides over [expr {[llength $regions] / 2}] regions, written to $env(CONGESTION_REPORT)"
