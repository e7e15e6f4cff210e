# Constraints for place and route: functional clocks with the scan controls free
# The flow may read a copy of this file from its results folder.
if {[info exists ::env(CONSTRAINTS_DIR)]} {
    set constraints $::env(CONSTRAINTS_DIR)
} else {
    set constraints [file dirname [info script]]
}

# Clocks
set core_period 9.615
set reg_period 40.0
source [file join $constraints divcomb_clocks.sdc]

# Ports
set sat_delay 3.9
set ofdm_delay 4.8
set dec_delay 4.3
set reg_delay 16.0
set reset_delay 0.0
source [file join $constraints divcomb_ports.sdc]

# Exceptions
source [file join $constraints divcomb_crossings.sdc]
