# MACROS
set ::flow(srams) {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set ::flow(way_macro) RM_IHPSG13_1P_256x64_c2_bm_bist
set ::flow(status_macro) RM_IHPSG13_2P_256x16_c2_bm_bist

# FLOORPLAN
set ::flow(utilization) 0.52
set ::flow(aspect) 2.0                     ;# width over height
set ::flow(area_growth) 1.2                ;# scan, clock tree and repair over the synthesized area
set ::flow(die_margin) 3.78                ;# core to die, one row
set ::flow(landing_channel) 60.0           ;# between way0 and way1
set ::flow(halo) 10.0
set ::flow(site) CoreSite
set ::flow(row_height) 3.78
set ::flow(site_width) 0.48

# ROUTING
set ::flow(signal_layers) Metal1-TopMetal1
set ::flow(clock_layers) Metal3-TopMetal1
set ::flow(pin_layer_horizontal) Metal3
set ::flow(pin_layer_vertical) Metal4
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
