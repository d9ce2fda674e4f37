source flow/common.tcl
source flow/edi_tile/settings.tcl
source flow/edi_top/settings.tcl

load_top_stage 5_route
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# CORNERS
# The window of the tile flops is measured at SS, TT and FF, so all three
# are loaded here.
foreach lib [concat $::env(FLOW_TYPICAL_LIBS) $::env(FLOW_FAST_LIBS)] {
    read_liberty $lib
}
define_scene slow -liberty $::env(FLOW_LIBS)
define_scene typical -liberty $::env(FLOW_TYPICAL_LIBS)
define_scene fast -liberty $::env(FLOW_FAST_LIBS)
set scenes {slow typical fast}

# ROUTED PARASITICS
extract_routed 5_3_before

# TILE FLOP WINDOW
# The earliest and latest tile flop of each corner, from flat timing of the
# routed top before this stage. The tiles' trunk is not resized here.
set windows {}
foreach {scene file} $::env(FLOW_CLOCK_WINDOWS) {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {tile_flops \S+ ([-0-9.]+) ([-0-9.]+)} $text -> low high]} {
        error "clock balance: no tile flop window in $file"
    }
    dict set windows $scene [list [expr {$low + $clock_window_margin}] [expr {$high - $clock_window_margin}]]
}
if {[lsort [dict keys $windows]] ne [lsort $scenes]} {
    error "clock balance: windows for [dict keys $windows], scenes $scenes"
}

# The window is a clock tree figure, timed without the derates of the SDC.
unset_timing_derate

proc arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock balance: no rising clock arrival at $pin in scene $scene"
    }
    return $late
}

# The tile clock pins share the port net with the first delay buffer, so a
# change to the delay buffers moves them, and the window with them. The
# window follows the mean arrival at the tile clock pins.
set tile_clock_pins [lmap tile [get_cells -filter "ref_name == edi_tile" *] { string cat [get_full_name $tile] /$clock_port }]
proc tile_pin_mean {scene} {
    set times [lmap pin $::tile_clock_pins { arrival $pin $scene }]
    expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}
set tile_pin_start {}
foreach scene $scenes {
    dict set tile_pin_start $scene [tile_pin_mean $scene]
}
proc window_of {scene} {
    lassign [dict get $::windows $scene] start_low start_high
    set shift [expr {[tile_pin_mean $scene] - [dict get $::tile_pin_start $scene]}]
    list [expr {$start_low + $shift}] [expr {$start_high + $shift}]
}

# LEAVES
# Each clock cell that drives top registers, with the spread of its
# registers behind its output at every corner.
proc find_leaves {} {
    set leaves {}
    foreach pin [all_registers -rise_clock $::clock_port -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_clock_gate] || [get_property [get_lib_cells -of_objects $cell] is_macro]} continue
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        dict lappend leaves [get_full_name $driver] [get_full_name $pin]
    }
    return $leaves
}

