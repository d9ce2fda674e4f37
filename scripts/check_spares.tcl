set passed 0
set failed 0

proc result {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}

proc finish {} {
    puts "$::passed passed, $::failed failed"
    exit [expr {$::failed > 0}]
}

proc um {value} {
    expr {double($value) / $::dbu}
}

# a short list of faults for a result line
proc faults {items} {
    if {![llength $items]} {
        return ""
    }
    set shown [lrange $items 0 5]
    if {[llength $items] > 6} {
        lappend shown "and [expr {[llength $items] - 6}] more"
    }
    return ": [join $shown {; }]"
}

# INPUTS
set missing {}
foreach name {CHECK_LEVEL CHECK_DEF CHECK_LEFS CHECK_PLAN CHECK_STAGE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    result inputs 0 "not set: $missing"
    finish
}
set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
set unreadable [lmap file [concat $::env(CHECK_LEFS) $::env(CHECK_DEF) $::env(CHECK_PLAN)] {
    if {[file readable $file]} continue
    set file
}]
if {$level ni {edi_tile edi_top} || $stage ni {placed routed} || [llength $unreadable]} {
    result inputs 0 "level $level, stage $stage, unreadable files: $unreadable"
    finish
}

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
if {[catch {read_def $::env(CHECK_DEF)} message]} {
    result inputs 0 "$::env(CHECK_DEF) not read: $message"
    finish
}
source flow/edi_tile/settings.tcl
if {$level eq "edi_top"} {
    source flow/edi_top/settings.tcl
}
source flow/spares.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
result inputs 1 "$level, $stage layout $::env(CHECK_DEF), [llength [$block getInsts]] instances"

# PLAN RECORD
set header instance,master,type,cluster,kind,x_um,y_um,orient,tie_net,clock_net
set plan {}
set unparsed {}
set file [open $::env(CHECK_PLAN)]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
if {[lindex $lines 0] ne $header} {
    lappend unparsed "header [lindex $lines 0]"
}
set number 1
foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line ,]
    lassign $fields instance master type cluster kind x y orient tie_net clock_net
    if {[llength $fields] != 10 || ![regexp {^spare_c[0-9]+_[a-z0-9_]+$} $instance]
            || ![string is double -strict $x] || ![string is double -strict $y]
            || $orient ni {R0 R90 R180 R270 MX MY MXR90 MYR90} || [dict exists $plan $instance]} {
        lappend unparsed "line $number ($line)"
        continue
    }
    dict set plan $instance [dict create master $master type $type cluster $cluster kind $kind \
        x $x y $y orient $orient tie_net $tie_net clock_net $clock_net]
}
result plan_record [expr {[dict size $plan] > 0 && ![llength $unparsed]}] \
    "[dict size $plan] cells in $::env(CHECK_PLAN)[faults [lmap item $unparsed { string cat "unparsed $item" }]]"

# USED SPARES
# After a metal-only ECO, CHECK_USED names the spare pins that the ECO put on
# nets of the logic, with those nets. Those pins are judged against it, and
# every other spare pin as before.
set used {}
if {[info exists ::env(CHECK_USED)] && $::env(CHECK_USED) ne ""} {
    set unparsed {}
    if {![file readable $::env(CHECK_USED)]} {
        result used_record 0 "$::env(CHECK_USED) not readable"
        finish
    }
    set file [open $::env(CHECK_USED)]
    set lines [split [string trimright [read $file] "\n"] "\n"]
    close $file
    if {[lindex $lines 0] ne "instance,master,pin,net"} {
        lappend unparsed "header [lindex $lines 0]"
    }
    foreach line [lrange $lines 1 end] {
        set fields [split $line ,]
        lassign $fields instance master pin net
        if {[llength $fields] != 4 || ![dict exists $plan $instance] || $pin eq "" || $net eq ""} {
            lappend unparsed $line
            continue
        }
        dict set used $instance master $master
        dict set used $instance pins $pin $net
    }
    result used_record [expr {[dict size $used] > 0 && ![llength $unparsed]}] \
        "[dict size $used] used spares in $::env(CHECK_USED)[faults [lmap item $unparsed { string cat "unparsed $item" }]]"
}

