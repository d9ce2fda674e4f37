source flow/common.tcl
foreach settings $::env(TRIAL_SETTINGS) {
    source $settings
}
source flow/spare_trial/trial.tcl

# TIMING OF THE REWIRED PATHS
# Each case's register, timed on the trial's extraction as the start was in
# the rewiring stage: setup at SS, hold at FF, and the routed length of the
# two nets that now run from the driver through the spare.
set ::clock_tree_built 1
read_db $results/6_final.odb
trial_graph
read_constraints $::env(FLOW_SDC)
source $platform/setRC.tcl
load_fast_corner
read_spef $results/6_final.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "trial: [$net getName] is not routed"
    }
    expr {[$wire getLength] / double($::dbu)}
}

set file [open $results/trial_cases.csv]
set lines [split [string trim [read $file]] \n]
close $file
set header [split [lindex $lines 0] ,]
set out [open $results/trial_timing.csv w]
puts $out [join [concat $header {trial_wire_um trial_setup_slack_ps trial_setup_arrival_ps trial_hold_slack_ps added_wire_um added_delay_ps driver_slowdown_ps spare_delay_ps}] ,]
foreach line [lrange $lines 1 end] {
    set row [split $line ,]
    foreach name $header value $row {
        set field($name) $value
    }
    set register $field(register)
    set spare [$block findInst $field(spare)]
    if {$spare eq "NULL"} {
        error "trial: no spare $field(spare)"
    }
    set data [[$block findInst $register] findITerm D]
    set new [$data getNet]
    if {[[$spare findITerm Y] getNet] ne $new} {
        error "trial: $register is not fed by $field(spare)"
    }
    set length [expr {[wire_length [[$spare findITerm A] getNet]] + [wire_length $new]}]
    lassign [pin_slack $register/D max slow [list $field(driver) $field(spare)/A $field(spare)/Y]] \
        setup arrival driver_arrival spare_in spare_out
    lassign [pin_slack $register/D min fast] hold
    puts $out [join [concat $row [list [format %.2f $length] [format %.1f $setup] [format %.1f $arrival] [format %.1f $hold] \
        [format %.2f [expr {$length - $field(wire_um)}]] [format %.1f [expr {$arrival - $field(setup_arrival_ps)}]] \
        [format %.1f [expr {$driver_arrival - $field(driver_arrival_ps)}]] [format %.1f [expr {$spare_out - $spare_in}]]]] ,]
}
close $out
report_stage_timing {slow fast} 1
