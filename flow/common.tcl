set platform $::env(FLOW_PLATFORM)
set results $::env(FLOW_RESULTS)
file mkdir $results

# LIBRARIES
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}

# Repairs keep to the cells that synthesis may use, less its ban on scan flops.
# Flops without a scan twin, latches and clock gates are never added here.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}

# CHECKS
# Every check stops the stage with an error, so that make fails on it.

# Any warning while the SDC is read means that a name matched nothing or a
# command was dropped, so the log of the read is kept and searched.
proc read_constraints {sdc} {
    set log $::results/sdc_read.log
    log_begin $log
    read_sdc $sdc
    log_end
    set file [open $log]
    set text [read $file]
    close $file
    set problems [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $text]
    if {[llength $problems]} {
        error "constraints: [llength $problems] warnings while reading $sdc:\n[join $problems \n]"
    }
}

# Before the chains are stitched the scan inputs of the flops are open, so a
# stage may pass a pattern for them.
proc check_constrained {{open_pins ""}} {
    with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
    set endpoints {}
    if {[regexp {There (?:is|are) \d+ unconstrained endpoint[^\n]*\n(.*)} $text -> list]} {
        foreach pin [split [string trim $list] \n] {
            set pin [string trim $pin]
            if {$pin eq "" || ($open_pins ne "" && [string match $open_pins $pin])} continue
            lappend endpoints $pin
        }
    }
    if {[llength $endpoints]} {
        error "constraints: [llength $endpoints] unconstrained endpoints, first [lrange $endpoints 0 9]"
    }
}

# A supply pin left off its net is invisible to the grid checker, so every
# instance is walked here as well.
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "supplies: [llength $open] supply pins off their net, first [lrange $open 0 9]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

# STAGES
proc load_stage {name} {
    read_db $::results/$name.odb
    read_constraints $::env(FLOW_SDC)
    source $::platform/setRC.tcl
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}
