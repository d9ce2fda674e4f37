source flow/common.tcl
source flow/edi_tile/settings.tcl
source flow/edi_tile_eco/eco.tcl

read_db $::env(ECO_START)
source $results/eco_cone.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# FILL
# The new cells need the free sites, and fill goes in again at the finish.
remove_fillers

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [cell_state $inst]
}
set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}

# NEW CELLS AND NETS
# Cells and nets of the cone take an eco_ prefix. Its inputs are the outputs
# of registers that the routed tile has under the same names.
set added {}
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] eco_[string trim $name _]]
    if {$inst eq "NULL"} {
        error "netlist: cannot add eco_$name ($master)"
    }
    lappend added $inst
}
set nets {}
dict for {name source} $eco_inputs {
    lassign $source kind driver pin
    if {$kind eq "port"} {
        set net [[$block findBTerm $driver] getNet]
    } else {
        set register [$block findInst $driver]
        if {$register eq "NULL"} {
            error "netlist: register $driver is not in the routed tile"
        }
        set net [[$register findITerm $pin] getNet]
    }
    if {$net eq "NULL"} {
        error "netlist: $driver $pin drives no net"
    }
    dict set nets $name $net
}
foreach cell $eco_cells inst $added {
    foreach {pin name} [lindex $cell 2] {
        if {![dict exists $nets $name]} {
            dict set nets $name [odb::dbNet_create $block eco_[string trim $name _]]
        }
        [$inst findITerm $pin] connect [dict get $nets $name]
    }
}

# REGISTER INPUTS
# The D pins leave the old cone for the new one. The old nets are kept for
# the sweep, which removes them with their drivers.
set old_nets {}
foreach target $eco_targets {
    lassign $target register name
    set inst [$block findInst $register]
    if {$inst eq "NULL"} {
        error "netlist: register $register is not in the routed tile"
    }
    set d [$inst findITerm D]
    lappend old_nets [$d getNet]
    $d disconnect
    $d connect [dict get $nets $name]
}

# DEAD GATES
# A cell whose outputs reach no pin and no port is removed, over and over
# until none is left. Registers, and cells with no signal output, stay.
proc drives_nothing {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                return 0
            }
        }
    }
    return [expr {$outputs > 0}]
}

set removed {}
set candidates $old_nets
while {[llength $candidates]} {
    set next {}
    foreach net $candidates {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential] || ![drives_nothing $inst]} continue
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend next [$input getNet]
                }
            }
            lappend removed [list [$inst getName] [[$inst getMaster] getName]]
            odb::dbInst_destroy $inst
        }
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    set candidates [lsort -unique $next]
}

# PLACEMENT
# Each new cell starts at the mean of its neighbours, placed or new, and the
# legalizer then takes it to the nearest free site while every start cell is
# locked.
set anchors {}
set centre_x 0
set centre_y 0
foreach net [dict values $nets] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] ne "NONE"} {
            lassign [$inst getLocation] x y
            set centre_x [expr {$centre_x + $x}]
            set centre_y [expr {$centre_y + $y}]
            lappend anchors $inst
        }
    }
}
set centre_x [expr {$centre_x / [llength $anchors]}]
set centre_y [expr {$centre_y / [llength $anchors]}]
set position {}
foreach inst $added {
    dict set position [$inst getName] [list $centre_x $centre_y]
}
for {set pass 0} {$pass < 40} {incr pass} {
    foreach inst $added {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $position [$neighbour getName]]} {
                    lassign [dict get $position [$neighbour getName]] x y
                } else {
                    lassign [$neighbour getLocation] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $added {
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

hold_start $start_cells $start_nets
set_placement_padding -instances $added -left 1 -right 1
detailed_placement

# TIMING REPAIR
# Synthesis sized the cone for no wires, so repair sizes and buffers the new
# cells on placement estimates of their wires. It aims 100 ps beyond the
# clock, which is about what the routed wires then take back.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
report_worst_slack -max
repair_design
repair_timing -setup -setup_margin 100
report_worst_slack -max

set added [lmap inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    set inst
}]
place_new $added
release_start $start_cells $start_nets
global_connect
check_placement -verbose
check_start $start_cells

# CHANGED NETS
set routed [reroute_nets $added 2_netlist]
write_names [lsort [lmap inst $added { $inst getName }]] 2_netlist_added.txt
write_names [lsort -index 0 $removed] 2_netlist_removed.txt
puts [format "netlist: %d cells added, %d removed, %d nets to route" [llength $added] [llength $removed] $routed]

save_stage 2_netlist
