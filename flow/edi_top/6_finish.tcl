source flow/common.tcl
source flow/edi_tile/settings.tcl
source flow/edi_top/settings.tcl

# LOAD
# The graph is built before the SDC is read, as in global routing.
set ::clock_tree_built 1
read_db $results/$::env(FLOW_ROUTED).odb
report_tns
read_constraints $::env(FLOW_SDC)
source $platform/setRC.tcl

# FAST CORNER
foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty $lib
}
define_scene slow -liberty $::env(FLOW_LIBS)
define_scene fast -liberty $::env(FLOW_FAST_LIBS)

# FILL
# Plain fillers only, because decap cells placed after routing can break
# spacing to the wires above them.
set fillers [concat {*}[lmap vt $::env(FLOW_VT) {
    set tag [string range $vt 0 end-2]
    list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}]]
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies
check_wiring
detailed_route -check_only -output_drc $results/6_final_drc.rpt

# FINAL VIEWS
save_stage 6_final
write_verilog -remove_cells [concat $tap_cell $fillers] $results/6_final.v
write_sdc $results/6_final.sdc

# PARASITICS
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $results/6_final.spef
read_spef $results/6_final.spef

# FINAL TIMING
foreach scene {slow fast} {
    puts "scene $scene"
    report_checks -path_delay max -scenes $scene -format end -group_path_count 5
    report_checks -path_delay min -scenes $scene -format end -group_path_count 5
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# GDS
# The tiles come in as their own merged layout. The merge reads relative
# paths from the DEF's folder, so every path is made absolute.
set lefs [lmap file $::env(FLOW_LEFS) { file normalize $file }]
set layouts [lmap vt $::env(FLOW_VT) { file join $platform gds asap7sc7p5t_28_[string range $vt 0 end-2]_220121a.gds }]
lappend layouts [file normalize $::env(FLOW_TILE_GDS)]
exec $::env(FLOW_PYTHON) $::env(FLOW_GDS_MERGE) --def $results/6_final.def \
    --tech $platform/KLayout/asap7.lyt --lef {*}$lefs --gds {*}$layouts \
    --top edi_top --out $results/6_final.gds >@ stdout 2>@ stderr
