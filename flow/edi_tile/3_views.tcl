source flow/common.tcl

read_db $results/2_place.odb

# VIEW CONSTRAINTS
# The driving cell of the clock port would be counted into every arc of the
# model, so the views are timed with a copy of the SDC that has none.
set corner $::env(FLOW_VIEW_CORNER)
set file [open $::env(FLOW_SDC)]
set lines [split [read $file] \n]
close $file
set view_sdc $results/views_$corner.sdc
set file [open $view_sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $file
read_constraints $view_sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# VIEWS
# The top is placed against these, with ideal clocks. Each corner is written
# in a session that has only its own libraries, because with several loaded
# every model gets the slow clock-to-output.
set views $results/place_views
file mkdir $views
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/edi_tile.lef
}
write_timing_model -library_name edi_tile_$corner -cell_name edi_tile $views/edi_tile_$corner.lib
