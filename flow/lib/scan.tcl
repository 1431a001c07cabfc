namespace eval flow {
    variable scan_twins {
        sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
        sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
        sg13g2_dfrbp_1 sg13g2_sdfrbp_1
        sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    }
    variable lockup_master sg13g2_dllrq_1
    variable tie_high_master sg13g2_tiehi
    variable tie_masters {sg13g2_tiehi sg13g2_tielo}
}

# NETS AND PINS
proc flow::net_of {iterm prefix} {
    set net [$iterm getNet]
    if {$net ne "NULL"} { return $net }
    set block [flow::block]
    set name "${prefix}_[[$iterm getInst] getName]"
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
    return $net
}

proc flow::port_net {name} {
    set block [flow::block]
    set bterm [$block findBTerm $name]
    flow::require {$bterm ne "NULL"} "no port $name"
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "port_$name"]
        $bterm connect $net
    }
    return $net
}

proc flow::driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Free a sink pin or port from its RTL tie so that the chain can drive it.
proc flow::free_sink {sink} {
    lassign $sink kind name pin
    set block [flow::block]
    if {$kind eq "port"} {
        set bterm [$block findBTerm $name]
        set net [$bterm getNet]
        if {$net ne "NULL"} { $bterm disconnect }
        set detach [list $bterm connect]
    } else {
        set iterm [[$block findInst $name] findITerm $pin]
        set net [$iterm getNet]
        if {$net ne "NULL"} { $iterm disconnect }
        set detach [list $iterm connect]
    }
    if {$net ne "NULL"} {
        set driver [flow::driver_of $net]
        if {$driver ne "" && [[[$driver getInst] getMaster] getName] in $flow::tie_masters
            && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $net
        }
    }
    return $detach
}

# CLOCK BRANCHES
# Walk from a clock pin back through buffers, inverters and clock gates to a port. The branch is the net at the pin
# before the clock tree is built, and the root is the port or the first cell that is none of those.
proc flow::clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [flow::driver_of $net]
        if {$driver eq ""} { return [$net getName] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*gcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [$inst getName]
        }
    }
    return ""
}

# A leaf gate's registers stay on the branch of the net that clocks the gate, because the tree balances every leaf
# gate of one branch together. A chain then needs no lockup latch between leaf groups.
proc flow::clock_branch {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [flow::driver_of $net]
        if {$driver eq "" || ![flow::is_leaf_gate [$driver getInst]]} break
        set net [[[$driver getInst] findITerm CLK] getNet]
    }
    return $net
}

# SWAP
# Each flop takes its scan twin in place. odb's swapMaster needs equal pin lists, so a new instance takes over the
# nets and the name.
proc flow::scan_swap {} {
    variable scan_twins
    set block [flow::block]
    set enable [flow::port_net $::flow(scan_enable)]
    set swapped 0
    set skipped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $scan_twins $master]} continue
        if {[flow::clock_root [$inst findITerm CLK]] in $::flow(scan_exclude_clocks)} {
            incr skipped
            continue
        }
        set name [$inst getName]
        set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $master]] "${name}__scan"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
        [$twin findITerm SCE] connect $enable
        odb::dbInst_destroy $inst
        $twin rename $name
        incr swapped
    }
    puts "scan: $swapped flops swapped, $skipped left out by clock"
    set ::flow(scan_flops) $swapped
}

# ORDER
proc flow::scan_flops {} {
    variable scan_twins
    set flops {}
    foreach inst [[flow::block] getInsts] {
        if {[[$inst getMaster] getName] ni [dict values $scan_twins]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y [[flow::clock_branch [$inst findITerm CLK]] getName]]
    }
    return $flops
}

# Up the west half of a strip and down the east half, in bands of rows, so that a segment starts and ends near the
# south edge where its ports are.
proc flow::order_strip {flops band} {
    set sorted [lsort -integer -index 1 $flops]
    set half [expr {[llength $sorted] / 2}]
    set ordered {}
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] direction {1 -1} {
        set keyed {}
        foreach flop $part {
            lassign $flop inst x y
            set level [expr {$y / $band}]
            set along [expr {$level % 2 ? -$x : $x}]
            lappend keyed [list [expr {$direction * $level}] $along $flop]
        }
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend ordered [lindex $item 2]
        }
    }
    return $ordered
}

# A synchronizer's first stage (*meta_q*) must feed its second stage and nothing but flops of its own clock, so it
# never ends a segment, which goes to a port, or a clock group, which goes to a lockup latch. The last first stage
# moves behind the last flop of another kind.
proc flow::keep_meta_off_end {segment} {
    for {set i [expr {[llength $segment] - 1}]} {$i > 0} {incr i -1} {
        if {![string match *meta_q* [[lindex $segment $i 0] getName]]} break
    }
    if {$i == [llength $segment] - 1} { return $segment }
    set last [lindex $segment $i]
    return [concat [lreplace $segment $i $i] [list $last]]
}

# STITCH
proc flow::add_lockup {after_net clock_net near name} {
    variable lockup_master
    variable tie_high_master
    set block [flow::block]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] $name]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_high_master] ${name}_tie]
    lassign [$near getLocation] x y
    foreach inst [list $latch $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set high [odb::dbNet_create $block ${name}_high]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect $after_net
    [$latch findITerm GATE_N] connect $clock_net
    set out [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $out
    return [list $latch $out]
}

# Link one segment from a source net to a sink, with a lockup latch wherever the clock branch changes and, when
# asked, one at the end.
proc flow::stitch_segment {name source_net flops sink lockup_at_end} {
    set net $source_net
    set branch ""
    set previous ""
    set lockups 0
    set index 0
    foreach flop $flops {
        lassign $flop inst x y clock
        if {$previous ne "" && $clock ne $branch} {
            lassign [flow::add_lockup $net [[$previous findITerm CLK] getNet] $previous ${name}_lockup$index] latch net
            incr lockups
        }
        [$inst findITerm SCD] connect $net
        set net [flow::net_of [$inst findITerm Q] scan]
        set branch $clock
        set previous $inst
        incr index
    }
    if {$lockup_at_end} {
        lassign [flow::add_lockup $net [[$previous findITerm CLK] getNet] $previous ${name}_lockup$index] latch net
        incr lockups
    }
    set attach [flow::free_sink $sink]
    {*}$attach $net
    return $lockups
}

# A chain may continue into a hardened block, whose own flops count into its length.
proc flow::write_chains {chains} {
    set file [open [file join $::flow(build) scan_chains.json] w]
    set entries {}
    foreach chain $chains {
        lassign $chain name in out flops lockups block_length
        if {$block_length eq ""} { set block_length 0 }
        set names [lmap flop $flops { string cat \" [string map {\\ \\\\ \" \\\"} [[lindex $flop 0] getName]] \" }]
        set length [expr {[llength $flops] + $block_length}]
        lappend entries "  {\"name\": \"$name\", \"in\": \"$in\", \"out\": \"$out\", \"length\": $length,\
\"own_length\": [llength $flops], \"lockups\": $lockups, \"flops\": \[[join $names ", "]\]}"
    }
    puts $file "\[\n[join $entries ",\n"]\n\]"
    close $file
}
