# The output pin of a register named in the RTL. Synthesis may rename the cell, so the net of that name
# leads to it where no cell of that name has a Q pin.
proc register_output {name} {
    foreach candidate [list $name [string map {. /} $name]] {
        set pins [get_pins -quiet $candidate/Q]
        if {![llength $pins]} {
            set pins [get_pins -quiet -of_objects [get_nets -quiet $candidate] -filter "direction == output"]
        }
        if {[llength $pins] == 1} {
            return $pins
        }
    }
    error "no single register drives $name"
}
