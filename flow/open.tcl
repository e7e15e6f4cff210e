# Libraries, the previous stage and the constraints

# A derivative's own values, over the common settings that the stage has read
if {[info exists env(FLOW_VARIANT)]} {
  source flow/settings/$env(FLOW_VARIANT).tcl
}

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
foreach lib $env(LIB_SLOW) {
  read_liberty $lib
}

if {[string match *.v $env(FLOW_IN)]} {
  read_verilog $env(FLOW_IN)
  link_design $env(TOP)
} else {
  read_db $env(FLOW_IN)
}

read_sdc $env(SDC)
source $env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
