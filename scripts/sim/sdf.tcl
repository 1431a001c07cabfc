# LIBRARIES OF THE CORNER
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(SDF_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${cell_corner}.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_${macro_corner}.lib
}

# THE CHIP WITH ITS BANKS EXPANDED
# The banks are linked from their own netlist and parasitics rather than their abstract, so that the simulation
# gets the delay of every cell inside them.
read_verilog $::env(SDF_BANK_NETLIST)
read_verilog $::env(SDF_TOP_NETLIST)
link_design emap_top
read_spef $::env(SDF_TOP_SPEF)
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    read_spef -path $bank $::env(SDF_BANK_SPEF)
}
write_sdf -divider / -digits 4 -no_timestamp -no_version $::env(SDF_OUT)
