# Scan flops in place of the plain ones, before the power grid

source flow/settings/scan.tcl
source flow/open.tcl

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_swap $name]} {
    continue
  }
  set master [[ord::get_db] findMaster [dict get $scan_swap $name]]
  set instance_name [$inst getName]
  set scan [odb::dbInst_create $block $master ${instance_name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan rename $instance_name
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to $scan_flop"

write_db $env(FLOW_OUT).odb
