# Snap a coordinate in um down to a multiple of a grid in um.
proc snap {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

# OUTLINE FROM THE SYNTHESIZED AREA
set cell_area [flow::standard_cell_area]
set macro_area [flow::macro_area]
set planned_cells [expr {$cell_area * $::flow(area_growth)}]
set core_area [expr {$macro_area + $planned_cells / $::flow(utilization)}]

set row [expr {$::flow(row_height)}]
set site [expr {$::flow(site_width)}]
set core_height [expr {ceil(sqrt($core_area / $::flow(aspect)) / $row) * $row}]
set core_width [expr {ceil($core_height * $::flow(aspect) / $site) * $site}]

set ways [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [flow::instances_of $::flow(way_macro)]]
set status [flow::instances_of $::flow(status_macro)]
flow::require {[llength $ways] == 2 && [llength $status] == 1} "expected two way macros and one status macro"
lassign $ways way0 way1

set way_width [flow::um [[$way0 getMaster] getWidth]]
set way_height [flow::um [[$way0 getMaster] getHeight]]
set status_width [flow::um [[$status getMaster] getWidth]]
set status_height [flow::um [[$status getMaster] getHeight]]
set band_width [expr {$way_width + 2 * $::flow(halo) + $status_width}]
flow::require {$band_width <= $core_width} \
    "way0 and status ($band_width um with the halo) do not fit the core width ($core_width um)"

# The core starts on the site grid in x and on the row grid in y.
set margin_x [expr {ceil($::flow(die_margin) / $site) * $site}]
set margin_y [expr {ceil($::flow(die_margin) / $row) * $row}]
initialize_floorplan -site $::flow(site) \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
flow::set_layers

# MACROS
# Both way macros sit against the west edge and the status macro in the northeast corner. R0 leaves their pins on
# the south edge of each macro, facing the logic and the bank's own pins.
set top_edge [expr {$margin_y + $core_height}]
set way0_y [expr {$top_edge - $way_height}]
set way1_y [expr {$way0_y - $::flow(landing_channel) - $way_height}]
set way1_y [expr {$margin_y + [snap [expr {$way1_y - $margin_y}] $row]}]
set status_x [expr {$margin_x + [snap [expr {$core_width - $status_width}] $site]}]
set status_y [expr {$top_edge - $status_height}]

place_macro -macro_name [$way0 getName] -location [list $margin_x $way0_y] -orientation R0 -exact
place_macro -macro_name [$way1 getName] -location [list $margin_x $way1_y] -orientation R0 -exact
place_macro -macro_name [$status getName] -location [list $status_x $status_y] -orientation R0 -exact
foreach macro [list $way0 $way1 $status] { $macro setPlacementStatus FIRM }

# Rows stop a halo short of every macro, which keeps cells off the macro pins and the Metal4 supply pins.
cut_rows -halo_width_x $::flow(halo) -halo_width_y $::flow(halo)

# SCAN FLOPS
flow::scan_swap

set core [[flow::block] getCoreArea]
set ::flow(core_box) [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { flow::um $value }]
set ::flow(core_width) $core_width
set ::flow(core_height) $core_height
set ::flow(synthesized_area) $cell_area
set ::flow(planned_cell_area) $planned_cells
set ::flow(macro_area) $macro_area
puts [format "floorplan: cells %.0f um2 synthesized, %.0f planned, macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $planned_cells $macro_area $core_width $core_height]
flow::write_settings
