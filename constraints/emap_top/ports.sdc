# PORT ENVIRONMENT
# Timing views are written without the drivers, so that no driver is counted into their arcs.
if {!([info exists ::env(FLOW_NO_DRIVING_CELL)] && $::env(FLOW_NO_DRIVING_CELL))} {
    set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
}
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {dst_valid dst_data[*]}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]
set tap_outside [at_mean_arrival tck]

# HOST COMMAND AND RESULT PORTS
set host_inputs [get_ports {cmd_valid cmd_data[*] res_ready}]
set host_outputs [get_ports {cmd_ready res_valid res_data[*]}]
set_input_delay {*}$core_outside -max 2.9 $host_inputs
set_input_delay {*}$core_outside -min 0.0 $host_inputs
set_output_delay {*}$core_outside -max 2.9 $host_outputs
set_output_delay {*}$core_outside -min 0.0 $host_outputs

# DESTAGE PORT
set_input_delay {*}$core_outside -max 3.6 [get_ports dst_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports dst_ready]
set_output_delay {*}$core_outside -max 3.6 [get_ports {dst_valid dst_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {dst_valid dst_data[*]}]

# APB
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# TAP
set_input_delay {*}$tap_outside -max 20.0 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 20.0 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0.0 [get_ports tdo]

# SCAN
set_input_delay {*}$core_outside -max [expr {0.40 * $clk_period}] [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$core_outside -max [expr {0.40 * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
