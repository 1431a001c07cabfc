# SETTINGS OF THE RUN
foreach name {CHECK_LEVEL CHECK_DEF CHECK_SPEF CHECK_ACTIVITY CHECK_SCOPE CHECK_OUT CHECK_SUPPLY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set level $::env(CHECK_LEVEL)
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

# LAYOUT AND LIBRARIES AT THE TYPICAL CORNER
read_lef [file join $kit sg13g2_stdcell lef sg13g2_tech.lef]
read_lef [file join $kit sg13g2_stdcell lef sg13g2_stdcell.lef]
foreach macro $macros { read_lef [file join $kit sg13g2_sram lef $macro.lef] }
read_liberty [file join $kit sg13g2_stdcell lib sg13g2_stdcell_typ_1p20V_25C.lib]
foreach macro $macros { read_liberty [file join $kit sg13g2_sram lib ${macro}_typ_1p20V_25C.lib] }
if {$level eq "emap_top"} {
    read_lef $::env(CHECK_BANK_LEF)
    read_liberty $::env(CHECK_BANK_LIB)
}
read_def $::env(CHECK_DEF)
if {$::env(CHECK_SPEF) ne "estimate"} { read_spef $::env(CHECK_SPEF) }
set ::clock_tree_built 1
read_sdc [file join constraints $level func.sdc]
set_propagated_clock [all_clocks]
read_saif -scope $::env(CHECK_SCOPE) $::env(CHECK_ACTIVITY)
with_output_to_variable coverage { report_activity_annotation }

# BANKS AT THE TOP
# Each bank draws the power that the flat analysis gave its instance.
if {$level eq "emap_top"} {
    set file [open $::env(CHECK_BANK_POWER)]
    set banks_power {}
    foreach line [split [read $file] \n] {
        if {[lindex $line 0] eq "instance"} {
            set_pdnsim_inst_power -inst [lindex $line 1] -power [lindex $line 2]
            lappend banks_power [lindex $line 2]
        }
    }
    close $file
    if {[llength $banks_power] != 4} { error "power of [llength $banks_power] banks given, not four" }
}

# SOURCES
# The top is fed over its supply pins, the ends of the three TopMetal1 trunks of each rail. A bank is fed where the top's TopMetal2
# straps cross its TopMetal1 supply pins, every strap pitch along each pin.
proc tap_pins {net} {
    # The top's supply pins are its taps: the ends of the TopMetal1 trunks, as the power grid script makes them.
    set taps {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} { error "[$net getName] has a pin off TopMetal1" }
                lappend taps [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
                    [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
            }
        }
    }
    return $taps
}

proc pin_feeds {net pitch} {
    set feeds {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
                set size [expr {[$box getDX] / 1000.0}]
                for {set y [expr {[$box yMin] / 1000.0 + $pitch / 2}]} {$y < [$box yMax] / 1000.0} {set y [expr {$y + $pitch}]} {
                    lappend feeds [list $x $y $size]
                }
            }
        }
    }
    return $feeds
}

# GRID GEOMETRY
# Every special wire and via array of a rail, and the supply pins of the macros and banks, in microns. The density
# check takes the width of each solver segment and the cuts of each array from it.
proc write_grid {net path} {
    set file [open $path w]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                puts $file "wire [[$box getTechLayer] getName] [microns $rect]"
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            } elseif {[$via isViaRotated]} {
                error "rotated via [$via getName] on [$net getName]"
            }
            lassign [$box getViaXY] x y
            set cuts {}
            set metals {}
            foreach shape [$via getBoxes] {
                set layer [$shape getTechLayer]
                set rect [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] \
                    [expr {$y + [$shape yMax]}]]
                if {[$layer getType] eq "CUT"} {
                    dict lappend cuts [$layer getName] $rect
                } else {
                    dict lappend metals [$layer getName] $rect
                }
            }
            if {[dict size $cuts] != 1} { error "via [$via getName] has [dict size $cuts] cut layers" }
            dict for {layer rects} $cuts {
                puts $file "via $layer [[$via getBottomLayer] getName] [[$via getTopLayer] getName] [llength $rects]\
                    [microns [bounding_box $rects]]"
            }
            dict for {layer rects} $metals {
                puts $file "pad $layer [microns [bounding_box $rects]]"
            }
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} continue
        set transform [$inst getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] eq "NULL"} continue
                set rect [odb::Rect x [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                $transform apply $rect
                puts $file "pin [[$inst getMaster] getName] [[$shape getTechLayer] getName]\
                    [microns [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]"
            }
        }
    }
    puts $file end
    close $file
}

