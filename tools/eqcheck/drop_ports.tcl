#!/usr/bin/env tclsh
# ==============================================================================
# drop_ports.tcl : netlist copy with top-level outputs turned into wires
# ==============================================================================

if {[llength $argv] < 4} {
    puts stderr "usage: drop_ports.tcl SOURCE TARGET TOP PORT.."
    exit 2
}
set ports [lassign $argv source target top]

set channel [open $source r]
set text [read $channel]
close $channel

# ------------------------------------------------------------------------------
# Port list of the top
# ------------------------------------------------------------------------------

if {![regexp -indices "module\\s+\\\\?$top\\s*\\((\[^;\]*)\\)\\s*;" $text -> list_range]} {
    puts stderr "drop_ports: no module $top in $source"
    exit 1
}
lassign $list_range first last
set names [lmap name [split [string range $text $first $last] ","] { string trim $name }]
foreach port $ports {
    if {$port ni $names} {
        puts stderr "drop_ports: $top of $source has no port $port"
        exit 1
    }
}
set kept [lmap name $names { expr {$name in $ports ? [continue] : $name} }]
set text [string replace $text $first $last [join $kept ", "]]

# ------------------------------------------------------------------------------
# Declarations
# ------------------------------------------------------------------------------

foreach port $ports {
    set pattern "(\\n\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;"
    if {![regsub $pattern $text "\\1wire\\2 $port;" text]} {
        puts stderr "drop_ports: no output $port in module $top of $source"
        exit 1
    }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
