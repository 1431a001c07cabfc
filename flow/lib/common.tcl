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
    read_sdc $::flow(sdc)
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    set_wire_rc -signal -layer $::flow(wire_rc_signal)
    set_wire_rc -clock -layer $::flow(wire_rc_clock)
}

proc flow::set_layers {} {
    set_routing_layers -signal $::flow(signal_layers) -clock $::flow(clock_layers)
}

proc flow::save {} {
    write_db $::flow(output)
    if {$::flow(def) ne ""} { write_def $::flow(def) }
}

# QUERIES
proc flow::block {} { ord::get_db_block }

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

proc flow::signal_ports {} {
    flow::ports_with_prefix {""}
}

proc flow::um {dbu} {
    expr {double($dbu) / [[flow::block] getDbUnitsPerMicron]}
}

proc flow::dbu {um} {
    expr {round($um * [[flow::block] getDbUnitsPerMicron])}
}

# Snap a coordinate in um down to a multiple of a grid in um.
proc flow::snap {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

proc flow::standard_cell_area {} {
    set area 0.0
    foreach inst [[flow::block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isPad]} continue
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

proc flow::core_area {} {
    set core [[flow::block] getCoreArea]
    expr {[flow::um [$core dx]] * [flow::um [$core dy]]}
}

# REPORTS
proc flow::report_file {name} {
    file join $::flow(reports) $::flow(stage)_$name.rpt
}

proc flow::report_timing {} {
    estimate_parasitics -placement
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

proc flow::cell_count {} {
    set count 0
    foreach inst [[flow::block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        incr count
    }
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
