source flow/common.tcl
source flow/edi_tile/settings.tcl

set ::clock_tree_built 1
load_stage $::env(FLOW_ROUTED)
load_fast_corner

# FILL AND FINAL VIEWS
finish_layout

# PARASITICS
extract_routed 6_final

# FINAL TIMING
report_stage_timing {slow fast} 1

# GDS
set lefs $::env(FLOW_LEFS)
set cell_gds [lmap vt $::env(FLOW_VT) { file join $platform gds asap7sc7p5t_28_[string range $vt 0 end-2]_220121a.gds }]
exec $::env(FLOW_PYTHON) scripts/gds_merge.py --def $results/6_final.def \
    --tech $platform/KLayout/asap7.lyt --lef {*}$lefs --gds {*}$cell_gds \
    --top edi_tile --out $results/6_final.gds >@ stdout 2>@ stderr
