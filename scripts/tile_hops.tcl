source scripts/flat_design.tcl
set corner $::env(CHECK_CORNER)
set tiles [read_flat_design $::env(CHECK_LIBS)]
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set minimum $::env(CHECK_MIN_INPUT)
set unread $::env(CHECK_UNREAD)

# REFERENCE
# The tile's SDC counts its input delays from the register clock pin whose
# arrival lies nearest the mean of all its registers. The same pin is found
# in each copy, so that the delay outside each tile can be read as the tile's
# own timing sees it.
proc clock_rise {pin side} {
    set arrival [get_property [get_pins $pin] arrival_${side}_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "tile hops: no clock arrival at $pin"
    }
    return $arrival
}

set first [get_full_name [lindex $tiles 0]]
set registers [lmap pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![string match $first/* $name]} continue
    string range $name [string length $first/] end
}]
if {![llength $registers]} {
    error "tile hops: no register clock pins in $first"
}
set arrivals [lmap pin $registers { clock_rise $first/$pin max }]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
set reference ""
set nearest 1e9
foreach pin $registers arrival $arrivals {
    if {abs($arrival - $mean) < $nearest} {
        set nearest [expr {abs($arrival - $mean)}]
        set reference $pin
    }
}
puts "reference $reference, [format %.1f $nearest] ps from the mean in $first"

# HOPS
# Each data input of each tile, grouped by interface. The scan input of the
# first tile of a column comes straight from a port, so scan inputs are timed
# but hold no budget.
# An input tied to a constant at the top, or one that the tile never reads,
# has no hold path.
proc untimed_reason {pin} {
    if {[get_property $pin lib_pin_name] in $::unread} {
        return unread
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
            return constant
        }
    }
    return ""
}

proc group_of {name} {
    foreach prefix {col_in res_in rst_in scan_in} {
        if {[string match $prefix* $name]} { return $prefix }
    }
    return ""
}

set rows {}
set failed 0
set untimed {}
foreach tile $tiles {
    set name [get_full_name $tile]
    set early [clock_rise $name/$reference min]
    foreach pin [get_pins $name/*] {
        if {[get_property $pin direction] ne "input"} continue
        set group [group_of [get_property $pin lib_pin_name]]
        if {$group eq ""} continue
        set slack [get_property $pin slack_min]
        set arrivals [list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
        set arrivals [lmap value $arrivals { if {![string is double -strict $value] || abs($value) > 1e6} continue; set value }]
        if {![string is double -strict $slack] || abs($slack) > 1e6 || ![llength $arrivals]} {
            set reason [untimed_reason $pin]
            if {$reason eq ""} {
                puts "untimed [get_full_name $pin]"
                incr failed
            } else {
                dict incr untimed $reason
            }
            continue
        }
        set outside [expr {[tcl::mathfunc::min {*}$arrivals] - $early}]
        set key [list $name $group]
        if {![dict exists $rows $key]} {
            dict set rows $key [list $slack $outside 1 [get_full_name $pin]]
        } else {
            lassign [dict get $rows $key] worst least count at
            if {$slack < $worst} { set worst $slack; set at [get_full_name $pin] }
            dict set rows $key [list $worst [expr {min($least, $outside)}] [incr count] $at]
        }
    }
}

# RESULTS
dict for {reason count} $untimed {
    puts "untimed, $reason: $count pins"
}
puts [format "%-14s %-8s %5s %10s %12s  %s" tile group pins hold_ps outside_ps worst_pin]
set worst_hold 1e9
set least_budgeted 1e9
foreach {key row} $rows {
    lassign $key name group
    lassign $row slack outside count at
    puts [format "%-14s %-8s %5d %10.1f %12.1f  %s" $name $group $count $slack $outside $at]
    set worst_hold [expr {min($worst_hold, $slack)}]
    if {$group ne "scan_in"} {
        set least_budgeted [expr {min($least_budgeted, $outside)}]
    }
}
if {![dict size $rows]} {
    puts "FAIL tile_hops $corner: no tile input timed"
    exit 1
}
set ok [expr {!$failed && $worst_hold >= 0.0 && $least_budgeted >= $minimum}]
puts [format "%s tile_hops %s: %d hops timed flat, worst hold %.1f ps, least outside delay %.1f ps on budgeted inputs (budget %.1f)%s" \
    [expr {$ok ? "PASS" : "FAIL"}] $corner [dict size $rows] $worst_hold $least_budgeted $minimum \
    [expr {$failed ? ", $failed pins untimed" : ""}]]
exit [expr {!$ok}]
