# Guarded nets of the coupling gate with tree, level and routed length, as a table
# for the coupling share (COUPLING_NETS)

source flow/open.tcl
source flow/coupling_gate.tcl

set file [open $env(COUPLING_NETS) w]
puts $file "net\ttree\tlevel\tlength_um"
dict for {name entry} [guarded_nets] {
  lassign $entry tree level
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    set length -
  } else {
    set length [format %.1f [expr {[$wire getLength] / double($dbu)}]]
  }
  puts $file "$name\t$tree\t$level\t$length"
}
close $file
puts "coupling_nets: [dict size [guarded_nets]] nets written to $env(COUPLING_NETS)"
