# Read buses of the derivative on a saved database (FLOW_IN): from the centre of
# each path's capture flops, and from its farthest one, to the combiner's centre,
# along x and y, against READ_BUS_BUDGET um

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
read_db $env(FLOW_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set budget $env(READ_BUS_BUDGET)

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set combiner {}
set captures [dict create sat0 {} sat1 {} ofdm {}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_combiner.* $name]} {
    lappend combiner [centre $inst]
  } elseif {[regexp {^u_buf_ctrl_(sat0|sat1|ofdm)\.capture\\?\[\d+\\?\]} $name -> path]} {
    dict lappend captures $path [centre $inst]
  }
}
set failed 0
if {![llength $combiner]} {
  puts "FAIL read buses: no combiner cells"
  exit 1
}
set middle [mean $combiner]
puts [format "read-buses: combiner centre at %.0f, %.0f um" {*}$middle]
dict for {path points} $captures {
  if {[llength $points] != 64} {
    puts "FAIL read buses: $path has [llength $points] capture flops, not 64"
    incr failed
    continue
  }
  set farthest 0.0
  foreach point $points {
    set farthest [expr {max($farthest, [distance $point $middle])}]
  }
  set from_centre [distance [mean $points] $middle]
  puts [format "read-buses: %-4s %4.0f um from the capture flops' centre, %4.0f um from the farthest, budget %s um" \
    $path $from_centre $farthest $budget]
  if {$farthest > $budget} {
    puts "FAIL read buses: $path reaches [format %.0f $farthest] um"
    incr failed
  }
}
if {$failed} {
  exit 1
}
puts "PASS read buses: every capture flop within $budget um of the combiner's centre"
