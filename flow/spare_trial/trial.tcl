# SPARE REWIRING TRIAL
# Shared by the rewiring and timing stages, at either level.

# At the top the timing graph is built before the SDC is read, as in
# load_top_stage, so that the tile models' notes stay out of the SDC's log.
proc trial_graph {} {
    if {$::env(TRIAL_LEVEL) eq "edi_top"} {
        report_tns
    }
}

# slack and arrival of the worst path into a pin, in the libraries' ps, and
# the arrivals at the pins named on that path
proc pin_slack {pin kind scene {on {}}} {
    set path [find_timing_paths -to $pin -path_delay $kind -scenes $scene]
    if {[llength $path] != 1} {
        error "trial: no $kind path to $pin"
    }
    set points [get_property $path points]
    set arrivals {}
    foreach point $points {
        dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    set at {}
    foreach name $on {
        if {![dict exists $arrivals $name]} {
            error "trial: the worst $kind path to $pin misses $name"
        }
        lappend at [dict get $arrivals $name]
    }
    concat [list [get_property $path slack] [get_property [lindex $points end] arrival]] $at
}

