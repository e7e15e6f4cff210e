# Global placement, timing driven

source flow/settings/place.tcl
source flow/open.tcl

set_dont_use $env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# A buffer at every port that switches, so that the port sees one known cell. They
# come before placement, so that the spare groups reach them too.
buffer_ports -inputs -outputs

# Units held to their regions
foreach {name box patterns} $unit_regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  foreach pattern $patterns {
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
      }
    }
  }
  puts "place: [llength [$group getInsts]] cells held to $name"
}

global_placement -timing_driven -density $place_density

# The regions hold the units in global placement only. Legalization would treat
# them as fences and push spares, tree and repair buffers out of them.
foreach {name box patterns} $unit_regions {
  set group [$block findGroup $name]
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $env(FLOW_OUT).odb
