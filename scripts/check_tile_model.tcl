set corner $::env(CHECK_CORNER)
set view $::env(CHECK_VIEW)
set folder $::env(CHECK_DIR)
file mkdir $folder

# CONSTRAINTS
# Both sides are timed with the tile's SDC less its driving cells, as the
# models are written, and with the port delays counted from the clock pin.
# The model then holds every port's check or delay, which the slack at the
# port gives back on both sides.
set file [open $::env(CHECK_SDC)]
set lines [split [read $file] \n]
close $file
set sdc $folder/ports_$corner.sdc
set file [open $sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $file
set ::clock_tree_built 0
set limit 10.0

proc port_slacks {} {
    set slacks {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        set row {}
        foreach side {slack_max slack_min} {
            set value [get_property $port $side]
            if {![string is double -strict $value] || abs($value) > 1e6} {
                set value -
            }
            lappend row $value
        }
        dict set slacks $name $row
    }
    return $slacks
}

if {$view eq "flat"} {
    # ROUTED TILE
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
    read_def $::env(CHECK_DEF)
    read_spef $::env(CHECK_SPEF)
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    set file [open $folder/flat_$corner.tsv w]
    dict for {name row} [port_slacks] {
        puts $file [join [concat $name $row] \t]
    }
    close $file

    # A one-instance wrapper with the tile's ports, for the model's session.
    set buses {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        set direction [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
            set high [expr {[dict exists $buses $base] ? max($index, [lindex [dict get $buses $base] 1]) : $index}]
            dict set buses $base [list $direction $high]
        } else {
            dict set buses $name [list $direction -1]
        }
    }
    set file [open $folder/wrapper.v w]
    puts $file "module edi_tile_wrapper ([join [dict keys $buses] {, }]);"
    dict for {name entry} $buses {
        lassign $entry direction high
        puts $file [expr {$high < 0 ? "  $direction $name;" : "  $direction \[$high:0\] $name;"}]
    }
    puts $file "  edi_tile u_tile ([join [lmap name [dict keys $buses] { string cat . $name ( $name ) }] {, }]);"
    puts $file "endmodule"
    close $file
    exit 0
}

# MODEL
# The model is timed as the top times it, with the derates of the SDC. Its
# clock tree delay counts only on a propagated clock.
read_liberty $::env(CHECK_MODEL)
read_verilog $folder/wrapper.v
link_design edi_tile_wrapper
read_sdc $sdc
set_propagated_clock [all_clocks]
set model [port_slacks]

# COMPARE
set file [open $folder/flat_$corner.tsv]
set flat {}
foreach line [split [string trim [read $file]] \n] {
    set fields [split $line \t]
    dict set flat [lindex $fields 0] [lrange $fields 1 2]
}
close $file

set worst 0.0
set worst_text "none"
set faults {}
set compared 0
set clocks {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clocks [get_full_name $source]
    }
}
dict for {name row} $flat {
    # The slack at a clock port is that of paths inside the tile.
    if {$name in $clocks} continue
    if {![dict exists $model $name]} {
        lappend faults "$name missing from the model"
        continue
    }
    foreach side {setup hold} flat_slack $row model_slack [dict get $model $name] {
        if {$flat_slack eq "-" && $model_slack eq "-"} continue
        if {$flat_slack eq "-" || $model_slack eq "-"} {
            lappend faults "$name $side timed on one side only (flat $flat_slack, model $model_slack)"
            continue
        }
        incr compared
        set difference [expr {abs($flat_slack - $model_slack)}]
        if {$difference > $worst} {
            set worst $difference
            set worst_text [format "%s %s, flat %.1f ps, model %.1f ps" $name $side $flat_slack $model_slack]
        }
        if {$difference > $limit} {
            lappend faults [format "%s %s off by %.1f ps" $name $side $difference]
        }
    }
}

set text [format "%d port checks, worst %.1f ps at %s (limit %.0f)" $compared $worst $worst_text $limit]
if {$compared == 0 || [llength $faults]} {
    puts "FAIL model_ports $corner: $text, [llength $faults] faults, first [lrange $faults 0 4]"
    exit 1
}
puts "PASS model_ports $corner: $text"
exit 0
