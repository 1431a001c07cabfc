# PARTS
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [flow::instances_of emap_bank]]
set victim [flow::instances_of $::flow(victim_macro)]
flow::require {[llength $banks] == 4 && [llength $victim] == 1} "expected four banks and one victim macro"

set row $::flow(row_height)
set site $::flow(site_width)
set bank_width [flow::um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [flow::um [[[lindex $banks 0] getMaster] getHeight]]
set victim_width [flow::um [[$victim getMaster] getWidth]]
set victim_height [flow::um [[$victim getMaster] getHeight]]

# SPINE HEIGHT FROM THE SYNTHESIZED AREA
# The spine spans the die between the bank rows and holds the top's logic and the victim macro.
set cell_area [flow::standard_cell_area]
set planned_cells [expr {$cell_area * $::flow(area_growth)}]
set die_width [expr {2 * $::flow(side_margin) + 2 * $bank_width + $::flow(centre_channel)}]
set die_width [expr {ceil($die_width / $site) * $site}]
set spine_area [expr {$planned_cells / $::flow(utilization) + $victim_width * $victim_height}]
set spine_height [expr {ceil($spine_area / $die_width / $row) * $row}]
set die_height [expr {2 * $::flow(edge_margin) + 2 * $bank_height + $spine_height}]

# The core spans the die, so that the power grid reaches over the banks.
set edge [expr {ceil($::flow(edge_margin) / $row) * $row}]
set spine_bottom [expr {$edge + ceil($bank_height / $row) * $row}]
set spine_top [expr {$spine_bottom + $spine_height}]
set die_height [expr {$spine_top + ceil($bank_height / $row) * $row + $edge}]
initialize_floorplan -site $::flow(site) -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $site $edge [expr {$die_width - $site}] [expr {$die_height - $edge}]]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
flow::set_layers

# BANKS
# The north row stands upright and the south row is mirrored, so both SRAM bands lie on the die edges and every
# bank pin faces the spine.
lassign $banks bank0 bank1 bank2 bank3
set west $::flow(side_margin)
set east [expr {$::flow(side_margin) + $bank_width + $::flow(centre_channel)}]
set west [expr {round($west / $site) * $site}]
set east [expr {round($east / $site) * $site}]
set north_y $spine_top
set south_y [expr {$spine_bottom - $bank_height}]
set ::flow(spine_box) [list 0 $spine_bottom $die_width $spine_top]
foreach {bank x y orient} [list $bank0 $west $north_y R0 $bank1 $east $north_y R0 \
        $bank2 $west $south_y MX $bank3 $east $south_y MX] {
    place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orient -exact
    $bank setPlacementStatus FIRM
}

# VICTIM MACRO
# At the east end of the spine, halfway between the bank rows, with its pins facing down into the spine. Against
# either row it would cover the pins of the east bank there, which then have no way out but along its edge. A
# channel east of it lets the east ports reach both halves of the spine.
set victim_x [expr {$die_width - $::flow(side_margin) - $::flow(victim_channel) - $victim_width}]
set victim_x [expr {floor($victim_x / $site) * $site}]
set victim_y [expr {$spine_bottom + round(($spine_height - $victim_height) / 2 / $row) * $row}]
place_macro -macro_name [$victim getName] -location [list $victim_x $victim_y] -orientation R0 -exact
$victim setPlacementStatus FIRM
cut_rows -halo_width_x $::flow(halo) -halo_width_y $::flow(halo)

# The margins and the centre channel beside the banks stay plain. Their rows stay too, so that the core and the
# power grid span the whole die.
foreach {bottom top} [list $edge $spine_bottom $spine_top [expr {$die_height - $edge}]] {
    odb::dbBlockage_create [flow::block] 0 [flow::dbu $bottom] [flow::dbu $die_width] [flow::dbu $top]
}

# SCAN FLOPS
flow::scan_swap

set core [[flow::block] getCoreArea]
set ::flow(core_box) [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { flow::um $value }]
set ::flow(spine_height) $spine_height
set ::flow(synthesized_area) $cell_area
set ::flow(planned_cell_area) $planned_cells
set ::flow(macro_area) [expr {$victim_width * $victim_height}]
puts [format "floorplan: cells %.0f um2 synthesized, %.0f planned, die %.2f x %.2f um, spine %.2f um" \
    $cell_area $planned_cells $die_width $die_height $spine_height]
flow::write_settings
