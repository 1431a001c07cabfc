# FIRST PLACEMENT
global_placement -skip_io -density $::flow(place_density)

# SCAN STRIPS
# Each segment takes a strip of the bank with an equal share of the flops, so its ports sit below the strip.
set flops [lsort -integer -index 1 [flow::scan_flops]]
set strips [flow::cut_even $flops $::flow(scan_segments)]
set core [[flow::block] getCoreArea]
set west [flow::um [$core xMin]]
for {set k 0} {$k < $::flow(scan_segments)} {incr k} {
    set east [expr {$k == $::flow(scan_segments) - 1 ? [flow::um [$core xMax]] : [flow::um [lindex $strips $k end 1]]}]
    set_io_pin_constraint -pin_names [list $::flow(scan_in)\[$k\] $::flow(scan_out)\[$k\]] \
        -region bottom:[format %.2f $west]-[format %.2f $east]
    set west $east
}

# PINS
# Every signal pin faces the spine on the south edge, grouped by interface.
foreach prefix {req_ rsp_ vic_ evict_ stat_ bist_} {
    set_io_pin_constraint -pin_names [flow::ports_with_prefix $prefix] -group
}
place_pins -hor_layers $::flow(pin_layer_horizontal) -ver_layers $::flow(pin_layer_vertical) \
    -exclude left:* -exclude right:* -exclude top:* -corner_avoidance 20

# PLACEMENT
global_placement -timing_driven -density $::flow(place_density)

# SCAN CHAINS
set flops [lsort -integer -index 1 [flow::scan_flops]]
set strips [flow::cut_even $flops $::flow(scan_segments)]
set chains {}
for {set k 0} {$k < $::flow(scan_segments)} {incr k} {
    set segment [flow::keep_meta_off_end [flow::order_strip [lindex $strips $k] [flow::dbu 40]]]
    set lockups [flow::stitch_segment segment$k [flow::port_net $::flow(scan_in)\[$k\]] $segment \
        [list port $::flow(scan_out)\[$k\]] 0]
    lappend chains [list segment$k $::flow(scan_in)\[$k\] $::flow(scan_out)\[$k\] $segment $lockups]
}
flow::write_chains $chains

# REPAIR AND LEGALIZE
# Every port meets a buffer of its own rather than logic.
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
flow::require {[llength [flow::check_macros]] == 0} "macros: [flow::check_macros]"

# TIMING
lassign [flow::report_timing] worst total hold
set area [flow::standard_cell_area]
set free [expr {[flow::core_area] - [flow::macro_area]}]
flow::record_metrics [dict create stage place wns $worst tns $total hold $hold cells [flow::cell_count] \
    area_um2 $area utilization [expr {$area / $free}] scan_flops [llength $flops]]
puts [format "place: wns %.3f tns %.3f hold %.3f cells %d area %.0f um2 utilization %.1f%%" \
    $worst $total $hold [flow::cell_count] $area [expr {100 * $area / $free}]]
