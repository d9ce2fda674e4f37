# ECO STEPS
# Shared by the netlist and repair stages. Start cells are the routed tile's
# own, which stay where they are with their masters; new cells are the ECO's.

proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

# Start cells are locked, and start cells and nets untouchable, so the
# legalizer and the repairs change only new cells and new nets.
proc hold_start {start_cells start_nets} {
    set ::locked {}
    foreach inst [$::block getInsts] {
        if {![dict exists $start_cells [$inst getName]]} continue
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::locked $inst
        }
    }
    foreach net [$::block getNets] {
        if {[dict exists $start_nets [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
}

proc release_start {start_cells start_nets} {
    foreach inst [$::block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            $inst setDoNotTouch 0
        }
    }
    foreach inst $::locked {
        $inst setPlacementStatus PLACED
    }
    foreach net [$::block getNets] {
        if {[dict exists $start_nets [$net getName]]} {
            $net setDoNotTouch 0
        }
    }
}

# M2 shapes of the nets that pass over a new cell's signal pins. The router
# moves signal wires out of the way, but clock nets keep their wires.
proc wires_over_pins {cells} {
    set rects {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                set box [$iterm getBBox]
                lappend rects [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set crossings {}
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M2"} continue
            foreach rect $rects {
                lassign $rect inst x1 y1 x2 y2
                if {[$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1} {
                    lappend crossings [list $net $inst [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
    }
    return $crossings
}

# A site of padding on each side of a new cell leaves the router room for
# the ECO's nets. A new cell under a clock wire is moved away: the wire's
# span is blocked for placement, one row high, and the cell legalized again.
proc place_new {cells} {
    set_placement_padding -instances $cells -left 1 -right 1
    detailed_placement
    set blockages {}
    for {set pass 1} {$pass <= 5} {incr pass} {
        set under_clock {}
        foreach crossing [wires_over_pins $cells] {
            lassign $crossing net inst x1 y1 x2 y2
            if {[$net getSigType] ne "CLOCK"} continue
            dict set under_clock [$inst getName] $inst
            lassign [$inst getLocation] x y
            set master [$inst getMaster]
            lappend blockages [odb::dbBlockage_create $::block [expr {min($x1, $x)}] $y \
                [expr {max($x2, $x + [$master getWidth])}] [expr {$y + [$master getHeight]}]]
        }
        puts "place: pass $pass, [dict size $under_clock] new cells under clock wires"
        if {![dict size $under_clock]} break
        detailed_placement
    }
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    if {[dict size $under_clock]} {
        error "place: [dict size $under_clock] new cells still under clock wires"
    }
}

# No start cell may change its master, place or orientation.
proc check_start {start_cells} {
    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne [cell_state $inst]} {
            lappend changed $name
        }
    }
    if {[llength $changed]} {
        error "eco: [llength $changed] start cells changed, first [lrange $changed 0 4]"
    }
}

# Every signal net on the given cells is routed again from scratch, so its
# old wire goes. The list goes to NAME_nets.txt for the route stage.
proc reroute_nets {cells name} {
    set changed {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set changed [$net getName] $net
            }
        }
    }
    dict for {net_name net} $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set file [open $::results/${name}_nets.txt w]
    puts $file [join [lsort [dict keys $changed]] \n]
    close $file
    return [dict size $changed]
}

proc write_names {items file_name} {
    set file [open $::results/$file_name w]
    puts $file [join $items \n]
    close $file
}
