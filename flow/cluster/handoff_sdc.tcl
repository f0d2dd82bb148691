# Cluster hand-off constraints of one mode at one corner
#
# CORNERS names the session's only corner and SDC_MODE the mode (func or
# shift). SDC_PHASE is write, which writes the hand-off SDC, or verify, which
# reads it back in a fresh session and compares every port's slacks with
# those of the constraints. VIEWS_ODB and VIEWS_SPEF name the layout.
#
# The constraints take the port budgets' clock reference from
# /opt/signoff/sdc.tcl (at_mean_arrival), which the chip team does not have.
# write_sdc keeps that reference as a register's clock pin, so each
# reference is resolved here to the clock's arrival at that pin: an input
# delay grows by it and an output delay shrinks by it, early for -min and
# late for -max, as the timer applies a reference pin. The arrival differs by
# corner (at SS some 500 ps, at FF some 300 ps), so the hand-off has one SDC
# for each mode and corner.

source [file join [file dirname [info script]] setup.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  ::flow::fail "one corner a session, not $corner"
}
set mode $::env(SDC_MODE)
set phase $::env(SDC_PHASE)
if {$mode ni {func shift} || $phase ni {write verify}} {
  ::flow::fail "SDC_MODE is '$mode' and SDC_PHASE '$phase', not func or shift and write or verify"
}
set folder $::env(CLUSTER_HANDOFF)
file mkdir $folder
set sdc $folder/spmv_cluster_$corner.$mode.sdc
set work $::env(OBJECTS_DIR)/handoff_sdc
file mkdir $work
set slacks_file $work/slacks_${corner}_$mode.tsv
read_db [expr {[info exists ::env(VIEWS_ODB)] ? $::env(VIEWS_ODB) : "$::env(RESULTS_DIR)/6_final.odb"}]
read_spef [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : "$::env(RESULTS_DIR)/6_final.spef"}]

# Read the constraints, with the input driver, or the hand-off SDC
if {$phase eq "write"} {
  set ::clock_tree_built 1
  read_sdc constraints/cluster.$mode.sdc
} else {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_cmd_units -time ps -capacitance fF
suppress_message STA 1010

# The worst setup and hold slack of every port's paths
proc port_slacks {} {
  set found {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
      set ends [find_timing_paths -path_delay min_max -from $port]
    } else {
      set ends [find_timing_paths -path_delay min_max -to $port]
    }
    foreach end $ends {
      dict set found [list $name [$end min_max] [get_full_name [get_property $end endpoint]]] [format %.3f [expr {[$end slack] * 1e12}]]
    }
  }
  return $found
}

if {$phase eq "verify"} {
  # Compare with the slacks of the constraints
  set channel [open $slacks_file r]
  set expected [read $channel]
  close $channel
  set slacks [port_slacks]
  if {[dict size $slacks] != [dict size $expected]} {
    ::flow::fail "$sdc gives [dict size $slacks] port slacks, the constraints [dict size $expected]"
  }
  set worst 0.0
  dict for {key value} $expected {
    if {![dict exists $slacks $key]} {
      ::flow::fail "$sdc gives no slack for the [lindex $key 1] path from [lindex $key 0] to [lindex $key 2]"
    }
    set off [expr {abs([dict get $slacks $key] - $value)}]
    if {$off > 0.01} {
      ::flow::fail "$sdc gives [dict get $slacks $key] ps for the [lindex $key 1] path from [lindex $key 0] to [lindex $key 2], the constraints $value ps"
    }
    set worst [expr {max($worst, $off)}]
  }
  ::flow::say [format "%s gives the constraints' slack on all %d port path sets within %.3f ps" $sdc [dict size $slacks] $worst]
  exit 0
}

# Slacks of the constraints, for the verify phase
set slacks [port_slacks]
set channel [open $slacks_file w]
puts $channel $slacks
close $channel

