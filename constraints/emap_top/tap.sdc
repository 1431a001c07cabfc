source [file join [file dirname [info script]] .. common.sdc]
set core_period 7.2727
set clk_period 7.2727
set pclk_period 20.0
source [file join [file dirname [info script]] clocks.sdc]

# MODE
# TAP at work: test_mode and the BIST start are timed as they change. scan_en is a tester pin
# that stays low while the TAP is used.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
set core_apb_bound 1
set core_apb_hold 0
source [file join [file dirname [info script]] crossings.sdc]
