# ASYNCHRONOUS INPUTS
# The reset asserts asynchronously and is released by the bank's own synchronizer. Its port path gets half
# a core period, because the top's reset tree takes the other half in test mode, where rst_n reaches every flop.
set_max_delay -ignore_clock_latency [expr {0.5 * $core_period}] -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
