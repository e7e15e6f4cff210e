# Floorplan with one macro per path: outline from the netlist, fuse keep-out, macro rows and pins

source flow/settings/floorplan.tcl
source flow/settings/scan.tcl
source flow/settings/spares.tcl
source flow/open.tcl

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

# Areas, with every plain flop counted as its scan flop
set scan_area [dict create]
foreach {plain scan} $scan_swap {
  set master [[ord::get_db] findMaster $scan]
  dict set scan_area $plain [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set skip 0
  foreach pattern $utilization_skip {
    if {[string match $pattern [$master getName]]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  if {[dict exists $scan_area [$master getName]]} {
    set area [dict get $scan_area [$master getName]]
  }
  set cell_area [expr {$cell_area + $area}]
}
set spare_area [expr {$spare_share * $cell_area}]
set needed [expr {($cell_area + $spare_area + $macro_area) / $target_utilization}]

# Outline: the core less the keep-out square gives the target utilization
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
lassign $keepout_size keepout_width keepout_height
proc free_area {height} {
  global aspect_ratio core_margin keepout_width keepout_height
  set width [expr {$aspect_ratio * $height}]
  set inside [expr {($keepout_width - $core_margin) * ($keepout_height - $core_margin)}]
  return [expr {($width - 2 * $core_margin) * ($height - 2 * $core_margin) - $inside}]
}
set low 100.0
set high 10000.0
while {$high - $low > 0.01} {
  set middle [expr {($low + $high) / 2}]
  if {[free_area $middle] < $needed} {
    set low $middle
  } else {
    set high $middle
  }
}
set core_height [expr {round(($high - 2 * $core_margin) / $row_height) * $row_height}]
set core_width [expr {round(($aspect_ratio * ($core_height + 2 * $core_margin) - 2 * $core_margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# The outline is fixed at RTL freeze, and the one the netlist gives is only reported
puts [format "floorplan: the netlist gives %.2f x %.2f um" $die_width $die_height]
if {[llength $frozen_outline]} {
  lassign $frozen_outline die_width die_height
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# Tracks on the cells' grid up to Metal5
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset $core_x0 -x_pitch 0.48 -y_offset $core_y0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Keep-out square at the north-east corner, on the site and row grid
set keepout_x [expr {$core_x0 + [snap [expr {$die_width - $keepout_width - $core_x0}] $site_width]}]
set keepout_y [expr {$core_y0 + [snap [expr {$die_height - $keepout_height - $core_y0}] $row_height]}]
set keepout [list $keepout_x $keepout_y $die_width $die_height]
set keepout_dbu [lmap value $keepout {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$keepout_dbu
foreach name $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] {*}$keepout_dbu
}

# Rows stop at the keep-out's west edge
foreach row [$block getRows] {
  set origin [$row getOrigin]
  if {[lindex $origin 1] < [lindex $keepout_dbu 1]} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set sites [expr {int(round(([lindex $keepout_dbu 0] - [lindex $origin 0]) / double([$site getWidth])))}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# Macros by path: exactly one of the settings' master for each path
set by_path [dict create]
foreach inst $macros {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne $macro_master} {
    error "unexpected macro $name of [[$inst getMaster] getName]"
  }
  set found {}
  foreach path $path_names {
    if {[string first $path $name] >= 0} {
      lappend found $path
    }
  }
  if {[llength $found] != 1 || [dict exists $by_path $found]} {
    error "no single path for macro $name"
  }
  dict set by_path $found $inst
}
foreach path [concat $north_row $south_row] {
  if {![dict exists $by_path $path]} {
    error "no macro for path $path"
  }
}
if {[llength $macros] != $macro_count} {
  error "[llength $macros] macros, $macro_count planned"
}
set macro [[ord::get_db] findMaster $macro_master]
set macro_width [um [$macro getWidth]]
set macro_height [um [$macro getHeight]]

# North row R0 (pins down) against the top of the core, south row MX (pins up)
# against its bottom, each packed from the west with halo gaps
set north_y [expr {$core_y0 + [snap [expr {$core_y1 - $macro_halo - $macro_height - $core_y0}] $row_height]}]
set south_y [expr {$core_y0 + $macro_halo}]
set row_ends {}
foreach {paths y orient} [list $north_row $north_y R0 $south_row $south_y MX] {
  set x [expr {$core_x0 + $macro_halo}]
  foreach path $paths {
    set x [expr {$core_x0 + [snap [expr {$x - $core_x0}] $site_width]}]
    place_macro -macro_name [[dict get $by_path $path] getName] -location [list $x $y] -orientation $orient -exact
    set x [expr {$x + $macro_width + $macro_halo}]
  }
  lappend row_ends [expr {$x - $macro_halo}]
}
lassign $row_ends north_end south_end
foreach inst $macros {
  $inst setPlacementStatus FIRM
}
if {$north_end > $keepout_x - $keepout_clearance} {
  error [format "north macro row ends at %.2f um, within %.0f um of the keep-out" $north_end $keepout_clearance]
}
if {$south_end > $core_x1 - $macro_halo} {
  error [format "south macro row ends at %.2f um, past the core" $south_end]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins: satellites west in the channel, OFDM south east of the south row, decoder
# east below the keep-out, and register port, clocks, resets and scan north
# between the north row and the keep-out
set channel_y0 [expr {$south_y + $macro_height + $macro_halo}]
set channel_y1 [expr {$north_y - $macro_halo}]
set north_x0 [expr {$north_end + $macro_halo}]
set north_x1 [expr {$keepout_x - $macro_halo}]
set south_x0 [expr {$south_end + $macro_halo}]
set south_x1 [expr {$core_x1 - $macro_halo}]
set east_y0 [expr {$core_y0 + $macro_halo}]
set east_y1 [expr {$keepout_y - $macro_halo}]
set pin_regions [list \
  $west_ports  "left:$channel_y0-$channel_y1" \
  $south_ports "bottom:$south_x0-$south_x1" \
  $east_ports  "right:$east_y0-$east_y1" \
  $north_ports "top:$north_x0-$north_x1"]
foreach {patterns region} $pin_regions {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend ports [get_full_name $port]
    }
  }
  set_io_pin_constraint -pin_names $ports -region $region
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance $macro_halo

# Figures
set free [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - ($core_x1 - $keepout_x) * ($core_y1 - $keepout_y)}]
set utilization [expr {($cell_area + $spare_area + $macro_area) / $free}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts [format "floorplan: keep-out %.2f x %.2f um at x %.2f, y %.2f" \
  [expr {$die_width - $keepout_x}] [expr {$die_height - $keepout_y}] $keepout_x $keepout_y]
puts [format "floorplan: cells %.0f um2 with scan flops, spares %.0f um2, macros %.0f um2" \
  $cell_area $spare_area $macro_area]
foreach inst $macros {
  set box [$inst getBBox]
  puts [format "floorplan: macro %s %s at x %.2f to %.2f, y %.2f to %.2f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
}
puts [format "floorplan: channel y %.2f to %.2f between the halos" $channel_y0 $channel_y1]
puts [format "floorplan: pins north x %.2f to %.2f, south x %.2f to %.2f, east y %.2f to %.2f, west y %.2f to %.2f" \
  $north_x0 $north_x1 $south_x0 $south_x1 $east_y0 $east_y1 $channel_y0 $channel_y1]
puts [format "floorplan: utilization %.2f %%, north row clearance %.1f um" [expr {100 * $utilization}] \
  [expr {$keepout_x - $north_end}]]

write_db $env(FLOW_OUT).odb
