# SCAN FLOP SWAP
# ASAP7 has no scan twin with a Q output, so DFFHQN becomes SDFH of the same
# drive and Vt. The pins differ, so the master can't be swapped in place: the
# flop is rebuilt under its own name and its nets are reconnected.
proc swap_to_scan {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    set other {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} {
            continue
        }
        set name [$master getName]
        if {[regexp {^(ICG|SDF)} $name]} {
            continue
        }
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
            lappend other "[$inst getName] ($name)"
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set inst_name [$inst getName]
        set location [$inst getLocation]
        set status [$inst getPlacementStatus]
        set nets {}
        foreach pin {CLK D QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                dict set nets $pin $net
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $scan_master $inst_name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable
        $scan setLocation {*}$location
        $scan setPlacementStatus $status
        incr swapped
    }
    if {[llength $other]} {
        error "scan: [llength $other] flops without a scan twin, first [lrange $other 0 9]"
    }
    puts "scan: $swapped flops swapped to SDFH"
    return $swapped
}

# SCAN STITCH
# Flops are split into equal chains by x, west to east, and each chain runs
# north to south in bands of a few rows, snaking east and west. SDFH has only
# QN, so the chain inverts at every flop. A chain must not end on the first
# stage of a synchronizer, so the last flop that doesn't match avoid_last is
# moved to the end.
proc stitch_chains {flops chains band_height {avoid_last ""}} {
    set block [ord::get_db_block]
    set top [[$block getDieArea] yMax]
    set band [expr {round($band_height * [$block getDbUnitsPerMicron])}]
    set by_x [lsort -integer -index 1 [lmap flop $flops {
        list $flop [lindex [$flop getLocation] 0]
    }]]
    set count [llength $chains]
    set total [llength $by_x]
    for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $chains $k] in_name out_name
        set slice [lrange $by_x [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
        set ordered {}
        foreach entry $slice {
            set flop [lindex $entry 0]
            lassign [$flop getLocation] x y
            set row [expr {($top - $y) / $band}]
            set sweep [expr {$row % 2 ? -$x : $x}]
            lappend ordered [list $flop $row $sweep]
        }
        set ordered [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]
        if {$avoid_last ne ""} {
            for {set last [expr {[llength $ordered] - 1}]} {$last >= 0} {incr last -1} {
                if {![string match $avoid_last [[lindex $ordered $last 0] getName]]} break
            }
            set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]
        }

        set in_term [$block findBTerm $in_name]
        set net [$in_term getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $in_name]
            $in_term connect $net
        }
        foreach entry $ordered {
            set flop [lindex $entry 0]
            [$flop findITerm SI] connect $net
            set output [$flop findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$flop getName]_scan"]
                $output connect $net
            }
        }
        connect_scan_out $block $out_name $net
        puts "scan: chain $k $in_name -> $out_name, [llength $ordered] flops"
    }
}

# The RTL ties each scan output, often through a buffer. The buffer is kept
# as the port driver and only its input moves to the chain end.
proc connect_scan_out {block out_name chain_end} {
    set out_term [$block findBTerm $out_name]
    set out_net [$out_term getNet]
    set driver NULL
    if {$out_net ne "NULL"} {
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
    }
    set inputs {}
    if {$driver ne "NULL"} {
        set inputs [lmap iterm [$driver getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
    }
    if {[llength $inputs] == 1 && [string match BUF* [[$driver getMaster] getName]]} {
        set input [lindex $inputs 0]
        set old [$input getNet]
        $input disconnect
        $input connect $chain_end
    } else {
        set old $out_net
        $out_term disconnect
        $out_term connect $chain_end
    }
    remove_dead_tie $old
}

proc remove_dead_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set loads [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
    if {[llength $loads]} {
        return
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}
