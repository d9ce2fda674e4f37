source flow/common.tcl
source flow/edi_tile/settings.tcl

# SPLICE
# The routed scratch copy takes back the clock nets, with their wiring from
# before the route.
set from $::env(ECO_ROUTE_FROM)
set to $::env(ECO_ROUTE_TO)
exec python3 scripts/def_splice.py --base $results/${to}_changes.def --donor $results/$from.def \
    --nets $results/${to}_held.txt --out $results/${to}_spliced.def >@ stdout 2>@ stderr
read_def $results/${to}_spliced.def
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $platform/setRC.tcl
load_fast_corner

# CHECKS
check_placement -verbose
check_supplies
drt::check_drc -output_file $results/${to}_drc_check.rpt
check_antennas -report_file $results/${to}_antenna.rpt

save_stage $to

# ROUTED TIMING
# Extracted as the finish extracts, so that the repair rounds see the slack
# that sign-off will.
exec env EXTRACT_PLATFORM=$platform EXTRACT_LEFS=$::env(FLOW_LEFS) EXTRACT_DEF=$results/$to.def \
    EXTRACT_SPEF=$results/$to.spef openroad -no_init -no_splash -threads 1 -exit \
    scripts/extract_parasitics.tcl >@ stdout 2>@ stderr
read_spef $results/$to.spef
report_stage_timing {slow fast} 1
