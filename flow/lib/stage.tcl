set flow_lib [file dirname [file normalize [info script]]]
foreach part {common scan} { source [file join $flow_lib $part.tcl] }

# SETTINGS OF THE RUN
array set ::flow {
    srams {}
    blocks {}
    block_lefs {}
    block_views {}
    input ""
    def ""
    corners slow
    output ""
    wire_rc_signal Metal3
    wire_rc_clock Metal5
    cts_options {}
    port_skew_target ""
    leaf_gate *u_leaf_*
    no_driving_cell 0
    parasitics placement
    saved 0
    corner_stages {clock groute droute eco final}
    stage_corners {slow fast}
    tree_stages {groute droute eco final abstract}
}
foreach {key variable} {
    top FLOW_TOP stage FLOW_STAGE netlist FLOW_NETLIST sdc FLOW_SDC input FLOW_INPUT output FLOW_OUTPUT
    def FLOW_DEF no_driving_cell FLOW_NO_DRIVING_CELL reports FLOW_REPORTS build FLOW_BUILD block_views FLOW_BLOCK_VIEWS corners FLOW_CORNERS
    port_skew_target FLOW_PORT_SKEW_TARGET
} {
    if {[info exists ::env($variable)]} { set ::flow($key) $::env($variable) }
}
file mkdir $::flow(reports)

source [file join [file dirname $flow_lib] $::flow(top) setup.tcl]
set ::flow(pin_table) [file join [file dirname $flow_lib] pins $::flow(top).csv]

# Stages behind the tree repair and time at the slow and fast corners, with propagated clocks.
if {![info exists ::env(FLOW_CORNERS)] && $::flow(stage) in $::flow(corner_stages)} {
    set ::flow(corners) $::flow(stage_corners)
}
set ::flow(tree_built) [expr {$::flow(stage) in $::flow(tree_stages)}]

# Settings that only the router understands, for every stage and then for this one.
set session_hook [file join $::env(FLOW_HOOKS) session.tcl]
if {[file exists $session_hook]} { source $session_hook }

# DESIGN
flow::read_libraries $::flow(corners)
flow::load_design
flow::read_constraints
if {$::flow(input) ne ""} { flow::set_layers }

# STAGE
set hook [file join $::env(FLOW_HOOKS) $::flow(stage).tcl]
if {[file exists $hook]} { source $hook }
set script [file join [file dirname $flow_lib] $::flow(top) $::flow(stage).tcl]
if {![file exists $script]} { set script [file join $flow_lib $::flow(stage).tcl] }
source $script

if {$::flow(output) ne ""} { flow::save }
