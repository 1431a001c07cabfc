# HAND-OFF VIEWS
flow::save
set stem [file join $::flow(build) $::flow(top)]
write_verilog -remove_cells $::flow(fill_cells) $stem.v
write_sdc $stem.sdc

# TIMING
set ::flow(parasitics) extracted
lassign [flow::report_timing] worst total hold
foreach corner $::flow(corners) {
    file copy -force [file join $::flow(build) final_$corner.spef] $stem\_$corner.spef
}
set figures [dict merge [flow::corner_figures] [dict create cells [flow::cell_count] \
    area_um2 [flow::standard_cell_area] utilization [flow::utilization]]]
flow::record_metrics [dict merge [dict create stage final] $figures]
flow::print_figures $figures
