# Libraries at the slow and fast corners, the previous stage and the constraints.
# A stage after the clock tree sets clock_tree_built first, so that the clocks are
# propagated and port budgets follow the tree.

source flow/hooks.tcl

# A derivative's own values, over the common settings that the stage has read
if {[info exists env(FLOW_VARIANT)]} {
  source flow/settings/$env(FLOW_VARIANT).tcl
}

define_corners slow fast
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
foreach lib $env(LIB_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $env(LIB_FAST) {
  read_liberty -corner fast $lib
}
read_db $env(FLOW_IN)

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
read_sdc $env(SDC)
source $env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $env(PLATFORM_DIR)/rcx_patterns.rules

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
