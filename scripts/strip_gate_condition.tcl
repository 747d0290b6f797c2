#!/usr/bin/env tclsh

if {[llength $argv] != 2} {
    puts stderr "usage: strip_gate_condition.tcl KIT_SEQ.lib COPY.lib"
    exit 2
}
lassign $argv source_path copy_path

set channel [open $source_path r]
set text [read $channel]
close $channel

# CLOCK-GATE CONDITION
# The kit's clock gates state their clock arc only when ENA or SE is high. With either held at 1 the
# timer then passes no rising edge, and in shift mode the registers behind every gate go unclocked.
# Sign-off times them, so the copy drops the condition from the timing arc of each gate's GCLK pin.
# The power groups and the pulse-width check keep theirs.
set condition {when : "(ENA) + (!ENA * SE)";}
set kept {}
set cell {}
set pin {}
set group {}
set removed 0
foreach line [split $text "\n"] {
    if {[regexp {^\s*cell\s*\(\s*([^)\s]+)\s*\)} $line -> cell]} {
        set pin {}
    }
    regexp {^\s*pin\s*\(\s*([^)\s]+)\s*\)} $line -> pin
    regexp {^\s*([A-Za-z_]+)\s*\([^)]*\)\s*\{} $line -> group
    if {[string trim $line] eq $condition && $pin eq "GCLK" && $group eq "timing"} {
        if {![string match ICG* $cell]} {
            puts stderr "$source_path: the clock-gate condition in $cell, which is no clock gate"
            exit 1
        }
        incr removed
        continue
    }
    lappend kept $line
}

# CHECKS
set gates [regexp -all {(^|\n)\s*cell\s*\(\s*ICG} $text]
if {$gates == 0 || $removed != $gates} {
    puts stderr "$source_path: $removed conditions for $gates clock gates, so the library is not the one this script was written for"
    exit 1
}

file mkdir [file dirname $copy_path]
set channel [open $copy_path.tmp w]
puts -nonewline $channel [join $kept "\n"]
close $channel
file rename -force $copy_path.tmp $copy_path
puts "$copy_path: the clock-gate condition removed from $removed cells"
