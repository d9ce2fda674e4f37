source flow/common.tcl
source flow/edi_tile/settings.tcl

set ::clock_tree_built 1
load_stage $::env(FLOW_ROUTED)

# FAST CORNER
foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty $lib
}
define_scene slow -liberty $::env(FLOW_LIBS)
define_scene fast -liberty $::env(FLOW_FAST_LIBS)

# FILL
# Plain fillers only, because decap cells placed after routing can break
# spacing to the wires above them. Each gap takes the filler of its
# neighbours' threshold implant.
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
# OpenROAD extracts the final DEF with the platform's rules, as sign-off
# does. The router's own extraction read about 10% more capacitance on this
# tile, which put the models up to 8 ps off sign-off's timing at the ports.
exec env EXTRACT_PLATFORM=$platform EXTRACT_LEFS=$::env(FLOW_LEFS) EXTRACT_DEF=$results/6_final.def \
    EXTRACT_SPEF=$results/6_final.spef openroad -no_init -no_splash -threads 1 -exit \
    scripts/extract_parasitics.tcl >@ stdout 2>@ stderr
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
set lefs $::env(FLOW_LEFS)
set cell_gds [lmap vt $::env(FLOW_VT) { file join $platform gds asap7sc7p5t_28_[string range $vt 0 end-2]_220121a.gds }]
exec $::env(FLOW_PYTHON) scripts/gds_merge.py --def $results/6_final.def \
    --tech $platform/KLayout/asap7.lyt --lef {*}$lefs --gds {*}$cell_gds \
    --top edi_tile --out $results/6_final.gds >@ stdout 2>@ stderr
