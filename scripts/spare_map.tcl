# Spare cell map of a placed or routed database: every group, its cells, their places and their use

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
read_db $env(FLOW_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set revision $env(SPARE_REVISION)

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# A net held low or high: a tie cell, or buffers behind one
proc constant {net} {
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match *tie* [$master getName]]} {
      return 1
    }
    if {[string match *_buf_* [$master getName]]} {
      return [constant [[[$iterm getInst] findITerm A] getNet]]
    }
  }
  return 0
}

# A spare is in use once one of the inputs that the spare stage tied is driven
proc in_use {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {RESET_B SCD SCE}} {
      continue
    }
    if {![constant [$iterm getNet]]} {
      return 1
    }
  }
  return 0
}

# Registers and ports that a spare in use drives, through logic and through spare
# flops in use. Scan and reset inputs are not followed, so the chain through the
# spare flops does not count as a use.
proc driven {inst} {
  set found {}
  set queue [list $inst]
  set seen [dict create $inst 1]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        lappend found [$bterm getName]
      }
      foreach load [$net getITerms] {
        set next [$load getInst]
        if {[$load getIoType] ne "INPUT" || [[$load getMTerm] getName] in {SCD SCE RESET_B}
            || [dict exists $seen $next]} {
          continue
        }
        dict set seen $next 1
        set master [$next getMaster]
        if {[$master isSequential] || [$master isBlock]} {
          if {[regexp {^spare_\d+_\d+$} [$next getName]]} {
            lappend queue $next
          } else {
            lappend found [register_name $next]
          }
        } else {
          lappend queue $next
        }
      }
    }
  }
  return [lsort -unique $found]
}

# RTL name of a register as synthesis wrote it (name, then $ and the flop kind)
proc register_name {inst} {
  set name [string map {\\ ""} [$inst getName]]
  regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> name
  return $name
}

# Registers that the changes of B1 rewire
set change_registers {
  u_combiner.en_q 1
  u_reg_file.rd_word 2
}
proc change_of {registers} {
  set changes {}
  foreach register $registers {
    regsub {\[\d+\]$} $register {} base
    lappend changes [expr {[dict exists $::change_registers $base] ? [dict get $::change_registers $base] : "?"}]
  }
  set changes [lsort -unique $changes]
  return [expr {[llength $changes] == 1 ? $changes : "?"}]
}

# Change 3 of revision B2 drives the same registers as both changes of B1, so its
# cells are known by the nets that its ECO creates instead
proc change_3 {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL" && [regexp {^(b2_|u_reg_file\.cfg_mute)} [$net getName]]} {
      return 1
    }
  }
  return 0
}

# Register bits in short form, u_reg_file.rd_word[9,10]
proc short_list {registers} {
  set bits [dict create]
  foreach register $registers {
    if {[regexp {^(.*)\[(\d+)\]$} $register -> base bit]} {
      dict lappend bits $base $bit
    } else {
      dict set bits $register {}
    }
  }
  set names {}
  dict for {base list} $bits {
    lappend names [expr {[llength $list] ? "$base\[[join [lsort -integer $list] ,]\]" : $base}]
  }
  return [join $names ", "]
}

# Groups from the cell names spare_GROUP_INDEX
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\d+)$} [$inst getName] -> group index]} {
    continue
  }
  lassign [$inst getLocation] x y
  set busy [in_use $inst]
  set registers [expr {$busy ? [driven $inst] : {}}]
  if {!$busy} {
    set change ""
  } elseif {$revision eq "B2" && [change_3 $inst]} {
    set change 3
  } else {
    set change [change_of $registers]
  }
  dict lappend groups $group [list $index [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] $busy \
    $change $registers]
}
if {[dict size $groups] == 0} {
  error "spare_map: no spare cells in $env(FLOW_IN)"
}

# The mix of masters that most groups have; a group with another mix is listed
proc mix {cells} {
  return [lsort [lmap cell $cells {lindex $cell 2}]]
}
set mixes [dict create]
dict for {group cells} $groups {
  dict incr mixes [mix $cells]
}
set common ""
dict for {masters count} $mixes {
  if {$common eq "" || $count > [dict get $mixes $common]} {
    set common $masters
  }
}

