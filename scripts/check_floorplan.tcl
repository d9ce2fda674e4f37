set level $::env(CHECK_LEVEL)
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
source flow/edi_tile/settings.tcl
if {$level eq "edi_top"} {
    source flow/edi_top/settings.tcl
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set passed 0
set failed 0

proc result {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}

proc um {value} {
    expr {double($value) / $::dbu}
}

proc near {a b {tolerance 0.0015}} {
    expr {abs($a - $b) <= $tolerance}
}

proc layer_number {name} {
    [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

proc top_layer {range} {
    lindex [split $range -] end
}

# centre, layer and edge of a port's first shape
proc pin_shape {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set edge inside
    if {[$box yMax] == [[[ord::get_db_block] getDieArea] yMax]} {
        set edge north
    } elseif {[$box yMin] == 0} {
        set edge south
    } elseif {[$box xMin] == 0} {
        set edge west
    } elseif {[$box xMax] == [[[ord::get_db_block] getDieArea] xMax]} {
        set edge east
    }
    list $x $y [[$box getTechLayer] getName] $edge
}

proc signal_bterms {} {
    lmap bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set bterm
    }
}

proc partner_name {name} {
    regsub {_in(_|$|\[)} $name {_out\1} partner
    return $partner
}

# SCOPE
# CHECK_SCOPE=placed (the default) judges a placed DEF in full. CHECK_SCOPE=routed
# judges the routing and supply layers alone, on a routed DEF, whose port
# buffers the chain trace below does not follow and whose cells the
# utilization bounds of the plan do not count.
set scope [expr {[info exists ::env(CHECK_SCOPE)] ? $::env(CHECK_SCOPE) : "placed"}]
if {$scope ni {placed routed}} {
    puts "FAIL scope: CHECK_SCOPE is $scope, not placed or routed"
    exit 1
}

# UTILIZATION
if {$scope eq "placed"} {
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }

    if {$level eq "edi_tile"} {
        set utilization [expr {$cell_area / $core_area}]
        result utilization [expr {$utilization >= $start_utilization - 0.03 && $utilization <= $start_utilization + 0.06}] \
            [format "%.1f%% of the core placed, start %.0f%%" [expr {100 * $utilization}] [expr {100 * $start_utilization}]]
        result outline [expr {[near $die_width $tile_width] && [near $die_height $tile_height]}] \
            [format "%.3f x %.3f um, settings %.3f x %.3f" $die_width $die_height $tile_width $tile_height]
        set aspect [expr {$die_width / $die_height}]
        result aspect [expr {$aspect >= 3.5 && $aspect <= 4.5}] [format "%.2f:1, long edges north and south" $aspect]
    } else {
        set row_area 0.0
        foreach row [$block getRows] {
            set box [$row getBBox]
            set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
        }
        set utilization [expr {$cell_area / $row_area}]
        result utilization [expr {$utilization <= $strip_utilization_limit}] \
            [format "%.1f%% of the rows outside the tiles, limit %.0f%%" [expr {100 * $utilization}] [expr {100 * $strip_utilization_limit}]]
        set aspect [expr {$die_height / $die_width}]
        result outline [expr {$aspect >= 0.85 && $aspect <= 1.25}] \
            [format "%.3f x %.3f um, height over width %.2f" $die_width $die_height $aspect]
    }
}

# ROUTING LAYERS
# The flow's settings and the layout are both held to the layer plan.
set plan_top [expr {$level eq "edi_tile" ? "M6" : "M7"}]
result signal_layers [expr {[top_layer $signal_layers] eq $plan_top && [top_layer $clock_layers] eq $plan_top}] \
    "settings route signals to [top_layer $signal_layers] and clocks to [top_layer $clock_layers], plan $plan_top"
set high_pins {}
foreach bterm [signal_bterms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [layer_number $plan_top]} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}

# The highest routing level that a net's wire reaches, segments and vias
# alike, or 0 for a net with no wire.
proc wire_top_level {wire} {
    set top 0
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer NULL
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        }
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
            set top [$layer getRoutingLevel]
        }
    }
    return $top
}

