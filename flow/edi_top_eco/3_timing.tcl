source flow/common.tcl
source flow/edi_tile/settings.tcl
source flow/edi_top/settings.tcl

# TOUCHED PATHS
# Setup at SS and hold at FF of every path through a changed net, on the
# extraction of the layout given, in the mode of the SDC given. The same
# script times the 2.1 top for the before column.
set ::clock_tree_built 1
read_db $::env(ECO_LAYOUT).odb
report_tns
read_constraints $::env(ECO_SDC)
source $platform/setRC.tcl
load_fast_corner
read_spef $::env(ECO_LAYOUT).spef

# Endpoints: every register pin and output port that a changed net reaches
# in one stage of logic, and the credit register of the result port.
set file [open $::env(ECO_NETS)]
set endpoints {}
foreach name [split [string trim [read $file]] \n] {
    set net [get_nets -quiet $name]
    if {![llength $net] || [string match spare_*_low $name]} continue
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "SE"} continue
        set cell [get_cells -of_objects $pin]
        if {[string match SDF* [get_property $cell ref_name]]} {
            lappend endpoints $pin
            continue
        }
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
                if {[string match SDF* [get_property [get_cells -of_objects $load] ref_name]]} {
                    lappend endpoints $load
                }
            }
        }
    }
}
foreach name $::env(ECO_EXTRA_ENDPOINTS) {
    lappend endpoints [get_pins $name]
}

set file [open $::env(ECO_OUT) w]
puts $file "endpoint,setup_ss_ps,hold_ff_ps,startpoint_ss,startpoint_ff"
set seen {}
foreach pin $endpoints {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set row [list $name]
    set starts {}
    foreach {kind scene} {max slow min fast} {
        set path [lindex [find_timing_paths -to $pin -path_delay $kind -scenes $scene -sort_by_slack] 0]
        if {$path eq ""} {
            lappend row untimed
            lappend starts -
            continue
        }
        lappend row [format %.1f [get_property $path slack]]
        lappend starts [get_full_name [get_property $path startpoint]]
    }
    puts $file [join [concat $row $starts] ,]
}
close $file

foreach pin [lrange $endpoints 0 end] {
    report_checks -to $pin -path_delay min -scenes fast -format full_clock_expanded -fields {cap slew}
}
