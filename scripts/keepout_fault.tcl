# A bad input for the floorplan check: the north-east keep-out cut back to a
# third of the outline's height, as the release 1.1 floorplan would draw it

source flow/settings/floorplan.tcl

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
read_db $env(FLOW_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && ![$blockage isSoft]} {
    set keepout $blockage
  }
}
if {$keepout eq ""} {
  error "keepout_fault: no keep-out at the north-east corner"
}
set side [expr {round($keepout_share * [$die dy])}]
set box [$keepout getBBox]
set old [list [expr {[$box dx] / double($dbu)}] [expr {[$box dy] / double($dbu)}]]
odb::dbBlockage_destroy $keepout
odb::dbBlockage_create $block [expr {[$die xMax] - $side}] [expr {[$die yMax] - $side}] [$die xMax] [$die yMax]
puts [format "keepout_fault: keep-out %.2f x %.2f um cut to %.2f um square" {*}$old [expr {$side / double($dbu)}]]

write_db $env(FLOW_OUT).odb
