set core_period 7.2727
set clk_period 7.2727
source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]

# TEST CONTROLS
# test_mode and scan_en stay free here, so that the flow times and repairs the shift paths as well.
# test_mode is static while the engine runs, and gets the same bound as the reset that it bypasses.
set_max_delay -ignore_clock_latency [expr {0.5 * $core_period}] -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

# scan_en changes only between shift and capture, and the tester then leaves a whole 40 ns shift period.
# The bound counts from the pin's input budget, which stands for the tester and the top's tree, and leaves the
# bank's own tree over 6 ns.
set_max_delay -ignore_clock_latency 12.0 -from [get_ports scan_en]