set high_wires {}
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    if {[wire_top_level $wire] > [layer_number $plan_top]} {
        lappend high_wires [$net getName]
    }
}
# A routed DEF without wires is no evidence: the routed scope fails on it.
result signal_top_layer [expr {![llength $high_pins] && ![llength $high_wires] && ($scope ne "routed" || $routed > 0)}] \
    "[llength $high_pins] pins and [llength $high_wires] of $routed routed nets above $plan_top"

set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict set supply_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
set supply_layers [lsort [dict keys $supply_layers]]
if {$level eq "edi_tile"} {
    set supply_pin_layers {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set supply_pin_layers [[$box getTechLayer] getName] 1
            }
        }
    }
    result supply_layers [expr {[lindex $supply_layers end] eq "M6" && [dict keys $supply_pin_layers] eq "M6"}] \
        "grid on [join $supply_layers {, }], supply pins on [join [dict keys $supply_pin_layers] {, }]"
} else {
    result supply_layers [expr {"M8" in $supply_layers && "M9" in $supply_layers && "M7" in $supply_layers}] \
        "grid on [join $supply_layers {, }], M8 and M9 carry supply only"
}

if {$scope eq "routed"} {
    puts "$passed passed, $failed failed (routing and supply layers only)"
    exit [expr {$failed > 0}]
}

# PINS
if {$level eq "edi_tile"} {
    set positions {}
    foreach bterm [signal_bterms] {
        dict set positions [$bterm getName] [pin_shape $bterm]
    }
    set misplaced {}
    set unpaired {}
    set pairs 0
    dict for {name shape} $positions {
        lassign $shape x y layer edge
        set term [$block findBTerm $name]
        if {$name in $inner_pins} {
            if {$edge ne "west" || $layer ne $inner_pin_layer} {
                lappend misplaced "$name ($edge $layer)"
            }
        } elseif {[$term getIoType] eq "INPUT"} {
            if {$edge ne "north" || $layer ne $edge_pin_layer} {
                lappend misplaced "$name ($edge $layer)"
            }
            set partner [partner_name $name]
            if {![dict exists $positions $partner]} {
                lappend unpaired "$name (no $partner)"
                continue
            }
            lassign [dict get $positions $partner] partner_x - partner_layer partner_edge
            if {$partner_edge ne "south" || $partner_layer ne $layer || ![near $partner_x $x]} {
                lappend unpaired "$name at $x $layer, $partner at $partner_x $partner_layer $partner_edge"
            } else {
                incr pairs
            }
        } elseif {$edge ne "south" || $layer ne $edge_pin_layer} {
            lappend misplaced "$name ($edge $layer)"
        }
    }
    result pin_sides [expr {![llength $misplaced]}] \
        "[dict size $positions] pins, inputs north and outputs south on $edge_pin_layer, [join $inner_pins {, }] west on $inner_pin_layer[expr {[llength $misplaced] ? ", misplaced: [lrange $misplaced 0 9]" : ""}]"
    result partner_pins [expr {![llength $unpaired] && $pairs > 0}] \
        "$pairs north pins with a south partner on the same track and layer[expr {[llength $unpaired] ? ", unpaired: [lrange $unpaired 0 9]" : ""}]"

    # keep-out between edge pins and the straps of their layer
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $edge_pin_layer} {
                    lappend straps [list [um [$box xMin]] [um [$box xMax]]]
                }
            }
        }
    }
    set crowded {}
    dict for {name shape} $positions {
        lassign $shape x y layer
        if {$layer ne $edge_pin_layer} continue
        foreach strap $straps {
            lassign $strap low high
            if {$x + 0.012 > $low - $strap_clearance + 0.0005 && $x - 0.012 < $high + $strap_clearance - 0.0005} {
                lappend crowded $name
                break
            }
        }
    }
    result pin_keepout [expr {[llength $straps] && ![llength $crowded]}] \
        "[llength $straps] $edge_pin_layer straps, pins within $strap_clearance um of one: [llength $crowded] [lrange $crowded 0 9]"
}

