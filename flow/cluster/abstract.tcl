# Cluster hand-off views of one corner, early or late
#
# CORNERS names the session's only corner and VIEW_SIDE the view: early or
# late, or single for the bad case, which writes one view the 1.0 way.
# VIEWS_ODB and VIEWS_SPEF name the layout, by default the final stage's.

source [file join [file dirname [info script]] setup.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# One corner and one side a session
# With several corners loaded, the fast view got the slow clock-to-output.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  ::flow::fail "one corner a session, not $corner"
}
set side $::env(VIEW_SIDE)
if {$side ni {early late single}} {
  ::flow::fail "VIEW_SIDE is '$side', not early, late or single"
}
set folder $::env(CLUSTER_HANDOFF)
file mkdir $folder
read_db [expr {[info exists ::env(VIEWS_ODB)] ? $::env(VIEWS_ODB) : "$::env(RESULTS_DIR)/6_final.odb"}]
read_spef [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : "$::env(RESULTS_DIR)/6_final.spef"}]

# Read the functional constraints without the input driver
# write_timing_model would count the driver into every arc, so the view is
# written without it and the chip's own driver takes its place.
set ::cluster_view 1
set ::clock_tree_built 1
read_sdc constraints/cluster.func.sdc
set_propagated_clock [all_clocks]
set_cmd_units -time ps -capacitance fF
# The two clocks have no common period, which every path query repeats.
suppress_message STA 1010

# The 1.0 way, for the bad case only
# One view a corner, written by write_timing_model alone. It reads better
# than flat timing, and scripts/handoff/port_arcs.py must refuse it.
if {$side eq "single"} {
  write_timing_model -library_name spmv_cluster_$corner -cell_name spmv_cluster $folder/spmv_cluster_$corner.lib
  ::flow::say "timing view $folder/spmv_cluster_$corner.lib, written the 1.0 way"
  exit 0
}

namespace eval ::views {
  variable partition_arcs {}
}

