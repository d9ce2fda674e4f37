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
        set ordered [end_on_allowed [lmap entry $ordered {lindex $entry 0}] $avoid_last]

        set in_term [$block findBTerm $in_name]
        set net [$in_term getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $in_name]
            $in_term connect $net
        }
        set net [link_chain $block $net $ordered]
        connect_scan_out $block $out_name $net
        puts "scan: chain $k $in_name -> $out_name, [llength $ordered] flops"
    }
}

# Last allowed flop to the end
proc end_on_allowed {flops avoid_last} {
    if {$avoid_last eq ""} {
        return $flops
    }
    for {set last [expr {[llength $flops] - 1}]} {$last >= 0} {incr last -1} {
        if {![string match $avoid_last [[lindex $flops $last] getName]]} break
    }
    return [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
}

# Each flop's scan input joins the net before it, and its QN net, made if
# missing, feeds the next. Returns the net at the chain's end.
proc link_chain {block net flops} {
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $net
        }
    }
    return $net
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

# SCAN ORDER BY CLOCK LEAF
# Once the tree is built, each chain is put in order again so that
# consecutive flops hang on one leaf where the placement allows, and leaves
# of one parent follow each other. A shift from one flop to the next has no
# logic, so the skew between two leaves falls straight on its hold. A chain
# keeps its flops, its ends and its rule for the last flop; leaves follow
# the order in which the chain first met them, and so do the flops on a
# leaf.
proc clock_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            return [$driver getInst]
        }
    }
    return NULL
}

# The flop that the net feeds through its scan input, and the net at that
# pin. Repairs may have put buffers or inverter pairs between them, on this
# or other loads.
proc chain_next {net} {
    set nets [list $net]
    for {set step 0} {$step < 16} {incr step} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return [list $inst $net]
                }
                if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                }
            }
        }
        if {![llength $next]} break
        set nets $next
    }
    return {}
}

# whether a net reaches the port through buffers and inverters alone
proc reaches_port {net port} {
    set nets [list $net]
    for {set step 0} {$step < 16 && [llength $nets]} {incr step} {
        set next {}
        foreach net $nets {
            if {$port in [lmap bterm [$net getBTerms] { $bterm getName }]} {
                return 1
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                }
            }
        }
        set nets $next
    }
    return 0
}

# A flop behind a clock gate arrives later than the ungated leaves, so the
# chain ends avoid it: the first and last flop of a chain are port registers,
# whose arrivals the hop budget holds to a window.
proc behind_clock_gate {flop} {
    set inst [clock_driver [$flop findITerm CLK]]
    for {set step 0} {$inst ne "NULL" && $step < 32} {incr step} {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 1
        }
        set input [lindex [lmap iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {A CLK}} continue
            set iterm
        }] 0]
        if {$input eq ""} break
        set inst [clock_driver $input]
    }
    return 0
}

proc ends_ungated {flops} {
    set free [lmap flop $flops { expr {![behind_clock_gate $flop]} }]
    set first [lsearch $free 1]
    set last [lsearch -all $free 1]
    if {$first < 0} {
        return $flops
    }
    set last [lindex $last end]
    set head [lindex $flops $first]
    set tail [lindex $flops $last]
    set middle [lmap flop $flops { if {$flop eq $head || $flop eq $tail} continue; set flop }]
    if {$head eq $tail} {
        return [concat [list $head] $middle]
    }
    return [concat [list $head] $middle [list $tail]]
}

proc order_chain_by_leaf {flops avoid_last} {
    set leaves {}
    set index 0
    foreach flop $flops {
        set leaf [clock_driver [$flop findITerm CLK]]
        set parent NULL
        if {$leaf ne "NULL"} {
            set input [lindex [lmap iterm [$leaf getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {A CLK}} continue
                set iterm
            }] 0]
            if {$input ne ""} {
                set parent [clock_driver $input]
            }
        }
        if {![dict exists $leaves $parent]} {
            dict set leaves $parent [list $index {}]
        }
        set members [lindex [dict get $leaves $parent] 1]
        dict lappend members $leaf $flop
        dict set leaves $parent [list [lindex [dict get $leaves $parent] 0] $members]
        incr index
    }
    set ordered {}
    foreach parent [dict keys $leaves] {
        dict for {leaf members} [lindex [dict get $leaves $parent] 1] {
            lappend ordered {*}$members
        }
    }
    return [end_on_allowed [ends_ungated $ordered] $avoid_last]
}

