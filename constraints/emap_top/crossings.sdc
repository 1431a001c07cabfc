# ASYNCHRONOUS RESETS
# Each reset asserts asynchronously and is released by a synchronizer of its own domain, or by the TAP with
# TMS high. In test mode rst_n and presetn reach every flop straight from the pin, so one core period bounds
# the whole tree and the tester keeps each reset steady for a period before a clock edge.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n presetn trst_n}]
set_false_path -hold -from [get_ports {rst_n presetn trst_n}]

# The banks' own reset trees take half a core period behind their rst_n pins, so the top's tree gets the other
# half up to those pins. The bound also holds the test-mode select of the reset synchronizer, which the TAP sets.
set bank_resets [get_pins u_bank*/rst_n]
set_max_delay -ignore_clock_latency [expr {0.5 * $core_period}] -from [get_ports rst_n] -to $bank_resets
set_max_delay -ignore_clock_latency [expr {0.5 * $core_period}] -from [get_clocks {clk tck}] -to $bank_resets

# CORE AND APB
# The two-flop synchronizers and the settings and read handshakes carry every path between clk and pclk.
# One core period bounds the skew of a held word against its synchronized request, which takes two clk edges.
# Shift runs both clocks in phase and times these paths as synchronous instead.
if {$core_apb_bound} {
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks pclk]
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk]
}

# The flow keeps the hold check on these paths, because shift times them in phase.
if {$core_apb_bound && !$core_apb_hold} {
    set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
}

# TAP AND CORE
# MBIST start, mask and status cross through synchronizers, and test_mode is static while the engine runs.
# One core period bounds them as above.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
