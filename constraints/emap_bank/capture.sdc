source [file join [file dirname [info script]] .. common.sdc]
set core_period 7.2727
set clk_period 7.2727
source [file join [file dirname [info script]] clocks.sdc]

# MODE
# Scan capture at speed: functional paths, resets straight from the pin
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
