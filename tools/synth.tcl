set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out/reports

# LIBRARIES
set_thread_count $::env(SYNTH_THREADS)
read_liberty {*}$::env(SYNTH_LIBS)

# Flops without a scan twin are barred, so that every register maps to DFFHQN
# and can be swapped for SDFH after the floorplan.
set_dont_use $::env(SYNTH_DONT_USE)

# REGISTERS
# Registers keep their RTL names and polarity, and constant or equal ones stay,
# because the sign-off RTL check pairs registers by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set boxes {}
foreach module $::env(SYNTH_BLACKBOX) {
    lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port delays count from the mean clock arrival at the registers once the tree
# is built. With the default tree estimate, port paths would get the depth of
# the tree as extra time, so the clock is taken as ideal here. The build aims
# at 90% of the period to leave room for the scan muxes, real wires and skew,
# which cost 3.5% of tile area.
set_layout_estimate -figures {latency 0 aim 0.9}

# BUILD
synthesize -effort high -stages $out/stages

# REPORTS
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells.txt
report_checks -path_count 20 -group_path_count 5 > $out/reports/paths.txt
report_estimate > $out/reports/estimate.txt

write_netlist $out/$top.v
