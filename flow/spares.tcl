# SPARE CLUSTERS
# The grid in the level's settings gives each kind of cluster its columns and
# bands. Clusters are numbered in that order, which names their cells.
proc spare_cluster_list {} {
    set clusters {}
    foreach {kind columns bands} $::spare_grid {
        foreach y $bands {
            foreach x $columns {
                lappend clusters [list [format c%02d [llength $clusters]] $kind $x $y]
            }
        }
    }
    return $clusters
}

# A kind may take other drives of some types than the default.
proc spare_master {type kind} {
    set name [dict get $::spare_masters $type]
    if {[dict exists $::spare_kind_masters $kind $type]} {
        set name [dict get $::spare_kind_masters $kind $type]
    }
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name for $type"
    }
    return $master
}

# Each cluster takes two rows, and its cells are split between them in list
# order so that both rows come out about as wide.
proc spare_rows {types kind} {
    set widths [lmap type $types { [spare_master $type $kind] getWidth }]
    set total [tcl::mathop::+ {*}$widths]
    set lower {}
    set upper {}
    set width 0
    foreach type $types cell_width $widths {
        if {$width + $cell_width / 2.0 <= $total / 2.0} {
            lappend lower $type
            set width [expr {$width + $cell_width}]
        } else {
            lappend upper $type
        }
    }
    list $lower $upper
}

# occupied spans of a row, from every placed instance that reaches into it
proc row_spans {row} {
    set box [$row getBBox]
    set spans {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced]} continue
        set inst_box [$inst getBBox]
        if {[$inst_box yMin] >= [$box yMax] || [$inst_box yMax] <= [$box yMin]} continue
        lappend spans [list [$inst_box xMin] [$inst_box xMax]]
    }
    return $spans
}

proc spans_clear {low high spans} {
    foreach span $spans {
        lassign $span span_low span_high
        if {$low < $span_high && $span_low < $high} {
            return 0
        }
    }
    return 1
}

# The legal start nearest the anchor, searched outwards site by site.
proc free_start {row anchor width reach} {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set spans [row_spans $row]
    set first [expr {[$box xMin] + round(double($anchor - $width / 2 - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
        foreach x [list [expr {$first + $step * $site}] [expr {$first - $step * $site}]] {
            if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
            if {[spans_clear $x [expr {$x + $width}] $spans]} {
                return $x
            }
        }
    }
    return ""
}

# SPARE INSERTION
# Every data, scan and enable input goes to the tie cell of its cluster, the
# clock pin of a spare flop to its domain's clock net, so that the tree
# builder takes it as a sink. Outputs stay open. Spares are LOCKED (FIXED in
# DEF), so that no placement, tree or repair step moves them. A cluster moves
# along its rows only to step off a tap. The spares and their tie
# nets are kept from repair. Spare flops are not, because the tree builder
# stops on a dont_touch sink.
proc insert_spares {record} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} [$block getRows]]
    set reach [expr {round($::spare_reach * $dbu)}]
    set file [open $record w]
    puts $file "instance,master,type,cluster,kind,x_um,y_um,orient,tie_net,clock_net"
    set count 0

    foreach cluster [spare_cluster_list] {
        lassign $cluster name kind x y
        set anchor_x [expr {round($x * $dbu)}]
        set anchor_y [expr {round($y * $dbu)}]

        # the row pair whose shared edge is nearest the anchor
        set best ""
        for {set k 0} {$k + 1 < [llength $rows]} {incr k} {
            set lower [lindex $rows $k]
            set upper [lindex $rows [expr {$k + 1}]]
            if {[[$lower getBBox] yMax] != [[$upper getBBox] yMin]} continue
            set distance [expr {abs([[$lower getBBox] yMax] - $anchor_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $lower $upper]
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "spares: no pair of rows for cluster $name"
        }

        # The netlist keeps instance and net names apart, so the tie cell and
        # its net must not share one.
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $::spare_tie] spare_${name}_tie]
        set tie_name spare_${name}_low
        set tie_net [odb::dbNet_create $block $tie_name]
        [$tie findITerm $::spare_tie_pin] connect $tie_net

        lassign [spare_rows [dict get $::spare_kinds $kind] $kind] lower_types upper_types
        set lower_types [linsert $lower_types 0 tie]
        foreach row $best types [list $lower_types $upper_types] {
            set width 0
            foreach type $types {
                set master [expr {$type eq "tie" ? [$tie getMaster] : [spare_master $type $kind]}]
                incr width [$master getWidth]
            }
            set start [free_start $row $anchor_x $width $reach]
            if {$start eq ""} {
                error "spares: no free span of [expr {double($width) / $dbu}] um in [$row getName] near cluster $name"
            }
            foreach type $types {
                if {$type eq "tie"} {
                    set inst $tie
                } else {
                    set inst [odb::dbInst_create $block [spare_master $type $kind] spare_${name}_$type]
                }
                $inst setOrient [$row getOrient]
                $inst setLocation $start [[$row getBBox] yMin]
                $inst setPlacementStatus LOCKED
                set clock ""
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set pin [[$iterm getMTerm] getName]
                    if {$pin eq "CLK" && [dict exists $::spare_clocks $type]} {
                        set clock [[$block findBTerm [dict get $::spare_clocks $type]] getNet]
                        $iterm connect $clock
                        set clock [$clock getName]
                    } else {
                        $iterm connect $tie_net
                    }
                }
                if {![dict exists $::spare_clocks $type]} {
                    $inst setDoNotTouch 1
                }
                lassign [$inst getLocation] inst_x inst_y
                puts $file [join [list [$inst getName] [[$inst getMaster] getName] $type $name $kind \
                    [format %.3f [expr {double($inst_x) / $dbu}]] [format %.3f [expr {double($inst_y) / $dbu}]] \
                    [$inst getOrient] $tie_name $clock] ,]
                incr start [[$inst getMaster] getWidth]
                incr count
            }
        }
        $tie_net setDoNotTouch 1
    }
    close $file
    global_connect
    puts "spares: $count cells in [llength [spare_cluster_list]] clusters"
}

