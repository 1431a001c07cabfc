# MACROS
set ::flow(srams) {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set ::flow(way_macro) RM_IHPSG13_1P_256x64_c2_bm_bist
set ::flow(status_macro) RM_IHPSG13_2P_256x16_c2_bm_bist

# FLOORPLAN
set ::flow(utilization) 0.52
set ::flow(aspect) 2.0                     ;# width over height
set ::flow(area_growth) 1.285              ;# scan, clock tree and repair over the synthesized area, as routed in bank_route_3
set ::flow(die_margin) 3.78                ;# core to die, one row
set ::flow(landing_channel) 60.0           ;# between way0 and way1
set ::flow(halo) 10.0
set ::flow(site) CoreSite
set ::flow(row_height) 3.78
set ::flow(site_width) 0.48

# ROUTING
set ::flow(signal_layers) Metal2-TopMetal1     ;# Metal1 stays for pin access and the rails
set ::flow(clock_layers) Metal3-TopMetal1
set ::flow(pin_side) bottom

# POWER GRID
set ::flow(rail_width) 0.44
set ::flow(metal5_width) 2.2
set ::flow(metal5_pitch) 20.0              ;# over the macros, five straps across each Metal4 pin
set ::flow(topmetal1_width) 5.0
set ::flow(topmetal1_pitch) 75.6

# SCAN
set ::flow(scan_segments) 4
set ::flow(scan_in) scan_in
set ::flow(scan_out) scan_out
set ::flow(scan_enable) scan_en
set ::flow(scan_exclude_clocks) {}

# PLACEMENT
set ::flow(place_density) 0.60

# CLOCK TREE
set ::flow(cts_cluster_size) 8             ;# the library's fanout limit binds clock nets too
set ::flow(cts_buffer_distance) 400.0            ;# root wires between tree cells, 0.8 ns of latency at the slow corner
set ::flow(cts_max_skew) 0.15

# TIMING REPAIR
set ::flow(setup_margin) 0.05
set ::flow(hold_margin) 0.1                ;# the SRAM inputs' hold of up to 0.92 ns varies widely with slew
set ::flow(hold_buffer_limit) 0.10         ;# of the standard-cell area

# ECO ON THE ROUTED LAYOUT
set ::flow(eco_rounds) 3
set ::flow(eco_setup_margin) 0.02
set ::flow(eco_hold_margin) 0.05

# GLOBAL ROUTE
# Metal2 carries most pin access and is held back the most, which also keeps detailed routing short.
set ::flow(layer_adjustments) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# FINISHING
set ::flow(antenna_cell) sg13g2_antennanp
set ::flow(antenna_margin) 20              ;# percent below the kit's ratios
set ::flow(fill_cells) {sg13g2_fill_1 sg13g2_fill_2}
