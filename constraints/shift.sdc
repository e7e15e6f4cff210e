# Scan shift mode of divcomb
# The flow may read a copy of this file from its results folder.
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

# Ports, 40% of the period everywhere
set sat_delay [expr {0.4 * $core_period}]
set ofdm_delay [expr {0.4 * $core_period}]
set dec_delay [expr {0.4 * $core_period}]
set reg_delay [expr {0.4 * $reg_period}]
set reset_delay [expr {0.4 * $core_period}]
source [file join $constraints divcomb_ports.sdc]

# Exceptions
source [file join $constraints divcomb_crossings.sdc]
