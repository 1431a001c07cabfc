# HELD CELLS
# The port buffers, held since placement, the clock trunk and the root gates stay as they are. A repair that
# resized or moved a root gate would shift every tree behind it.
set held 0
set trunk 0
foreach inst [[flow::block] getInsts] {
    if {![$inst isDoNotTouch]} continue
    incr held
    if {[string match clk_trunk_* [$inst getName]] || [[$inst getMaster] getName] eq $::flow(root_gate)} { incr trunk }
}
flow::require {$trunk > $::flow(root_gate_count)} "the clock trunk and root gates are no longer held"
puts "eco: $held cells held, $trunk of them on the clock trunk and at the root"

# TIMING OF THE ROUTED LAYOUT
set ::flow(parasitics) extracted
flow::extract
set misses [flow::timing_misses $::flow(eco_setup_margin) $::flow(eco_hold_margin)]

# REPAIR ROUNDS
# As in the bank, each round repairs on the extracted wires and reroutes what it touched. The banks are timed by
# their views, so only the top's side of each boundary path can change here.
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
# Diodes come only from the antenna repair at global routing, where the check finds a violation. Each round
# that reroutes is checked again.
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