# SCAN CHAINS
# A chain is followed from its scan input port through each flop's SI and QN,
# through the scan pins of hardened tiles, and through buffers and inverters,
# to its scan output port.
proc scan_hops {net depth} {
    set hops {}
    set through {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            lappend hops [list flop $inst SI]
        } elseif {[$master isBlock] && [string match "${::scan_in_port}\\\[*" $pin]} {
            lappend hops [list tile $inst $pin]
        } elseif {![$master isSequential] && [regexp {^(BUF|INV)} [$master getName]]} {
            lappend through $inst
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match "${::scan_out_port}\\\[*" [$bterm getName]]} {
            lappend hops [list port $bterm [$bterm getName]]
        }
    }
    if {![llength $hops] && $depth < 64} {
        foreach inst $through {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend hops {*}[scan_hops [$iterm getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $hops
}

proc trace_chain {in_name} {
    set net [[[ord::get_db_block] findBTerm $in_name] getNet]
    set steps {}
    while {$net ne "NULL" && [llength $steps] < 100000} {
        set hops [scan_hops $net 0]
        if {[llength $hops] != 1} {
            return [list "[llength $hops] scan loads on net [$net getName]" $steps]
        }
        lassign [lindex $hops 0] kind object pin
        switch $kind {
            flop {
                lappend steps [list flop $object]
                set net [[$object findITerm QN] getNet]
            }
            tile {
                lappend steps [list tile $object $pin]
                set net [[$object findITerm [partner_name $pin]] getNet]
            }
            port {
                return [list $pin $steps]
            }
        }
    }
    return [list "open at the end" $steps]
}

proc flop_y {inst} {
    um [lindex [$inst getLocation] 1]
}

set chain_count [expr {$level eq "edi_tile" ? $scan_chains : $top_scan_chains}]
set chained {}
set chain_lengths {}
set chain_faults {}
set order_faults {}
# Flops are stitched in bands after global placement and may move a few um
# when they are legalized, so a chain may climb that far.
set tolerance 10.0
set worst_climb 0.0
for {set k 0} {$k < $chain_count} {incr k} {
    set in_name "$scan_in_port\[$k\]"
    set out_name "$scan_out_port\[$k\]"
    if {[$block findBTerm $in_name] eq "NULL"} {
        lappend chain_faults "$in_name missing"
        continue
    }
    lassign [trace_chain $in_name] end steps
    if {$end ne $out_name} {
        lappend chain_faults "$in_name ends at '$end' after [llength $steps] steps"
    }
    set flops 0
    set last_y ""
    set tiles {}
    foreach step $steps {
        lassign $step kind inst pin
        if {$kind eq "flop"} {
            incr flops
            if {[dict exists $chained [$inst getName]]} {
                lappend chain_faults "[$inst getName] on two chains"
            }
            dict set chained [$inst getName] $k
            set y [flop_y $inst]
            if {$last_y ne "" && $y > $last_y + $tolerance} {
                lappend order_faults "chain $k climbs [format %.2f [expr {$y - $last_y}]] um at [$inst getName]"
            }
            if {$last_y ne ""} {
                set worst_climb [expr {max($worst_climb, $y - $last_y)}]
            }
            set last_y $y
        } else {
            lappend tiles [list $inst $pin]
        }
    }
    dict set chain_lengths $k [list $flops $tiles]
}

set scan_flops 0
set plain_flops {}
# Spare flops stand outside the chains with their scan inputs tied.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    if {[$master findMTerm SI] eq "NULL"} {
        lappend plain_flops [$inst getName]
    } else {
        incr scan_flops
    }
}
result chains [expr {![llength $chain_faults] && [dict size $chained] == $scan_flops && $scan_flops > 0}] \
    "$chain_count chains from $scan_in_port to $scan_out_port hold [dict size $chained] of $scan_flops scan flops[expr {[llength $chain_faults] ? ", faults: [lrange $chain_faults 0 5]" : ""}]"
result scan_flops [expr {![llength $plain_flops]}] "[llength $plain_flops] flops without scan [lrange $plain_flops 0 5]"
result chain_order [expr {![llength $order_faults]}] \
    "flops run north to south, climbing at most [format %.2f $worst_climb] um (limit $tolerance)[expr {[llength $order_faults] ? ", [llength $order_faults] climbs: [lrange $order_faults 0 5]" : ""}]"

if {$level eq "edi_tile"} {
    set lengths [lmap {k entry} $chain_lengths { lindex $entry 0 }]
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    result chain_balance [expr {$longest - $shortest <= 1 + $longest / 100}] "flops per chain $shortest to $longest"
}


# TILES, CHANNELS AND KEEP-OUTS
if {$level eq "edi_top"} {
    set tiles [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set inst
    }]
    set columns {}
    foreach tile $tiles {
        dict lappend columns [[$tile getBBox] xMin] $tile
    }
    set column_x [lsort -integer [dict keys $columns]]
    set faults {}
    if {[llength $tiles] != 2 * $tile_rows || [llength $column_x] != 2} {
        lappend faults "[llength $tiles] tiles in [llength $column_x] columns"
    }
    foreach x $column_x orient [list $west_orient $east_orient] side {west east} {
        foreach tile [dict get $columns $x] {
            if {[$tile getOrient] ne $orient} {
                lappend faults "[$tile getName] is [$tile getOrient] in the $side column"
            }
            if {[$tile getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
                lappend faults "[$tile getName] is [$tile getPlacementStatus]"
            }
        }
    }
    result macro_orientation [expr {![llength $faults]}] \
        "[llength $tiles] tiles, west column $west_orient and east column $east_orient[expr {[llength $faults] ? ": [lrange $faults 0 5]" : ""}]"

    # gaps inside each column, north to south, and the partner pins across them
    set gap_faults {}
    set pin_faults {}
    set gaps {}
    foreach x $column_x {
        set column [lsort -command {apply {{a b} { expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]} }}} [dict get $columns $x]]
        dict set columns $x $column
        foreach upper [lrange $column 0 end-1] lower [lrange $column 1 end] {
            set gap [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
            lappend gaps $gap
            if {![near $gap $tile_gap] || $gap > 10.0} {
                lappend gap_faults "[$upper getName] to [$lower getName] [format %.3f $gap] um"
            }
            foreach iterm [$lower getITerms] {
                set name [[$iterm getMTerm] getName]
                set partner [partner_name $name]
                if {$partner eq $name || [$upper findITerm $partner] eq "NULL"} continue
                set north [$iterm getBBox]
                set south [[$upper findITerm $partner] getBBox]
                if {[$north xCenter] != [$south xCenter]} {
                    lappend pin_faults "[$upper getName]/$partner and [$lower getName]/$name"
                }
            }
        }
    }
    set west_edge [[lindex [dict get $columns [lindex $column_x 0]] 0] getBBox]
    set east_edge [[lindex [dict get $columns [lindex $column_x 1]] 0] getBBox]
    set channel [um [expr {[$east_edge xMin] - [$west_edge xMax]}]]
    result channels [expr {![llength $gap_faults] && $channel <= 10.0 && [near $channel $channel_width]}] \
        [format "centre channel %.3f um, gaps in a column %s um, limit 10 um%s" $channel [lsort -unique [lmap gap $gaps { format %.3f $gap }]] \
            [expr {[llength $gap_faults] ? ", faults: [lrange $gap_faults 0 5]" : ""}]]
    result partner_pins [expr {![llength $pin_faults]}] \
        "south pins of each tile meet the north pins of the tile below on one track[expr {[llength $pin_faults] ? ", [llength $pin_faults] apart: [lrange $pin_faults 0 5]" : ""}]"

    # clock edges face the centre channel
    set clock_faults {}
    set middle [expr {([$west_edge xMax] + [$east_edge xMin]) / 2}]
    foreach tile $tiles {
        set pin [[$tile findITerm [lindex $inner_pins 0]] getBBox]
        set box [$tile getBBox]
        set inner [expr {[$box xMin] > $middle ? [$box xMin] : [$box xMax]}]
        if {abs([$pin xCenter] - $inner) > [$pin dx]} {
            lappend clock_faults [$tile getName]
        }
    }
    result clock_edges [expr {![llength $clock_faults]}] \
        "[lindex $inner_pins 0] of every tile on the edge facing the centre channel[expr {[llength $clock_faults] ? ", not: $clock_faults" : ""}]"

    # keep-outs around the tiles, and top cells only in the strips and the channel
    set halo_x [expr {round($tile_halo_x * $dbu)}]
    set halo_y [expr {round($tile_halo_y * $dbu)}]
    set intruders {}
    set strays {}
    set south_top [expr {round($south_strip * $dbu)}]
    set north_bottom [expr {[[$block getDieArea] yMax] - round($north_strip * $dbu)}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set box [$inst getBBox]
        foreach tile $tiles {
            set keep [$tile getBBox]
            if {[$box xMin] < [$keep xMax] + $halo_x && [$box xMax] > [$keep xMin] - $halo_x
                    && [$box yMin] < [$keep yMax] + $halo_y && [$box yMax] > [$keep yMin] - $halo_y} {
                lappend intruders [$inst getName]
                break
            }
        }
        if {[$box yMin] >= $south_top && [$box yMax] <= $north_bottom
                && ([$box xMin] < [$west_edge xMax] || [$box xMax] > [$east_edge xMin])} {
            lappend strays [$inst getName]
        }
    }
    result keepouts [expr {![llength $intruders] && ![llength $strays]}] \
        [format "halo %.2f x %.2f um around each tile, %d cells inside, %d cells outside the strips and the channel%s" \
            $tile_halo_x $tile_halo_y [llength $intruders] [llength $strays] \
            [expr {[llength $intruders] + [llength $strays] ? ": [lrange [concat $intruders $strays] 0 5]" : ""}]]

    # ports by interface and edge
    set pin_faults {}
    foreach bterm [signal_bterms] {
        lassign [pin_shape $bterm] x y layer edge
        set name [$bterm getName]
        set wanted [expr {[regexp {^(res_|scan_out)} $name] ? "south" : "north"}]
        if {$edge ne $wanted || $layer ne $edge_pin_layer} {
            lappend pin_faults "$name ($edge $layer)"
        }
    }
    result pin_sides [expr {![llength $pin_faults]}] \
        "result and scan outputs south, every other port north, on $edge_pin_layer[expr {[llength $pin_faults] ? ", misplaced: [lrange $pin_faults 0 9]" : ""}]"

    # tile chains pass every tile of their column, north to south
    set order_faults {}
    foreach k [lsort -integer [dict keys $chain_lengths]] {
        if {$k >= 2 * $scan_chains} continue
        set x [lindex $column_x [expr {$k >= $scan_chains}]]
        set expected [lmap tile [dict get $columns $x] { $tile getName }]
        set seen [lmap step [lindex [dict get $chain_lengths $k] 1] { [lindex $step 0] getName }]
        set pins [lsort -unique [lmap step [lindex [dict get $chain_lengths $k] 1] { lindex $step 1 }]]
        if {$seen ne $expected || [llength $pins] != 1} {
            lappend order_faults "chain $k passes [llength $seen] tiles on $pins"
        }
    }
    result tile_chains [expr {![llength $order_faults]}] \
        "each of the [expr {2 * $scan_chains}] tile chains passes the $tile_rows tiles of its column north to south[expr {[llength $order_faults] ? ": [lrange $order_faults 0 5]" : ""}]"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
