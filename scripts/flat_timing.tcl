source scripts/flat_design.tcl
set corner $::env(CHECK_CORNER)
set view $::env(CHECK_VIEW)
set folder $::env(CHECK_DIR)
file mkdir $folder
set limit 10.0

# PATH GROUPS
proc group_names {} {
    with_output_to_variable text { report_checks -path_delay min_max -format end -group_path_count 1 }
    set names {}
    foreach {- name} [regexp -all -inline -line {^(?:max|min)_delay/\S+ group (.+)$} $text] {
        if {$name ni $names} {
            lappend names $name
        }
    }
    if {![llength $names]} {
        error "flat timing: no path group found"
    }
    return $names
}

# Worst setup and hold slack of each group over the paths that one of the
# selections finds.
proc worst_slacks {groups selections} {
    set slacks {}
    foreach group $groups {
        foreach side {max min} {
            set worst ""
            foreach selection $selections {
                foreach path [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1 {*}$selection] {
                    set slack [get_property $path slack]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                }
            }
            dict set slacks [list $group $side] $worst
        }
    }
    return $slacks
}

# Rows of group, paths, check side and slack: every register to register
# path of the group, and those through a tile port alone, which carry the
# models' arcs. Port paths are left out. Their budgets count from the mean
# arrival at the top's own registers, and in the flat netlist the SDC's
# helper takes the tile flops into that mean as well, so the two sides would
# time them against different references.
proc slack_rows {groups all through} {
    set rows {}
    foreach paths {all tiles} selections [list $all [list $through]] {
        dict for {key slack} [worst_slacks $groups $selections] {
            lassign $key group side
            dict set rows [list $group $paths $side] $slack
        }
    }
    return $rows
}

set ::clock_tree_built 1
if {$view eq "model"} {
    # TILES AS MODELS
    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(CHECK_NETLIST)
    link_design edi_top
    read_spef $::env(CHECK_SPEF)
    read_sdc $::env(CHECK_SDC)
    set tile_ports [get_pins -of_objects [get_cells -filter "ref_name == edi_tile" *]]
    set starts [list -from [all_registers -clock_pins]]
    set ends [list -to [all_registers -data_pins]]
    set file [open $folder/model_$corner.tsv w]
    dict for {key slack} [slack_rows [group_names] [list [concat $starts $ends]] [concat $starts -through [list $tile_ports] $ends]] {
        puts $file [join [concat $key $slack] \t]
    }
    close $file
    exit 0
}

# FLAT
# Paths inside one tile belong to the tile's own sign-off and have no
# counterpart on the models, so the flat side takes the paths through a tile
# port and the paths that end at a top register.
set tiles [read_flat_design $::env(CHECK_LIBS)]
read_sdc $::env(CHECK_SDC)
set tile_ports [get_pins -of_objects $tiles]
set top_ends {}
foreach pin [all_registers -data_pins] {
    if {![string match u_tile_* [get_full_name $pin]]} {
        lappend top_ends $pin
    }
}
set starts [list -from [all_registers -clock_pins]]
set through [concat $starts -through [list $tile_ports] -to [list [all_registers -data_pins]]]
set flat [slack_rows [group_names] [list $through [concat $starts -to [list $top_ends]]] $through]

# COMPARISON
set file [open $folder/model_$corner.tsv]
set rows [split [string trim [read $file]] \n]
close $file
set failed 0
puts [format "%-12s %-6s %-6s %10s %10s %10s" group paths check model flat difference]
foreach row $rows {
    lassign [split $row \t] group paths side model
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set label [format "%-12s %-6s %-6s" [string map {" " _} $group] $paths $check]
    set key [list $group $paths $side]
    set value [expr {[dict exists $flat $key] ? [dict get $flat $key] : ""}]
    if {$model eq "" && $value eq ""} {
        puts [format "%s %10s %10s" $label none none]
        continue
    }
    if {$model eq "" || $value eq ""} {
        puts "FAIL flat_timing $corner: $group $paths $check has paths on one side only"
        incr failed
        continue
    }
    set difference [expr {$value - $model}]
    puts [format "%s %10.1f %10.1f %10.1f" $label $model $value $difference]
    if {abs($difference) > $limit} {
        puts [format "FAIL flat_timing %s: %s %s %s flat %.1f ps against %.1f ps on the models (limit %.0f)" \
            $corner $group $paths $check $value $model $limit]
        incr failed
    }
    if {$value < 0} {
        puts [format "FAIL flat_slack %s: %s %s %s %.1f ps" $corner $group $paths $check $value]
        incr failed
    }
}
if {!$failed} {
    puts "PASS flat_timing $corner: [llength $rows] group checks within [format %.0f $limit] ps of the models, none failing"
}
exit [expr {$failed ? 1 : 0}]
