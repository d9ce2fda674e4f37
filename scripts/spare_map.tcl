foreach name {CHECK_LEVEL CHECK_DEF CHECK_LEFS MAP_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL spare_map: $name not set"
        exit 1
    }
}
set level $::env(CHECK_LEVEL)
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
source flow/edi_tile/settings.tcl
if {$level eq "edi_top"} {
    source flow/edi_top/settings.tcl
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROWS BY HEIGHT
set rows {}
foreach row [$block getRows] {
    dict lappend rows [[$row getBBox] yMin] $row
}

proc site_row {inst} {
    set box [$inst getBBox]
    if {![dict exists $::rows [$box yMin]]} {
        return ""
    }
    foreach row [dict get $::rows [$box yMin]] {
        set span [$row getBBox]
        if {[$box xMin] >= [$span xMin] && [$box xMax] <= [$span xMax]} {
            return [$row getName]
        }
    }
    return ""
}

# USED SPARES
# After a metal-only ECO the map gains the state of each spare and, for a
# used one, its pins and nets, from the ECO's record.
set used {}
if {[info exists ::env(MAP_USED)] && $::env(MAP_USED) ne ""} {
    set file [open $::env(MAP_USED)]
    set lines [split [string trimright [read $file] "\n"] "\n"]
    close $file
    if {[lindex $lines 0] ne "instance,master,pin,net"} {
        puts "FAIL spare_map: $::env(MAP_USED) has the header [lindex $lines 0]"
        exit 1
    }
    foreach line [lrange $lines 1 end] {
        lassign [split $line ,] instance master pin net
        dict lappend used $instance "$pin=$net"
    }
}

# SPARES AND TIES
set entries {}
set faults {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(c[0-9]+)_(.+)$} [$inst getName] -> cluster type]} continue
    set tie_net ""
    set clock_net ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK" && [dict exists $spare_clocks $type]} {
            set clock_net [$net getName]
        } elseif {![dict exists $used [$inst getName]]
                && (($type eq "tie" && [$iterm isOutputSignal]) || ($type ne "tie" && [$iterm isInputSignal]))} {
            set tie_net [$net getName]
        }
    }
    set row [site_row $inst]
    if {$row eq ""} {
        lappend faults "[$inst getName] on no row"
    }
    lassign [$inst getLocation] x y
    set entry [list $level [$inst getName] [[$inst getMaster] getName] $type $cluster \
        [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] \
        [$inst getOrient] $row $tie_net $clock_net]
    if {[dict size $used]} {
        if {[dict exists $used [$inst getName]]} {
            lappend entry used [join [dict get $used [$inst getName]] " "]
            dict unset used [$inst getName]
        } else {
            lappend entry free ""
        }
    }
    lappend entries $entry
}
foreach name [dict keys $used] {
    lappend faults "$name in the ECO record is no spare"
}
if {![llength $entries] || [llength $faults]} {
    puts "FAIL spare_map: [llength $entries] spare and tie cells in $::env(CHECK_DEF)[expr {[llength $faults] ? ", [lrange $faults 0 5]" : ""}]"
    exit 1
}

# MAP
# Sorted by cluster, then by instance, because lsort keeps the order of equal keys.
set entries [lsort -index 1 $entries]
set entries [lsort -index 4 $entries]
set file [open $::env(MAP_OUT) w]
puts $file "level,instance,master,type,cluster,x_um,y_um,orient,row,tie_net,clock_net[expr {[info exists ::env(MAP_USED)] && $::env(MAP_USED) ne "" ? ",state,connections" : ""}]"
foreach entry $entries {
    puts $file [join $entry ,]
}
close $file
puts "PASS spare_map: [llength $entries] spare and tie cells in [llength [lsort -unique [lmap entry $entries { lindex $entry 4 }]]] clusters"
