source flow/common.tcl
source flow/edi_tile/settings.tcl
source flow/edi_top/settings.tcl

read_db $::env(ECO_START).odb
set block [ord::get_db_block]

# NAMES
# The database keeps the brackets of register names escaped.
proc find_instance {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$::block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "eco: no instance $name"
}

proc find_net {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [$::block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    return NULL
}

# REWIRING
# attach puts a pin on a net, making the net if it is new, and records every
# net that gains or loses a pin. A spare must still be tied and open at its
# site: its inputs on the cluster's tie net and its outputs on no net.
set changed {}
set used {}

proc attach {name pin net_name} {
    set inst [find_instance $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
    }
    set spare [string match spare_* [$inst getName]]
    set old [$iterm getNet]
    if {$spare} {
        regexp {^spare_(c\d+)_} [$inst getName] -> cluster
        if {[$iterm isOutputSignal] && $old ne "NULL"} {
            error "eco: spare output $name/$pin is already on [$old getName]"
        }
        if {![$iterm isOutputSignal] && ($old eq "NULL" || [$old getName] ne "spare_${cluster}_low")} {
            error "eco: spare input $name/$pin is not on its tie net"
        }
        $inst setDoNotTouch 0
        dict set ::used [$inst getName] [[$inst getMaster] getName]
    }
    set net [find_net $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $net_name]
    }
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        dict set ::changed [$old getName] 1
    }
    $iterm connect $net
    dict set ::changed [$net getName] 1
    lappend ::connections [list [$inst getName] $pin [$net getName]]
}
set connections {}

# PLAIN
# span_data[60] enters through the c08 port buffer into the c08 flop, which
# loads on every core_clk edge. The span port has no minimum delay outside,
# and the 2.1 span registers took two large hold cells each, so the input
# also passes the hold cells of c08 and c17 and the small c08 buffer. The
# flop's QN is stitched into the chain between the two entry registers
# beside it and is turned the right way up by the c08 inverter, which feeds
# the c22 OR gate on bit 12 of the threshold that both span entries load.
attach spare_c08_buf_large A {span_data[60]}
attach spare_c08_buf_large Y eco_plain_port
attach spare_c08_hold A eco_plain_port
attach spare_c08_hold Y eco_plain_hold_1
attach spare_c17_hold A eco_plain_hold_1
attach spare_c17_hold Y eco_plain_hold_2
attach spare_c08_buf_small A eco_plain_hold_2
attach spare_c08_buf_small Y eco_plain_hold_3
attach spare_c08_flop D eco_plain_hold_3
attach spare_c08_flop SI _06173_
attach spare_c08_flop SE net3674
attach spare_c08_flop QN eco_plain_n
attach {u_span_seq.g_entry[1].left[5]$_DFFE_PP_} SI eco_plain_n
attach spare_c08_inv_small A eco_plain_n
attach spare_c08_inv_small Y eco_plain
attach spare_c22_or2 A _14778_
attach spare_c22_or2 B eco_plain
attach spare_c22_or2 Y eco_threshold_12
attach {u_span_seq.g_entry[0].threshold[12]$_DFF_P_} D eco_threshold_12
attach {u_span_seq.g_entry[1].threshold[12]$_DFF_P_} D eco_threshold_12

# ID
# Bit 0 loses the ID term: the c09 AND gate narrows the X and Y step select of
# its OAI211 to addresses with bit 2 or 3 set. Bit 1 gains it: the c10 OR gate
# adds the ID read term that the upper ID bits already use.
attach spare_c09_and2 A _11356_
attach spare_c09_and2 B _11365_
attach spare_c09_and2 Y eco_id_bit0
attach _18664_ B eco_id_bit0
attach spare_c10_or2 A _11500_
attach spare_c10_or2 B net858
attach spare_c10_or2 Y eco_id_bit1
attach {u_cfg.rdata_low[1]$_SDFFE_PP0P_} D eco_id_bit1

# CHECKS
# No pin is left open that had a net, and the nets that lost their last
# load are caught here rather than by sign-off.
foreach name [dict keys $changed] {
    set net [find_net $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    incr drivers [llength [$net getBTerms]]
    if {$drivers != 1 || $loads == 0} {
        error "eco: net $name has $drivers drivers and $loads loads"
    }
}
puts "eco: [dict size $used] spares used, [dict size $changed] nets changed"

set file [open $results/1_netlist_nets.txt w]
puts $file [join [lsort [dict keys $changed]] \n]
close $file
set file [open $results/1_netlist_spares.csv w]
puts $file "instance,master,pin,net"
foreach connection $connections {
    lassign $connection name pin net
    if {[dict exists $used $name]} {
        puts $file [join [list $name [dict get $used $name] $pin $net] ,]
    }
}
close $file

save_stage 1_netlist
