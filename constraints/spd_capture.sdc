# Scan capture mode

set core_period 40.0
set port_period 40.0
set port_clock clk
set asynchronous_resets 0
set crossing_bounds 0

# Capture functional data at every scan flop: scan_en stays low through the capture cycle
set_case_analysis 0 [get_ports scan_en]
# Clock the register port from clk and bypass the reset synchronizers; test_mode is static and high through
# scan test. Paths between the two domains are then timed on one clock without the crossing exceptions,
# which checks their hold at capture.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] spd_common.sdc]
