# NAMES
# The edits name cells and nets as the Verilog netlist does. The database may keep a backslash before each bracket,
# so both sides are compared without backslashes.
proc plain_name {name} { string map {\\ {}} $name }

proc name_map {objects} {
    set map [dict create]
    foreach object $objects { dict set map [plain_name [$object getName]] $object }
    return $map
}

proc resolve {map name kind} {
    flow::require {[dict exists $map $name]} "no $kind $name in the start database"
    dict get $map $name
}

proc read_edits {path} {
    set script {
import json, sys
edits = json.load(open(sys.argv[1]))
for cell in edits["added"]:
    print("added", cell["name"], cell["master"], *(f"{pin} {net}" for pin, net in sorted(cell["pins"].items())))
for item in edits["reconnect"]:
    print("reconnect", item["instance"], item["pin"], item["net"], item["was"])
for name in edits["removed"]:
    print("removed", name)
}
    lmap line [split [exec python3 -c $script $path] \n] { split $line " " }
}

# TIMING REPORTS
# The one-cycle update path runs from the window registers to the stage-5 view registers, in the clk group, apart
# from the scan_en bound that also ends there. After the edit the same pins are timed again, beside the worst
# such path of the edited layout. The top has no such path, and reports only its worst paths.
proc path_pins {text} {
    set arrival [string first "data arrival time" $text]
    flow::require {$arrival > 0} "no path in the report"
    regexp -all -inline {\S+/\w+(?= \()} [string range $text 0 $arrival]
}

proc slack_of {text} {
    flow::require {[regexp {(-?[0-9.]+)\s+slack} $text -> slack]} "no slack in the report"
    return $slack
}

proc report_eco_timing {when} {
    set view [get_cells -quiet u_pipe.stage5_view*]
    set figures {}
    foreach corner $::flow(corners) {
        if {[llength $view] > 0} {
            set file [open [flow::report_file ${when}_one_cycle_$corner] w]
            if {[info exists ::one_cycle_pins($corner)]} {
                set pins $::one_cycle_pins($corner)
                set missing {}
                foreach pin $pins {
                    if {[llength [get_pins -quiet $pin]] == 0} { lappend missing $pin }
                }
                flow::require {[llength $missing] == 0} "the one-cycle path lost $missing"
                set through {}
                foreach pin [lrange $pins 1 end-1] { lappend through -through [get_pins $pin] }
                with_output_to_variable text [list report_checks -path_delay max -scenes $corner \
                    -from [get_pins [lindex $pins 0]] {*}$through -to [get_pins [lindex $pins end]] \
                    -fields {slew cap fanout input_pins} -digits 3]
                flow::require {[path_pins $text] eq $pins} "the one-cycle path runs through other pins after the edit"
                puts $file "Path of the start database\n\n$text"
                dict set figures one_cycle_${when}_$corner [slack_of $text]
            }
            with_output_to_variable text [list report_checks -path_delay max -to $view -path_group clk \
                -scenes $corner -group_path_count 5 -fields {slew cap fanout input_pins} -digits 3]
            puts $file "Worst paths\n\n$text"
            close $file
            if {![info exists ::one_cycle_pins($corner)]} {
                set ::one_cycle_pins($corner) [path_pins $text]
                dict set figures one_cycle_${when}_$corner [slack_of $text]
            } else {
                dict set figures one_cycle_worst_${when}_$corner [slack_of $text]
            }
        }
        report_checks -path_delay max -scenes $corner -group_path_count 20 -fields {slew cap fanout input_pins} \
            -digits 3 > [flow::report_file ${when}_setup_$corner]
        report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 3 \
            > [flow::report_file ${when}_hold_$corner]
    }
    return $figures
}

# PLACEMENT OF THE START CELLS
proc lock_start_cells {} {
    foreach inst $::start_cells { $inst setPlacementStatus LOCKED }
}

proc restore_start_cells {} {
    foreach inst $::start_cells { $inst setPlacementStatus [dict get $::start_places $inst status] }
}

# Start cells that moved, turned or changed master since the edits.
proc start_cells_changed {} {
    set changed {}
    foreach inst $::start_cells {
        set place [dict get $::start_places $inst]
        if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne
            [list [dict get $place x] [dict get $place y] [dict get $place orient] [dict get $place master]]} {
            lappend changed [$inst getName]
        }
    }
    return $changed
}

proc signal_iterms {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} continue
        lappend iterms $iterm
    }
    return $iterms
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# START DATABASE
# The stage is not among those that know the tree stands, so its port budgets came without the registers' clock
# arrival. The constraints are read again as the routed stages read them.
set block [flow::block]
set ::flow(tree_built) 1
flow::read_constraints

