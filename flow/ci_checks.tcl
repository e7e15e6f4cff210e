# Constraint, macro and supply checks on the globally placed database

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
foreach lib $env(LIB_SLOW) {
  read_liberty $lib
}
read_db $env(FLOW_IN)
source $env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# Every constraint matches something: reading the SDC gives no warning
set log [file rootname $env(FLOW_IN)]_ci_[file rootname [file tail $env(CHECK_SDC)]]
tee -quiet -file ${log}_sdc.txt [list read_sdc $env(CHECK_SDC)]
set file [open ${log}_sdc.txt]
set messages [regexp -all -inline -line {^.*(WARNING|ERROR).*$} [read $file]]
close $file
foreach message $messages {
  lappend failures "constraint: $message"
}

# Every endpoint is constrained
tee -quiet -file ${log}_setup.txt {check_setup -verbose -unconstrained_endpoints -no_clock}
set file [open ${log}_setup.txt]
set lines [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*$}]
close $file
foreach line [lrange $lines 0 19] {
  lappend failures "endpoint: $line"
}

# Macros: fixed, inside the core, on the grid, clear of each other and the keep-out
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $box [$other getBBox]]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
  foreach blockage [$block getBlockages] {
    if {[overlap $box [$blockage getBBox]]} {
      lappend failures "macro: $name overlaps a placement blockage"
    }
  }
}

# Supplies: every supply pin on a supply net, and every macro's Metal4 pins reached
# by Metal5 through vias of its own nets
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "Metal4" && [overlap $box [$sbox getBox]]} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      lappend failures "supply: $net_name does not reach the pins of [$inst getName]"
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -floorplanning -net $net_name} message]} {
    lappend failures "supply: $net_name: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "ci checks: [llength $failures] failures with [file tail $env(CHECK_SDC)]"
}
puts "PASS ci checks with [file tail $env(CHECK_SDC)]"
