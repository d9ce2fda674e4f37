source flow/common.tcl
source flow/scan.tcl
source flow/edi_tile/settings.tcl
source flow/edi_top/settings.tcl

load_stage 2_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

load_fast_corner
set scenes {slow fast}

# CLOCK ARRIVALS
# Midway between the early and the late arrival of the rising edge.
proc rise_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock tree: no rising clock arrival at $pin in scene $scene"
    }
    expr {($early + $late) / 2.0}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The tile's own insertion is taken as the longest clock path of the model
# of the scene at its smallest input slew. Flat timing of the routed tile put
# the mean of its flops within a few ps of that figure, while the midway
# between the shortest and longest path came 10 ps early.
proc tile_insertion {libs} {
    set lib [lsearch -inline -glob $libs *edi_tile*]
    set file [open $lib]
    set text [read $file]
    close $file
    set at [string first "timing_type : max_clock_tree_path;" $text]
    if {$at < 0 || ![regexp {values\("([-0-9.]+)} [string range $text $at end] -> value]} {
        error "clock tree: $lib has no max_clock_tree_path"
    }
    return $value
}

# PORT BUFFERS
# A port that switches meets a buffer or an inverter first, never other
# logic, a register or a tile pin. An output may come straight from a
# register. The clocks and the inputs that case analysis holds are left out. The buffers and the port nets are kept from the
# repairs, which otherwise moved the reset's first register back onto the
# port.
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ni {INPUT OUTPUT} || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in [concat $clock_ports $held_inputs]} continue
    set direct 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set register [expr {[$master isSequential] && [$bterm getIoType] eq "OUTPUT"}]
        if {[$master isBlock] || (!$register && ![regexp {^(BUF|INV)} [$master getName]])} {
            set direct 1
        }
    }
    if {!$direct} continue
    set box [$bterm getBBox]
    set x [expr {double([$box xCenter]) / $dbu}]
    set y [expr {min(max(double([$box yCenter]) / $dbu, $port_buffer_inset), $die_height - $port_buffer_inset)}]
    set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list $x $y] \
        -buffer_name port_buffer -net_name port_buffer]
    lappend port_buffers [get_full_name $buffer] [$net getName]
}
puts "port buffers: [expr {[llength $port_buffers] / 2}] ports buffered"
detailed_placement
foreach {buffer port_net} $port_buffers {
    set_dont_touch [get_cells $buffer]
    set_dont_touch [get_nets $port_net]
}

# TILE CLOCK PINS
# The tiles hang on their own trunk, so their pins come off core_clk while
# the tree of the top's registers is built, and go back on afterwards.
set clock_net [[$block findBTerm $clock_port] getNet]
set tile_pins [lmap iterm [$clock_net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set iterm
}]
if {[llength $tile_pins] != 2 * $tile_rows} {
    error "clock tree: [llength $tile_pins] tile clock pins on $clock_port"
}
foreach iterm $tile_pins {
    $iterm disconnect
}

# REGISTER TREE
# The platform prices clock wires at 51 ohm/um, while the tree is routed on
# M4 to M7 (M5 has 19), so the estimate takes M5. The skew limit goes to the
# layout tool's own tree builder through its hook. Leaves are bounded in
# sinks and in span, because a gated branch's leaf spread over 37 um of the
# north strip gave its far registers 61.8 ps of clock slew at TT (limit 60).
set_wire_rc -clock -layer M5
set clock_tree_options [list -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
    -sink_clustering_size $clock_leaf_sinks -sink_clustering_max_diameter $clock_leaf_diameter]
if {![run_hook clock_tree]} {
    clock_tree_synthesis {*}$clock_tree_options
}
report_cts

# TILE TRUNK
# Pairs of facing clock pins, north to south. Each pair gets a tap midway
# across the channel. Taps are joined in groups at their mean height, and the
# last group's buffer sits at the die centre. Feed buffers carry the clock
# from the port down to it, the first of them at the port.
foreach iterm $tile_pins {
    $iterm connect $clock_net
}
set pairs {}
foreach iterm $tile_pins {
    set box [$iterm getBBox]
    dict lappend pairs [$box yCenter] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$box xCenter]
}
set channel_x {}
set taps {}
foreach y [lsort -integer -decreasing [dict keys $pairs]] {
    if {[llength [dict get $pairs $y]] != 4} {
        error "clock tree: tile clock pins at y $y are not one facing pair"
    }
    lassign [dict get $pairs $y] west west_x east east_x
    lappend channel_x [expr {($west_x + $east_x) / 2.0 / $dbu}]
    lappend taps [list [expr {double($y) / $dbu}] [list $west $east]]
}
set trunk_x [mean $channel_x]

set trunk_cells {}
proc trunk_buffer {cell name x y loads} {
    set inst [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
        -buffer_name $name -net_name $name]
    lappend ::trunk_cells [get_full_name $inst]
    return "[get_full_name $inst]/A"
}

