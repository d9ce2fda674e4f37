source scripts/flat_design.tcl
set corner $::env(CHECK_CORNER)
set tiles [read_flat_design $::env(CHECK_LIBS)]
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# LIMITS
set latency_limit 595.0
set skew_limit 100.0
set tile_pin_limit 25.0

# The tree is measured alone, so the 5% derates of the SDC are taken off.
# The timing checks count them on top of these figures.
unset_timing_derate

# REGISTER ARRIVALS
# Every rising core_clk register of the block, the tile flops included
# through each tile's own tree. Clock gates are no sinks.
set tile_names [lmap tile $tiles { get_full_name $tile }]
set tile_flops {}
set top_flops {}
set missing {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_clock_gate]} continue
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend missing $name
        continue
    }
    if {[lindex [split $name /] 0] in $tile_names} {
        dict set tile_flops $name $arrival
    } else {
        dict set top_flops $name $arrival
    }
}

# TILE CLOCK PINS
set tile_pins {}
foreach tile $tile_names {
    set arrival [get_property [get_pins $tile/core_clk] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend missing $tile/core_clk
        continue
    }
    dict set tile_pins $tile/core_clk $arrival
}

# RESULTS
set failed 0
proc result {ok name text} {
    if {$ok} {
        puts "PASS $name: $text"
    } else {
        puts "FAIL $name: $text"
        incr ::failed
    }
}

proc extremes {arrivals} {
    set ranked [lsort -real -stride 2 -index 1 $arrivals]
    concat [lrange $ranked 0 1] [lrange $ranked end-1 end]
}

result [expr {[dict size $tile_flops] && [dict size $top_flops] && ![llength $missing]}] \
    "clock_registers $corner" \
    "[dict size $tile_flops] tile and [dict size $top_flops] top registers timed, [llength $missing] pins without a clock arrival [lrange $missing 0 4]"
if {![dict size $tile_flops] || ![dict size $top_flops] || [dict size $tile_pins] != [llength $tiles]} {
    exit 1
}

set all [dict merge $tile_flops $top_flops]
lassign [extremes $all] early_pin early late_pin late
result [expr {$late <= $latency_limit}] "block_latency $corner" \
    [format "%.1f ps at %s (limit %.0f)" $late $late_pin $latency_limit]
result [expr {$late - $early <= $skew_limit}] "block_skew $corner" \
    [format "%.1f ps, %.1f ps at %s to %.1f ps at %s (limit %.0f)" [expr {$late - $early}] $early $early_pin $late $late_pin $skew_limit]

lassign [extremes $tile_pins] first_pin first last_pin last
result [expr {$last - $first <= $tile_pin_limit}] "tile_pin_spread $corner" \
    [format "%.1f ps, %.1f ps at %s to %.1f ps at %s (limit %.0f)" [expr {$last - $first}] $first $first_pin $last $last_pin $tile_pin_limit]

lassign [extremes $tile_flops] - tile_early - tile_late
lassign [extremes $top_flops] top_early_pin top_early top_late_pin top_late
if {[info exists ::env(CHECK_WINDOW)]} {
    set file [open $::env(CHECK_WINDOW) w]
    puts $file [format "tile_flops %s %.2f %.2f" $corner $tile_early $tile_late]
    puts $file [format "top_registers %s %.2f %.2f" $corner $top_early $top_late]
    close $file
}
if {[info exists ::env(CHECK_ARRIVALS)]} {
    set file [open $::env(CHECK_ARRIVALS) w]
    dict for {name arrival} $top_flops {
        puts $file [format "%s\t%.3f" $name $arrival]
    }
    close $file
}
result [expr {$top_early >= $tile_early && $top_late <= $tile_late}] "top_in_tile_window $corner" \
    [format "top registers %.1f to %.1f ps (%s, %s), tile flops %.1f to %.1f ps" \
        $top_early $top_late $top_early_pin $top_late_pin $tile_early $tile_late]

exit [expr {$failed ? 1 : 0}]
