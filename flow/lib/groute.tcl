# GLOBAL ROUTE
foreach {layer adjustment} $::flow(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [flow::report_file congestion] -verbose

# REPAIR ON GLOBAL ROUTES
set ::flow(parasitics) global_routing
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::flow(setup_margin)
repair_timing -hold -hold_margin $::flow(hold_margin)

# A buffer whose loads repair moved to another driver would be routed and extracted to no purpose.
puts "groute: [flow::remove_dead_buffers] buffers without loads removed"
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas $::flow(antenna_cell) -ratio_margin $::flow(antenna_margin)
set antennas [check_antennas -report_file [flow::report_file antenna]]

# FILL
# Plain fill cells only, because decap cells break Metal1 spacing (M1.b) beside routed wires.
filler_placement $::flow(fill_cells)
check_placement -verbose

# TIMING
lassign [flow::report_timing] worst total hold
set area [flow::standard_cell_area]
set figures [dict merge [flow::corner_figures] [dict create cells [flow::cell_count] area_um2 $area \
    utilization [flow::utilization] antennas $antennas]]
flow::record_metrics [dict merge [dict create stage groute] $figures]
flow::print_figures $figures
