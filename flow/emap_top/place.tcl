# Lengths of the bank segments, from the bank's own chain report.
proc read_bank_chains {path} {
    set file [open $path]
    set text [read $file]
    close $file
    lmap {match length} [regexp -all -inline {"length": (\d+)} $text] { set length }
}

# PINS
# Host ports on the west edge and the destage, APB, TAP and scan ports on the east edge, both within the spine.
flow::place_pin_table $::flow(pin_table)

set spine_bottom 0
set spine_top 1e9
foreach bank [flow::instances_of emap_bank] {
    set box [$bank getBBox]
    if {[$bank getOrient] eq "R0"} {
        set spine_top [expr {min($spine_top, [flow::um [$box yMin]])}]
    } else {
        set spine_bottom [expr {max($spine_bottom, [flow::um [$box yMax]])}]
    }
}
set die [[flow::block] getDieArea]

# RESET ROOT
# The core reset synchronizer and its test bypass stand at the centre of the spine, beside the root gates, so that
# the reset reaches the four bank reset pins over equal distances.
set root_x [expr {[flow::um [$die dx]] / 2}]
set root_y [expr {floor(($spine_bottom + $spine_top) / 2 / $::flow(row_height)) * $::flow(row_height) - $::flow(row_height)}]
set x [expr {$root_x - 20}]
foreach row [[flow::block] getRows] {
    if {[lindex [$row getOrigin] 1] == [flow::dbu $root_y]} { set root_orient [$row getOrient] }
}
flow::require {[info exists root_orient]} "no row at the reset root"
foreach inst [[flow::block] getInsts] {
    if {![string match $::flow(reset_root) [$inst getName]]} continue
    $inst setOrient $root_orient
    $inst setLocation [flow::dbu [expr {round($x / $::flow(site_width)) * $::flow(site_width)}]] [flow::dbu $root_y]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [flow::um [[$inst getMaster] getWidth]] + $::flow(site_width)}]
}

# PLACEMENT
global_placement -timing_driven -density $::flow(place_density)

# SCAN CHAINS
# Chain k runs through a top segment, a lockup latch and segment k mod 4 of bank k div 4. The top segments take
# what the bank segments leave, so that all chains come out equal.
set bank_chains [read_bank_chains [file join $::flow(block_views) emap_bank scan_chains.json]]
flow::require {[llength $bank_chains] == $::flow(bank_segments)} "bank has [llength $bank_chains] segments"
set flops [flow::scan_flops]
set total [expr {[llength $flops] + 4 * [tcl::mathop::+ {*}$bank_chains]}]
set lengths {}
set given 0
for {set k 0} {$k < $::flow(scan_segments)} {incr k} {
    set share [expr {($k + 1) * $total / $::flow(scan_segments) - $k * $total / $::flow(scan_segments)}]
    lappend lengths [expr {$share - [lindex $bank_chains [expr {$k % $::flow(bank_segments)}]]}]
}

# West banks (0 and 2) take the west pieces of the spine and east banks the east pieces.
set order {0 1 2 3 8 9 10 11 4 5 6 7 12 13 14 15}
set sorted [lsort -integer -index 1 $flops]
set start 0
set pieces {}
foreach k $order {
    set length [lindex $lengths $k]
    dict set pieces $k [lrange $sorted $start [expr {$start + $length - 1}]]
    incr start $length
}

set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [flow::instances_of emap_bank]]
set chains {}
for {set k 0} {$k < $::flow(scan_segments)} {incr k} {
    set bank [lindex $banks [expr {$k / $::flow(bank_segments)}]]
    set segment [expr {$k % $::flow(bank_segments)}]
    # Branches rooted at the bank's own clock come last, so that the lockup latch into the bank is on clk and the
    # chain crosses from pclk to clk only inside the top.
    set branches {}
    foreach flop [dict get $pieces $k] {
        set branch [lindex $flop 3]
        if {[dict exists $branches $branch]} continue
        set root [flow::clock_root [[lindex $flop 0] findITerm CLK]]
        dict set branches $branch [expr {$root eq $::flow(bank_clock) ? 1 : 0}]
    }
    set piece {}
    foreach {branch last} [lsort -integer -stride 2 -index 1 [lsort -stride 2 -index 0 $branches]] {
        set group [lsearch -all -inline -index 3 -exact [dict get $pieces $k] $branch]
        lappend piece {*}[flow::keep_meta_off_end [flow::order_strip $group [flow::dbu 40]]]
    }
    set lockups [flow::stitch_segment chain$k [flow::port_net $::flow(scan_in)\[$k\]] $piece \
        [list pin [$bank getName] $::flow(scan_in)\[$segment\]] 1]
    set bank_out [flow::net_of [$bank findITerm $::flow(scan_out)\[$segment\]] scan]
    set attach [flow::free_sink [list port $::flow(scan_out)\[$k\]]]
    {*}$attach $bank_out
    lappend chains [list chain$k $::flow(scan_in)\[$k\] $::flow(scan_out)\[$k\] $piece $lockups \
        [lindex $bank_chains $segment]]
}
flow::write_chains $chains

# REPAIR AND LEGALIZE
# Every port meets a buffer of its own rather than logic.
buffer_ports

# Later repairs size and buffer around each port's own buffer instead of taking it out, as one had done to the
# buffer of res_ready between placement and routing.
set held 0
foreach bterm [[flow::block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch 1
        incr held
    }
}
puts "place: $held port buffers held"
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
flow::require {[llength [flow::check_macros]] == 0} "macros: [flow::check_macros]"

# TIMING
lassign [flow::report_timing] worst total hold
set area [flow::standard_cell_area]
set victim [flow::instances_of $::flow(victim_macro)]
set victim_area [expr {[flow::um [[$victim getMaster] getWidth]] * [flow::um [[$victim getMaster] getHeight]]}]
set spine_area [expr {[flow::um [$die dx]] * ($spine_top - $spine_bottom) - $victim_area}]
flow::record_metrics [dict create stage place wns $worst tns $total hold $hold cells [flow::cell_count] \
    area_um2 $area utilization [expr {$area / $spine_area}] scan_flops [llength $flops]]
puts [format "place: wns %.3f tns %.3f hold %.3f cells %d area %.0f um2 spine utilization %.1f%%" \
    $worst $total $hold [flow::cell_count] $area [expr {100 * $area / $spine_area}]]
