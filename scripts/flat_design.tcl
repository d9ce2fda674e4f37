# The top's final netlist with every tile as the routed tile's own netlist,
# and the parasitics of each level, each tile's read onto its own copy.
proc read_flat_design {libs} {
    foreach lib $libs {
        if {[string match *edi_tile* [file tail $lib]]} continue
        read_liberty $lib
    }
    read_verilog $::env(CHECK_TILE_NETLIST)
    read_verilog $::env(CHECK_NETLIST)
    link_design -hier edi_top
    read_spef $::env(CHECK_SPEF)
    set tiles [get_cells -filter "ref_name == edi_tile" *]
    if {[llength $tiles] != 16} {
        error "flat design: [llength $tiles] tiles linked"
    }
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $::env(CHECK_TILE_SPEF)
    }
    return $tiles
}