# The start is timed on the parasitics that its own final stage extracted, so that this session extracts only
# after its edits are saved.
foreach corner $::flow(corners) {
    set spef [file join [file dirname $::flow(input)] $::flow(top)_$corner.spef]
    flow::require {[file exists $spef]} "no parasitics $spef of the start database"
    read_spef -corner $corner $spef
}
set before [report_eco_timing before]
dict for {key value} [flow::corner_figures] { dict set before ${key}_before $value }

# INCREMENTAL SESSION
remove_fillers
global_route -start_incremental

set ::start_cells [$block getInsts]
set ::start_places [dict create]
foreach inst $::start_cells {
    lassign [$inst getLocation] x y
    dict set ::start_places $inst [dict create status [$inst getPlacementStatus] x $x y $y \
        orient [$inst getOrient] master [[$inst getMaster] getName]]
}

# EDITS
set edits [read_edits $::env(FLOW_EDITS)]
set insts [name_map $::start_cells]
set nets [name_map [$block getNets]]
set touched [dict create]

foreach edit [lsearch -all -inline -index 0 $edits added] {
    foreach {pin name} [lrange $edit 3 end] {
        if {[dict exists $nets $name]} continue
        flow::require {[string match eco_net_* $name]} "no net $name in the start database"
        dict set nets $name [odb::dbNet_create $block $name]
    }
}

set added {}
foreach edit [lsearch -all -inline -index 0 $edits added] {
    lassign $edit - name master_name
    flow::require {![dict exists $insts $name]} "cell $name is in the start database already"
    set master [[ord::get_db] findMaster $master_name]
    flow::require {$master ne "NULL"} "no cell $master_name in the library"
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} [lrange $edit 3 end] {
        set iterm [$inst findITerm $pin]
        flow::require {$iterm ne "NULL"} "$master_name has no pin $pin"
        set net [dict get $nets $net_name]
        $iterm connect $net
        dict set touched [$net getName] 1
    }
    lappend added $inst
}

foreach edit [lsearch -all -inline -index 0 $edits reconnect] {
    lassign $edit - inst_name pin net_name was
    set iterm [[resolve $insts $inst_name cell] findITerm $pin]
    flow::require {$iterm ne "NULL"} "$inst_name has no pin $pin"
    set old [$iterm getNet]
    flow::require {$old ne "NULL" && [plain_name [$old getName]] eq $was} "$inst_name/$pin is not on $was"
    set net [resolve $nets $net_name net]
    $iterm disconnect
    $iterm connect $net
    dict set touched [$old getName] 1
    dict set touched [$net getName] 1
}

# A removed cell's nets are rerouted, and a net left with no pin at all goes with it.
set removed_names [dict create]
foreach edit [lsearch -all -inline -index 0 $edits removed] {
    set inst [resolve $insts [lindex $edit 1] cell]
    foreach iterm [signal_iterms $inst] { dict set touched [[$iterm getNet] getName] 1 }
    dict set removed_names $inst 1
    odb::dbInst_destroy $inst
}
set kept {}
foreach inst $::start_cells {
    if {![dict exists $removed_names $inst]} { lappend kept $inst }
}
set ::start_cells $kept

set dropped_nets 0
set undriven {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr dropped_nets
        continue
    }
    set drivers 0
    foreach iterm [$net getITerms] { incr drivers [$iterm isOutputSignal] }
    foreach bterm [$net getBTerms] { incr drivers [expr {[$bterm getIoType] eq "INPUT"}] }
    if {$drivers != 1} { lappend undriven "[plain_name $name] ($drivers drivers)" }
}
flow::require {[llength $undriven] == 0} "nets without exactly one driver after the edits: [lrange $undriven 0 9]"
puts "function_eco: [llength $added] cells added, [dict size $removed_names] removed, $dropped_nets nets without pins removed"

# FIRST PLACES
# Each new cell starts at the mean of the pins that it connects to. A cell whose neighbours are all new waits for
# them, so the passes repeat until every cell has a place.
set core [$block getCoreArea]
set pending $added
set new_cells [dict create]
foreach inst $added { dict set new_cells $inst 1 }
set first_places [dict create]
while {[llength $pending] > 0} {
    set waiting {}
    foreach inst $pending {
        set points {}
        foreach iterm [signal_iterms $inst] {
            set net [$iterm getNet]
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $new_cells $neighbour] && ![dict exists $first_places $neighbour]} continue
                lappend points [centre [$other getBBox]]
            }
            foreach bterm [$net getBTerms] { lappend points [centre [$bterm getBBox]] }
        }
        if {[llength $points] == 0} {
            lappend waiting $inst
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach point $points {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        set master [$inst getMaster]
        set x [expr {$sum_x / [llength $points] - [$master getWidth] / 2}]
        set y [expr {$sum_y / [llength $points] - [$master getHeight] / 2}]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set first_places $inst [list $x $y]
    }
    flow::require {[llength $waiting] < [llength $pending]} \
        "no placed neighbour for [join [lmap inst $waiting { $inst getName }] {, }]"
    set pending $waiting
}

