# Constraints for place and route: functional clocks with scan_en free

# Shared files, beside this one unless the flow reads a copy from elsewhere
if {[info exists ::env(CONSTRAINTS_DIR)]} {
    set constraints $::env(CONSTRAINTS_DIR)
} else {
    set constraints [file dirname [info script]]
}

# Clocks
set core_period 9.615
set reg_period 40.0
source [file join $constraints divcomb_clocks.sdc]

# Test mode is static, and in scan shift the resets that it bypasses are held
# released, so the bypass paths are timed in no mode. scan_en stays free, so
# that repair sees the shift paths.
set_case_analysis 0 [get_ports scan_mode]

# Interfaces: external delay in ns, driving cell, load in pF
set sat_budget {3.9 sg13g2_buf_4 0.010}
set ofdm_budget {4.8 sg13g2_buf_2 0.050}
set dec_budget {4.3 sg13g2_buf_4 0.010}
set reg_budget {16.0 sg13g2_buf_2 0.030}

# Scan ports: share of their clock's period, driving cell, load in pF
set scan_budget {0.4 sg13g2_buf_4 0.020}

# Resets are asynchronous, and the crossings file bounds them.
set reset_budget {0.0 sg13g2_buf_4}
source [file join $constraints divcomb_ports.sdc]

# Exceptions
source [file join $constraints divcomb_crossings.sdc]
