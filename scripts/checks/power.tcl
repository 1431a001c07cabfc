# SETTINGS OF THE RUN
foreach name {CHECK_TOP_NETLIST CHECK_BANK_NETLIST CHECK_TOP_SPEF CHECK_BANK_SPEF CHECK_ACTIVITY CHECK_SCOPE CHECK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]

# LIBRARIES AT THE TYPICAL CORNER
read_liberty [file join $kit sg13g2_stdcell lib sg13g2_stdcell_typ_1p20V_25C.lib]
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_liberty [file join $kit sg13g2_sram lib ${macro}_typ_1p20V_25C.lib]
}

# FLAT DESIGN AND PARASITICS
read_verilog $::env(CHECK_BANK_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design emap_top
set banks [get_cells -filter "ref_name == emap_bank" *]
if {[llength $banks] != 4} { error "expected four bank instances, found [llength $banks]" }
if {$::env(CHECK_TOP_SPEF) eq "estimate"} {
    puts "note: no parasitics read, wires are not counted"
} else {
    read_spef $::env(CHECK_TOP_SPEF)
    foreach bank $banks {
        read_spef -path [get_full_name $bank] $::env(CHECK_BANK_SPEF)
    }
}
set ::clock_tree_built 1
read_sdc constraints/emap_top/func.sdc
set_propagated_clock [all_clocks]

# ACTIVITY FROM SIMULATION
read_saif -scope $::env(CHECK_SCOPE) $::env(CHECK_ACTIVITY)
with_output_to_variable coverage { report_activity_annotation }

# POWER
# Standard-cell power is the total less the macros. The banks' share is kept for the drop check.
with_output_to_variable table { report_power -digits 6 }
file delete -force $::env(CHECK_OUT)
set result [open $::env(CHECK_OUT).new w]
puts $result [string trim $coverage]
puts $result [string trim $table]
foreach bank $banks {
    with_output_to_variable text { report_power -instances [get_cells [get_full_name $bank]/*] -digits 6 }
    set total 0.0
    foreach line [split $text \n] {
        if {[llength $line] >= 5 && [string is double -strict [lindex $line 3]]} {
            set total [expr {$total + [lindex $line 3]}]
        }
    }
    puts $result [format "instance %s %.6e" [get_full_name $bank] $total]
}
puts $result "end"
close $result
file rename -force $::env(CHECK_OUT).new $::env(CHECK_OUT)
