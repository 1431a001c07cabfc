# SETTINGS OF THE RUN
foreach name {CHECK_MODE CHECK_CORNER CHECK_TOP_NETLIST CHECK_BANK_NETLIST CHECK_TOP_SPEF CHECK_BANK_SPEF CHECK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set cell_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

# LIBRARIES
# The bank is read as its netlist, never as its timing view, so that paths run through its registers.
read_liberty [file join $kit sg13g2_stdcell lib sg13g2_stdcell_$cell_suffix.lib]
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_liberty [file join $kit sg13g2_sram lib ${macro}_$sram_suffix.lib]
}

# FLAT DESIGN
read_verilog $::env(CHECK_BANK_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design emap_top
set banks [get_cells -filter "ref_name == emap_bank" *]
if {[llength $banks] != 4} { error "expected four bank instances, found [llength $banks]" }

# PARASITICS
# A missing parasitics file is an error. Estimates are taken only when the run asks for them by name.
if {$::env(CHECK_TOP_SPEF) eq "estimate"} {
    puts "note: no parasitics read, wires are not counted"
} else {
    read_spef $::env(CHECK_TOP_SPEF)
    foreach bank $banks {
        read_spef -path [get_full_name $bank] $::env(CHECK_BANK_SPEF)
    }
}
# A driver without parasitics counts only when its net has a load. Repair can leave a buffer that drives nothing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} { error "no annotation report" }
set unannotated 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} { error "unread line of the annotation report: $name" }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr unannotated
    }
}
if {$::env(CHECK_TOP_SPEF) eq "estimate"} { set unannotated estimate }

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc [file join constraints emap_top $mode.sdc]
set_propagated_clock [all_clocks]

# SLACK
file delete -force $::env(CHECK_OUT)
set result [open $::env(CHECK_OUT).new w]
puts $result "registers [llength [all_registers -cells]]"
puts $result "unannotated $unannotated"
# Paths between registers and macros are judged here. Paths from and to the top's ports keep their budgets against
# the top's own registers, which the sign-off run of that level judges, so they are only reported.
set registers [all_registers]
foreach {check delay} {setup max hold min} {
    set internal [find_timing_paths -path_delay $delay -from $registers -to $registers -group_path_count 1 \
        -sort_by_slack]
    if {![llength $internal]} { error "no $check path between registers" }
    set worst [get_property [lindex $internal 0] slack]
    puts $result [format "%s %s %s %.4f %.4f" $check $mode $corner $worst [sta::worst_slack -$delay]]
}
report_checks -path_delay max -group_path_count 5 -digits 3 > $::env(CHECK_OUT).setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $::env(CHECK_OUT).hold.rpt
# The scan outputs of the banks furthest from the east edge have the longest port paths, which the note on the
# constraints quotes.
report_checks -path_delay max -to [get_ports scan_out*] -digits 3 > $::env(CHECK_OUT).scan_out.rpt

# CLOCK ARRIVAL AT EVERY SINK
# Registers, lockup latches and macros count as sinks. Clock gates do not, since they are part of the tree. A sink
# behind an inverter sees the clock's rising edge as a fall, so the earlier of its two arrivals is the latency of
# that edge. Each sink counts midway between its early and late arrival, so that the derates do not widen the
# spread.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set sinks {}
    foreach pin [all_registers -clock $name -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $cell] is_clock_gate]} continue
        set arrivals [lmap property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
            get_property $pin $property
        }]
        if {"" in $arrivals} continue
        lassign $arrivals max_rise max_fall min_rise min_fall
        set latest [expr {min($max_rise, $max_fall) - $edge}]
        set earliest [expr {min($min_rise, $min_fall) - $edge}]
        lappend sinks [list [expr {($latest + $earliest) / 2}] [get_full_name $pin]]
    }
    if {![llength $sinks]} {
        puts $result "skew $mode $corner $name none"
        continue
    }
    set sinks [lsort -real -index 0 $sinks]
    puts $result [format "skew %s %s %s %d %.4f %.4f %s %s" $mode $corner $name [llength $sinks] \
        [lindex $sinks 0 0] [lindex $sinks end 0] [lindex $sinks 0 1] [lindex $sinks end 1]]
}
puts $result "end"
close $result
file rename -force $::env(CHECK_OUT).new $::env(CHECK_OUT)
