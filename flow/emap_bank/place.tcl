# Cut a list into count pieces whose lengths differ by one at most.
proc cut_even {items count} {
    set pieces {}
    set total [llength $items]
    set start 0
    for {set k 0} {$k < $count} {incr k} {
        set end [expr {($k + 1) * $total / $count}]
        lappend pieces [lrange $items $start [expr {$end - 1}]]
        set start $end
    }
    return $pieces
}

# PINS
# Every signal pin faces the spine on the south edge, grouped by interface, with each segment's scan ports below its
# strip of flops.
flow::place_pin_table $::flow(pin_table)

# PLACEMENT
global_placement -timing_driven -density $::flow(place_density)

# SCAN CHAINS
set flops [lsort -integer -index 1 [flow::scan_flops]]
set strips [cut_even $flops $::flow(scan_segments)]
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