# Full table, then the groups by state
set full [open $env(SPARE_MAP) w]
puts $full "Spare cells of revision $revision in $env(FLOW_IN)"
puts $full ""
puts $full [format "%-6s %-14s %-18s %9s %9s %-4s %-6s %s" group instance master x_um y_um use change drives]
set rows {}
set free_groups {}
set used_groups {}
set odd_groups {}
set unknown {}
set change_counts [dict create]
foreach group [lsort -integer [dict keys $groups]] {
  set cells [lsort -integer -index 0 [dict get $groups $group]]
  set xs 0.0
  set ys 0.0
  set used {}
  foreach cell $cells {
    lassign $cell index name master x y busy change registers
    puts $full [format "%-6s %-14s %-18s %9.2f %9.2f %-4s %-6s %s" $group $name $master $x $y \
      [expr {$busy ? "used" : "free"}] [expr {$busy ? $change : "-"}] [expr {$busy ? [short_list $registers] : "-"}]]
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
    if {$busy} {
      lappend used "$name ([string map {sg13g2_ ""} $master], change $change)"
      dict incr change_counts $change
      if {$change eq "?"} {
        lappend unknown $name
      }
    }
  }
  set count [llength $cells]
  if {[mix $cells] ne $common} {
    lappend odd_groups $group
  }
  if {[llength $used]} {
    lappend used_groups $group
  } else {
    lappend free_groups $group
  }
  lappend rows [list $group [expr {$xs / $count}] [expr {$ys / $count}] $count [expr {$count - [llength $used]}] $used]
}
puts $full ""
puts $full "free groups ([llength $free_groups]): [join $free_groups { }]"
puts $full "groups in use ([llength $used_groups]): [join $used_groups { }]"
foreach change [lsort [dict keys $change_counts]] {
  puts $full "change $change: [dict get $change_counts $change] cells"
}
puts $full "groups with another mix of cells ([llength $odd_groups]): [join $odd_groups { }]"
puts $full "cells in use that serve no known change ([llength $unknown]): [join $unknown { }]"
close $full

# Short copy for the documents
set doc [open $env(SPARE_DOC) w]
puts $doc ".. Generated by scripts/spare_map.tcl (make spare-map) from $env(FLOW_IN); do not edit."
puts $doc ""
set title "Spare cell map of revision $revision"
puts $doc $title
puts $doc [string repeat = [string length $title]]
puts $doc ""
set masters [dict create]
dict for {group cells} $groups {
  if {[mix $cells] eq $common} {
    foreach cell [lsort -integer -index 0 $cells] {
      dict incr masters [lindex $cell 2]
    }
    break
  }
}
set kinds [lmap {master count} $masters {expr {$count > 1 ? "$count $master" : $master}}]
set text "The block holds [dict size $groups] spare groups.\
  [expr {[llength $odd_groups] ? "[expr {[dict size $groups] - [llength $odd_groups]}] of them hold" : "Every group holds"}]\
  [llength $common] cells: [join $kinds {, }]. Gate inputs are tied low, and the flops are\
  clocked by ``clk_core``, reset by the core reset and chained. Positions are the mean of the cells'\
  lower-left corners in micrometres. A cell is in use once an input that was tied is driven, as the\
  metal-only revision B1 does. Its change is found from the registers that it drives: change 1 rewires\
  the path enables (``u_combiner.en_q``) and change 2 adds the overrun flags read through\
  ``u_reg_file.rd_word``."
if {$revision eq "B2"} {
  set text [string map {"revision B1 does" "revisions B1 and B2 do"} $text]
  append text " Change 3 adds the mute bits, which reach both the path enables and the read\
    word, so a cell of change 3 is known instead by its output net, which the ECO of B2 names\
    ``b2_*`` or ``u_reg_file.cfg_mute``. Cells of B1 (nets ``b1_*`` and\
    ``u_reg_file.overrun_flags``) keep the change of their registers."
}
if {[llength $used_groups] == 0} {
  append text " No cell is in use, so all [llength $free_groups] groups are free."
} else {
  set uses [lmap change [lsort [dict keys $change_counts]] {expr {"change $change uses [dict get $change_counts $change] cells"}}]
  set uses [expr {[llength $uses] > 2 ? "[join [lrange $uses 0 end-1] {, }] and [lindex $uses end]" : [join $uses " and "]}]
  append text " Of the [dict size $groups] groups, [llength $used_groups] have cells in use and\
    [llength $free_groups] are free. [string toupper [string index $uses 0]][string range $uses 1 end]."
}
if {[llength $odd_groups]} {
  append text " Groups [join $odd_groups {, }] hold another mix of cells."
}
if {[llength $unknown]} {
  append text " Cells [join $unknown {, }] are in use but drive no register of\
    [expr {$revision eq "B2" ? "any" : "either"}] change."
}
append text " The full list of cells with their places is written beside the hand-off views as ``spare_map.txt``."
set line ""
foreach word $text {
  if {[string length "$line $word"] > 80} {
    puts $doc $line
    set line $word
  } else {
    set line [string trim "$line $word"]
  }
}
puts $doc $line
puts $doc ""
set rule "=====  ========  ========  =====  ====  =================================================================="
puts $doc $rule
puts $doc [format "%-5s  %-8s  %-8s  %-5s  %-4s  %s" Group "x (um)" "y (um)" Cells Free "In use"]
puts $doc $rule
foreach row $rows {
  lassign $row group x y count free used
  set text [expr {[llength $used] ? [join $used ", "] : "\\"}]
  puts $doc [format "%-5s  %8.1f  %8.1f  %5d  %4d  %s" $group $x $y $count $free $text]
}
puts $doc $rule
close $doc

puts "spare_map: $revision has [dict size $groups] groups, [llength $free_groups] free, [llength $used_groups] in use,\
  [llength $odd_groups] with another mix, [llength $unknown] cells of no known change"
puts "spare_map: written to $env(SPARE_MAP) and $env(SPARE_DOC)"
