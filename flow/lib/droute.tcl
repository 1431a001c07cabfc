# DETAILED ROUTE
detailed_route -output_drc [flow::report_file drc] -verbose 1
set violations [flow::route_violations [flow::report_file drc]]
set antennas [check_antennas -report_file [flow::report_file antenna]]
flow::save

# TIMING
set ::flow(parasitics) extracted
lassign [flow::report_timing] worst total hold
set figures [dict merge [flow::corner_figures] [dict create cells [flow::cell_count] \
    area_um2 [flow::standard_cell_area] utilization [flow::utilization] drc $violations antennas $antennas]]
flow::record_metrics [dict merge [dict create stage droute] $figures]
flow::print_figures $figures