proc ::views::ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Read the arcs of a view that write_timing_model wrote
# Returns the file's lines and a list of tables, each a dict of pin, clock,
# type, table, line (of its values), index and values. Every table of the
# writer's own format is listed, and any other group stops the session.
proc ::views::read_view {file} {
  set channel [open $file r]
  set lines [split [read $channel] \n]
  close $channel
  if {![llength [lsearch -all -regexp $lines {^\s*time_unit\s*:\s*"1ps";}]] ||
      ![llength [lsearch -all -regexp $lines {^\s*capacitive_load_unit\s*\(1,\s*fF\);}]]} {
    ::flow::fail "$file is not in ps and fF"
  }
  set tables {}
  set capacitance {}
  set pin ""
  set clock ""
  set type ""
  set table ""
  set index {}
  set number 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
      set clock ""
      set type ""
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set clock ""
      set type ""
    } elseif {[regexp {^\s*capacitance\s*:\s*([-0-9.e]+);} $line -> value] && $pin ne ""} {
      dict set capacitance $pin $value
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)";} $line -> clock]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type]} {
      if {$type ni {rising_edge setup_rising hold_rising min_clock_tree_path max_clock_tree_path}} {
        ::flow::fail "$file: pin $pin has a $type arc, which the views cannot yet take from the analysis"
      }
    } elseif {[regexp {^\s*timing_sense\s*:} $line]} {
    } elseif {[regexp {^\s*(\w+)\((\w+)\)\s*\{} $line -> table template]} {
      set index {}
    } elseif {[regexp {^\s*index_1\("([^"]*)"\);} $line -> text]} {
      set index [split [string map {" " ""} $text] ,]
    } elseif {[regexp {^\s*values\("([^"]*)"\);} $line -> text]} {
      set values [split [string map {" " ""} $text] ,]
      if {[llength $index] && [llength $index] != [llength $values]} {
        ::flow::fail "$file: pin $pin $table has [llength $index] indices and [llength $values] values"
      }
      if {$type eq ""} {
        ::flow::fail "$file: the $table table of pin $pin has no timing type"
      }
      lappend tables [dict create pin $pin clock $clock type $type table $table line $number \
                          index $index values $values]
      set index {}
    }
    incr number
  }
  if {![llength $tables]} {
    ::flow::fail "$file has no timing tables"
  }
  return [list $lines $tables $capacitance]
}

# A one-axis table at a load, linear and extended from the end segments, as
# the timer reads it
proc ::views::at {index values x} {
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Whether a path meets a partition
# The partitions enter this session as their abstracts, whose arcs are
# nominal and from the late analysis alone, so an arc whose path meets one is
# taken from flat timing of both netlists after this session.
proc ::views::meets_partition {end} {
  foreach pin [[$end path] pins] {
    if {![$pin is_top_level_port] && [[[$pin instance] cell] name] eq $::cluster::partition_cell} {
      return 1
    }
  }
  return 0
}

# Clock to output at a port: {rise ps fall ps} on one side of the analysis
proc ::views::clock_to_output {port clock side} {
  set found {}
  foreach rf {rise fall} {
    set ends [find_timing_paths -path_delay $side -rise_from [get_clocks $clock] -${rf}_to [get_ports $port]]
    if {![llength $ends]} {
      continue
    }
    set end [lindex $ends 0]
    if {![$end is_output_delay]} {
      ::flow::fail "the $side path from $clock to $port ends on no output delay"
    }
    dict set found $rf [ps [$end data_arrival_time]]
    if {[meets_partition $end]} {
      dict set ::views::partition_arcs [list output $clock $port] 1
    }
  }
  return $found
}

# Setup and hold at an input, referred to its clock pin as write_timing_model
# refers them: setup is the late data less the capture clock's latency plus
# the register's setup time, hold the capture clock's latency less the early
# data plus the hold time. Returns {setup {rise ps fall ps} hold {...}}.
proc ::views::checks_at {port clock} {
  set found {}
  foreach rf {rise fall} {
    foreach end [find_timing_paths -path_delay min_max -${rf}_from [get_ports $port] -rise_to [get_clocks $clock]] {
      if {![$end is_check]} {
        ::flow::fail "a path from $port to $clock ends on no register check"
      }
      set path [$end path]
      set data [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
      set latency [$end target_clk_delay]
      set margin [$end margin]
      if {[meets_partition $end]} {
        dict set ::views::partition_arcs [list input $clock $port] 1
      }
      if {[$end min_max] eq "max"} {
        dict set found setup $rf [ps [expr {$data - $latency + $margin}]]
      } else {
        dict set found hold $rf [ps [expr {$latency - $data + $margin}]]
      }
    }
  }
  return $found
}

# Measure every arc of the view on one side of this session's analysis
# Returns a dict from each table's line to the figure that the analysis gives
# it: for a clock to output, the arrival at the port with the session's load,
# and for a check, its value. The clock tree arcs are left to the caller.
proc ::views::measure {tables side} {
  set outputs {}
  set inputs {}
  set figures {}
  foreach entry $tables {
    dict with entry {
      set rf [expr {[string match *rise* $table] ? "rise" : "fall"}]
      switch -glob -- $type {
        rising_edge {
          if {$table ni {cell_rise cell_fall}} {
            continue
          }
          if {![dict exists $outputs $pin]} {
            dict set outputs $pin [clock_to_output $pin $clock $side]
          }
          set measured [dict get $outputs $pin]
        }
        setup_rising - hold_rising {
          if {![dict exists $inputs $pin]} {
            dict set inputs $pin [checks_at $pin $clock]
          }
          set check [lindex [split $type _] 0]
          set measured {}
          if {[dict exists $inputs $pin $check]} {
            set measured [dict get $inputs $pin $check]
          }
        }
        default {
          continue
        }
      }
      if {![dict exists $measured $rf]} {
        ::flow::fail "the analysis has no $rf figure for the $type arc of $pin ($table)"
      }
      dict set figures $line [dict get $measured $rf]
    }
  }
  return $figures
}

# Write the view that write_timing_model gives
set library spmv_cluster_${corner}_$side
set writer_folder $::env(OBJECTS_DIR)/views
file mkdir $writer_folder
set writer $writer_folder/${library}_writer.lib
write_timing_model -library_name $library -cell_name spmv_cluster $writer
lassign [::views::read_view $writer] lines tables capacitance
::flow::say "write_timing_model wrote [llength $tables] tables to $writer"

# Check that the writer's arcs are the nominal analysis
# write_timing_model sets every derate aside while it times the design, keeps
# the clocks' propagated latency, takes clock to output from the late
# analysis alone and counts the port's load twice: in the arrival, and again
# through a table that starts from the port's wire alone, so that the arc at
# the wire's capacitance is the arrival (run w03-views). Its checks are the
# late data against the early capture clock for setup and the other way round
# for hold, with the register's check time and without clock uncertainty.
# If a new OpenSTA forms them otherwise, the session stops here.
unset_timing_derate
set nominal [::views::measure $tables max]
set worst 0.0
foreach entry $tables {
  dict with entry {
    if {![dict exists $nominal $line]} {
      continue
    }
    if {$type eq "rising_edge"} {
      set written [::views::at $index $values [dict get $capacitance $pin]]
    } else {
      set written [lindex $values 0]
    }
    set off [expr {abs($written - [dict get $nominal $line])}]
    if {$off > 0.05} {
      ::flow::fail [format "write_timing_model wrote %.2f ps for the %s arc of %s (%s), the nominal analysis gives %.2f ps" \
                      $written $type $pin $table [dict get $nominal $line]]
    }
    set worst [expr {max($worst, $off)}]
  }
}
::flow::say [format "the writer's %d port tables are the nominal analysis within %.3f ps" [dict size $nominal] $worst]

# The OCV of the constraints
# Because write_timing_model sets the derates aside, the constraints' 5% is
# set again here and every arc of the view is taken from this analysis:
# cells and nets 0.95 early and 1.05 late, as in constraints/cluster.func.sdc.
# The memories' 10% has nothing to apply to here: the memories sit inside the
# partitions, and an arc whose path meets a partition is taken afterwards
# from flat timing with the constraints' derates, the memories' included.
set early_derate 0.95
set late_derate 1.05
set_timing_derate -cell_delay -net_delay -early $early_derate
set_timing_derate -cell_delay -net_delay -late $late_derate

# The side of the view
# A Liberty arc holds one figure, and a chip's hold check needs the earliest
# clock to output while its setup check needs the latest (clk to res_data[0]
# at SS: 543.0 ps early, 626.7 ps late in flat timing). The early view
# therefore holds the early analysis's clock to output and the late view the
# late one, and the chip reads them with read_liberty -min and -max. Both hold
# the same setup and hold requirements, each from its own side of the
# analysis, and the same clock tree arcs.
set analysis [expr {$side eq "early" ? "min" : "max"}]
set derate [expr {$side eq "early" ? $early_derate : $late_derate}]
set figures [::views::measure $tables $analysis]

# The clock tree arcs
# write_timing_model gives each clock's nominal network latency to its
# nearest and farthest sink, the partitions' clock pins, measured with the
# port delays set aside; report_clock_latency reads other sinks while the
# port budgets stand. A latency is cells and nets alone, so the analysis's
# figure is the writer's derated: early for the nearest, late for the
# farthest.
foreach entry $tables {
  dict with entry {
    if {$type in {min_clock_tree_path max_clock_tree_path}} {
      dict set figures $line [expr {[lindex $values 0] * ($type eq "min_clock_tree_path" ? $early_derate : $late_derate)}]
    }
  }
}

# Write the view with the analysis's figures
# A clock-to-output table is moved so that it reads the analysis's arrival at
# the session's port load plus the pin's own capacitance, as a chip that
# loads the port the same way reads it. The rest of the table keeps the
# driver's slope, derated as the driver is. Transition tables are left, as
# derates do not change slews.
set moved {}
foreach entry $tables {
  dict with entry {
    if {![dict exists $figures $line]} {
      continue
    }
    set figure [dict get $figures $line]
    if {$type eq "rising_edge"} {
      set load [expr {[sta::port_ext_pin_cap [get_ports $pin] max] * 1e15 + [dict get $capacitance $pin]}]
      set at_load [::views::at $index $values $load]
      set new {}
      foreach value $values {
        lappend new [format %.5f [expr {$figure + $derate * ($value - $at_load)}]]
      }
      set shift [expr {$figure - $at_load}]
    } else {
      set new [list [format %.5f $figure]]
      set shift [expr {$figure - [lindex $values 0]}]
    }
    set kind [expr {$type eq "rising_edge" ? "clock to output" : [string map {_rising "" _ " "} $type]}]
    if {![dict exists $moved $kind] || abs($shift) > abs([lindex [dict get $moved $kind] 0])} {
      dict set moved $kind [list $shift $pin $table]
    }
    set old [lindex $lines $line]
    regsub {values\("[^"]*"\)} $old "values(\"[join $new ,]\")" changed
    lset lines $line $changed
  }
}
set view $folder/spmv_cluster_${corner}_$side.lib
set channel [open $view.new w]
puts -nonewline $channel [join $lines \n]
close $channel
file rename -force $view.new $view
dict for {kind largest} $moved {
  lassign $largest shift pin table
  ::flow::say [format "%s: largest change from the writer %+.1f ps (%s, %s)" $kind $shift $pin $table]
}
::flow::say "timing view $view, $side, [llength $tables] tables from the analysis with derates $early_derate and $late_derate"

# List the arcs whose paths meet a partition
# scripts/handoff/partition_arcs.py takes them from flat timing of both
# netlists and writes them into both views of the corner.
set listing $writer_folder/partition_arcs_${corner}_$side.txt
set channel [open $listing w]
foreach arc [lsort [dict keys $::views::partition_arcs]] {
  lassign $arc kind clock port
  puts $channel "$kind $clock {$port}"
}
close $channel
::flow::say "[dict size $::views::partition_arcs] arcs meet a partition, listed in $listing"

# Write the LEF and the netlist once, with the slow late view
# Every layer up to M7 is blocked whole. The M9 straps under the bumps are
# the supply pins.
if {$corner eq "slow" && $side eq "late"} {
  write_abstract_lef -bloat_occupied_layers $folder/spmv_cluster.lef
  write_verilog $folder/spmv_cluster.v
  ::flow::say "abstract $folder/spmv_cluster.lef and netlist $folder/spmv_cluster.v"
}
