# The netlist of a stage's database is named after it (place.odb gives place.v).
write_verilog [file rootname $::flow(input)].v
