set core_period 7.2727
set clk_period 7.2727
set pclk_period 20.0
source [file join [file dirname [info script]] .. common.sdc]
source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] ports.sdc]

# test_mode and scan_en stay free here, so that the flow times and repairs the shift paths as well.
# Shift runs clk and pclk in phase, so the hold check stays on the paths between them.
set core_apb_bound 1
set core_apb_hold 1
source [file join [file dirname [info script]] crossings.sdc]

# TEST CONTROLS
# scan_en changes only between shift and capture, and the tester then leaves a whole 40 ns shift period.
# 16 ns from the tester's edge, input budget included, covers the tree to the banks and the output holds and
# leaves the tester the rest of the period.
set_max_delay -ignore_clock_latency 16.0 -from [get_ports scan_en]

# test_mode changes only when the TAP updates its instruction, and the APB is not read across that update.
# One APB period, the 9 ns output budget included, bounds its paths into pclk.
set test_mode [register_output u_tap.test_mode_q]
set_max_delay -ignore_clock_latency $pclk_period -from [get_clocks tck] -through $test_mode -to [get_clocks pclk]
set_false_path -hold -from [get_clocks tck] -through $test_mode -to [get_clocks pclk]