proc reorder_chains_by_leaf {in_names out_names {avoid_last ""}} {
    set block [ord::get_db_block]
    set hops_before 0
    set hops_after 0
    foreach in_name $in_names out_name $out_names {
        set in_net [[$block findBTerm $in_name] getNet]
        set flops {}
        set first_net ""
        set net $in_net
        while {[llength [set step [chain_next $net]]]} {
            lassign $step flop feed
            if {$first_net eq ""} {
                set first_net $feed
            }
            if {$flop in $flops} {
                error "scan order: $in_name loops at [$flop getName]"
            }
            lappend flops $flop
            set net [[$flop findITerm QN] getNet]
        }
        set end_net $net
        if {[llength $flops] < 2} {
            error "scan order: $in_name reaches [llength $flops] flops"
        }
        if {![reaches_port $end_net $out_name]} {
            error "scan order: the chain from $in_name stops at [[lindex $flops end] getName] after [llength $flops] flops, short of $out_name"
        }

        # The scan output hangs on the old last flop, as a port or through
        # the buffers ahead of it.
        set out_term [$block findBTerm $out_name]
        set out_at_port [expr {[$out_term getNet] eq $end_net}]
        set out_pin [scan_out_input $out_term]
        if {!$out_at_port && $out_pin eq "NULL"} {
            error "scan order: $out_name is not driven by a buffer of its own"
        }

        set ordered [order_chain_by_leaf $flops $avoid_last]
        incr hops_before [leaf_changes $flops]
        incr hops_after [leaf_changes $ordered]

        set old_nets {}
        foreach flop $flops {
            set pin [$flop findITerm SI]
            lappend old_nets [[$pin getNet] getName]
            $pin disconnect
        }
        set net [link_chain $block $first_net $ordered]
        if {$out_at_port} {
            $out_term disconnect
            $out_term connect $net
        } else {
            lappend old_nets [[$out_pin getNet] getName]
            $out_pin disconnect
            $out_pin connect $net
        }
        foreach old [lsort -unique $old_nets] {
            set old [$block findNet $old]
            if {$old ne "NULL"} {
                remove_unloaded_buffers $old
            }
        }
        puts "scan order: $in_name -> $out_name, [llength $ordered] flops"
    }

    # Nets made for a chain that now ends elsewhere drive nothing.
    foreach net [$block getNets] {
        if {![string match *_scan [$net getName]] || [llength [$net getBTerms]]} continue
        set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        if {[llength $loads]} continue
        foreach iterm [$net getITerms] {
            $iterm disconnect
        }
        odb::dbNet_destroy $net
    }
    puts "scan order: $hops_before leaf changes along the chains before, $hops_after after"
}

# The input of the buffer that drives the scan output port alone, or NULL
# when the port hangs on a net of its own. Buffers between it and the
# chain's end may carry other loads too, so they stay where they are.
proc scan_out_input {out_term} {
    set net [$out_term getNet]
    if {[llength [$net getITerms]] != 1} {
        return NULL
    }
    set driver [lindex [$net getITerms] 0]
    set buffer [$driver getInst]
    if {![$driver isOutputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} {
        return NULL
    }
    return [$buffer findITerm A]
}

# Buffers that a new chain order left without loads are removed, back to
# the first cell that still drives something else.
proc remove_unloaded_buffers {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        if {[llength $loads]} {
            return
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            return
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

proc leaf_changes {flops} {
    set changes 0
    set last ""
    foreach flop $flops {
        set leaf [clock_driver [$flop findITerm CLK]]
        if {$last ne "" && $leaf ne $last} {
            incr changes
        }
        set last $leaf
    }
    return $changes
}
