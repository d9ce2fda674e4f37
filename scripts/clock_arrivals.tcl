foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# The tree alone, without the SDC's derates.
unset_timing_derate

# ARRIVALS
# The latest rising arrival at every register's clock pin, one a line.
set file [open $::env(CHECK_ARRIVALS) w]
set count 0
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    puts $file "[get_full_name $pin]\t[get_property $pin arrival_max_rise]"
    incr count
}
close $file
puts "arrivals: $count clock pins written to $::env(CHECK_ARRIVALS)"
exit [expr {$count == 0}]
