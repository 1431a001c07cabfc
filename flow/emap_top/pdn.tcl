# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# TRUNKS AND STRAPS
# Both rails run up the west margin, the centre channel and the east margin on TopMetal1, where no bank lies.
# TopMetal2 straps cross the whole die and join each trunk of their own rail, the banks' TopMetal1 pins and the
# spine's straps.
set die [[flow::block] getDieArea]
set core [[flow::block] getCoreArea]
set core_x [flow::um [$core xMin]]
set bank_width [flow::um [[[lindex [flow::instances_of emap_bank] 0] getMaster] getWidth]]
set west_trunk [expr {($::flow(side_margin) - 2 * $::flow(trunk_width) - $::flow(trunk_spacing)) / 2}]
set centre_x [expr {$::flow(side_margin) + $bank_width}]
set centre_trunk [expr {$centre_x + ($::flow(centre_channel) - 2 * $::flow(centre_trunk_width) - $::flow(trunk_spacing)) / 2}]
set east_trunk [expr {[flow::um [$die xMax]] - $::flow(side_margin) + $west_trunk}]
set trunks [list $west_trunk $::flow(trunk_width) $centre_trunk $::flow(centre_trunk_width) \
    $east_trunk $::flow(trunk_width)]

define_pdn_grid -name top
add_pdn_stripe -grid top -layer Metal1 -width $::flow(rail_width) -followpins
foreach {x width} $trunks {
    foreach name {VDD VSS} offset [list 0 [expr {$width + $::flow(trunk_spacing)}]] {
        add_pdn_stripe -grid top -layer TopMetal1 -width $width -pitch [flow::um [$die dx]] -nets $name \
            -offset [expr {$x + $offset + $width / 2 - $core_x}] -number_of_straps 1 -extend_to_boundary
    }
}

# Spine straps stand between the trunks, and the banks cut them off above and below the spine.
foreach x [list [expr {$::flow(side_margin) + $::flow(topmetal1_pitch) / 2}] \
        [expr {$centre_x + $::flow(centre_channel) + $::flow(topmetal1_pitch) / 2}]] {
    add_pdn_stripe -grid top -layer TopMetal1 -width $::flow(topmetal1_width) -pitch $::flow(topmetal1_pitch) \
        -offset [expr {$x - $core_x}] -number_of_straps [expr {int(($bank_width - $::flow(topmetal1_pitch)) / $::flow(topmetal1_pitch))}]
}
add_pdn_stripe -grid top -layer TopMetal2 -width $::flow(topmetal2_width) -pitch $::flow(topmetal2_pitch) \
    -offset [expr {$::flow(topmetal2_pitch) / 2}] -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# BANKS
# A bank's supply pins are its TopMetal1 straps, so its grid only joins them to the TopMetal2 straps.
define_pdn_grid -name banks -macro -cells {emap_bank} -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {TopMetal1 TopMetal2}

# VICTIM MACRO
define_pdn_grid -name victim -macro -cells [list $::flow(victim_macro)] -halo {0 0 0 0}
add_pdn_stripe -grid victim -layer Metal5 -width $::flow(metal5_width) -pitch $::flow(metal5_pitch) \
    -offset [expr {$::flow(metal5_pitch) / 2}]
add_pdn_connect -grid victim -layers {Metal4 Metal5}
add_pdn_connect -grid victim -layers {Metal5 TopMetal1}

pdngen

# TAPS
# Each rail enters at the north and south ends of its three trunks.
foreach name {VDD VSS} type {POWER GROUND} {
    set net [[flow::block] findNet $name]
    set bterm [$net get1stBTerm]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setSigType $type
        $bterm setIoType INOUT
        $bterm setSpecial
    }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
}
set layer [[ord::get_db_tech] findLayer TopMetal1]
foreach {x width} $trunks {
    foreach name {VDD VSS} offset [list 0 [expr {$width + $::flow(trunk_spacing)}]] {
        set bterm [[[flow::block] findNet $name] get1stBTerm]
        set left [flow::dbu [expr {$x + $offset}]]
        set right [flow::dbu [expr {$x + $offset + $width}]]
        foreach {bottom top} [list [$die yMin] [expr {[$die yMin] + [flow::dbu 2]}] \
                [expr {[$die yMax] - [flow::dbu 2]}] [$die yMax]] {
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $layer $left $bottom $right $top
            $bpin setPlacementStatus FIRM
        }
    }
}

flow::require {[llength [flow::unconnected_supply_pins]] == 0} \
    "supply pins left open: [lrange [flow::unconnected_supply_pins] 0 9]"
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [flow::report_file grid_$net]
}
