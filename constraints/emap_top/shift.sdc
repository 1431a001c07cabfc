source [file join [file dirname [info script]] .. common.sdc]
set core_period 7.2727
set clk_period 40.0
set pclk_period 40.0
source [file join [file dirname [info script]] clocks.sdc]

# MODE
# Scan shift at 25 MHz with clk and pclk in phase: chains selected, outputs held, resets from the pins
set_case_analysis 1 [register_output u_tap.test_mode_q]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
set core_apb_bound 0
set core_apb_hold 1
source [file join [file dirname [info script]] crossings.sdc]
