lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

# The checker compares neither side of a port that is a plain wire in the
# netlist and missing from the reference.
foreach port $ports {
    set header_end [string first ";" $text [string first "module " $text]]
    set header [string range $text 0 $header_end]
    set listed [string map [list PORT $port] {([(,])\s*PORT(?=\s*[,)])\s*,?}]
    if {[regsub $listed $header {\1} header] != 1} {
        puts stderr "strip_ports: $port is not in the port list of $source"
        exit 1
    }
    regsub {,\s*\)\s*;$} $header {);} header
    set text $header[string range $text $header_end+1 end]

    set declared [string map [list PORT $port] {^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)PORT\s*;}]
    if {![regsub -line $declared $text "\\1wire\\2$port;" text]} {
        puts stderr "strip_ports: $source declares no output $port"
        exit 1
    }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
