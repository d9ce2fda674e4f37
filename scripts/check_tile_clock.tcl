set corner $::env(CHECK_CORNER)
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# LIMITS
set latency_limit 350.0
set skew_limit 70.0
set window_limit 18.0

# The tree is measured alone, so the 5% derates of the SDC are taken off.
# The timing checks count them on top of these figures.
unset_timing_derate

# REGISTER ARRIVALS
set arrivals {}
set missing {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_clock_gate]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend missing [get_full_name $pin]
        continue
    }
    dict set arrivals [get_full_name $pin] $arrival
}

# PORT REGISTERS
# Registers behind the data inputs and ahead of the outputs. The clock, scan
# enable and scan mode reach every flop and are left out.
set data_inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in {core_clk scan_en scan_mode}} continue
    set port
}]
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
        dict set port_registers [get_full_name $clock_pin] 1
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
        dict set port_registers [get_full_name $pin] 1
    }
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

set count [dict size $arrivals]
result [expr {$count > 0 && ![llength $missing]}] "clock_registers $corner" \
    "$count registers timed, [llength $missing] without a clock arrival [lrange $missing 0 4]"
if {$count == 0} {
    exit 1
}

set ranked [lsort -real -stride 2 -index 1 $arrivals]
lassign [lrange $ranked 0 1] early_pin early
lassign [lrange $ranked end-1 end] late_pin late
set skew [expr {$late - $early}]
result [expr {$late <= $latency_limit}] "clock_latency $corner" \
    [format "%.1f ps at %s (limit %.0f)" $late $late_pin $latency_limit]
result [expr {$skew <= $skew_limit}] "clock_skew $corner" \
    [format "%.1f ps, %.1f ps at %s to %.1f ps at %s (limit %.0f)" $skew $early $early_pin $late $late_pin $skew_limit]

set window {}
dict for {pin _} $port_registers {
    if {[dict exists $arrivals $pin]} {
        lappend window [dict get $arrivals $pin]
    }
}
if {[llength $window]} {
    set mean [expr {[tcl::mathop::+ {*}$window] / [llength $window]}]
    set spread [tcl::mathfunc::max {*}[lmap time $window { expr {abs($time - $mean)} }]]
    result [expr {$spread <= $window_limit}] "port_register_window $corner" \
        [format "%d port registers within %.1f ps of their mean %.1f ps (limit %.0f)" [llength $window] $spread $mean $window_limit]
} else {
    result 0 "port_register_window $corner" "no port register found"
}

exit [expr {$failed ? 1 : 0}]