proc is_used_pin {instance pin} {
    expr {[dict exists $::used $instance pins $pin]}
}

# CELLS BY CLASS
# Spares and ties are found by name, logic is every other cell but taps,
# fillers, decap and macros. Decap is sorted out ahead of the fillers,
# because its LEF class is also CORE SPACER.
set spares {}
set logic {}
set decaps {}
set macros {}
set cell_area 0.0
set logic_area 0.0
set stray_names {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set master_name [$master getName]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[string match DECAP* $master_name]} {
        lappend decaps $inst
        continue
    }
    if {[$master isFiller] || [string match FILLER* $master_name]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^spare_(c[0-9]+)_(.+)$} $name -> cluster type]} {
        dict set spares $name [list $inst $cluster $type]
    } elseif {[string match spare_* $name]} {
        lappend stray_names $name
    } elseif {![string match TAPCELL* $master_name]} {
        lappend logic $inst
        set logic_area [expr {$logic_area + $area}]
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc spare_inst {name} {
    lindex [dict get $::spares $name] 0
}

# REGIONS
# The tile is counted by band of the grid. The top has its north and south
# strips and the centre channel between the tile columns, and any other
# place is outside.
set bands [lsort -real -unique [concat {*}[lmap {kind columns rows} $spare_grid { set rows }]]]
if {$level eq "edi_top"} {
    set die_height [um [$die yMax]]
    set channel_west [expr {$west_x + $tile_width}]
    set channel_east [expr {$channel_west + $channel_width}]
}

proc region {x y} {
    if {$::level eq "edi_tile"} {
        set nearest [lindex $::bands 0]
        foreach band $::bands {
            if {abs($y - $band) < abs($y - $nearest)} {
                set nearest $band
            }
        }
        return "band $nearest"
    }
    if {$y >= $::die_height - $::north_strip} {
        return north
    } elseif {$y <= $::south_strip} {
        return south
    } elseif {$x >= $::channel_west && $x <= $::channel_east} {
        return channel
    }
    return outside
}

# CLUSTERS AGAINST THE GRID
set clusters {}
foreach cluster [spare_cluster_list] {
    lassign $cluster name kind x y
    dict set clusters $name [list $kind $x $y]
}
set cluster_faults {}
set planned_counts {}
set placed_counts {}
set type_counts {}
set all_types {}
set x_reach [expr {$spare_reach + 5.0}]
dict for {name cluster} $clusters {
    lassign $cluster kind anchor_x anchor_y
    set wanted [concat tie [dict get $spare_kinds $kind]]
    foreach type $wanted {
        dict incr planned_counts "[region $anchor_x $anchor_y] $type"
        if {$type ni $all_types} {
            lappend all_types $type
        }
        set instance spare_${name}_$type
        if {![dict exists $spares $instance]} {
            lappend cluster_faults "$instance missing"
            continue
        }
        set inst [spare_inst $instance]
        set master [$inst getMaster]
        set planned_master [expr {$type eq "tie" ? $spare_tie : [dict get $spare_masters $type]}]
        if {[info exists spare_kind_masters] && [dict exists $spare_kind_masters $kind $type]} {
            set planned_master [dict get $spare_kind_masters $kind $type]
        }
        if {[$master getName] ne $planned_master} {
            lappend cluster_faults "$instance is [$master getName], not $planned_master"
        }
        lassign [centre $inst] x y
        if {abs($x - $anchor_x) > $x_reach || abs($y - $anchor_y) > 1.0} {
            lappend cluster_faults [format "%s at (%.3f, %.3f), anchor (%s, %s)" $instance $x $y $anchor_x $anchor_y]
        }
    }
}
dict for {instance spare} $spares {
    lassign $spare inst cluster type
    lassign [centre $inst] x y
    dict incr placed_counts "[region $x $y] $type"
    dict incr type_counts $type
    if {![dict exists $clusters $cluster] || $type ni [concat tie [dict get $spare_kinds [lindex [dict get $clusters $cluster] 0]]]} {
        lappend cluster_faults "$instance not in the grid"
    }
}
result spare_clusters [expr {![llength $cluster_faults] && [dict size $clusters] > 0}] \
    "[dict size $clusters] clusters of the grid, each with its kind's types and masters within $x_reach um in x and 1 um in y of its anchor[faults $cluster_faults]"

set empty_types [lmap type $all_types {
    if {[dict exists $type_counts $type]} continue
    set type
}]
set counts [join [lmap type $all_types { string cat "$type [expr {[dict exists $type_counts $type] ? [dict get $type_counts $type] : 0}]" }] ", "]
result spare_types [expr {![llength $empty_types] && [llength $all_types] > 0}] \
    "$counts[faults [lmap type $empty_types { string cat "no $type" }]]"

set region_faults {}
set regions [lsort -unique [lmap key [concat [dict keys $planned_counts] [dict keys $placed_counts]] { lrange $key 0 end-1 }]]
foreach region $regions {
    set line {}
    foreach type $all_types {
        set key "$region $type"
        set planned [expr {[dict exists $planned_counts $key] ? [dict get $planned_counts $key] : 0}]
        set placed [expr {[dict exists $placed_counts $key] ? [dict get $placed_counts $key] : 0}]
        if {$placed != $planned} {
            lappend region_faults "$region $type $placed, plan $planned"
        }
        if {$placed} {
            lappend line "$type $placed"
        }
    }
    puts "  $region: [join $line {, }]"
}
set totals [join [lmap region $regions {
    set total 0
    dict for {key count} $placed_counts {
        if {[lrange $key 0 end-1] eq $region} {
            incr total $count
        }
    }
    string cat "$region $total"
}] ", "]
result spare_regions [expr {![llength $region_faults] && "outside" ni $regions}] \
    "cells by region as planned: $totals[faults $region_faults]"

# SPARE AREA
# The share is judged on the routed layout alone, because the placed one
# lacks the clock tree and the repair buffers in its logic area.
set share_low 1.5
set share_high 3.0
set spare_area 0.0
dict for {instance spare} $spares {
    set master [[lindex $spare 0] getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set share [expr {$logic_area > 0 ? 100.0 * $spare_area / $logic_area : 0}]
set in_range [expr {$stage eq "placed" || ($share >= $share_low && $share <= $share_high)}]
result spare_area [expr {[dict size $spares] > 0 && $logic_area > 0 && $in_range}] \
    [format "%d spare and tie cells, %.2f um2, %.2f%% of %.2f um2 in %d logic cells, range %.1f%% to %.1f%%%s" \
        [dict size $spares] $spare_area $share $logic_area [llength $logic] $share_low $share_high \
        [expr {$stage eq "placed" ? " judged after routing" : ""}]]

# TIE NETS AND INPUTS
# A spare flop's clock pin is judged with the clocks below, and every other
# input, the clock gate's CLK among them, must sit on its own cluster's tie.
proc is_flop_clock {type pin} {
    expr {$pin eq "CLK" && [dict exists $::spare_clocks $type]}
}

set tie_faults {}
set tie_nets {}
dict for {name cluster} $clusters {
    set tie_name spare_${name}_tie
    if {![dict exists $spares $tie_name]} {
        lappend tie_faults "no $tie_name"
        continue
    }
    set iterm [[spare_inst $tie_name] findITerm $spare_tie_pin]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL"} {
        lappend tie_faults "$tie_name/$spare_tie_pin open"
        continue
    }
    dict set tie_nets $name $net
    if {[llength [$net getBTerms]]} {
        lappend tie_faults "[$net getName] reaches a port"
    }
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$load eq $iterm} continue
        if {![string match spare_${name}_* [$inst getName]]} {
            lappend tie_faults "[$net getName] reaches [$inst getName]/[[$load getMTerm] getName]"
        } elseif {[$load isOutputSignal]} {
            lappend tie_faults "[$net getName] has a second driver [$inst getName]/[[$load getMTerm] getName]"
        }
    }
}
result tie_nets [expr {![llength $tie_faults]}] \
    "[dict size $clusters] tie nets driven by their own cluster's $spare_tie alone, no cell or port outside the cluster[faults $tie_faults]"

