source flow/common.tcl
source flow/spares.tcl
source flow/edi_tile/settings.tcl
source flow/edi_top/settings.tcl

load_top_stage 5_1_global_route
set_routing_layers -signal $signal_layers -clock $clock_layers
load_fast_corner

# TILE HOPS
# A net between two facing tile pins, or between a tile pin and the port on
# its track, gets one straight wire on the pins' layer before the router
# starts, which keeps it. Left to the router, most of them climbed to M7 and
# dropped vias into the tiles' blockage beside their pins.
set block [ord::get_db_block]
set hop_layer [[ord::get_db_tech] findLayer $edge_pin_layer]
set straight 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} continue
    set cells 0
    set ends {}
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            incr cells
        }
        lappend ends [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend ends [$bterm getBBox]
    }
    if {$cells || [llength $ends] != 2} continue
    lassign $ends first second
    if {[$first xCenter] != [$second xCenter]} continue
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $hop_layer ROUTED
    $encoder addPoint [$first xCenter] [$first yCenter]
    $encoder addPoint [$second xCenter] [$second yCenter]
    $encoder end
    incr straight
}
puts "tile hops: $straight straight wires on $edge_pin_layer"

# DECAP
insert_decap $decap_masters $decap_reserve
check_placement -verbose

# DETAILED ROUTE
route_in_detail $results/5_route_drc.rpt
check_antennas -report_file $results/5_route_antenna.rpt
run_hook wiring

# ROUTED TIMING
# The netlist and parasitics of the routed top give the tile flop window,
# from flat timing, for the clock balance that follows.
extract_routed 5_route
write_verilog -remove_cells [concat $tap_cell [decap_names]] $results/5_route.v
report_stage_timing {slow fast} 1

save_stage 5_route
