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

# A chain must not end on a synchronizer's first stage.
proc keep_meta_off_end {segment} {
    for {set i [expr {[llength $segment] - 1}]} {$i > 0} {incr i -1} {
        if {![string match *meta_q* [[lindex $segment $i 0] getName]]} break
    }
    if {$i == [llength $segment] - 1} { return $segment }
    set last [lindex $segment $i]
    return [concat [lreplace $segment $i $i] [list $last]]
}

# FIRST PLACEMENT
global_placement -skip_io -density $::flow(place_density)

# SCAN STRIPS
# Each segment takes a strip of the bank with an equal share of the flops, so its ports sit below the strip.
set flops [lsort -integer -index 1 [flow::scan_flops]]
set strips [cut_even $flops $::flow(scan_segments)]
set core [[flow::block] getCoreArea]
set west [flow::um [$core xMin]]
for {set k 0} {$k < $::flow(scan_segments)} {incr k} {
    set east [expr {$k == $::flow(scan_segments) - 1 ? [flow::um [$core xMax]] : [flow::um [lindex $strips $k end 1]]}]
    set_io_pin_constraint -pin_names [list $::flow(scan_in)\[$k\] $::flow(scan_out)\[$k\]] \
        -region bottom:[format %.2f $west]-[format %.2f $east]
    set west $east
}

# CLOCK AND RESET PINS
# The clock and the reset enter at the middle of the south edge, so that the clock tree and the reset tree spread
# both ways from the centre of the bank. At the top the four pins of each then lie symmetric about the centre of
# the spine, where the root gates and the core reset synchronizer stand.
set die [[flow::block] getDieArea]
set clock_x [expr {round([flow::um [$die dx]] / 2 / $::flow(site_width)) * $::flow(site_width)}]
place_pin -pin_name clk -layer $::flow(pin_layer_vertical) -location [list $clock_x 0.36] -pin_size {0.2 0.72}
place_pin -pin_name rst_n -layer $::flow(pin_layer_vertical) -location [list [expr {$clock_x + $::flow(reset_pin_offset)}] 0.36] \
    -pin_size {0.2 0.72}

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
set strips [cut_even $flops $::flow(scan_segments)]
set chains {}
for {set k 0} {$k < $::flow(scan_segments)} {incr k} {
    set segment [keep_meta_off_end [flow::order_strip [lindex $strips $k] [flow::dbu 40]]]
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