# The clock's arrival at a reference pin, rising, on one side
proc arrival_at {pin side} {
  set object [get_pins $pin]
  set vertex [lindex [$object vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL" || $path eq ""} {
    ::flow::fail "no clock arrives at the reference pin $pin"
  }
  return [expr {[$path arrival] * 1e12}]
}

# Write the constraints and resolve every reference pin
set written $work/written_${corner}_$mode.sdc
write_sdc -no_timestamp -digits 4 $written
set channel [open $written r]
set lines [split [read $channel] \n]
close $channel
set pattern {^(set_(input|output)_delay) (-?[0-9.]+) (-clock \[get_clocks \{(\w+)\}\]) (-min|-max) (-add_delay )?-reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$}
set resolved {}
set references {}
set delays {}
set out {}
foreach line $lines {
  if {![string match *-reference_pin* $line]} {
    lappend out $line
    continue
  }
  if {![regexp $pattern $line -> command direction value clock_words clock side add pin ports]} {
    ::flow::fail "cannot resolve the reference in: $line"
  }
  set key [list $pin [string range $side 1 end]]
  if {![dict exists $references $key]} {
    dict set references $key [arrival_at $pin [string range $side 1 end]]
  }
  set arrival [dict get $references $key]
  set number [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
  lappend out [format "%s %.4f %s %s %s%s" $command $number $clock_words $side $add $ports]
  dict set resolved $clock $pin $side $arrival
  regexp {\{([^\}]+)\}} $ports -> port_name
  dict set delays "$direction $port_name [string range $side 1 end]" [list $value $number]
}
if {![dict size $resolved]} {
  ::flow::fail "write_sdc wrote no reference pin to resolve"
}

# Check the arrivals against the ports' own paths
# An input path starts at the port with the input delay plus the reference's
# arrival, and an output path's required time counts the reference's arrival
# as the capture clock's latency.
set checked 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set ends [find_timing_paths -path_delay min_max -from $port]
  } else {
    set ends [find_timing_paths -path_delay min_max -to $port]
  }
  foreach end $ends {
    set side [$end min_max]
    if {![dict exists $delays "$direction $name $side"]} {
      continue
    }
    lassign [dict get $delays "$direction $name $side"] value number
    if {$direction eq "input"} {
      set expected [expr {[[[$end path] start_path] arrival] * 1e12}]
    } elseif {[$end is_output_delay]} {
      set expected [expr {$value - [$end target_clk_delay] * 1e12}]
    } else {
      continue
    }
    if {abs($number - $expected) > 0.01} {
      ::flow::fail [format "the %s %s delay of %s resolves to %.2f ps, its path gives %.2f ps" \
                      $side $direction $name $number $expected]
    }
    incr checked
  }
}
::flow::say "the resolved port delays agree with the paths of $checked port and side pairs"

# Write the hand-off SDC
set channel [open $sdc.new w]
puts $channel "# Hand-off constraints of spmv_cluster, $mode mode, $corner corner"
puts $channel "# Generated by flow/cluster/handoff_sdc.tcl from constraints/cluster.$mode.sdc on the final layout."
puts $channel "# The port budgets count from the clock's arrival at a port register, resolved to numbers for"
puts $channel "# this corner with propagated clocks and the constraints' derates:"
dict for {clock pins} $resolved {
  dict for {pin sides} $pins {
    puts $channel [format "#   %s at %s: early %.2f ps, late %.2f ps" $clock $pin \
                     [expr {[dict exists $sides -min] ? [dict get $sides -min] : "nan"}] \
                     [expr {[dict exists $sides -max] ? [dict get $sides -max] : "nan"}]]
  }
}
puts $channel "# Read it with the cluster netlist, the partition's views of the same corner and the kit's"
puts $channel "# libraries. The memories' own derate is left out, since the memories sit inside the partitions."
puts $channel [join $out \n]
close $channel
file rename -force $sdc.new $sdc
::flow::say "hand-off constraints $sdc, [llength [dict keys $references]] references resolved"
