# Router hooks: a step's extra commands or options from the folder that FLOW_HOOKS names

proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    return 0
  }
  set file [file join $::env(FLOW_HOOKS) $name.tcl]
  if {![file exists $file]} {
    return 0
  }
  uplevel #0 [list source $file]
  return 1
}
