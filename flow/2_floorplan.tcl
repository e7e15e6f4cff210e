# Floorplan: outline from the netlist, fuse keep-out, macro rows and pins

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

# Outline: the core less the keep-out gives the target utilization
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
# The keep-out is a third of the height, unless the settings give its size
proc keepout_sides {height} {
  if {[llength $::keepout_size]} {
    return $::keepout_size
  }
  set side [expr {$::keepout_share * $height}]
  return [list $side $side]
}
proc free_area {height} {
  global aspect_ratio core_margin
  set width [expr {$aspect_ratio * $height}]
  lassign [keepout_sides $height] keepout_width keepout_height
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
lassign [keepout_sides $die_height] keepout_width keepout_height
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

# Macros by path and bank
set columns [dict create]
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $macro_master} {
    error "unexpected macro [$inst getName]"
  }
  set name [$inst getName]
  set path ""
  foreach candidate $path_names {
    if {[string first $candidate $name] >= 0} {
      set path $candidate
    }
  }
  if {[string first even $name] >= 0} {
    set bank even
  } elseif {[string first odd $name] >= 0} {
    set bank odd
  } else {
    error "no bank in macro name $name"
  }
  if {$path eq "" || [dict exists $columns $path $bank]} {
    error "no single path for macro $name"
  }
  dict set columns $path $bank $inst
}
set macro [[ord::get_db] findMaster $macro_master]
set macro_width [um [$macro getWidth]]
set macro_height [um [$macro getHeight]]

# North row, pins down, packed from the west with a pin corridor after the second
# macro; south row, pins up. The north row must end clear of the keep-out, or the
# last path's pair moves to the south row.
set north_x [list [expr {$core_x0 + $macro_halo}]]
lappend north_x [expr {[lindex $north_x 0] + $macro_width + $macro_halo}]
lappend north_x [expr {[lindex $north_x 1] + $macro_width + $pin_corridor}]
set north_end [expr {[lindex $north_x 2] + $macro_width}]
set clearance [expr {$keepout_x - $north_end}]
set north {}
set south {}
foreach path $path_names {
  lappend north [dict get $columns $path even]
  lappend south [dict get $columns $path odd]
}
if {$clearance < $keepout_clearance} {
  puts "floorplan: north row clearance [format %.1f $clearance] um is short, so the [lindex $path_names end] pair moves south"
  set last [lindex $north end]
  set north [lrange $north 0 end-1]
  set south [linsert $south end-1 $last]
  set north_end [expr {[lindex $north_x 1] + $macro_width}]
  set clearance [expr {$keepout_x - $north_end}]
}
set south_x {}
set x [expr {$core_x0 + $macro_halo}]
foreach inst $south {
  if {[llength $south] <= 3} {
    set x [lindex $north_x [llength $south_x]]
  }
  lappend south_x $x
  set x [expr {$x + $macro_width + $macro_halo}]
}
set south_end [expr {[lindex $south_x end] + $macro_width}]
if {$south_end > $core_x1 - $macro_halo} {
  error "south macro row ends at $south_end um, past the core"
}

set north_y [expr {$core_y0 + [snap [expr {$core_y1 - $macro_halo - $macro_height - $core_y0}] $row_height]}]
set south_y [expr {$core_y0 + $macro_halo}]
foreach inst $north x $north_x {
  if {$inst eq ""} {
    continue
  }
  set x [expr {$core_x0 + [snap [expr {$x - $core_x0}] $site_width]}]
  place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
}
foreach inst $south x $south_x {
  set x [expr {$core_x0 + [snap [expr {$x - $core_x0}] $site_width]}]
  place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX -exact
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins: satellites west and OFDM south, both in the channel; decoder east below the
# keep-out; register port, clocks, resets and scan north in the corridor
set channel_y0 [expr {$south_y + $macro_height + $macro_halo}]
set channel_y1 [expr {$north_y - $macro_halo}]
set corridor_x0 [expr {[lindex $north_x 1] + $macro_width}]
set corridor_x1 [expr {$corridor_x0 + $pin_corridor}]
if {[llength $north] < 3} {
  set corridor_x1 [expr {$keepout_x - $macro_halo}]
}
set pin_regions [list \
  $west_ports  "left:$channel_y0-$channel_y1" \
  $south_ports "bottom:[expr {$south_end + $macro_halo}]-[expr {$core_x1 - $macro_halo}]" \
  $east_ports  "right:[expr {$core_y0 + $macro_halo}]-[expr {$keepout_y - $macro_halo}]" \
  $north_ports "top:$corridor_x0-$corridor_x1"]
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
puts [format "floorplan: utilization %.2f %%, north row clearance %.1f um" [expr {100 * $utilization}] $clearance]

write_db $env(FLOW_OUT).odb
