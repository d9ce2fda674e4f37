source flow/common.tcl

read_verilog $::env(FLOW_NETLIST)
link_design edi_tile
set block [ord::get_db_block]

# CHANGED REGISTERS
# Names are compared without the escapes that the Verilog reader adds.
set targets {}
foreach inst [$block getInsts] {
    if {[regexp $::env(ECO_REGISTERS) [string map {\\ {}} [$inst getName]]]} {
        lappend targets $inst
    }
}
if {![llength $targets]} {
    error "cone: no register matches $::env(ECO_REGISTERS)"
}

# FAN-IN CONE
# Walked back from each D pin to register outputs and ports. Nets keep the
# names of the patched netlist, cells get them in the routed tile.
set cone {}
set inputs {}
set walked {}
set queue [lmap inst $targets { [$inst findITerm D] getNet }]
while {[llength $queue]} {
    set queue [lassign $queue net]
    set name [$net getName]
    if {[dict exists $walked $name]} continue
    dict set walked $name 1
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        set ports [$net getBTerms]
        if {![llength $ports]} {
            error "cone: net $name has no driver"
        }
        dict set inputs $name [list port [[lindex $ports 0] getName]]
        continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
        dict set inputs $name [list register [$inst getName] [[$driver getMTerm] getName]]
        continue
    }
    dict set cone [$inst getName] 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
}

# CONE FILE
set file [open $::results/eco_cone.tcl w]
puts $file "set eco_cells {"
set area 0.0
foreach name [lsort [dict keys $cone]] {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $walked [$net getName]]} {
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
    }
    puts $file "    [list [list $name [$master getName] $pins]]"
}
puts $file "}"
puts $file "set eco_inputs {"
dict for {name source} $inputs {
    puts $file "    [list $name $source]"
}
puts $file "}"
puts $file "set eco_targets {"
foreach inst $targets {
    puts $file "    [list [list [$inst getName] [[[$inst findITerm D] getNet] getName]]]"
}
puts $file "}"
close $file
puts [format "cone: %d registers, %d cells, %.1f um2, %d inputs" [llength $targets] [dict size $cone] $area [dict size $inputs]]
