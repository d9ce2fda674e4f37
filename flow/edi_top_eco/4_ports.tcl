source flow/common.tcl
source flow/edi_tile/settings.tcl
source flow/edi_top/settings.tcl

# PORT TIMING
# The worst setup and hold of each port group at one corner, on the layout's
# own extraction, for the integration notes' comparison with 2.1. One corner
# is loaded per session, as sign-off times them.
set ::clock_tree_built 1
read_db $::env(ECO_LAYOUT).odb
report_tns
read_constraints $::env(FLOW_SDC)
source $platform/setRC.tcl
read_spef $::env(ECO_LAYOUT).spef

set groups {
    texel_in {tex_valid tex_data[*]} in
    texel_out {tex_ready} out
    span_in {span_valid span_data[*]} in
    span_out {span_ready} out
    result_in {res_credit} in
    result_out {res_valid res_data[*]} out
    register_in {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]} in
    register_out {cfg_ack cfg_rdata[*]} out
}
set file [open $::env(ECO_OUT) w]
puts $file "group,setup_ps,hold_ps"
foreach {name patterns direction} $groups {
    set ports [get_ports $patterns]
    set row [list $name]
    foreach kind {max min} {
        if {$direction eq "in"} {
            set path [lindex [find_timing_paths -from $ports -path_delay $kind -sort_by_slack] 0]
        } else {
            set path [lindex [find_timing_paths -to $ports -path_delay $kind -sort_by_slack] 0]
        }
        if {$path eq ""} {
            error "ports: no $kind path for $name"
        }
        lappend row [format %.1f [get_property $path slack]]
    }
    puts $file [join $row ,]
}
close $file
