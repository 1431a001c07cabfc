# PORT ENVIRONMENT
# Timing views are written without the drivers, so that no driver is counted into their arcs.
if {!([info exists ::env(FLOW_NO_DRIVING_CELL)] && $::env(FLOW_NO_DRIVING_CELL))} {
    set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# BOUNDARY WITH THE TOP
set boundary_inputs [get_ports {req_* vic_ready vic_done evict_* bist_start bist_mask[*]}]
set boundary_outputs [get_ports {rsp_* vic_valid vic_data[*] stat_* bist_busy bist_done[*] bist_fail[*] idle}]
set_input_delay {*}$outside -max [expr {0.40 * $clk_period}] $boundary_inputs
set_input_delay {*}$outside -min 0.0 $boundary_inputs
set_output_delay {*}$outside -max [expr {0.60 * $clk_period}] $boundary_outputs
set_output_delay {*}$outside -min 0.0 $boundary_outputs

# SCAN
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -max [expr {0.75 * $clk_period}] $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.75 * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
