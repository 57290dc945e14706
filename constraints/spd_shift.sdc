# Scan shift mode

set core_period 40.0
set port_period 40.0
set port_clock clk
set asynchronous_resets 0
set crossing_bounds 0

# Select the scan data at every scan flop: scan_en stays high through every shift cycle
set_case_analysis 1 [get_ports scan_en]
# Clock the register port from clk and bypass the reset synchronizers, so the chains hold one clock:
# test_mode is static and high through scan test
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] spd_common.sdc]
