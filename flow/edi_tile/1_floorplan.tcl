source flow/common.tcl
source flow/scan.tcl
source flow/pins.tcl
source flow/spares.tcl
source flow/edi_tile/settings.tcl

read_verilog $::env(FLOW_NETLIST)
link_design edi_tile

# OUTLINE
# The rows stop short of the east and west edges. Rails that touch the edge
# would become supply pins on M1 and M2, and the tile's only supply pins are
# its M6 straps. They also stop one row short of the north and south edges,
# because a rail is centred on the row boundary and would stand half its
# width outside the tile.
initialize_floorplan -site $site -die_area [list 0 0 $tile_width $tile_height] \
    -core_area [list $core_inset $row_height [expr {$tile_width - $core_inset}] [expr {$tile_height - $row_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# SCAN FLOPS
swap_to_scan $scan_enable_port
read_constraints $::env(FLOW_SDC)
check_constrained */SI

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# POWER GRID
# M5 and M6 straps tie the rails together, and the M6 straps are the tile's
# supply pins, which the top reaches from M7.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name tile -pins M6
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap] {
    add_pdn_stripe -grid tile -layer $layer -width [dict get $strap width] \
        -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen
check_supplies

# PINS
# North inputs and their south partners share one M5 track, so that tiles
# stacked in a column connect by straight wires. Scan pins sit at the middle
# of their chain's eighth of the width, the rest are packed from the west edge
# in data-flow order.
init_pin_slots $edge_pin_layer $strap_clearance $pin_pitch_tracks
set block [ord::get_db_block]
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $inner_pins} continue
    if {[$bterm getIoType] eq "INPUT"} {
        lappend inputs $name
    } else {
        lappend outputs $name
    }
}

proc place_partners {north x} {
    global edge_pin_layer pin_length outputs
    regsub {_in(_|$|\[)} $north {_out\1} south
    if {$south ni $outputs} {
        error "pins: $north has no south partner $south"
    }
    place_edge_pin $north $edge_pin_layer $x north $pin_length
    place_edge_pin $south $edge_pin_layer $x south $pin_length
    return $south
}

set slice [expr {$tile_width / $scan_chains}]
set partnered {}
for {set k 0} {$k < $scan_chains} {incr k} {
    set x [take_slot [expr {($k + 0.5) * $slice}]]
    lappend partnered [place_partners "$scan_in_port\[$k\]" $x]
}

set x $pin_start
foreach pattern $north_order {
    foreach name [bit_order [lsearch -all -inline -glob $inputs $pattern]] {
        set x [take_slot $x]
        lappend partnered [place_partners $name $x]
    }
}

# result outputs with no north partner, east of the chain
foreach name [bit_order $outputs] {
    if {$name in $partnered} continue
    set x [take_slot $x]
    place_edge_pin $name $edge_pin_layer $x south $pin_length
}

# clock and test controls in the middle of the inner edge, on M4
set dbu [$block getDbUnitsPerMicron]
set m4 [[ord::get_db_tech] findLayer $inner_pin_layer]
set m4_grid [$block findTrackGrid $m4]
set m4_width [expr {double([$m4 getWidth]) / $dbu}]
set m4_tracks [lmap y [$m4_grid getGridY] { expr {double($y) / $dbu} }]
set middle [lsearch -sorted -real -bisect $m4_tracks [expr {$tile_height / 2}]]
foreach name $inner_pins offset [list 0 $inner_pin_step [expr {-$inner_pin_step}]] {
    set y [lindex $m4_tracks [expr {$middle + $offset}]]
    place_pin -pin_name $name -layer $inner_pin_layer -pin_size [list $pin_length $m4_width] \
        -location [list [expr {$pin_length / 2}] $y]
}
check_pins_placed

# SPARE CELLS
# The clusters stand on their planned sites before global placement, which
# places the logic around them.
insert_spares $results/spares.csv
check_supplies

save_stage 1_floorplan