proc bounding_box {rects} {
    lassign [lindex $rects 0] left bottom right top
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        set left [expr {min($left, $x0)}]
        set bottom [expr {min($bottom, $y0)}]
        set right [expr {max($right, $x1)}]
        set top [expr {max($top, $y1)}]
    }
    return [list $left $bottom $right $top]
}

proc microns {values} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [join [lmap value $values {format %.3f [expr {double($value) / $dbu}]}]]
}

# DROP OF EACH RAIL
file delete -force $::env(CHECK_OUT)
set result [open $::env(CHECK_OUT).new w]
puts $result [string trim $coverage]
puts $result "supply $::env(CHECK_SUPPLY)"
with_output_to_variable table { report_power -digits 6 }
foreach line [split $table \n] {
    if {[lindex $line 0] eq "Total" && [string is double -strict [lindex $line 4]]} {
        puts $result [format "power %s %s" $level [lindex $line 4]]
    }
}
if {[info exists banks_power]} { puts $result [format "power banks %.6e" [tcl::mathop::+ {*}$banks_power]] }
foreach {name role} {VDD power VSS ground} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "no supply net $name" }
    set volts [expr {$role eq "power" ? $::env(CHECK_SUPPLY) : 0.0}]
    set stem [file join [file dirname $::env(CHECK_OUT)] [file rootname [file tail $::env(CHECK_OUT)]]_$name]
    set voltages $stem.csv
    file delete -force $stem.current.csv $stem.grid
    write_grid $net $stem.grid
    set_pdnsim_net_voltage -net $name -voltage $volts
    if {$level eq "emap_top"} {
        # The solver feeds the net over its pins, which are the six taps. It also writes the current of every grid
        # segment, from which taps.py takes the current of each tap.
        set sources [tap_pins $net]
        if {[llength $sources] != 6} { error "$name has [llength $sources] TopMetal1 pin shapes, not six taps" }
        set file [open $stem.taps w]
        foreach source $sources { puts $file [join [concat TopMetal1 $source] " "] }
        close $file
        analyze_power_grid -net $name -voltage_file $voltages -enable_em -em_outfile $stem.current.csv
    } else {
        # A bank is fed where the top's straps cross its pins.
        set sources [pin_feeds $net $::env(CHECK_FEED_PITCH)]
        if {![llength $sources]} { error "$name has no TopMetal1 supply pin" }
        set file [open $stem.vsrc w]
        foreach source $sources { puts $file [join [concat $source $volts] ", "] }
        close $file
        analyze_power_grid -net $name -vsrc $stem.vsrc -voltage_file $voltages -enable_em -em_outfile $stem.current.csv
    }

    # Worst drop from the voltage at every instance pin of the rail.
    set file [open $voltages]
    gets $file
    set worst 0.0
    set pins 0
    while {[gets $file line] >= 0} {
        set voltage [lindex [split $line ,] end]
        if {![string is double -strict $voltage]} continue
        set drop [expr {$role eq "power" ? $volts - $voltage : $voltage}]
        set worst [expr {max($worst, $drop)}]
        incr pins
    }
    close $file
    if {!$pins} { error "no pin voltages for $name" }
    puts $result [format "drop %s %s %.6f %d %d" $level $name $worst $pins [llength $sources]]
}
puts $result "end"
close $result
file rename -force $::env(CHECK_OUT).new $::env(CHECK_OUT)
