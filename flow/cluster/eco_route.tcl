# Cluster repair: routing the changed nets

source [file join [file dirname [info script]] setup.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
set block [ord::get_db_block]
set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
if {![file isfile $log]} {
  ::flow::fail "no session log $log to read the router's errors from"
}

# Signal nets of the cells around an instance
# Partitions, supplies and clocks are left alone.
proc ::cluster::nets_around {inst reach} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  set nets {}
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} {
      continue
    }
    set near [$other getBBox]
    if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# Route, and clear the way round pins without an access point
# The router can stop with DRT-1231 on a pin of a net that the repair did
# not touch, because the wires that the first routing left around it take
# every access point once access is computed again. The wires of every net
# within 1.5 um of that cell are removed too, and routing starts again.
set reach [::flow::dbu 1.5]
for {set attempt 1} {1} {incr attempt} {
  set start [file size $log]
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1} message]} {
    break
  }
  if {$attempt >= 4 || ![string match *DRT-1231* $message]} {
    ::flow::fail "detailed routing stopped in attempt $attempt: $message"
  }
  set channel [open $log r]
  seek $channel $start
  set text [read $channel]
  close $channel
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {![llength $pins]} {
    ::flow::fail "DRT-1231 without a pin name in $log"
  }
  set cleared 0
  foreach {line pin} $pins {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      ::flow::fail "DRT-1231 names $pin, whose cell the database lacks"
    }
    foreach net [::cluster::nets_around $inst $reach] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  ::flow::say "attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access; $cleared nets around them cleared"
}
set channel [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt r]
set left [regexp -all -line {^violation type:} [read $channel]]
close $channel
::flow::say "router markers after the repair: $left"

# Fill and connect the new cells
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the repaired database
# The router's own stays in 5_3_fillcell.odb, where a new repair starts.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
