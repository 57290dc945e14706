# Memory BIST mode, at speed

# Core clock period of the speed grade. The layout is built for the 150 MHz grade, 6.66 ns; the sign-off
# of the 133 MHz grade times the same layout with SPD_CORE_PERIOD set to 7.52.
if {[info exists ::env(SPD_CORE_PERIOD)]} {
    set core_period $::env(SPD_CORE_PERIOD)
} else {
    set core_period 6.66
}
set port_period 20.0
set port_clock cfg_clk
set asynchronous_resets 1
set crossing_bounds 1

# Hold scan off: the chip keeps scan_en low while the BIST runs (integration notes, Modes)
set_case_analysis 0 [get_ports scan_en]
# Run the register port on cfg_clk and the resets through their synchronizers: test_mode is static and
# low outside scan test
set_case_analysis 0 [get_ports test_mode]
# mbist_en is left free. The SRAMs take their BIST ports from registered copies of it, which case analysis
# would not reach, and it may rise or fall while clk runs: it feeds the memory hold-off registers in each
# lane through the BIST unit, a path that must meet the BIST bus budget at this period.

source [file join [file dirname [info script]] spd_common.sdc]
