# Cluster repair after the clock tree

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# Time the tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Partition insertion delay
# The slow timing view gives the partition's earliest and latest internal
# clock paths. Its clk pin is driven that much ahead of the top's registers,
# so that both sides of every partition port see one clock edge.
if {$::env(PARTITION_LIB) eq ""} {
  ::flow::fail "no timing view of $::cluster::partition_cell to balance against"
}
set channel [open $::env(PARTITION_LIB) r]
set liberty [read $channel]
close $channel
if {![regexp {pin\("?clk"?\)\s*\{(.*?)\n    \}} $liberty -> clk_pin] ||
    ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $clk_pin -> insertion_min] ||
    ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $clk_pin -> insertion_max]} {
  ::flow::fail "no clock tree path on clk in $::env(PARTITION_LIB)"
}
set insertion [expr {($insertion_min + $insertion_max) / 2.0}]
::flow::say [format "partition insertion delay %.1f to %.1f ps, balanced at %.1f" $insertion_min $insertion_max $insertion]

# Clock sinks below a net, through the tree's buffers
proc ::cluster::clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[::cluster::clock_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Mean clock arrival at a list of pins, midway between early and late
# A pin that the clock does not reach fails the step.
proc ::cluster::arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
      ::flow::fail "the clock does not reach $name"
    }
    set total [expr {$total + ($late + $early) / 2.0}]
  }
  return [expr {$total / [llength $iterms]}]
}

# Delay a buffer's input by a chain of buffers beside it
proc ::cluster::delay_input {inst count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set input [$inst findITerm A]
  set feed [$input getNet]
  lassign [$inst getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set name "[$inst getName]_delay[incr ::cluster::delay_count]"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set feed $net
  }
  $input disconnect
  $input connect $feed
}
set ::cluster::delay_count 0

# Collect the taps and the partition drivers
set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clk_tap_\d+_\d+$} $name] || [regexp {^clk_partition\d$} $name]} {
    set sinks [::cluster::clock_sinks [[$inst findITerm Y] getNet]]
    if {[llength $sinks]} {
      dict set groups $name [list $inst $sinks]
    }
  }
}
if {![dict size $groups]} {
  ::flow::fail "no clock taps found"
}

# Balance every group to the latest
# A partition counts with its insertion delay. Delay buffers go in front of
# each early tap or driver, aiming at the latest group as first measured. The
# first round assumes a slow buffer, so that it falls short, and later rounds
# use the delay measured in the one before.
set step 30.0
for {set round 1} {$round <= 5} {incr round} {
  set late {}
  dict for {name group} $groups {
    lassign $group inst sinks
    set time [::cluster::arrival $sinks]
    if {[string match clk_partition* $name]} {
      set time [expr {$time + $insertion}]
    }
    dict set late $name $time
  }
  if {$round == 1} {
    set target [tcl::mathfunc::max {*}[dict values $late]]
  }
  set earliest [tcl::mathfunc::min {*}[dict values $late]]
  ::flow::say [format "clock round %d: groups from %.1f to %.1f ps, aiming at %.1f ps" $round $earliest [tcl::mathfunc::max {*}[dict values $late]] $target]
  if {$round == 1} {
    dict for {name time} $late {
      ::flow::say [format "  %-20s %7.1f ps before balancing" $name $time]
    }
  }
  if {$round == 5 || $target - $earliest < 0.75 * $step} {
    break
  }
  set added {}
  dict for {name group} $groups {
    set count [expr {int(($target - [dict get $late $name]) / $step + ($round > 1 ? 0.3 : 0.0))}]
    if {$count > 0} {
      ::cluster::delay_input [lindex $group 0] $count
      dict set added $name $count
    }
  }
  estimate_parasitics -placement

  # Measure the delay of one buffer
  set gains {}
  dict for {name count} $added {
    set time [::cluster::arrival [lindex [dict get $groups $name] 1]]
    if {[string match clk_partition* $name]} {
      set time [expr {$time + $insertion}]
    }
    lappend gains [expr {($time - [dict get $late $name]) / $count}]
  }
  if {[llength $gains]} {
    set step [expr {max(5.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
    ::flow::say [format "clock round %d: %d delay buffers, %.1f ps each" $round [::tcl::mathop::+ {*}[dict values $added]] $step]
  }
}
dict for {name time} $late {
  ::flow::say [format "  %-20s %7.1f ps" $name $time]
}
detailed_placement

# Read the constraints against the built tree
# Port budgets count from the mean clock arrival, which exists only now, so
# the SDC is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
estimate_parasitics -placement

# Repair and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