# LEGALIZATION
# Every start cell is locked, so only the new cells move to free sites.
lock_start_cells
detailed_placement
check_placement -verbose
set moved [start_cells_changed]
set file [open [flow::report_file legalization] w]
puts $file [format "%-16s %-18s %10s %10s %10s %10s %8s" cell master first_x first_y x y moved_um]
set largest 0.0
foreach inst $added {
    lassign [dict get $first_places $inst] first_x first_y
    lassign [$inst getLocation] x y
    set distance [flow::um [expr {abs($x - $first_x) + abs($y - $first_y)}]]
    set largest [expr {max($largest, $distance)}]
    puts $file [format "%-16s %-18s %10.2f %10.2f %10.2f %10.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
        [flow::um $first_x] [flow::um $first_y] [flow::um $x] [flow::um $y] $distance]
}
puts $file "\nnew cells placed: [llength $added], largest move [format %.2f $largest] um"
puts $file "start cells moved: [llength $moved]"
foreach name $moved { puts $file "  $name" }
close $file
flow::require {[llength $moved] == 0} "legalization moved [llength $moved] start cells"
restore_start_cells

# WIRES OF THE TOUCHED NETS
# Every net whose pins changed loses its wires and is routed again from the updated guides.
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set file [open [flow::report_file rerouted] w]
puts $file [join [lsort -dictionary [dict keys $touched]] \n]
close $file
global_route -end_incremental
detailed_route -output_drc [flow::report_file drc] -verbose 1
set violations [flow::route_violations [flow::report_file drc]]

# REPAIR OF THE NEW CELLS
# The new cells join start nets whose drivers were sized for their old loads, so setup is repaired with every start
# cell held under dont_touch and locked: repair sizes only new cells and buffers the joins, in free sites, and the
# start cells' own flags come back after it. Hold is left alone, because the hold repair also pads start paths that
# the edit did not touch. FLOW_ECO_REPAIR = 0 leaves the step out.
set repaired 0
if {[info exists ::env(FLOW_ECO_REPAIR)] && $::env(FLOW_ECO_REPAIR)} {
    set repaired 1
    set ::flow(parasitics) extracted
    flow::extract
    set held {}
    foreach inst $::start_cells {
        if {[$inst isDoNotTouch]} continue
        $inst setDoNotTouch 1
        lappend held $inst
    }
    global_route -start_incremental
    repair_timing -setup -setup_margin $::flow(eco_setup_margin)
    lock_start_cells
    detailed_placement
    restore_start_cells
    global_route -end_incremental
    detailed_route -output_drc [flow::report_file drc_repair] -verbose 1
    set violations [flow::route_violations [flow::report_file drc_repair]]
    foreach inst $held { $inst setDoNotTouch 0 }
}

# ANTENNAS
# Diodes go into the sites that fill left free, with the start cells locked again. Each round routes once more.
for {set round 1} {$round <= $::flow(eco_rounds)} {incr round} {
    if {[check_antennas -report_file [flow::report_file antenna_$round]] == 0} break
    lock_start_cells
    repair_antennas $::flow(antenna_cell) -ratio_margin $::flow(antenna_margin)
    restore_start_cells
    detailed_route -output_drc [flow::report_file drc_$round] -verbose 1
    set violations [flow::route_violations [flow::report_file drc_$round]]
}

# FILL AND CHECKS
filler_placement $::flow(fill_cells)
global_connect
set antennas [check_antennas -report_file [flow::report_file antenna]]
check_placement -verbose
set missing [flow::unconnected_supply_pins]
flow::require {[llength $missing] == 0} "supply pins left open: [lrange $missing 0 9]"
set changed [start_cells_changed]
flow::require {[llength $changed] == 0} "start cells changed: [lrange $changed 0 9]"

set start_names [dict create]
foreach inst $::start_cells { dict set start_names [$inst getName] 1 }
set added_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller] || [dict exists $start_names [$inst getName]]} continue
    incr added_count
}
flow::save

# TIMING AFTER THE EDIT
set ::flow(parasitics) extracted
flow::extract
set after [report_eco_timing after]
set figures [dict merge [flow::corner_figures] $after $before [dict create cells [flow::cell_count] \
    added $added_count removed [dict size $removed_names] rerouted [dict size $touched] drc $violations \
    antennas $antennas repaired $repaired area_um2 [flow::standard_cell_area] utilization [flow::utilization]]]
flow::record_metrics [dict merge [dict create stage function_eco] $figures]
flow::print_figures $figures