set input_faults {}
set tied_inputs 0
dict for {instance spare} $spares {
    lassign $spare inst cluster type
    if {$type eq "tie"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {[is_flop_clock $type $pin] || [is_used_pin $instance $pin]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend input_faults "$instance/$pin unconnected"
        } elseif {[$net getSigType] in {POWER GROUND}} {
            lappend input_faults "$instance/$pin on supply [$net getName]"
        } elseif {![dict exists $tie_nets $cluster] || $net ne [dict get $tie_nets $cluster]} {
            lappend input_faults "$instance/$pin on [$net getName], not its cluster's tie net"
        } else {
            incr tied_inputs
        }
    }
}
result spare_inputs [expr {![llength $input_faults] && $tied_inputs > 0}] \
    "$tied_inputs data, scan and enable inputs on their cluster's tie net[faults $input_faults]"

# CLOCK PINS
# After the tree a spare flop hangs on a leaf of its domain, which is traced
# back to the port through buffers and inverters alone.
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [list [[lindex $ports 0] getName] $depth]
        }
        set drivers [lmap iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set iterm
        }]
        if {[llength $drivers] != 1} {
            return [list "[llength $drivers] drivers on [$net getName]" $depth]
        }
        set driver [lindex $drivers 0]
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set inputs [lmap iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        set outputs [lmap iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set iterm
        }]
        if {![regexp {^(BUF|INV|CKINV)} $master] || [llength $inputs] != 1 || [llength $outputs] != 1} {
            return [list "[$inst getName] ($master)" $depth]
        }
        set net [[lindex $inputs 0] getNet]
        if {$net eq "NULL"} {
            return [list "[$inst getName] with an open input" $depth]
        }
    }
    return [list "no port within 64 stages" $depth]
}

