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
# The kit's hold cells are freed for hold repair alone: taken as port
# buffers and rebuffers they doubled the slew at the tile's outputs.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set_dont_use [concat $hold_cells {DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}]

# HOLD REPAIR

proc repair_hold {args} {
    unset_dont_use $::hold_cells
    set status [catch {repair_timing -hold {*}$args} message]
    set_dont_use $::hold_cells
    if {$status} {
        error $message
    }
}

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

# HOOKS
# A step that needs the layout tool's own commands stands in a hook, a script
# named by FLOW_HOOK_<NAME>. Without it the stage runs on OpenROAD's commands
# alone, and run_hook returns 0.
proc run_hook {name} {
    set variable FLOW_HOOK_[string toupper $name]
    if {![info exists ::env($variable)]} {
        return 0
    }
    uplevel #0 [list source $::env($variable)]
    return 1
}

# STAGES
proc load_stage {name} {
    read_db $::results/$name.odb
    read_constraints $::env(FLOW_SDC)
    source $::platform/setRC.tcl
}

# The tile model's notes on tied pins come out when the timing graph is first
# built. With the tree in place that happens inside the SDC, whose read must
# stay free of warnings, so the top builds the graph ahead of it.
proc load_top_stage {name} {
    set ::clock_tree_built 1
    read_db $::results/$name.odb
    report_tns
    read_constraints $::env(FLOW_SDC)
    source $::platform/setRC.tcl
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}

# Hold is repaired and reported at FF from the clock tree on, so the fast
# libraries join the session as a second scene.
proc load_fast_corner {} {
    foreach lib $::env(FLOW_FAST_LIBS) {
        read_liberty $lib
    }
    define_scene slow -liberty $::env(FLOW_LIBS)
    define_scene fast -liberty $::env(FLOW_FAST_LIBS)
}

# PLACEMENT
# Sizing for setup is done here as well, because weak flops and inverters
# that drive wide adder inputs left up to 40 ps of setup between runs.
proc finish_placement {} {
    estimate_parasitics -placement
    repair_design
    repair_timing -setup

    detailed_placement
    optimize_mirroring
    check_placement -verbose
    check_supplies
    check_constrained

    estimate_parasitics -placement
    report_worst_slack -max
    report_tns
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
    report_design_area

    save_stage 2_place
    write_verilog -remove_cells [list $::tap_cell] $::results/2_place.v
}

# ROUTING
proc route_in_detail {drc_report} {
    lassign [split $::signal_layers -] bottom top
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $drc_report -verbose 1
}

# PARASITICS
# Every routed extraction runs in OpenROAD on a DEF of the session, as
# sign-off extracts, with the cuts given their via resistance. The layout
# session's own extraction reads about 10% more capacitance per net and no
# cut resistance, which put the tile models up to 8 ps off sign-off at the
# ports. The timer reads the SPEF back, and the SPEF is kept.
proc extract_routed {name} {
    set def $::results/$name.parasitics.def
    write_def $def
    exec env EXTRACT_PLATFORM=$::platform EXTRACT_LEFS=$::env(FLOW_LEFS) EXTRACT_DEF=$def \
        EXTRACT_SPEF=$::results/$name.spef openroad -no_init -no_splash -threads 1 -exit \
        scripts/extract_parasitics.tcl >@ stdout 2>@ stderr
    file delete $def
    read_spef $::results/$name.spef
}

# every decap master of the loaded kit, whatever its threshold implant
proc decap_names {} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[string match DECAP* [$master getName]]} {
                lappend names [$master getName]
            }
        }
    }
    return $names
}

# FINISH
# Plain fillers only, because decap cells placed after routing can break
# spacing to the wires above them. Decap stands in the free sites from before
# detailed routing. Each gap takes the filler of its neighbours' threshold
# implant. Decap has no Liberty view, so the netlist leaves it out with the
# fillers and taps.
proc finish_layout {} {
    set fillers [concat {*}[lmap vt $::env(FLOW_VT) {
        set tag [string range $vt 0 end-2]
        list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
    }]]
    filler_placement $fillers
    global_connect
    check_placement -verbose
    check_supplies
    run_hook wiring
    drt::check_drc -output_file $::results/6_final_drc.rpt

    save_stage 6_final
    write_verilog -remove_cells [concat $::tap_cell $fillers [decap_names]] $::results/6_final.v
    write_sdc $::results/6_final.sdc
}

# TIMING REPORTS
# Setup and hold by scene, then the totals. Routed stages add the worst path
# in full and the slew, load and fanout violators.
proc report_stage_timing {scenes {routed 0}} {
    foreach scene $scenes {
        puts "scene $scene"
        report_checks -path_delay max -scenes $scene -format end -group_path_count 5
        report_checks -path_delay min -scenes $scene -format end -group_path_count 5
    }
    if {$routed} {
        report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew}
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_design_area
}

# VIEWS
# The driving cell of the clock port would be counted into every arc of a
# model, so views are timed with a copy of the SDC that has none.
proc write_view_constraints {sdc} {
    set file [open $::env(FLOW_SDC)]
    set lines [split [read $file] \n]
    close $file
    set file [open $sdc w]
    puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
    close $file
}
