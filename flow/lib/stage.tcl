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
    wire_rc_signal Metal3
    wire_rc_clock Metal5
    output ""
    no_driving_cell 0
}
foreach {key variable} {
    top FLOW_TOP stage FLOW_STAGE netlist FLOW_NETLIST sdc FLOW_SDC input FLOW_INPUT output FLOW_OUTPUT
    def FLOW_DEF no_driving_cell FLOW_NO_DRIVING_CELL reports FLOW_REPORTS build FLOW_BUILD block_views FLOW_BLOCK_VIEWS corners FLOW_CORNERS
} {
    if {[info exists ::env($variable)]} { set ::flow($key) $::env($variable) }
}
file mkdir $::flow(reports)

source [file join [file dirname $flow_lib] $::flow(top) setup.tcl]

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
