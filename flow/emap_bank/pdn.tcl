# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the bank's supply pins, which the top joins from TopMetal2.
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::flow(rail_width) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::flow(topmetal1_width) -pitch $::flow(topmetal1_pitch) \
    -offset [expr {$::flow(topmetal1_pitch) / 2}] -extend_to_boundary
# Metal5 runs parallel to the rails and cannot join them, so the rails go straight up to TopMetal1 and Metal5
# serves the macros alone.
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The macros bring VDD!, VDDARRAY! and VSS! up on Metal4 stripes. Metal5 straps cross them and join TopMetal1.
define_pdn_grid -name sram -macro -cells [list $::flow(way_macro) $::flow(status_macro)] -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width $::flow(metal5_width) -pitch $::flow(metal5_pitch) \
    -offset [expr {$::flow(metal5_pitch) / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

flow::require {[llength [flow::unconnected_supply_pins]] == 0} \
    "supply pins left open: [lrange [flow::unconnected_supply_pins] 0 9]"
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [flow::report_file grid_$net]
}
