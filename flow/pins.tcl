# EDGE PIN SLOTS
# Pins on the north and south edges use a vertical layer. The slots are that
# layer's tracks clear of its supply straps, which are read from the grid
# already built. Pins keep a few tracks apart so that the router can reach
# each one, and 1 um from the corners.
proc init_pin_slots {layer clearance pitch_tracks} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
    set pitch [expr {double([lindex [$grid getGridPatternX 0] 2]) / $dbu}]
    set ::pin_width [expr {double([$tech_layer getWidth]) / $dbu}]
    set reach [expr {$clearance + $::pin_width / 2}]

    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $tech_layer} continue
                lappend straps [list [expr {double([$box xMin]) / $dbu - $reach}] \
                    [expr {double([$box xMax]) / $dbu + $reach}]]
            }
        }
    }
    set straps [lsort -real -index 0 -unique $straps]

    set corner 1.0
    set ::pin_slots {}
    foreach x [$grid getGridX] {
        set x [expr {double($x) / $dbu}]
        if {$x < $corner || $x > $width - $corner} continue
        set clear 1
        foreach strap $straps {
            lassign $strap low high
            if {$low > $x} break
            if {$x > $low && $x < $high} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend ::pin_slots $x
        }
    }
    set ::pin_taken {}
    set ::pin_spacing [expr {$pitch_tracks * $pitch - 0.001}]
}

# First free slot at or east of wanted.
proc take_slot {wanted} {
    foreach x $::pin_slots {
        if {$x < $wanted} continue
        set clear 1
        foreach used $::pin_taken {
            if {abs($used - $x) < $::pin_spacing} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend ::pin_taken $x
            return $x
        }
    }
    error "pins: no free slot east of $wanted"
}

proc place_edge_pin {name layer x edge length} {
    set block [ord::get_db_block]
    set top [expr {double([[$block getDieArea] yMax]) / [$block getDbUnitsPerMicron]}]
    set y [expr {$edge eq "north" ? $top - $length / 2 : $length / 2}]
    place_pin -pin_name $name -layer $layer -pin_size [list $::pin_width $length] -location [list $x $y]
}

# Ports sorted by bus name, then by bit.
proc bit_order {names} {
    lsort -command {apply {{a b} {
        regexp {^(.*?)(?:\[(\d+)\])?$} $a -> bus_a bit_a
        regexp {^(.*?)(?:\[(\d+)\])?$} $b -> bus_b bit_b
        set order [string compare $bus_a $bus_b]
        if {$order} { return $order }
        expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}
    }}} $names
}

proc check_pins_placed {} {
    set unplaced [lmap bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getFirstPinPlacementStatus] ne "NONE"} continue
        $bterm getName
    }]
    if {[llength $unplaced]} {
        error "pins: [llength $unplaced] pins left unplaced, first [lrange $unplaced 0 9]"
    }
}
