namespace eval flow {}

# LIBRARIES
proc flow::kit_path {args} {
    file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref {*}$args
}

proc flow::corner_suffix {corner} {
    dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner
}

proc flow::sram_suffix {corner} {
    dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner
}

proc flow::read_libraries {corners} {
    read_lef [flow::kit_path sg13g2_stdcell lef sg13g2_tech.lef]
    read_lef [flow::kit_path sg13g2_stdcell lef sg13g2_stdcell.lef]
    foreach macro $::flow(srams) {
        read_lef [flow::kit_path sg13g2_sram lef $macro.lef]
    }
    foreach lef $::flow(block_lefs) { read_lef $lef }

    if {[llength $corners] > 1} { define_corners {*}$corners }
    foreach corner $corners {
        set where [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_liberty {*}$where [flow::kit_path sg13g2_stdcell lib sg13g2_stdcell_[flow::corner_suffix $corner].lib]
        foreach macro $::flow(srams) {
            read_liberty {*}$where [flow::kit_path sg13g2_sram lib ${macro}_[flow::sram_suffix $corner].lib]
        }
        foreach block $::flow(blocks) {
            read_liberty {*}$where [file join $::flow(block_views) $block ${block}_$corner.lib]
        }
    }
}

# DATABASE
proc flow::load_design {} {
    if {$::flow(input) eq ""} {
        read_verilog $::flow(netlist)
        link_design $::flow(top)
    } else {
        read_db $::flow(input)
    }
}

# Views of a hardened block are written without the driving cells of the ports, which would count into every arc.
proc flow::read_constraints {} {
    if {$::flow(no_driving_cell)} {
        rename ::set_driving_cell ::flow::kept_set_driving_cell
        proc ::set_driving_cell {args} {}
    }
    # Port budgets count from the mean arrival at the registers once the tree stands.
    if {$::flow(tree_built)} { set ::clock_tree_built 1 }
    read_sdc $::flow(sdc)
    if {$::flow(tree_built)} { set_propagated_clock [all_clocks] }
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    flow::wire_model
}

# Wire values for estimates before routing. A tool that can foretell extraction from the rules file redefines this.
proc flow::wire_model {} {
    set_wire_rc -signal -layer $::flow(wire_rc_signal)
    set_wire_rc -clock -layer $::flow(wire_rc_clock)
}

# PARASITICS
# Routed stages extract with the kit's rules, which are nominal. The slow corner takes 12% more capacitance and
# the fast corner 12% less, as sign-off does.
proc flow::rules_file {} {
    file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules
}

proc flow::extract {} {
    extract_parasitics -ext_model_file [flow::rules_file]
    set nominal [file join $::flow(build) $::flow(stage).spef]
    write_spef $nominal
    set file [open $nominal]
    set text [read $file]
    close $file
    foreach corner $::flow(corners) {
        set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
        set spef [file join $::flow(build) $::flow(stage)_$corner.spef]
        set file [open $spef w]
        puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $file
        if {[llength $::flow(corners)] > 1} {
            read_spef -corner $corner $spef
        } else {
            read_spef $spef
        }
    }
}

proc flow::parasitics {} {
    switch -- $::flow(parasitics) {
        placement { estimate_parasitics -placement }
        global_routing { estimate_parasitics -global_routing }
        extracted { flow::extract }
    }
}

proc flow::set_layers {} {
    set_routing_layers -signal $::flow(signal_layers) -clock $::flow(clock_layers)
}

# Routed stages save before extraction, which drops the router's patches.
proc flow::save {} {
    if {$::flow(saved)} return
    write_db $::flow(output)
    if {$::flow(def) ne ""} { write_def $::flow(def) }
    set ::flow(saved) 1
}

# QUERIES
proc flow::block {} { ord::get_db_block }

# LEAF CLOCK GATES
proc flow::is_leaf_gate {inst} {
    expr {[string match sg13g2_*gcp_* [[$inst getMaster] getName]] && [string match $::flow(leaf_gate) [$inst getName]]}
}

proc flow::leaf_gates {} {
    set gates {}
    foreach inst [[flow::block] getInsts] {
        if {[flow::is_leaf_gate $inst]} { lappend gates $inst }
    }
    return $gates
}

# Each leaf gate moves to the centroid of the cells that its clock output reaches, ahead of the tree.
proc flow::place_leaf_gates {} {
    set moved 0
    foreach gate [flow::leaf_gates] {
        set sum_x 0
        set sum_y 0
        set sinks 0
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm getInst] eq $gate} continue
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr sinks
        }
        if {$sinks == 0} continue
        $gate setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
        $gate setPlacementStatus PLACED
        incr moved
    }
    return $moved
}