set clock_faults {}
set flops 0
set deepest 0
set gates 0
dict for {instance spare} $spares {
    lassign $spare inst cluster type
    if {$type eq "clock_gate"} {
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![dict exists $tie_nets $cluster]
                || [$iterm getNet] ne [dict get $tie_nets $cluster]} {
            lappend clock_faults "$instance/CLK not on its cluster's tie net"
        } else {
            incr gates
        }
        continue
    }
    if {![dict exists $spare_clocks $type]} continue
    set port [dict get $spare_clocks $type]
    set iterm [$inst findITerm CLK]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL"} {
        lappend clock_faults "$instance/CLK unconnected"
        continue
    }
    if {$stage eq "placed"} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] ne $net} {
            lappend clock_faults "$instance/CLK on [$net getName], not on port $port"
            continue
        }
    } else {
        lassign [clock_root $net] root depth
        if {$root ne $port} {
            lappend clock_faults "$instance/CLK traced to $root, not $port"
            continue
        }
        set deepest [expr {max($deepest, $depth)}]
    }
    incr flops
}
set reach [expr {$stage eq "placed" ? "on their domain's port net" : "reach their domain's port through at most $deepest buffers and inverters"}]
result spare_clocks [expr {![llength $clock_faults] && $flops > 0}] \
    "$flops spare flops $reach, $gates clock gates with CLK on the tie net[faults $clock_faults]"

# OUTPUTS
set output_faults {}
set outputs 0
set open_outputs 0
dict for {instance spare} $spares {
    lassign $spare inst cluster type
    if {$type eq "tie"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [is_used_pin $instance [[$iterm getMTerm] getName]]} continue
        incr outputs
        set net [$iterm getNet]
        set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$loads || ($net ne "NULL" && [$net getSigType] in {POWER GROUND})} {
            lappend output_faults "$instance/[[$iterm getMTerm] getName] on [$net getName] with $loads other pins"
        } else {
            incr open_outputs
        }
    }
}
result spare_outputs [expr {![llength $output_faults] && $outputs > 0}] \
    "$open_outputs of $outputs spare outputs open[faults $output_faults]"

