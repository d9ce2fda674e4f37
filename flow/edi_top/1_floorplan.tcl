source flow/common.tcl
source flow/scan.tcl
source flow/pins.tcl
source flow/spares.tcl
source flow/edi_tile/settings.tcl
source flow/edi_top/settings.tcl

read_verilog $::env(FLOW_NETLIST)
link_design edi_top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
set tile_pitch [expr {$tile_height + $tile_gap}]
set array_height [expr {$tile_rows * $tile_height + ($tile_rows - 1) * $tile_gap}]
set south_tile_y [expr {$south_strip + $tile_halo_y}]
set die_height [expr {$south_tile_y + $array_height + $tile_halo_y + $north_strip}]
# The rows stop one row short of the north and south edges, so that no rail
# stands outside the die.
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# TILES
# Each column is found by following the column bus from tile to tile. The
# column whose first tile takes the scan input 0 is the west column.
set tiles [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]

proc next_tile {tile} {
    set net [[$tile findITerm col_out_beat_valid] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getMaster] eq [$tile getMaster] && [[$iterm getMTerm] getName] eq "col_in_beat_valid"} {
            return [$iterm getInst]
        }
    }
    return ""
}

# loads of a net, looking through buffers
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && [string match BUF* [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[net_loads [$output getNet]]
                }
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

set followers {}
foreach tile $tiles {
    set next [next_tile $tile]
    if {$next ne ""} {
        lappend followers $next
    }
}
set columns {}
foreach tile $tiles {
    if {$tile in $followers} continue
    set column [list $tile]
    while {[set next [next_tile [lindex $column end]]] ne ""} {
        lappend column $next
    }
    lappend columns $column
}
set west_head [lmap iterm [net_loads [[$block findBTerm "$scan_in_port\[0\]"] getNet]] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    $iterm getInst
}]
if {[llength $columns] != 2 || [llength $west_head] != 1} {
    error "tiles: expected two columns and one tile on $scan_in_port\[0\], found [llength $columns] and [llength $west_head]"
}
if {[lindex $columns 0 0] ne $west_head} {
    set columns [lreverse $columns]
}

set east_x [expr {$west_x + $tile_width + $channel_width}]
set north_tile_y [expr {$south_tile_y + ($tile_rows - 1) * $tile_pitch}]
foreach column $columns x [list $west_x $east_x] orient [list $west_orient $east_orient] {
    if {[llength $column] != $tile_rows} {
        error "tiles: a column of [llength $column] tiles"
    }
    set row 0
    foreach tile $column {
        set y [expr {$north_tile_y - $row * $tile_pitch}]
        place_macro -macro_name [$tile getName] -location [list $x $y] -orientation $orient -exact
        $tile setPlacementStatus FIRM
        incr row
    }
}

# Macros must lie inside the die and apart, with their M5 pins on the top's
# M5 tracks.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $edge_pin_layer]]
lassign [$m5_grid getGridPatternX 0] track_origin - track_step
set faults {}
foreach tile $tiles {
    set box [$tile getBBox]
    set die [$block getDieArea]
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "[$tile getName] outside the die"
    }
    foreach other $tiles {
        set other_box [$other getBBox]
        if {$other ne $tile && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "[$tile getName] overlaps [$other getName]"
        }
    }
    set pin [[[$tile findITerm "$scan_in_port\[0\]"] getBBox] xCenter]
    if {($pin - $track_origin) % $track_step} {
        lappend faults "[$tile getName] pins off the M5 tracks"
    }
}
if {[llength $faults]} {
    error "tiles: [join $faults {; }]"
}

# SCAN FLOPS
swap_to_scan $scan_enable_port
read_constraints $::env(FLOW_SDC)
check_constrained */SI

# ROWS AND TAPS
# Rows stop a halo short of the tiles, and none are left in the gaps inside a
# column. The stock tap command can leave short rows beside macros without
# taps, so every row that has none afterwards gets one in its middle.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $tile_halo_x -halo_width_y $tile_halo_y

set tap_master [[ord::get_db] findMaster $tap_cell]
set tapped {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tap_master} continue
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set covered 0
    if {[dict exists $tapped $y]} {
        foreach x [dict get $tapped $y] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set covered 1
                break
            }
        }
    }
    if {$covered} continue
    set site_width [[$row getSite] getWidth]
    set x [expr {[$box xMin] + ([$row getSiteCount] / 2) * $site_width}]
    set tap [odb::dbInst_create $block $tap_master "TAP_[$row getName]"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x $y
    $tap setPlacementStatus FIXED
    incr added
}
puts "taps: $added added in rows that had none"

