source flow/common.tcl
foreach settings $::env(TRIAL_SETTINGS) {
    source $settings
}
source flow/spare_trial/trial.tcl

# SPARE REWIRING TRIAL
# A metal-only change on a routed level: spare buffers are put into the data
# inputs of registers, at chosen distances, and only the touched nets are
# routed again. A buffer leaves the function as it is, so the trial is judged
# by the same sign-off as the tile, with every base layer frozen. Each case
# takes a spare type, a distance d and, optionally, a pattern for the
# driver's master; the register is the one whose driver-to-spare-to-register
# detour is nearest 2 d (out to the spare and back). Candidates: registers
# whose data net has one driver and one load and whose SS setup slack leaves
# room for the detour.
set ::clock_tree_built 1
read_db $::env(TRIAL_START).odb
trial_graph
read_constraints $::env(FLOW_SDC)
source $platform/setRC.tcl
load_fast_corner
read_spef $::env(TRIAL_START).spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cases $::env(TRIAL_CASES)
set min_slack $::env(TRIAL_MIN_SLACK)

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# candidate registers
set candidates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] || ![string match *DF* [[$inst getMaster] getName]]} continue
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
    set net [$data getNet]
    set terms [$net getITerms]
    if {[llength $terms] != 2 || [llength [$net getBTerms]] != 0} continue
    set driver [lindex [lsearch -all -inline -not -exact $terms $data] 0]
    if {![$driver isOutputSignal] || [string match spare_* [[$driver getInst] getName]]} continue
    # constrained both ways: an input under a timing exception has no
    # finite hold slack
    set pin [get_pins $name/D]
    if {[get_property $pin slack_max] < $min_slack || [get_property $pin slack_max] > 1e6 ||
        [get_property $pin slack_min] > 1e6} continue
    lappend candidates [list $inst $driver $net]
}
puts "trial: [llength $candidates] candidate registers with setup slack of $min_slack ps or more"
set drivers {}
foreach candidate $candidates {
    dict incr drivers [[[[lindex $candidate 1] getInst] getMaster] getName]
}
set drivers [lsort -stride 2 -index 1 -integer -decreasing $drivers]
puts "trial: their drivers, most used first: [lrange $drivers 0 11]"

# spares by type, named spare_<cluster>_<type>
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(c\d+)_(.+)$} [$inst getName] -> cluster type]} {
        dict lappend spares $type $inst
    }
}

set used {}
set chosen {}
foreach case $cases {
    lassign $case type distance pattern
    if {$pattern eq ""} {
        set pattern *
    }
    if {![dict exists $spares $type]} {
        error "trial: no spare of type $type"
    }
    set best {}
    foreach candidate $candidates {
        lassign $candidate inst driver net
        if {[dict exists $used [$inst getName]]} continue
        if {![string match $pattern [[[$driver getInst] getMaster] getName]]} continue
        set from [centre [$driver getInst]]
        set to [centre $inst]
        foreach spare [dict get $spares $type] {
            if {[dict exists $used [$spare getName]]} continue
            set at [centre $spare]
            set detour [expr {[manhattan $from $at] + [manhattan $at $to] - [manhattan $from $to]}]
            set key [list [expr {abs($detour - 2.0 * $distance)}] [$inst getName] [$spare getName]]
            if {$best eq "" || [lindex $key 0] < [lindex $best 0 0] ||
                ([lindex $key 0] == [lindex $best 0 0] && [lrange $key 1 2] < [lrange [lindex $best 0] 1 2])} {
                set best [list $key $inst $driver $net $spare $detour [manhattan $from $at]]
            }
        }
    }
    if {$best eq ""} {
        error "trial: no register left for $type at $distance um with a $pattern driver"
    }
    lassign $best key inst driver net spare detour reach
    dict set used [$inst getName] 1
    dict set used [$spare getName] 1
    lappend chosen [list $type $distance $inst $driver $net $spare $detour $reach]
}

# BEFORE
# setup at SS and hold at FF on the start's extraction
set file [open $results/trial_cases.csv w]
puts $file "case,type,distance_um,register,driver,driver_master,spare,spare_master,detour_um,driver_to_spare_um,wire_um,setup_slack_ps,setup_arrival_ps,driver_arrival_ps,hold_slack_ps"
set number 0
foreach entry $chosen {
    lassign $entry type distance inst driver net spare detour reach
    set driver_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]
    lassign [pin_slack [$inst getName]/D max slow [list $driver_pin]] setup arrival driver_arrival
    lassign [pin_slack [$inst getName]/D min fast] hold
    puts $file [join [list [incr number] $type $distance [$inst getName] \
        $driver_pin [[[$driver getInst] getMaster] getName] \
        [$spare getName] [[$spare getMaster] getName] [format %.2f $detour] [format %.2f $reach] \
        [format %.2f [expr {[[$net getWire] getLength] / double($dbu)}]] \
        [format %.1f $setup] [format %.1f $arrival] [format %.1f $driver_arrival] [format %.1f $hold]] ,]
}
close $file

# REWIRE
# The spare gives up its tie and its dont_touch. The driver's net now ends at
# the spare's input, and a new net carries the spare's output to the
# register. Both nets, and the tie net that lost a pin, lose their wires, and
# the global router, which starts with guides for every net, routes them
# again.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route
global_route -start_incremental
set touched {}
set number 0
foreach entry $chosen {
    lassign $entry type distance inst driver net spare
    incr number
    set input [$spare findITerm A]
    set output [$spare findITerm Y]
    if {$input eq "NULL" || $output eq "NULL"} {
        error "trial: [$spare getName] has no A and Y"
    }
    set tie [$input getNet]
    if {$tie eq "NULL" || [$output getNet] ne "NULL"} {
        error "trial: [$spare getName] is not a tied spare with an open output"
    }
    $spare setDoNotTouch 0
    $tie setDoNotTouch 0
    $input disconnect
    $input connect $net
    set data [$inst findITerm D]
    $data disconnect
    set new [odb::dbNet_create $block trial_${number}_[$spare getName]]
    $output connect $new
    $data connect $new
    foreach changed [list $net $new $tie] {
        if {[$changed getWire] ne "NULL"} {
            odb::dbWire_destroy [$changed getWire]
        }
        lappend touched [$changed getName]
    }
}
global_route -end_incremental
puts "trial: [llength $touched] nets to route: $touched"

route_in_detail $results/5_route_drc.rpt
check_antennas -report_file $results/5_route_antenna.rpt
run_hook wiring

set file [open $results/trial_nets.txt w]
puts $file [join $touched \n]
close $file
save_stage 5_route
