# Timing model and SPEF of one corner read back onto the routed netlist

foreach lib $env(VIEW_LIBS) {
  read_liberty $lib
}
read_liberty $env(VIEW_LIBERTY)
read_verilog $env(VIEW_NETLIST)
link_design $env(TOP)

# Model ports against the netlist's, bit by bit
set library [get_name [lindex [get_libs $env(VIEW_LIBRARY)] 0]]
set model_pins {}
foreach pin [get_lib_pins $library/$env(TOP)/*] {
  if {![$pin is_bus] && ![$pin is_bundle]} {
    lappend model_pins [get_name $pin]
  }
}
set ports [lmap port [get_ports *] {get_full_name $port}]
set missing {}
foreach port $ports {
  if {$port ni $model_pins} {
    lappend missing $port
  }
}
set extra {}
foreach pin $model_pins {
  if {$pin ni $ports} {
    lappend extra $pin
  }
}
puts "views: $library has [llength $model_pins] pins for [llength $ports] ports"

# Parasitics on every net that has a load. Spare cells' outputs are left open, so
# their drivers have no wire to annotate.
read_spef $env(VIEW_SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set bare {}
foreach {line name} [regexp -all -inline -line {^\s+(\S+)$} $report] {
  if {![string match */* $name]} {
    lappend bare $name
    continue
  }
  set net [[get_pins $name] net]
  if {$net ne "NULL" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend bare $name
  }
}
puts "views: [file tail $env(VIEW_SPEF)] leaves [llength $bare] loaded drivers without parasitics"

if {[llength $missing] || [llength $extra] || [llength $bare]} {
  puts "FAIL: ports without a pin: $missing, pins without a port: $extra, drivers without parasitics: [lrange $bare 0 9]"
  exit 1
}
puts "PASS: $env(VIEW_LIBERTY) $env(VIEW_SPEF)"
