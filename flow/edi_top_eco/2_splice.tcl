source flow/common.tcl
source flow/edi_tile/settings.tcl
source flow/edi_top/settings.tcl

# SPLICE
# The changed nets take their wiring from the scratch route into the layout
# of the netlist stage, whose other nets keep their 2.1 wiring untouched.
exec python3 scripts/def_splice.py --base $results/1_netlist.def --donor $results/2_route_changes.def \
    --nets $results/1_netlist_nets.txt --out $results/2_route_spliced.def >@ stdout 2>@ stderr
read_def $results/2_route_spliced.def
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set ::clock_tree_built 1
report_tns
read_constraints $::env(FLOW_SDC)
source $platform/setRC.tcl
load_fast_corner

# CHECKS
check_placement -verbose
check_supplies

# The reserved span bits have no load, and read from the DEF they have nets
# of their own, which the timer lists as unconstrained.
check_constrained {span_data\[6[123]\]}

# The clock nets keep their non-default spacing, which the router's check
# reports only as a warning.
log_begin $results/2_route_drc_check.log
drt::check_drc -output_file $results/2_route_drc_check.rpt
log_end
set file [open $results/2_route_drc_check.log]
set text [read $file]
close $file
if {[regexp -line {^.*DRT-9801.*$} $text line]} {
    error "splice: $line"
}
if {![regexp {check_drc: 0 violations} $text]} {
    error "splice: the routed layout has violations, see $results/2_route_drc_check.rpt"
}
run_hook wiring

save_stage 2_route
