#!/usr/bin/env tclsh
lassign $argv netlist port copy

set channel [open $netlist r]
set text [read $channel]
close $channel

# The port leaves the module's list and its output declaration becomes a wire, so whatever drove it stays legal.
set header_pattern "(module\\s+\\S+\\s*\\()(\[^;\]*)(\\)\\s*;)"
if {![regexp -indices $header_pattern $text -> - list_range -]} {
    puts stderr "$netlist: no module header"
    exit 1
}
set port_list [string range $text {*}$list_range]
set names [lmap name [split $port_list ","] {string trim $name}]
if {$port ni $names} {
    puts stderr "$netlist: no port $port"
    exit 1
}
set kept [join [lsearch -all -inline -not -exact $names $port] ", "]
set text [string replace $text {*}$list_range $kept]

set declarations [regsub -all "(\n\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;" $text "\\1wire\\2 $port;" text]
if {$declarations != 1} {
    puts stderr "$netlist: $declarations output declarations of $port"
    exit 1
}

set channel [open $copy w]
puts -nonewline $channel $text
close $channel
