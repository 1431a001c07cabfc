set level $::env(READ_LEVEL)
set out [open $::env(READ_OUT) w]

# ABSTRACT
foreach lef $::env(READ_LEFS) { read_lef $lef }
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    puts $out "lef_missing $level"
} else {
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    puts $out "lef_macro $level [$master getType] [expr {[$master getWidth] / double($dbu)}]\
        [expr {[$master getHeight] / double($dbu)}]"
    foreach mterm [$master getMTerms] {
        puts $out "lef_pin [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} continue
                puts $out "lef_shape [$mterm getName] [$layer getName] [expr {[$box xMin] / double($dbu)}]\
                    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]\
                    [expr {[$box yMax] / double($dbu)}]"
            }
        }
    }
}

# TIMING VIEWS
foreach {corner lib} $::env(READ_LIBERTY) {
    puts "READ liberty $corner $lib"
    if {[catch {read_liberty $lib} message]} {
        puts "READ error $message"
        puts $out "lib_error $corner $message"
        continue
    }
    puts "READ done"
    set cells [get_lib_cells -quiet */$level]
    set cell ""
    foreach candidate $cells {
        if {[get_full_name [$candidate liberty_library]] eq [file rootname [file tail $lib]]} { set cell $candidate }
    }
    if {$cell eq ""} {
        puts $out "lib_missing $corner $level"
        continue
    }
    puts $out "lib_cell $corner [get_full_name $cell] [get_property $cell area]"
    foreach port [get_lib_pins -of_objects $cell] {
        if {[$port is_bus]} continue
        puts $out "lib_pin $corner [get_name $port] [sta::liberty_port_direction $port]"
    }
    # Clock tree path arcs have no related pin.
    foreach arc [lindex [get_timing_edges -of_objects $cell] 0] {
        set from [$arc from]
        set from [expr {$from eq "NULL" ? "-" : [get_name $from]}]
        puts $out "lib_arc $corner $from [get_name [$arc to]] [string map {{ } _} [$arc role]]"
    }
}
close $out
