# HELD CELLS
# The port buffers, held since placement, the clock trunk and the root gates stay as they are. A repair that
# resized or moved a root gate would shift every tree behind it.
set held 0
set trunk 0
foreach inst [[flow::block] getInsts] {
    if {![$inst isDoNotTouch]} continue
    incr held
    if {[string match clk_trunk_* [$inst getName]] || [[$inst getMaster] getName] eq $::flow(root_gate)} { incr trunk }
}
flow::require {$trunk > $::flow(root_gate_count)} "the clock trunk and root gates are no longer held"
puts "eco: $held cells held, $trunk of them on the clock trunk and at the root"

# TIMING OF THE ROUTED LAYOUT
set ::flow(parasitics) extracted
flow::extract
set misses [flow::timing_misses $::flow(eco_setup_margin) $::flow(eco_hold_margin)]

# PORT REGISTERS
# The host and destage ports are timed against the mean arrival at their registers, and sign-off bounds how far any
# one of them may stray from it. The tree builder can leave a branch late once the wires are real, so while a port
# register trails the mean by more than the target, the slowest buffer on its clock path is made one size stronger,
# and the touched nets are routed again. Release 1.2 sets no target.
proc late_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    flow::require {[regexp {\^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} "no arrival at [get_full_name $pin]"
    return $late
}

proc port_clock_pins {} {
    set ports_in [get_ports {cmd_valid cmd_data[*] res_ready dst_ready}]
    set ports_out [get_ports {cmd_ready res_valid res_data[*] dst_valid dst_data[*]}]
    set pins {}
    foreach cell [concat [get_fanout -from $ports_in -endpoints_only -only_cells] \
            [get_fanin -to $ports_out -startpoints_only -only_cells]] {
        if {[get_full_name $cell] eq ""} continue
        set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
        if {$clock_pin ne ""} { dict set pins [get_full_name $cell] $clock_pin }
    }
    return [dict values $pins]
}

# Returns the latest port register's clock pin and how far it trails the mean arrival.
proc latest_port_register {pins} {
    set sum 0.0
    set latest ""
    foreach pin $pins {
        set arrival [late_arrival $pin]
        set sum [expr {$sum + $arrival}]
        if {$latest eq "" || $arrival > $latest_arrival} {
            set latest $pin
            set latest_arrival $arrival
        }
    }
    return [list $latest [expr {$latest_arrival - $sum / [llength $pins]}]]
}

if {$::flow(port_skew_target) ne ""} {
    set pins [port_clock_pins]
    lassign [latest_port_register $pins] latest trail
    set before $trail
    set stronger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    set sized {}
    if {$trail > $::flow(port_skew_target)} {
        remove_fillers
        global_route -start_incremental
        while {$trail > $::flow(port_skew_target) && [llength $sized] < 24} {
            set slowest ""
            set net [get_nets -of_objects $latest]
            while {1} {
                set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
                if {$driver eq ""} break
                set cell [get_cells -of_objects $driver]
                set inst [[flow::block] findInst [get_full_name $cell]]
                if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} break
                set input [get_pins -of_objects $cell -filter "direction == input"]
                set delay [expr {[late_arrival $driver] - [late_arrival $input]}]
                if {[dict exists $stronger [[$inst getMaster] getName]] && ($slowest eq "" || $delay > $slowest_delay)} {
                    set slowest $inst
                    set slowest_delay $delay
                }
                set net [get_nets -of_objects $input]
            }
            flow::require {$slowest ne ""} "no buffer on the clock path of [get_full_name $latest] can be sized up"
            replace_cell [$slowest getName] [dict get $stronger [[$slowest getMaster] getName]]
            lappend sized [$slowest getName]
            lassign [latest_port_register $pins] latest trail
        }
        detailed_placement
        global_route -end_incremental
        detailed_route -output_drc [flow::report_file drc_port] -verbose 1
        filler_placement $::flow(fill_cells)
        global_connect
        flow::extract
        lassign [latest_port_register $pins] latest trail
        set misses [flow::timing_misses $::flow(eco_setup_margin) $::flow(eco_hold_margin)]
    }
    puts [format "eco: %d port registers, the latest %.3f ns after their mean arrival, %.3f ns before; %d tree buffers sized up (%s)" \
        [llength $pins] $trail $before [llength $sized] [join [lsort -unique $sized]]]
    flow::require {$trail <= $::flow(port_skew_target)} "a port register trails the mean arrival by [format %.3f $trail] ns"
}

# REPAIR ROUNDS
# As in the bank, each round repairs on the extracted wires and reroutes what it touched. The banks are timed by
# their views, so only the top's side of each boundary path can change here.
for {set round 1} {$round <= $::flow(eco_rounds) && $misses > 0} {incr round} {
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $::flow(eco_setup_margin)
    repair_timing -hold -hold_margin $::flow(eco_hold_margin)
    puts "eco: [flow::remove_dead_buffers] buffers without loads removed"
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc [flow::report_file drc_$round] -verbose 1
    filler_placement $::flow(fill_cells)
    global_connect
    flow::extract
    set after [flow::timing_misses $::flow(eco_setup_margin) $::flow(eco_hold_margin)]
    puts "eco: round $round leaves $after ends short of the margins, against $misses"
    if {$after >= $misses} break
    set misses $after
}

# CHECKS
# Diodes come only from the antenna repair at global routing, where the check finds a violation. Each round
# that reroutes is checked again.
set last [lindex [lsort -dictionary [glob -nocomplain [flow::report_file drc_*]]] end]
set violations [expr {$last eq "" ? 0 : [flow::route_violations $last]}]
set antennas [check_antennas -report_file [flow::report_file antenna]]
check_placement -verbose
flow::save

# TIMING
lassign [flow::report_timing] worst total hold
set figures [dict merge [flow::corner_figures] [dict create cells [flow::cell_count] \
    area_um2 [flow::standard_cell_area] utilization [flow::utilization] drc $violations antennas $antennas]]
flow::record_metrics [dict merge [dict create stage eco] $figures]
flow::print_figures $figures