proc flow::instances_of {pattern} {
    set found {}
    foreach inst [[flow::block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}

proc flow::ports_with_prefix {prefixes} {
    set names {}
    foreach bterm [[flow::block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach prefix $prefixes {
            if {[string match $prefix* [$bterm getName]]} { lappend names [$bterm getName]; break }
        }
    }
    return [lsort -dictionary $names]
}

# Every signal pin from the level's pin table, at its place and fixed there. A port that the table leaves out, or a
# row that names no port, stops the stage.
proc flow::place_pin_table {path} {
    set file [open $path]
    set placed {}
    foreach line [split [read $file] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#" || [string match pin,* $line]} continue
        lassign [split $line ,] name edge layer x y width height
        flow::require {[[flow::block] findBTerm $name] ne "NULL"} "pin table names no port $name"
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        lappend placed $name
    }
    close $file
    set missing {}
    foreach name [flow::signal_ports] {
        if {$name ni $placed} { lappend missing $name }
    }
    flow::require {[llength $missing] == 0} "ports missing from the pin table: $missing"
    puts "pins: [llength $placed] placed from [file tail $path]"
}

proc flow::signal_ports {} {
    flow::ports_with_prefix {""}
}

proc flow::um {dbu} {
    expr {double($dbu) / [[flow::block] getDbUnitsPerMicron]}
}

proc flow::dbu {um} {
    expr {round($um * [[flow::block] getDbUnitsPerMicron])}
}

proc flow::standard_cell_area {} {
    set area 0.0
    foreach inst [[flow::block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isPad] || [$master isFiller]} continue
        set area [expr {$area + [flow::um [$master getWidth]] * [flow::um [$master getHeight]]}]
    }
    return $area
}

proc flow::macro_area {} {
    set area 0.0
    foreach inst [[flow::block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set area [expr {$area + [flow::um [$master getWidth]] * [flow::um [$master getHeight]]}]
    }
    return $area
}

# Area of the standard cells whose names are not in a list taken earlier.
proc flow::added_area {names} {
    set known [dict create]
    foreach name $names { dict set known $name 1 }
    set area 0.0
    foreach inst [[flow::block] getInsts] {
        if {[dict exists $known [$inst getName]]} continue
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {$area + [flow::um [$master getWidth]] * [flow::um [$master getHeight]]}]
    }
    return $area
}

# Standard-cell area over the core less the macros; fill cells do not count.
proc flow::utilization {} {
    set area 0.0
    foreach inst [[flow::block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isFiller]} continue
        set area [expr {$area + [flow::um [$master getWidth]] * [flow::um [$master getHeight]]}]
    }
    expr {$area / ([flow::core_area] - [flow::macro_area])}
}

proc flow::core_area {} {
    set core [[flow::block] getCoreArea]
    expr {[flow::um [$core dx]] * [flow::um [$core dy]]}
}

# CLOCK TREE
# The tree builder gives the macros a tree of their own, which reaches them earlier than the registers and runs one
# wire across the bank. Their clock pins leave the net for the build and hang on the register tree after it.
proc flow::detach_macro_clocks {masters} {
    set detached {}
    foreach inst [[flow::block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal]} continue
            if {![sta::is_clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]} continue
            lappend detached [list $inst [[$iterm getMTerm] getName] $net]
            $iterm disconnect
        }
    }
    return $detached
}