# DECAP
# Decap fills the free sites of every row before detailed routing, so that
# the router sees it. Each gap keeps a reserve at its east end for cells that
# repair adds after routing, and the rest goes to fillers at the finish.
# A decap cell takes the threshold implant of its west neighbour.
proc insert_decap {masters reserve} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reserve [expr {round($reserve * $dbu)}]
    set decaps [lmap name $masters {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            error "decap: no master $name"
        }
        set master
    }]
    set decaps [lsort -command {apply {{a b} { expr {[$b getWidth] - [$a getWidth]} }}} $decaps]
    set smallest [[lindex $decaps end] getWidth]

    # cells of each row, west to east
    set by_row {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
        dict lappend by_row [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] $inst]
    }

    set count 0
    set area 0
    set free 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set cells [expr {[dict exists $by_row [$box yMin]] ? [lsort -integer -index 0 [dict get $by_row [$box yMin]]] : {}}]
        set x [$box xMin]
        set west ""
        foreach cell [concat $cells [list [list [$box xMax] [$box xMax] ""]]] {
            lassign $cell low high inst
            set gap [expr {$low - $x}]
            if {$gap > 0} {
                set free [expr {$free + $gap}]
            }
            set fill [expr {$gap - $reserve}]
            set vt [expr {$west ne "" && [regexp {_(L|R|SL)$} [[$west getMaster] getName] -> tag] ? $tag : "R"}]
            while {$fill >= $smallest} {
                set placed 0
                foreach master $decaps {
                    if {[$master getWidth] > $fill} continue
                    set name [regsub {_[A-Z]+$} [$master getName] _$vt]
                    set flavour [[ord::get_db] findMaster $name]
                    if {$flavour eq "NULL" || [$flavour getWidth] != [$master getWidth]} {
                        set flavour $master
                    }
                    set decap [odb::dbInst_create $block $flavour decap_$count]
                    $decap setOrient [$row getOrient]
                    $decap setLocation $x [$box yMin]
                    $decap setPlacementStatus LOCKED
                    incr x [$flavour getWidth]
                    set fill [expr {$fill - [$flavour getWidth]}]
                    set area [expr {$area + double([$flavour getWidth]) * [$box dy]}]
                    incr count
                    set placed 1
                    break
                }
                if {!$placed} break
            }
            set x [expr {max($x, $high)}]
            if {$inst ne ""} {
                set west $inst
            }
        }
    }
    global_connect
    set row_height [[[lindex [$block getRows] 0] getBBox] dy]
    set free_area [expr {double($free) * $row_height / $dbu / $dbu}]
    set area [expr {$area / $dbu / $dbu}]
    puts [format "decap: %d cells, %.1f um2, %.1f%% of %.1f um2 of free sites" $count $area \
        [expr {100.0 * $area / $free_area}] $free_area]
}
