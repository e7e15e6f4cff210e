# Parasitics and timing model of the final layout at one corner

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
foreach lib $env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $env(FLOW_IN)

# Parasitics
set_extraction_rules_file $env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics
write_spef $env(VIEW_SPEF)
read_spef $env(VIEW_SPEF)

# Timing model
# The constraints are read after the parasitics, because the port budgets take
# their reference pin from the extracted clock tree.
set ::clock_tree_built 1
read_sdc $env(VIEW_SDC)
write_timing_model -library_name $env(VIEW_LIBRARY) -cell_name $env(TOP) $env(VIEW_LIBERTY)