# Each macro gets a copy of the nearest leaf cell of the tree that clocks registers, fed from that leaf's own input,
# so that it sits at the registers' depth. A parent that would pass the fanout limit is skipped.
proc flow::hang_macro_clocks {detached fanout_limit} {
    set leaves {}
    foreach inst [[flow::block] getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]} continue
        lappend leaves $inst
    }
    set macros [lsort -unique [lmap item $detached { lindex $item 0 }]]
    foreach macro $macros {
        set pins [lmap item [lsearch -all -inline -index 0 $detached $macro] { lindex $item 1 }]
        set box [[$macro findITerm [lindex $pins 0]] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        set source [lindex [lsearch -inline -index 0 $detached $macro] 2]
        foreach leaf $leaves {
            set input [flow::leaf_input $leaf]
            if {![flow::fed_from [$input getNet] $source]} continue
            if {[llength [[$input getNet] getITerms]] > $fanout_limit} continue
            if {[flow::drives_gate $leaf]} continue
            lassign [$leaf getLocation] lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        flow::require {$best ne ""} "no leaf of the tree can take [$macro getName]"
        set name clkbuf_macro_[string map {. _} [$macro getName]]
        set copy [odb::dbInst_create [flow::block] [$best getMaster] $name]
        set net [odb::dbNet_create [flow::block] clknet_macro_[string map {. _} [$macro getName]]]
        $net setSigType CLOCK
        set input [flow::leaf_input $best]
        [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
        foreach iterm [$copy getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
        foreach pin $pins { [$macro findITerm $pin] connect $net }
        lassign [$best getLocation] lx ly
        $copy setLocation $lx $ly
        $copy setPlacementStatus PLACED
        puts "clock: [$macro getName] ($pins) hangs on a copy of [$best getName]"
    }
}

# A leaf that feeds leaf gates sees the clock a gate and a tree earlier than the registers do.
proc flow::drives_gate {leaf} {
    foreach iterm [$leaf getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach sink [[$iterm getNet] getITerms] {
            if {[string match sg13g2_*gcp_* [[[$sink getInst] getMaster] getName]]} { return 1 }
        }
    }
    return 0
}

# Whether a clock net lies below another through buffers and inverters of the tree.
proc flow::fed_from {net source} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        if {[$net getId] == [$source getId]} { return 1 }
        set driver [flow::driver_of $net]
        if {$driver eq ""} { return 0 }
        set master [[[$driver getInst] getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} { return 0 }
        set net [[flow::leaf_input [$driver getInst]] getNet]
    }
    return 0
}

proc flow::leaf_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    error "clock cell [$inst getName] has no input"
}

# REPORTS
proc flow::report_file {name} {
    file join $::flow(reports) $::flow(stage)_$name.rpt
}

proc flow::report_timing {} {
    flow::parasitics
    set worst [sta::worst_slack -max]
    set total [sta::total_negative_slack -max]
    set hold [sta::worst_slack -min]
    report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout input_pins} -digits 3 \
        > [flow::report_file setup]
    report_checks -path_delay min -group_path_count 10 -digits 3 > [flow::report_file hold]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > [flow::report_file electrical]
    report_tns > [flow::report_file tns]
    report_wns > [flow::report_file wns]
    return [list $worst $total $hold]
}

# Worst and total setup slack and worst hold slack of each corner, in ns.
proc flow::corner_figures {} {
    set figures {}
    foreach scene [sta::scenes] {
        set corner [$scene name]
        dict set figures wns_$corner [expr {1e9 * [sta::worst_slack_scene $scene max]}]
        dict set figures tns_$corner [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]
        dict set figures hold_$corner [expr {1e9 * [sta::worst_slack_scene $scene min]}]
    }
    return $figures
}