proc leaf_offsets {leaves} {
    set offsets {}
    dict for {driver pins} $leaves {
        foreach scene $::scenes {
            set start [arrival $driver $scene]
            set times [lmap pin $pins { expr {[arrival $pin $scene] - $start} }]
            dict set offsets $driver $scene [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        }
    }
    return $offsets
}

# How far the registers of a leaf stand outside the window, at the worst
# corner, and how far their middle is from the window's middle.
proc leaf_cost {driver} {
    set outside 0.0
    set distance 0.0
    foreach scene $::scenes {
        set start [arrival $driver $scene]
        lassign [dict get $::offsets $driver $scene] first last
        lassign [window_of $scene] low high
        set outside [expr {max($outside, $low - ($start + $first), ($start + $last) - $high)}]
        set distance [expr {$distance + abs($start + ($first + $last) / 2.0 - ($low + $high) / 2.0)}]
    }
    list [expr {max($outside, 0.0)}] $distance
}

proc report_window {title} {
    foreach scene $::scenes {
        set first 1e9
        set last -1e9
        dict for {driver pins} $::leaves {
            set start [arrival $driver $scene]
            lassign [dict get $::offsets $driver $scene] early late
            set first [expr {min($first, $start + $early)}]
            set last [expr {max($last, $start + $late)}]
        }
        lassign [window_of $scene] low high
        puts [format "clock balance %s %s: top registers %.1f to %.1f ps, window %.1f to %.1f ps with the margin" \
            $title $scene $first $last $low $high]
    }
}

set leaves [find_leaves]
set offsets [leaf_offsets $leaves]
puts "clock balance: [dict size $leaves] leaves drive [llength [concat {*}[dict values $leaves]]] top registers"
report_window before

# REGISTER TREE DELAY
# The delay buffers between the port and the register tree were chosen from
# estimated wires. They are resized, and dropped from the port end, until the
# latest leaf sits at the top of the window at every corner.
set block [ord::get_db_block]
set chain [lsort -dictionary [lmap inst [$block getInsts] {
    if {![string match clock_delay_* [$inst getName]]} continue
    $inst getName
}]]
# How far the latest register of the top stands above the window, and how
# far the registers stand outside it at either end, at the worst corner.
proc window_excess {} {
    set late -1e9
    set outside -1e9
    foreach scene $::scenes {
        lassign [window_of $scene] low high
        dict for {driver pins} $::leaves {
            set start [arrival $driver $scene]
            lassign [dict get $::offsets $driver $scene] early last
            set late [expr {max($late, $start + $last - $high)}]
            set outside [expr {max($outside, $start + $last - $high, $low - $start - $early)}]
        }
    }
    list $late $outside
}
foreach name $chain {
    unset_dont_touch [get_cells $name]
    unset_dont_touch [get_nets -of_objects [get_pins $name/Y]]
}

# Dropping a buffer removes its own delay.
set dropped 0
while {[llength $chain] > 0 && [lindex [window_excess] 0] > 0} {
    set first [lindex $chain end]
    set own [tcl::mathfunc::min {*}[lmap scene $scenes {
        expr {[arrival $first/Y $scene] - [arrival $first/A $scene]}
    }]]
    if {[lindex [window_excess] 0] < $own / 2.0} break
    remove_buffers [get_cells $first]
    set chain [lrange $chain 0 end-1]
    incr dropped
    puts "clock balance: delay buffer $first dropped"
}

# Each delay buffer then takes the size that brings the latest leaf closest
# under the top of the window. Once the leaves are sized, the buffers are
# sized again to centre all registers in the window.
proc size_chain {goal} {
    foreach name $::chain {
        set best [get_property [get_cells $name] ref_name]
        set best_excess [lindex [window_excess] $goal]
        foreach master $::delay_buffer_sizes {
            replace_cell [get_cells $name] $master
            set excess [lindex [window_excess] $goal]
            if {$goal == 1 ? $excess < $best_excess :
                ($best_excess > 0 && $excess < $best_excess) || ($excess <= 0 && $excess > $best_excess)} {
                set best $master
                set best_excess $excess
            }
        }
        replace_cell [get_cells $name] $best
        puts [format "clock balance: delay buffer %s as %s, %.1f ps" $name $best $best_excess]
    }
}

# A resized cell keeps its place, so it may not grow: a wider cell would
# push its neighbours, whose wires the router then leaves short against it.
proc master_width {name} {
    [[ord::get_db] findMaster $name] getWidth
}

proc fits {original master} {
    expr {[master_width $master] <= [master_width $original]}
}

# LEAF SIZES
# A leaf outside the window takes the size that brings its registers
# inside at every corner, nearest the middle. Smaller leaves are held to a
# fanout so that the clock edge at the registers stays sharp.
proc size_leaves {} {
    set changed {}
    for {set pass 0} {$pass < 2} {incr pass} {
        set ::offsets [leaf_offsets $::leaves]
        dict for {driver pins} $::leaves {
            set cost [leaf_cost $driver]
            if {[lindex $cost 0] == 0.0} continue
            set inst [get_cells -of_objects [get_pins $driver]]
            set original [get_property $inst ref_name]
            if {![string match BUF* $original]} continue
            set best $original
            foreach {master fanout} $::leaf_buffer_sizes {
                if {[llength $pins] > $fanout || ![fits $original $master]} continue
                replace_cell $inst $master
                set trial [leaf_cost $driver]
                if {[lindex $trial 0] < [lindex $cost 0] ||
                    ([lindex $trial 0] == [lindex $cost 0] && [lindex $trial 1] < [lindex $cost 1])} {
                    set best $master
                    set cost $trial
                }
            }
            replace_cell $inst $best
            if {$best ne $original} {
                dict set changed [get_full_name $inst] $best
            }
        }
    }
    set ::offsets [leaf_offsets $::leaves]
    return [dict keys $changed]
}

# BRANCH SIZES
# Where a leaf stays outside the window at its smallest or largest size, the
# buffers and clock gates above it, up to three levels, are sized for all
# the leaves beneath them.
proc driver_of {pin} {
    get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"
}

proc leaves_below {cell} {
    set found {}
    set pending [list $cell]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach output [get_pins -of_objects [get_cells $current] -filter "direction==output"] {
            if {[dict exists $::leaves [get_full_name $output]]} {
                lappend found [get_full_name $output]
            }
            foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
                set master [get_property [get_cells -of_objects $load] ref_name]
                if {[regexp {^(BUF|ICG)} $master]} {
                    lappend pending [get_full_name [get_cells -of_objects $load]]
                }
            }
        }
    }
    lsort -unique $found
}

proc branch_cost {drivers} {
    set outside 0.0
    set distance 0.0
    foreach driver $drivers {
        lassign [leaf_cost $driver] leaf_outside leaf_distance
        set outside [expr {max($outside, $leaf_outside)}]
        set distance [expr {$distance + $leaf_distance}]
    }
    list $outside $distance
}

