# Scan chains stitched by location: 0 to 6 over clk_core, 7 over clk_reg

source flow/settings/scan.tcl
source flow/open.tcl

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Clock port of a flop, traced back through clock gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Flops by clock, with their places
set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop} {
    continue
  }
  lassign [$inst getLocation] x y
  set entry [list $inst [um $x] [um $y]]
  switch [clock_port $inst] \
    $core_clock { lappend core_flops $entry } \
    $reg_clock  { lappend reg_flops $entry } \
    default     { error "chains: [$inst getName] is on no known clock" }
}

# Order within a region: bands of chain_band height, snaking east and west.
# Down the west half and back up the east half, so the chain ends near its start.
proc snake {flops downward} {
  set bands [dict create]
  foreach entry $flops {
    dict lappend bands [expr {int(floor([lindex $entry 2] / $::chain_band))}] $entry
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$downward} {
    set keys [lreverse $keys]
  }
  set order {}
  set east 1
  foreach key $keys {
    set band [lsort -real -index 1 [dict get $bands $key]]
    if {!$east} {
      set band [lreverse $band]
    }
    lappend order {*}$band
    set east [expr {!$east}]
  }
  return $order
}
proc loop_order {flops} {
  set flops [lsort -real -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  return [concat [snake [lrange $flops 0 $half-1] 1] [snake [lrange $flops $half end] 0]]
}

# Chains 0 to 6: strips of equal count from west to east
set chains {}
set core_flops [lsort -real -index 1 $core_flops]
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [loop_order [lrange $core_flops $first $last]]
}
lappend chains [loop_order $reg_flops]

# A flop whose reset pin is tied inactive, through buffers and inverters, has no reset
proc reset_tied {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  set inverted 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    switch -glob [[$driver getMaster] getName] {
      sg13g2_tiehi { return [expr {!$inverted}] }
      sg13g2_tielo { return $inverted }
      sg13g2_buf_* {}
      sg13g2_inv_* { set inverted [expr {!$inverted}] }
      default { return 0 }
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# A chain that would end on a synchronizer's first stage, or on a flop without a
# reset, ends on the nearest other flop
set checked {}
foreach order $chains {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set candidate [lindex $order $index 0]
    if {![string match $sync_first_stage [$candidate getName]] && ![reset_tied $candidate]} {
      break
    }
  }
  set last [lindex $order $index]
  set order [lreplace $order $index $index]
  lappend order $last
  lappend checked $order
}
set chains $checked

# Stitch: scan_in, SCD to the previous Q, last Q to scan_out in place of its tie
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_q]
    $iterm connect $net
  }
  return $net
}
set chain 0
foreach order $chains {
  set previous [port_net scan_in\[$chain\]]

  # Where the settings ask, the chain starts behind a port buffer of its own, placed
  # inside the core by the pin and kept from repair, which takes out a buffer that
  # no limit needs
  if {[llength $scan_in_buffer]} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_in_buffer] scan_in_${chain}_buffer]
    set net [odb::dbNet_create $block scan_in_${chain}_buffered]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $net
    set pin [[lindex [[$block findBTerm scan_in\[$chain\]] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    set previous $net
  }

  foreach entry $order {
    set inst [lindex $entry 0]
    set input [$inst findITerm SCD]
    $input disconnect
    $input connect $previous
    set previous [output_net $inst]
  }

  # The chain's end reaches its port through a buffer of its own, in place of the tie
  # cell that held the output low
  set port [$block findBTerm scan_out\[$chain\]]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] scan_out_${chain}_buffer]
  set port_net [odb::dbNet_create $block scan_out_${chain}_port]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  $port connect $port_net
  $buffer setLocation {*}[[lindex $order end 0] getLocation]
  $buffer setPlacementStatus PLACED
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }

  set length 0.0
  set last {}
  foreach entry $order {
    if {$last ne ""} {
      set length [expr {$length + abs([lindex $entry 1] - [lindex $last 1]) + abs([lindex $entry 2] - [lindex $last 2])}]
    }
    set last $entry
  }
  puts [format "chains: chain %d, %d flops, %.0f um, ends on %s" $chain [llength $order] $length [[lindex $order end 0] getName]]
  incr chain
}

global_connect

write_db $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
write_verilog $env(FLOW_OUT).v
