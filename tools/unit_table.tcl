#!/usr/bin/env tclsh
lassign $argv report top

set channel [open $report r]
set text [read $channel]
close $channel

# MODULE BLOCKS
# Each block of report_cell_usage counts a module's own cells, its flops among them, and its submodules.
set own [dict create]
set flops [dict create]
set children [dict create]
set total -1
set blocks {}
foreach line [split $text "\n"] {
    if {[regexp {^=== (.+) ===$} $line -> name]} {
        lappend blocks $name ""
    } elseif {[llength $blocks]} {
        lset blocks end "[lindex $blocks end]$line\n"
    }
}
foreach {name body} $blocks {
    if {![regexp -line {^\s+(\d+)\s+[\d.]+\s+cells$} $body -> cells]} {
        puts stderr "$report: no cell count for $name"
        exit 1
    }
    if {$name eq "design hierarchy"} {
        set total $cells
        continue
    }
    dict set own $name $cells
    set count 0
    foreach {- number cell} [regexp -all -line -inline {^\s+(\d+)\s+[\d.]+\s+(DFF\S+|SDF\S+)$} $body] {
        incr count $number
    }
    dict set flops $name $count
    dict set children $name {}
    set parts [split [string map [list "submodules" "\x01"] $body] "\x01"]
    if {[llength $parts] > 1} {
        foreach {- number module} [regexp -all -line -inline {^\s+(\d+)\s+-\s+(\S+)$} [lindex $parts 1]] {
            dict set children $name $module $number
        }
    }
}
if {$total < 0 || ![dict exists $own $top]} {
    puts stderr "$report: no hierarchy total or no module $top"
    exit 1
}

proc inclusive {name field} {
    global own flops children
    set sum [dict get [set $field] $name]
    dict for {child number} [dict get $children $name] {
        incr sum [expr {$number * [inclusive $child $field]}]
    }
    return $sum
}

# UNITS
# Variants of one module (name$1, name$2) are one unit.
set units [dict create]
dict for {child number} [dict get $children $top] {
    set unit [lindex [split $child {$}] 0]
    if {![dict exists $units $unit]} {
        dict set units $unit {0 0 0}
    }
    lassign [dict get $units $unit] copies cells registers
    dict set units $unit [list [expr {$copies + $number}] \
        [expr {$cells + $number * [inclusive $child own]}] \
        [expr {$registers + $number * [inclusive $child flops]}]]
}

puts [format "%-24s %6s %8s %7s" unit copies cells flops]
puts [format "%-24s %6d %8d %7d" "$top (rest)" 1 [dict get $own $top] [dict get $flops $top]]
foreach {unit counts} [lsort -stride 2 -index {1 1} -integer -decreasing $units] {
    lassign $counts copies cells registers
    puts [format "%-24s %6d %8d %7d" $unit $copies $cells $registers]
}
set sum [inclusive $top own]
puts [format "%-24s %6s %8d %7d" total "" $sum [inclusive $top flops]]
if {$sum != $total} {
    puts stderr "$report: units add up to $sum cells, the report says $total"
    exit 1
}
