source [file join [file dirname [info script]] .. common.sdc]
set core_period 7.2727
set clk_period 7.2727
set pclk_period 20.0
source [file join [file dirname [info script]] clocks.sdc]

# MODE
# Scan capture at speed: functional paths, every gate open, resets from the pins
set_case_analysis 1 [register_output u_tap.test_mode_q]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
set core_apb_bound 1
set core_apb_hold 0
source [file join [file dirname [info script]] crossings.sdc]
