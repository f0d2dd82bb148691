#!/usr/bin/env tclsh
# Gate before detailed routing
#
# Usage: tclsh route_gate.tcl GRT_LOG SLACK_FILE
# Detailed routing starts only when global routing left no overflow and setup
# is within 30 ps, since the router does not mend either.

lassign $argv log_file slack_file
set setup_floor -30.0

foreach file [list $log_file $slack_file] {
    if {![file isfile $file]} {
        puts stderr "route_gate: missing $file"
        exit 1
    }
}

# Read the last congestion table's total overflow
set channel [open $log_file r]
set overflow ""
set in_report 0
foreach line [split [read $channel] "\n"] {
    if {[string match "*GRT-0096*" $line]} {
        set in_report 1
    } elseif {$in_report && [regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
        set overflow $total
        set in_report 0
    }
}
close $channel
if {$overflow eq ""} {
    puts stderr "route_gate: no congestion report in $log_file"
    exit 1
}

# Read the slack
set channel [open $slack_file r]
set figures [dict create {*}[read $channel]]
close $channel
set setup [dict get $figures setup]

puts [format "route_gate: overflow %d, setup %.1f ps, hold %.1f ps" $overflow $setup [dict get $figures hold]]
if {$overflow > 0} {
    puts stderr "route_gate: global routing overflows, so detailed routing is not started"
    exit 1
}
if {$setup < $setup_floor} {
    puts stderr "route_gate: setup misses by more than [expr {-$setup_floor}] ps, so detailed routing is not started"
    exit 1
}