# The centre channel carries the clock trunk, the credit return and their
# taps. A partial blockage keeps the strips' logic from spreading into it
# during global placement, which removes it again.
set channel_low [expr {$west_x + $tile_width + $tile_halo_x}]
set channel_high [expr {$east_x - $tile_halo_x}]
create_blockage -region [list $channel_low $south_tile_y $channel_high [expr {$south_tile_y + $array_height}]] \
    -max_density $channel_density

# CREDIT RETURN
# The credit return crosses the die in register stages. The placer would pull
# them all to one end, so the stages between the first and the last are fixed
# at even steps up the centre channel. Stages are found by following the
# registers from res_credit through the logic between them.
proc registers_after {nets} {
    set found {}
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                dict set found $inst 1
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    dict keys $found
}

set stages {}
set nets [list [[$block findBTerm $credit_port] getNet]]
while {[llength $stages] < 16} {
    set next [lmap inst [registers_after $nets] {
        if {![string match $credit_unit [$inst getName]]} continue
        set inst
    }]
    if {![llength $next]} break
    lappend stages $next
    set nets [lmap inst $next { [$inst findITerm QN] getNet }]
}
set channel_bottom [expr {$south_strip + $tile_halo_y}]
set channel_top [expr {$south_tile_y + $array_height}]
set channel_middle [expr {($west_x + $tile_width + $east_x) / 2}]
set count [llength $stages]
for {set k 1} {$k < $count - 1} {incr k} {
    set y [expr {$channel_bottom + ($channel_top - $channel_bottom) * $k / ($count - 1)}]
    foreach inst [lindex $stages $k] {
        set row_y [expr {int(round($y / 0.27)) * 0.27}]
        set x [expr {int(round($channel_middle / 0.054)) * 0.054}]
        set row [lindex [lmap row [$block getRows] {
            if {[[$row getBBox] yMin] != round($row_y * $dbu)} continue
            set row
        }] 0]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($row_y * $dbu)}]
        $inst setPlacementStatus FIRM
        puts "credit return: [$inst getName] fixed at [format {%.2f %.2f} $x $row_y]"
        set y [expr {$y + 0.27}]
    }
}

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
        -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9}

# The tiles' M6 supply pins meet the M7 straps. The default via array between
# M6 and M7 breaks the cut spacing rule, hence the cut pitch there.
define_pdn_grid -macro -name tiles -cells [[[lindex $tiles 0] getMaster] getName] \
    -halo [list $tile_halo_x $tile_halo_y]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
pdngen

# PINS
init_pin_slots $edge_pin_layer $strap_clearance $pin_pitch_tracks
set centre [expr {$die_width / 2}]
place_edge_pin $centre_pin $edge_pin_layer [take_slot $centre] north $pin_length

# Scan ports of the tile chains line up with the first and last tile's own
# pins, found through any buffers between them.
proc port_before {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc port_after {net} {
    if {[llength [$net getBTerms]]} {
        return [[lindex [$net getBTerms] 0] getName]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set port [port_after [[$inst findITerm Y] getNet]]
            if {$port ne ""} {
                return $port
            }
        }
    }
    return ""
}

foreach column $columns {
    for {set k 0} {$k < $scan_chains} {incr k} {
        foreach tile [list [lindex $column 0] [lindex $column end]] edge {north south} \
            pin [list "$scan_in_port\[$k\]" "$scan_out_port\[$k\]"] {
            set iterm [$tile findITerm $pin]
            set x [expr {double([[$iterm getBBox] xCenter]) / $dbu}]
            set port [expr {$edge eq "north" ? [port_before [$iterm getNet]] : [port_after [$iterm getNet]]}]
            if {$port eq ""} {
                error "pins: no port reaches [$tile getName]/$pin"
            }
            place_edge_pin $port $edge_pin_layer [take_slot [expr {$x - 0.001}]] $edge $pin_length
        }
    }
}

# The other ports go in data-flow order, centred on the middle of each edge.
proc place_in_order {patterns edge} {
    global edge_pin_layer pin_length pin_pitch_tracks die_width
    set block [ord::get_db_block]
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]] && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
                lappend group [$bterm getName]
            }
        }
        lappend names {*}[bit_order $group]
    }
    set span [expr {1.1 * [llength $names] * $pin_pitch_tracks * 0.048}]
    set x [expr {($die_width - $span) / 2}]
    foreach name $names {
        set x [take_slot $x]
        place_edge_pin $name $edge_pin_layer $x $edge $pin_length
    }
}
place_in_order $north_order north
place_in_order $south_order south
check_pins_placed

# SPARE CELLS
insert_spares $results/spares.csv
check_supplies

save_stage 1_floorplan
