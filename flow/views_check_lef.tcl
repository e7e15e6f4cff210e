# Abstract LEF read back beside the cells, against the ports of the routed netlist

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
read_lef $env(VIEW_LEF)
read_verilog $env(VIEW_NETLIST)
link_design $env(TOP)

set master [[ord::get_db] findMaster $env(TOP)]
if {$master eq "NULL"} {
  puts "FAIL: $env(VIEW_LEF) has no macro $env(TOP)"
  exit 1
}

# Pins with shapes, by name against the ports
set pins {}
set bare {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  lappend pins [$term getName]
  set shapes 0
  foreach mpin [$term getMPins] {
    incr shapes [llength [$mpin getGeometry]]
  }
  if {$shapes == 0} {
    lappend bare [$term getName]
  }
}
set ports [lmap port [[ord::get_db_block] getBTerms] {$port getName}]
set missing {}
foreach port $ports {
  if {$port ni $pins} {
    lappend missing $port
  }
}
set extra {}
foreach pin $pins {
  if {$pin ni $ports} {
    lappend extra $pin
  }
}

set obstructions [llength [$master getObstructions]]
puts "views: $env(TOP).lef has [llength $pins] signal pins for [llength $ports] ports, $obstructions obstructions"
if {[llength $missing] || [llength $extra] || [llength $bare] || $obstructions == 0} {
  puts "FAIL: ports without a pin: $missing, pins without a port: $extra, pins without a shape: $bare"
  exit 1
}
puts "PASS: $env(VIEW_LEF)"