# Ends short of a setup or hold margin at any corner, and pins over a slew, capacitance or fanout limit.
proc flow::timing_misses {{setup_margin 0} {hold_margin 0}} {
    set count 0
    foreach delay {max min} margin [list $setup_margin $hold_margin] {
        with_output_to_variable text [list report_checks -path_delay $delay -format end -slack_max $margin -digits 4 \
            -group_path_count 100000]
        foreach line [split $text \n] {
            if {[regexp {^\S+(?:\s+\(\S+\))?\s+[-\d.]+\s+[-\d.]+\s+([-\d.]+)(?:\s+\(\w+\))?\s*$} $line -> slack]
                && $slack < $margin} { incr count }
        }
    }
    with_output_to_variable text [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
    incr count [regexp -all {\(VIOLATED\)} $text]
    return $count
}

proc flow::print_figures {figures} {
    set line "$::flow(stage):"
    dict for {key value} $figures {
        append line [expr {[string is double -strict $value] && ![string is integer $value] ?
            [format " %s %.3f" $key $value] : " $key $value"}]
    }
    puts $line
}

proc flow::record_metrics {metrics} {
    set file [open [file join $::flow(reports) $::flow(stage)_metrics.json] w]
    set items {}
    dict for {key value} $metrics {
        if {[string is double -strict $value]} {
            lappend items "  \"$key\": $value"
        } else {
            lappend items "  \"$key\": \"$value\""
        }
    }
    puts $file "\{\n[join $items ",\n"]\n\}"
    close $file
}

# Clock arrival at each macro's clock pin beside the register tree's spread.
proc flow::report_macro_clocks {} {
    set file [open [flow::report_file macro_clocks] w]
    foreach inst [[flow::block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} continue
            foreach scene [sta::scenes] {
                with_output_to_variable text [list report_arrival -scene [$scene name] -digits 3 $pin]
                puts $file "[get_full_name $pin] [$scene name] $text"
            }
        }
    }
    close $file
}

# Buffers and inverters that repair left driving nothing, which the extractor then leaves without parasitics.
# Removing one can leave the buffer ahead of it without a load, so the search repeats until it finds none.
proc flow::remove_dead_buffers {} {
    set removed 0
    set found 1
    while {$found} {
        set found [flow::remove_dead_buffers_once]
        incr removed $found
    }
    return $removed
}

proc flow::remove_dead_buffers_once {} {
    set removed 0
    foreach inst [[flow::block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} continue
        if {[$inst isDoNotTouch]} continue
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set output $iterm }
        }
        if {$output eq ""} continue
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
    }
    return $removed
}

proc flow::cell_count {} {
    set count 0
    foreach inst [[flow::block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        incr count
    }
    return $count
}

# Markers that the router left, from its report.
proc flow::route_violations {report} {
    if {![file exists $report]} { return 0 }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $count
}

# CHECKS
# A stage stops here rather than hand a broken database to the next one.
proc flow::require {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        error "flow check failed: $message"
    }
}

proc flow::unconnected_supply_pins {} {
    set missing {}
    foreach inst [[flow::block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { lappend missing "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    return $missing
}

proc flow::check_macros {} {
    set die [[flow::block] getDieArea]
    set bad {}
    foreach inst [[flow::block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            lappend bad "[$inst getName] not fixed"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
            [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend bad "[$inst getName] outside the die"
        }
    }
    return $bad
}

# The floorplan's settings as the stage used them, for the floorplan check.
proc flow::write_settings {} {
    set items {}
    foreach key [lsort [array names ::flow]] {
        set value $::flow($key)
        if {[string is double -strict $value]} {
            lappend items "  \"$key\": $value"
        } else {
            lappend items "  \"$key\": \"[string map {\" \\\" \\ \\\\} $value]\""
        }
    }
    set file [open [file join $::flow(build) settings.json] w]
    puts $file "\{\n[join $items ",\n"]\n\}"
    close $file
}
