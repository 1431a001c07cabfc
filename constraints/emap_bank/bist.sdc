source [file join [file dirname [info script]] .. common.sdc]
set core_period 7.2727
set clk_period 7.2727
source [file join [file dirname [info script]] clocks.sdc]

# MODE
# Memory BIST at speed: the engine owns the macros and holds the pipeline quiet
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [register_output u_bist.u_march.busy_q]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
