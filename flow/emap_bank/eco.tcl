# HELD CELLS
# Each port keeps the buffer that placement gave it, and the macros keep the leaf copies that clock them, so that
# no repair round takes them out or moves the macros off the registers' depth.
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
foreach inst [[flow::block] getInsts] {
    if {![string match clkbuf_macro_* [$inst getName]]} continue
    $inst setDoNotTouch 1
    incr held
}
puts "eco: $held cells held"

# TIMING OF THE ROUTED LAYOUT
set ::flow(parasitics) extracted
flow::extract
set misses [flow::timing_misses $::flow(eco_setup_margin) $::flow(eco_hold_margin)]

# REPAIR ROUNDS
# Each round repairs on the extracted wires, legalizes the new cells, reroutes what they touched and extracts
# again. The hold margin covers the SRAM inputs, whose hold time grows with slew. The stage stops at the first
# round that mends nothing.
for {set round 1} {$round <= $::flow(eco_rounds) && $misses > 0} {incr round} {
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $::flow(eco_setup_margin)
    repair_timing -hold -hold_margin $::flow(eco_hold_margin)
    puts "eco: [flow::remove_dead_buffers] buffers without loads removed"
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc [flow::report_file drc_$round] -verbose 1
    filler_placement $::flow(fill_cells)
    global_connect
    flow::extract
    set after [flow::timing_misses $::flow(eco_setup_margin) $::flow(eco_hold_margin)]
    puts "eco: round $round leaves $after ends short of the margins, against $misses"
    if {$after >= $misses} break
    set misses $after
}

# CHECKS
set last [lindex [lsort -dictionary [glob -nocomplain [flow::report_file drc_*]]] end]
set violations [expr {$last eq "" ? 0 : [flow::route_violations $last]}]
set antennas [check_antennas -report_file [flow::report_file antenna]]
check_placement -verbose
flow::save

# TIMING
lassign [flow::report_timing] worst total hold
set figures [dict merge [flow::corner_figures] [dict create cells [flow::cell_count] \
    area_um2 [flow::standard_cell_area] utilization [flow::utilization] drc $violations antennas $antennas]]
flow::record_metrics [dict merge [dict create stage eco] $figures]
flow::print_figures $figures
