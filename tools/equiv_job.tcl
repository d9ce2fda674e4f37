lassign $argv top clocks held wall threads
set libraries [lrange $argv 5 end]

proc quoted {names} {
    return "\[[join [lmap name $names {string cat ' $name '}] {, }]\]"
}

puts {input_paths:}
puts {  - ['in/reference.v', 'in/reference.v.boxes']}
puts {  - ['in/netlist.v', 'in/reference.v.boxes']}
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: [quoted $libraries]"

# A candidate that was not synthesized from the golden has no stages to hint.
if {![info exists ::env(EQUIV_NO_HINTS)]} {
    puts {hints: ['in/stages']}
}

puts {mode: replace}
puts {golden_x: free}
puts {coarse_cells: true}
puts "clock: [quoted $clocks]"

# Scan muxes exist only in the netlist and are compared in functional mode.
puts "constants: {[join [lmap name $held {string cat $name {: 0}}] {, }]}"

# Registers without a reset are matched from the state after the reset.
if {[info exists ::env(EQUIV_RESET)]} {
    puts "reset: {$::env(EQUIV_RESET): 0}"
    puts "reset_cycles: $::env(EQUIV_RESET_CYCLES)"
}

puts "budget_wall_s: $wall"
puts "threads: $threads"
puts {report_json: 'report.json'}
