source flow/common.tcl

read_db $results/2_place.odb

# VIEW CONSTRAINTS
# The driving cell of the clock port would be counted into every arc of the
# model, so the views are timed with a copy of the SDC that has none.
set file [open $::env(FLOW_SDC)]
set lines [split [read $file] \n]
close $file
set view_sdc $results/views.sdc
set file [open $view_sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $file
read_constraints $view_sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# VIEWS
# The top is placed against these, with ideal clocks.
set views $results/place_views
file mkdir $views
write_abstract_lef -bloat_occupied_layers $views/edi_tile.lef
write_timing_model -library_name edi_tile_ss -cell_name edi_tile $views/edi_tile_ss.lib
