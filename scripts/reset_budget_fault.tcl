# Bad inputs for the reset budget check (RESET_FAULT): "length" moves the load of
# an upper tree net 600 um away from its driver, and
# "count" turns one upper tree buffer into an inverter pair, which the coupling
# gate does not follow

source flow/settings/reset.tcl

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
read_db $env(FLOW_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# An upper tree buffer: one whose output net feeds another tree cell
set target ""
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
  if {![string match ${reset_prefix}_* $inst] || [string match ${reset_prefix}_net_* $inst]} {
    continue
  }
  set cell [$block findInst $inst]
  foreach iterm [[[$cell findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match ${reset_prefix}_* [[$iterm getInst] getName]]} {
      set target $cell
      break
    }
  }
  if {$target ne "" && [string match *_1* $inst]} {
    break
  }
}
if {$target eq ""} {
  error "reset_budget_fault: no upper tree buffer"
}

switch $env(RESET_FAULT) {
  length {
    set load ""
    foreach iterm [[[$target findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set load [$iterm getInst]
      }
    }
    lassign [$load getLocation] x y
    set die [$block getDieArea]
    set shift [expr {600 * $dbu}]
    if {$x + $shift > [$die xMax] - 20 * $dbu} {
      set shift [expr {-$shift}]
    }
    $load setLocation [expr {$x + $shift}] $y
    puts "reset_budget_fault: [$load getName] on [[[$target findITerm X] getNet] getName] moved by [expr {$shift / $dbu}] um"
  }
  count {
    set input [[$target findITerm A] getNet]
    set output [[$target findITerm X] getNet]
    lassign [$target getLocation] x y
    set name [$target getName]
    $target setDoNotTouch 0
    $input setDoNotTouch 0
    $output setDoNotTouch 0
    odb::dbInst_destroy $target
    set middle [odb::dbNet_create $block ${name}_pair]
    set inverter [[ord::get_db] findMaster sg13g2_inv_8]
    foreach {suffix from to} [list a $input $middle b $middle $output] {
      set inst [odb::dbInst_create $block $inverter ${name}_$suffix]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $from
      [$inst findITerm Y] connect $to
    }
    puts "reset_budget_fault: $name is now an inverter pair"
  }
  default {
    error "reset_budget_fault: RESET_FAULT is length or count"
  }
}
write_db $env(FLOW_OUT).odb