proc size_branches {} {
    set changed {}
    set tried {}
    foreach driver [dict keys $::leaves] {
        if {[lindex [leaf_cost $driver] 0] == 0.0} continue
        set cell [get_full_name [get_cells -of_objects [get_pins $driver]]]
        for {set level 0} {$level < 3} {incr level} {
            set input [get_pins -of_objects [get_cells $cell] -filter "direction==input && is_clock==1"]
            if {$input eq ""} {
                set input [lindex [get_pins -of_objects [get_cells $cell] -filter "direction==input"] 0]
            }
            set above [driver_of [get_full_name $input]]
            if {$above eq ""} break
            set cell [get_full_name [get_cells -of_objects $above]]
            set original [get_property [get_cells $cell] ref_name]
            if {[dict exists $tried $cell] || [string match clock_* $cell]} continue
            dict set tried $cell 1
            if {[string match BUF* $original]} {
                set masters [dict keys $::leaf_buffer_sizes]
            } elseif {[string match ICG* $original]} {
                set masters $::clock_gate_sizes
            } else {
                break
            }
            set below [leaves_below $cell]
            set best $original
            set cost [branch_cost $below]
            foreach master $masters {
                if {![fits $original $master]} continue
                replace_cell [get_cells $cell] $master
                set trial [branch_cost $below]
                if {[lindex $trial 0] < [lindex $cost 0] ||
                    ([lindex $trial 0] == [lindex $cost 0] && [lindex $trial 1] < [lindex $cost 1])} {
                    set best $master
                    set cost $trial
                }
            }
            replace_cell [get_cells $cell] $best
            if {$best ne $original} {
                dict set changed $cell $best
                puts [format "clock balance: %s from %s to %s for %d leaves, %.1f ps outside" \
                    $cell $original $best [llength $below] [lindex $cost 0]]
            }
        }
    }
    set ::offsets [leaf_offsets $::leaves]
    return [dict keys $changed]
}

proc report_worst_leaves {} {
    set worst [lsort -real -decreasing -index 1 [lmap driver [dict keys $::leaves] { list $driver [lindex [leaf_cost $driver] 0] }]]
    foreach entry [lrange $worst 0 4] {
        lassign $entry driver outside
        if {$outside <= 0.0} break
        puts [format "clock balance: %s %s, %d registers, %.1f ps outside" $driver \
            [get_property [get_cells -of_objects [get_pins $driver]] ref_name] [llength [dict get $::leaves $driver]] $outside]
    }
}

# ECO ROUTE
# Only the delay buffers may move. The router mends the nets on the changed
# cells from what is left of their wires.
proc route_changes {names round} {
    set block [ord::get_db_block]
    set touched [lmap name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        }
        if {$inst eq "NULL"} {
            error "clock balance: no instance $name"
        }
        $inst getName
    }]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getName] in $touched} {
            $inst setPlacementStatus PLACED
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach name $::chain {
        [$block findInst $name] setPlacementStatus FIRM
    }
    puts "clock balance: round $round, [llength $touched] cells changed"
    global_route -end_incremental
    route_in_detail $::results/5_3_clock_balance_drc.rpt
    global_route -start_incremental
}

# ROUNDS
# Rerouting moves wires of nets nearby, so each round is measured again on
# the extracted layout.
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    if {$round > 1} {
        extract_routed 5_3_round$round
        unset_timing_derate
        set offsets [leaf_offsets $leaves]
        report_window "round $round"
        report_worst_leaves
    }
    if {[lindex [window_excess] 1] <= 0.0} {
        # A dropped buffer leaves the clock net open until it is routed.
        if {$round == 1 && $dropped} {
            route_changes $chain $round
        }
        break
    }
    set touched {}
    if {$round == 1} {
        size_chain 0
        report_window "after the delay buffers"
    }
    set resized [size_leaves]
    puts "clock balance: [llength $resized] leaves resized in round $round"
    report_window "round $round, after the leaves"
    set branches [size_branches]
    if {[llength $branches]} {
        lappend resized {*}$branches {*}[size_leaves]
        report_window "round $round, after the branches"
    }
    if {$round == 1} {
        size_chain 1
        report_window "after centring"
        set touched $chain
    }
    report_worst_leaves
    set touched [concat $touched $resized]
    if {![llength $touched]} break
    route_changes $touched $round
}
foreach name $chain {
    set_dont_touch [get_cells $name]
}

# ROUTED CHECK
extract_routed 5_3_after
unset_timing_derate
set offsets [leaf_offsets $leaves]
report_window routed
report_worst_leaves
read_constraints $::env(FLOW_SDC)
read_spef $results/5_3_after.spef
report_stage_timing $scenes

save_stage 5_3_clock_balance
