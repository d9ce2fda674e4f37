set platform $::env(EXTRACT_PLATFORM)
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# CUT RESISTANCE
# The technology LEF gives the cuts no resistance. They take the via values
# of the platform's RC script, which is in kilohms.
set file [open $platform/setRC.tcl]
set cuts [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $file]]
close $file
if {![llength $cuts]} {
    error "no via resistance in $platform/setRC.tcl"
}
foreach {-> layer value} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$value * 1000.0}]
}

# EXTRACTION
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

# The header's date is blanked, as the layout tool writes it, so that a
# rebuild gives the same file.
set file [open $::env(EXTRACT_SPEF)]
set text [read $file]
close $file
regsub -line {^\*DATE ".*"$} $text {*DATE ""} text
set file [open $::env(EXTRACT_SPEF) w]
puts -nonewline $file $text
close $file
