# LAYOUT
foreach lib $::env(GAP_LIBS) { read_liberty $lib }
read_db $::env(GAP_ODB)
if {$::env(GAP_SPEF) eq ""} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(GAP_SPEF)
  set ::clock_tree_built 1
}
foreach {name value} $::env(GAP_VARS) { set ::env($name) $value }
read_sdc $::env(GAP_SDC)

# ENDPOINTS
# Every setup endpoint below GAP_BELOW ps, with its worst path. An endpoint
# fails at the new period when its slack is below the loss of its kind
# (GAP_LOSS_REGISTER for a path from a register, GAP_LOSS_PORT from a port),
# and the cells of its worst path are counted by threshold voltage.
set out [open $::env(GAP_OUT) w]
puts $out "slack_ps\tendpoint\tstartpoint\tcells\tfails"
set failing [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $::env(GAP_BELOW)]
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set loss [expr {[string match u_* $start] ? $::env(GAP_LOSS_REGISTER) : $::env(GAP_LOSS_PORT)}]
  set cells {}
  foreach pin [[$path path] pins] {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {^(SDF|DFF|ICG)} $master]} continue
    lappend cells [get_full_name $cell] $master
  }
  set fails [expr {$slack < $loss}]
  if {$fails} {
    foreach {name master} $cells { dict set failing $name $master }
  }
  puts $out "[format %.1f $slack]\t[get_full_name [$path pin]]\t$start\t[expr {[llength $cells] / 2}]\t$fails"
}
close $out

set flavors [dict create]
dict for {name master} $failing {
  regexp {_(R|L|SL)$} $master - flavor
  dict incr flavors $flavor
}
puts "endpoints below $::env(GAP_BELOW) ps: [llength $paths]; cells on failing paths: [dict size $failing] ($flavors)"
