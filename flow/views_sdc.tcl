# Constraints of one mode as the timer reads them on the final layout

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
foreach lib $env(LIB_SLOW) {
  read_liberty $lib
}
read_db $env(FLOW_IN)
read_spef $env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $env(VIEW_SDC)
write_sdc $env(VIEW_OUT)