# PLACEMENT AGAINST THE RECORD
set plan_faults {}
dict for {instance row} $plan {
    if {![dict exists $spares $instance]} {
        lappend plan_faults "$instance missing"
        continue
    }
    lassign [dict get $spares $instance] inst cluster type
    lassign [$inst getLocation] x y
    set moved [expr {round([dict get $row x] * $dbu) != $x || round([dict get $row y] * $dbu) != $y}]
    if {$moved || [$inst getOrient] ne [dict get $row orient]} {
        lappend plan_faults [format "%s at (%.3f, %.3f) %s, plan (%s, %s) %s" $instance [um $x] [um $y] \
            [$inst getOrient] [dict get $row x] [dict get $row y] [dict get $row orient]]
    }
    if {[[$inst getMaster] getName] ne [dict get $row master]} {
        lappend plan_faults "$instance is [[$inst getMaster] getName], plan [dict get $row master]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend plan_faults "$instance [$inst getPlacementStatus], not FIXED"
    }
    set clock [expr {[dict exists $spare_clocks $type] ? [dict get $spare_clocks $type] : ""}]
    if {[dict get $row type] ne $type || [dict get $row cluster] ne $cluster
            || ![dict exists $tie_nets $cluster] || [dict get $row tie_net] ne [[dict get $tie_nets $cluster] getName]
            || [dict get $row clock_net] ne $clock} {
        lappend plan_faults "$instance recorded as [dict get $row type] in [dict get $row cluster] on [dict get $row tie_net] and clock '[dict get $row clock_net]'"
    }
}
dict for {instance spare} $spares {
    if {![dict exists $plan $instance]} {
        lappend plan_faults "$instance not in the record"
    }
}
foreach name $stray_names {
    lappend plan_faults "$name not a spare name"
}
result spare_plan [expr {![llength $plan_faults] && [dict size $plan] > 0}] \
    "[dict size $spares] spare and tie cells against [dict size $plan] records of site, orientation, master and FIXED status[faults $plan_faults]"

# SCAN
# Scan nets are those on the scan and enable pins of every other cell and on
# the scan ports. A spare scan input driven by a register is also taken as a
# chain hop.
set scan_nets {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    set block_pins [[$inst getMaster] isBlock]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {($block_pins && [string match scan_* $pin]) || (!$block_pins && $pin in {SI SE})} {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set scan_nets $net 1
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[string match scan_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        dict set scan_nets [$bterm getNet] 1
    }
}
set scan_faults {}
set scan_pins 0
dict for {instance spare} $spares {
    set inst [lindex $spare 0]
    foreach pin {SI SE} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [is_used_pin $instance $pin]} continue
        incr scan_pins
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set registers [lmap driver [$net getITerms] {
            set master [[$driver getInst] getMaster]
            if {![$driver isOutputSignal] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
            [$driver getInst] getName
        }]
        if {[dict exists $scan_nets $net] || [llength $registers]} {
            lappend scan_faults "$instance/$pin on scan net [$net getName][expr {[llength $registers] ? " from $registers" : ""}]"
        }
    }
    set iterm [$inst findITerm QN]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![is_used_pin $instance QN]} {
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
            lappend scan_faults "$instance/QN drives [$net getName]"
        }
    }
}
result spare_scan [expr {![llength $scan_faults] && $scan_pins > 0 && [dict size $scan_nets] > 0}] \
    "[llength $scan_faults] faults over $scan_pins spare scan and enable pins and the spare QN outputs, [dict size $scan_nets] scan nets[faults $scan_faults]"

# USED SPARES AS PLANNED
# Each used spare has every signal pin but a flop's clock on the net that the
# record gives, and the nets are compared without the DEF's escapes.
if {[dict size $used]} {
    set used_faults {}
    set used_pins 0
    dict for {instance entry} $used {
        lassign [dict get $spares $instance] inst cluster type
        if {[[$inst getMaster] getName] ne [dict get $entry master]} {
            lappend used_faults "$instance is [[$inst getMaster] getName], record [dict get $entry master]"
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [is_flop_clock $type $pin]} continue
            if {![is_used_pin $instance $pin]} {
                lappend used_faults "$instance/$pin not in the record"
                continue
            }
            set net [$iterm getNet]
            set want [dict get $entry pins $pin]
            if {$net eq "NULL" || [string map {\\ {}} [$net getName]] ne [string map {\\ {}} $want]} {
                lappend used_faults "$instance/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}], record $want"
            } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                lappend used_faults "$instance/$pin drives nothing"
            } else {
                incr used_pins
            }
        }
    }
    result spare_used [expr {![llength $used_faults] && $used_pins > 0}] \
        "[dict size $used] used spares with $used_pins pins on their recorded nets[faults $used_faults]"
}

