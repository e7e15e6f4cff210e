# Scan shift mode of divcomb

# Shared files, beside this one unless the flow reads a copy from elsewhere
if {[info exists ::env(CONSTRAINTS_DIR)]} {
    set constraints $::env(CONSTRAINTS_DIR)
} else {
    set constraints [file dirname [info script]]
}

# Clocks
set core_period 40.0
set reg_period 40.0
source [file join $constraints divcomb_clocks.sdc]

# Every flop takes its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds both resets released during shift, or the chains would clear.
set_case_analysis 1 [get_ports {rst_core_n rst_reg_n}]

# The tester drives and loads every pin alike, with 40% of the period outside.
set test_delay [expr {0.4 * $core_period}]
set sat_budget [list $test_delay sg13g2_buf_4 0.020]
set ofdm_budget [list $test_delay sg13g2_buf_4 0.020]
set dec_budget [list $test_delay sg13g2_buf_4 0.020]
set reg_budget [list [expr {0.4 * $reg_period}] sg13g2_buf_4 0.020]
set scan_budget {0.4 sg13g2_buf_4 0.020}
set reset_budget [list $test_delay sg13g2_buf_4]
source [file join $constraints divcomb_ports.sdc]

# Exceptions
source [file join $constraints divcomb_crossings.sdc]
