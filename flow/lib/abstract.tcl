# The views come from the routed layout with its extracted wires, one corner to a session.
set ::flow(parasitics) extracted
flow::extract
set corner [lindex $::flow(corners) 0]
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $::flow(build) $::flow(top).lef]
}
write_timing_model -library_name $::flow(top)_$corner -cell_name $::flow(top) \
    [file join $::flow(build) $::flow(top)_$corner.lib]
report_clock_latency -digits 3 > [flow::report_file latency_$corner]
