# LIBRARIES
foreach lef $::env(READ_LEFS) { read_lef $lef }
foreach lib $::env(READ_LIBS) { read_liberty $lib }

# NETLIST
read_verilog $::env(READ_NETLIST)
link_design $::env(READ_LEVEL)
set out [open $::env(READ_OUT) w]
foreach port [get_ports *] {
    puts $out "port [get_full_name $port] [get_property $port direction]"
}
puts $out "instances [llength [get_cells *]]"
puts $out "nets [llength [get_nets *]]"

# CONSTRAINTS
foreach sdc $::env(READ_SDC) {
    puts "READ sdc $sdc"
    if {[catch {read_sdc $sdc} message]} {
        puts "READ error $message"
        puts $out "sdc_error $sdc $message"
    }
    puts "READ done"
    puts $out "sdc $sdc clocks [llength [all_clocks]]"
}

# PARASITICS
if {[info exists ::env(READ_SPEF)] && $::env(READ_SPEF) ne ""} {
    puts "READ spef $::env(READ_SPEF)"
    if {[catch {read_spef $::env(READ_SPEF)} message]} {
        puts "READ error $message"
        puts $out "spef_error $message"
    }
    puts "READ done"
    report_parasitic_annotation -report_unannotated
}
close $out
