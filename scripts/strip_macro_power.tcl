#!/usr/bin/env tclsh

if {[llength $argv] != 2} {
    puts stderr "usage: strip_macro_power.tcl KIT_VIEW.lib COPY.lib"
    exit 2
}
lassign $argv source_path copy_path

set channel [open $source_path r]
set text [read $channel]
close $channel

# GROUPS AND ATTRIBUTES TO DROP
# Sign-off adds the specification's power for each register file to what its view states, so the
# kit's placeholder energy and leakage figures must go, or the macros would count twice.
set dropped_groups {internal_power leakage_power power_lut_template}
set dropped_attributes {cell_leakage_power}

set kept {}
set skip_depth 0
set depth 0
set removed_groups 0
set removed_attributes 0
foreach line [split $text "\n"] {
    set opens [regexp -all {\{} $line]
    set closes [regexp -all {\}} $line]
    if {$skip_depth == 0} {
        if {[regexp {^\s*([A-Za-z_]+)\s*\(} $line -> group] && $group in $dropped_groups && $opens > 0} {
            incr removed_groups
            set skip_depth [expr {$depth + 1}]
        } elseif {[regexp {^\s*([A-Za-z_]+)\s*:} $line -> attribute] && $attribute in $dropped_attributes} {
            incr removed_attributes
            continue
        }
    }
    set depth [expr {$depth + $opens - $closes}]
    if {$depth < 0} {
        puts stderr "$source_path: unbalanced braces"
        exit 1
    }
    if {$skip_depth > 0} {
        if {$depth < $skip_depth} {
            set skip_depth 0
        }
        continue
    }
    lappend kept $line
}

# CHECKS
if {$depth != 0 || $skip_depth != 0} {
    puts stderr "$source_path: unbalanced braces"
    exit 1
}
if {$removed_groups == 0} {
    puts stderr "$source_path: no power group found, so the view is not the one this script was written for"
    exit 1
}
foreach group $dropped_groups {
    if {[regexp "(^|\n)\\s*$group\\s*\\(" [join $kept "\n"]]} {
        puts stderr "$source_path: a $group group is left"
        exit 1
    }
}

file mkdir [file dirname $copy_path]
set channel [open $copy_path.tmp w]
puts -nonewline $channel [join $kept "\n"]
close $channel
file rename -force $copy_path.tmp $copy_path
puts "$copy_path: $removed_groups power groups and $removed_attributes leakage attributes removed"