set nodes {}
foreach tap $taps {
    lassign $tap y loads
    lappend nodes [list $y [trunk_buffer $tap_buffer clock_tap_[llength $nodes] $trunk_x $y $loads]]
}
set level 1
foreach group_size $trunk_groups {
    set next {}
    for {set k 0} {$k < [llength $nodes]} {incr k $group_size} {
        set group [lrange $nodes $k [expr {$k + $group_size - 1}]]
        set y [mean [lmap node $group { lindex $node 0 }]]
        set loads [lmap node $group { lindex $node 1 }]
        lappend next [list $y [trunk_buffer $trunk_buffer clock_trunk_${level}_[llength $next] $trunk_x $y $loads]]
    }
    set nodes $next
    incr level
}
if {[llength $nodes] != 1} {
    error "clock tree: the trunk groups $trunk_groups leave [llength $nodes] branches"
}

lassign [lindex $nodes 0] root_y feed
set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set port_x [expr {double([$port_box xCenter]) / $dbu}]
set port_y [expr {double([$port_box yMin]) / $dbu - 2.0}]
for {set k 1} {$k <= $trunk_feeds} {incr k} {
    set y [expr {$root_y + ($port_y - $root_y) * $k / $trunk_feeds}]
    set feed [trunk_buffer $trunk_buffer clock_feed_$k $trunk_x $y [list $feed]]
}
estimate_parasitics -placement

# REGISTER TREE DELAY
# The tile flops sit the trunk's delay plus the tile's own insertion behind
# the port. Buffers go in at the port ahead of the later side until the top's
# registers and the tile flops share their mean arrival at SS.
set ::clock_tree_built 1
proc tile_pin_names {} {
    lmap iterm $::tile_pins { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
}
proc tile_flop_mean {scene libs} {
    expr {[mean [lmap pin [tile_pin_names] { rise_arrival $pin $scene }]] + [tile_insertion $libs]}
}
set tile_flops [tile_flop_mean slow $::env(FLOW_LIBS)]
set registers [mean_clock_arrival $clock_port slow]
set needed [expr {$tile_flops - $registers}]
puts [format "clock tree: tile flops at %.1f ps, top registers at %.1f ps at SS" $tile_flops $registers]

proc delay_loads {late_side feed} {
    if {$late_side eq "tiles"} {
        return [list $feed]
    }
    set loads {}
    foreach iterm [[[[ord::get_db_block] findBTerm $::clock_port] getNet] getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isInputSignal] && $name ne $feed} {
            lappend loads $name
        }
    }
    return $loads
}
set late_side [expr {$needed > 0 ? "registers" : "tiles"}]
set needed [expr {abs($needed)}]
set reference [lindex [delay_loads $late_side $feed] 0]
set start [rise_arrival $reference slow]
set shift 0.0
set step 0.0
set count 0
while {$shift + $step / 2 < $needed} {
    if {$count == $delay_buffer_limit} {
        error "clock tree: $count delay buffers leave [format %.1f [expr {$needed - $shift}]] ps to find"
    }
    set loads [delay_loads $late_side $feed]
    set inst [insert_buffer -buffer_cell $delay_buffer -load_pins $loads -location [list $port_x $port_y] \
        -buffer_name clock_delay_$count -net_name clock_delay_$count]
    lappend trunk_cells [get_full_name $inst]
    if {$late_side eq "tiles"} {
        set feed "[get_full_name $inst]/A"
    }
    estimate_parasitics -placement
    set now [expr {[rise_arrival $reference slow] - $start}]
    set step [expr {$now - $shift}]
    set shift $now
    incr count
}
puts [format "clock tree: %d delay buffers ahead of the %s, %.1f ps of %.1f" $count $late_side $shift $needed]

# The hand-built cells stay as they are placed and sized from here on.
detailed_placement
foreach name $trunk_cells {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells $name]
    set_dont_touch [get_nets -of_objects [get_pins $name/Y]]
}

# SCAN ORDER
# The top's own chains follow the leaves of its trees. The tile chains pass
# through the tiles as the RTL connects them.
set chain_ports [lmap k [concat $core_chains $cfg_chain] { list "$scan_in_port\[$k\]" "$scan_out_port\[$k\]" }]
reorder_chains_by_leaf [lmap pair $chain_ports { lindex $pair 0 }] [lmap pair $chain_ports { lindex $pair 1 }] $sync_first_stage

# POST-TREE CONSTRAINTS
# Port delays count from the mean arrival at the port registers once the
# tree is built, so the SDC is read again.
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup
repair_hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
check_supplies
check_constrained $reserved_inputs

# CLOCK TREE TIMING
estimate_parasitics -placement
report_clock_latency
foreach scene $scenes libs [list $::env(FLOW_LIBS) $::env(FLOW_FAST_LIBS)] {
    set pins [lmap pin [tile_pin_names] { rise_arrival $pin $scene }]
    set insertion [tile_insertion $libs]
    puts [format "clock tree %s: tile pins %.1f to %.1f ps, spread %.1f; tile flops about %.1f ps; top registers %.1f ps mean" \
        $scene [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] \
        [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}] \
        [expr {[mean $pins] + $insertion}] [mean_clock_arrival $clock_port $scene]]
}
report_stage_timing $scenes

save_stage 3_cts
