source flow/common.tcl
source flow/edi_tile/settings.tcl

# HELD CLOCK WIRING
# The router keeps sound wires but moves neighbours, clock trunks among
# them, to make way for new ones. The changed nets are therefore routed in a
# scratch copy where every clock net is held as special wiring, and the
# clock nets take their own wiring back afterwards.
read_db $results/$::env(ECO_ROUTE_FROM).odb
set block [ord::get_db_block]
set file [open $results/$::env(ECO_ROUTE_FROM)_nets.txt]
set changed {}
foreach name [split [string trim [read $file]] \n] {
    dict set changed $name 1
}
close $file

set held_shapes 0
set held_nets 0
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set boxes {}
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lappend boxes [list via $via {*}[$shape getViaXY]]
        } else {
            lappend boxes [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    set special [odb::dbSWire_create $net ROUTED]
    foreach box $boxes {
        if {[lindex $box 0] eq "via"} {
            lassign $box kind via x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            lassign $box kind layer x1 y1 x2 y2
            odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
        }
        incr held_shapes
    }
    incr held_nets
    lappend held [$net getName]
}
puts "route changes: [dict size $changed] nets to route, $held_nets clock nets held as $held_shapes shapes"

# ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M6 0.25
global_route -verbose
route_in_detail $results/$::env(ECO_ROUTE_TO)_drc.rpt

write_def $results/$::env(ECO_ROUTE_TO)_changes.def
set file [open $results/$::env(ECO_ROUTE_TO)_held.txt w]
puts $file [join $held \n]
close $file