# DISTANCE TO THE NEAREST SPARE
# Cells are taken in row order, and each is first measured to the spare
# nearest the cell before. A cell that is no farther from it than the worst
# so far cannot be the worst and is skipped, so most cells take one step.
proc farthest {cells spares} {
    set worst -1.0
    set worst_cell ""
    set worst_spare ""
    set last 0
    foreach {name x y} $cells {
        if {abs($x - [lindex $spares [expr {$last + 1}]]) + abs($y - [lindex $spares [expr {$last + 2}]]) <= $worst} continue
        set best 1e30
        set index 0
        foreach {spare spare_x spare_y} $spares {
            set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $index
            }
            incr index 3
        }
        set last $nearest
        if {$best > $worst} {
            set worst $best
            set worst_cell [list $name $x $y]
            set worst_spare [lindex $spares $nearest]
        }
    }
    list $worst $worst_cell $worst_spare
}

# registers of a clock domain, through buffers, inverters and clock gates
proc domain_registers {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return {}
    }
    set nets [list [$bterm getNet]]
    set seen {}
    set registers {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match spare_* [$inst getName]]} continue
            if {[regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} {
                if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[$master isSequential]} {
                lappend registers $inst
            }
        }
    }
    return $registers
}

proc cell_points {insts} {
    set points {}
    foreach inst $insts {
        lappend points [$inst getName] {*}[centre $inst]
    }
    lsort -real -stride 3 -index 2 [lsort -real -stride 3 -index 1 $points]
}

set logic_points [cell_points $logic]
set main_clock [expr {[dict exists $spare_clocks flop] ? [dict get $spare_clocks flop] : ""}]
foreach type $all_types {
    if {$type eq "tie"} continue
    set points {}
    dict for {instance spare} $spares {
        lassign $spare inst cluster spare_type
        if {$spare_type eq $type} {
            lappend points $instance {*}[centre $inst]
        }
    }

    # A flop of another domain than the core's is measured from that
    # domain's registers, which sit in one part of the level.
    set cells $logic_points
    set from "[llength $logic] logic cells"
    if {[dict exists $spare_clocks $type] && [dict get $spare_clocks $type] ne $main_clock} {
        set domain [domain_registers [dict get $spare_clocks $type]]
        set cells [cell_points $domain]
        set from "[llength $domain] [dict get $spare_clocks $type] registers"
    }
    if {![llength $points] || ![llength $cells]} {
        result distance_$type 0 "no spare of this type or nothing to measure from ($from)"
        continue
    }
    lassign [farthest $cells $points] worst cell spare
    lassign $cell name x y
    result distance_$type [expr {$worst <= $spare_distance_limit}] \
        [format "%.2f um at most from %s to the nearest of %d, limit %.1f um, worst %s at (%.2f, %.2f) to %s" \
            $worst $from [expr {[llength $points] / 3}] $spare_distance_limit $name $x $y $spare]
}

# DECAP
# Fillers count as free sites, and so does the decap itself.
set row_area 0.0
set occupied 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
    foreach macro $macros {
        set keep [$macro getBBox]
        set dx [expr {min([$box xMax], [$keep xMax]) - max([$box xMin], [$keep xMin])}]
        set dy [expr {min([$box yMax], [$keep yMax]) - max([$box yMin], [$keep yMin])}]
        if {$dx > 0 && $dy > 0} {
            set occupied [expr {$occupied + [um $dx] * [um $dy]}]
        }
    }
}
set free_area [expr {$row_area - $occupied - $cell_area}]
set decap_area 0.0
foreach inst $decaps {
    set master [$inst getMaster]
    set decap_area [expr {$decap_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set share [expr {$free_area > 0 ? 100.0 * $decap_area / $free_area : 0}]
set figures [format "%d decap cells, %.2f um2, %.1f%% of %.2f um2 of free sites" [llength $decaps] $decap_area $share $free_area]
if {$stage eq "routed"} {
    result decap [expr {[llength $decaps] > 0}] $figures
} else {
    result decap 1 "$figures, none expected before detailed routing"
}

finish
