source flow/common.tcl
source flow/edi_tile/settings.tcl
source flow/edi_top/settings.tcl
source flow/edi_top_eco/settings.tcl

# HELD WIRING
# The router keeps sound wires but moves neighbours, clock trunks among them,
# to make way for new ones. The changed nets are therefore routed in a
# scratch session read from the DEF, where every other net is held as
# special wiring, and only their wiring is taken back into the layout.
read_def $results/1_netlist.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set file [open $results/1_netlist_nets.txt]
set changed {}
foreach name [split [string trim [read $file]] \n] {
    dict set changed $name 1
}
close $file

# The clock nets that hold the earliest and latest top registers at each
# corner, their paths from the core_clk port, and the tile feed keep a free
# track beside every wire on the ECO's layers, so that no new wire runs
# along them.
proc clock_path {net} {
    set names {}
    while {$net ne "NULL" && [$net getName] ni $names} {
        lappend names [$net getName]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set input NULL
        foreach iterm [[$driver getInst] getITerms] {
            if {[[$iterm getMTerm] getName] in {A CLK}} {
                set input $iterm
            }
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $names
}

set spaced {}
foreach name $eco_spaced_clock_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "route: no clock net $name"
    }
    foreach name [clock_path $net] {
        dict set spaced $name 1
    }
}
foreach tile [$block getInsts] {
    if {[[$tile getMaster] isBlock]} {
        foreach name [clock_path [[$tile findITerm core_clk] getNet]] {
            dict set spaced $name 1
        }
    }
}

# Held as special wiring, a net loses its non-default rule, so the router
# would keep only the default spacing to it. Each wire of such a net takes a
# keep-out as wide as the rule's spacing beyond the layer's own.
set widened {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {[$net isSpecial] || [dict exists $changed [$net getName]] || $rule eq "NULL"} continue
    foreach name $eco_layers {
        set layer [$tech findLayer $name]
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} continue
        set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
        if {$extra > 0} {
            dict set widened [$net getName] $name $extra
        }
    }
}


set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held_nets 0
set held_shapes 0
set keepouts 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {[dict exists $changed [$net getName]]} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        continue
    }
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
    set keep [dict exists $spaced [$net getName]]
    set rule_margins [expr {[dict exists $widened [$net getName]] ? [dict get $widened [$net getName]] : {}}]
    foreach box $boxes {
        if {[lindex $box 0] eq "via"} {
            lassign $box kind via x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            lassign $box kind layer x1 y1 x2 y2
            odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
            set margin 0
            if {$keep && [$layer getName] in $eco_layers} {
                set margin [$layer getPitch]
            } elseif {[dict exists $rule_margins [$layer getName]]} {
                set margin [dict get $rule_margins [$layer getName]]
            }
            if {$margin > 0} {
                odb::dbObstruction_create $block $layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
                    [expr {$x2 + $margin}] [expr {$y2 + $margin}]
                incr keepouts
            }
        }
        incr held_shapes
    }
    incr held_nets
}
puts "route: [dict size $changed] nets to route, $held_nets nets held as $held_shapes shapes,\
    [dict size $spaced] clock nets spaced by a track and [dict size $widened] by their rule, $keepouts keep-outs"

# ROUTE
set_routing_layers -signal $eco_signal_layers -clock $eco_signal_layers
global_route -verbose
lassign [split $eco_signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $results/2_route_drc.rpt -verbose 1

write_def $results/2_route_changes.def
