source flow/common.tcl
source flow/edi_tile/settings.tcl
source flow/edi_tile_eco/eco.tcl

set from $::env(ECO_REPAIR_FROM)
set to $::env(ECO_REPAIR_TO)
set ::clock_tree_built 1
load_stage $from
load_fast_corner
read_spef $results/$from.spef
set block [ord::get_db_block]

# START AND NEW CELLS
# Cells that the netlist stage added may change, the tile's own may not.
set file [open $results/$::env(ECO_NEW_CELLS)]
set new_names {}
foreach name [split [string trim [read $file]] \n] {
    dict set new_names $name 1
}
close $file
set start_cells {}
set new_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]]} {
        lappend new_cells $inst
    } elseif {[[$inst getMaster] getType] ni {CORE_SPACER}} {
        dict set start_cells [$inst getName] [cell_state $inst]
    }
}
set new_state {}
foreach inst $new_cells {
    dict set new_state [$inst getName] [cell_state $inst]
}
set start_nets {}
foreach net [$block getNets] {
    set start_net 1
    foreach iterm [$net getITerms] {
        if {[dict exists $new_names [[$iterm getInst] getName]]} {
            set start_net 0
            break
        }
    }
    if {$start_net} {
        dict set start_nets [$net getName] 1
    }
}

# REPAIR
# On the extracted wires, setup at SS and hold at FF, both only in new cells
# and on nets that reach them.
report_worst_slack -max
report_worst_slack -min
hold_start $start_cells $start_nets
repair_timing -setup -setup_margin 20
repair_hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
report_worst_slack -max
report_worst_slack -min

set touched {}
set cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} continue
    lappend cells $inst
    if {![dict exists $new_state $name] || [dict get $new_state $name] ne [cell_state $inst]} {
        lappend touched $inst
    }
}
place_new $touched
release_start $start_cells $start_nets
global_connect
check_placement -verbose
check_start $start_cells

# CHANGED NETS
set moved {}
foreach inst $touched {
    if {[dict exists $new_state [$inst getName]] && [lrange [dict get $new_state [$inst getName]] 1 end] ne [lrange [cell_state $inst] 1 end]} {
        lappend moved [$inst getName]
    }
}
set routed [reroute_nets $touched $to]
write_names [lsort [lmap inst $cells { $inst getName }]] ${to}_added.txt
puts [format "repair: %d new cells changed or added, %d of them moved, %d nets to route" [llength $touched] [llength $moved] $routed]

save_stage $to
