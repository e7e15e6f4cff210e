# SPEF of a routed database (FLOW_IN) with its couplings, for the coupling share
# (COUPLING_SPEF)

set clock_tree_built 1
source flow/open_corners.tcl

# Couplings are kept down to 0.01 fF. On release 1.1-A0 a limit of 0.001 fF added
# 0.1% to the reset tree's coupled capacitance.
set extract_options [list -coupling_threshold 0.01]
run_hook coupling_extract
extract_parasitics {*}$extract_options
write_spef $env(COUPLING_SPEF)
