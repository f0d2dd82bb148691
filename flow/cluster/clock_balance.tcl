# Clock tap balance

# Partition insertion delay
# The slow timing view gives the partition's earliest and latest internal
# clock paths. Its clk pin is driven that much ahead of the top's registers,
# so that both sides of every partition port see one clock edge.
proc ::cluster::partition_insertion {} {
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
  return $insertion
}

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

# Build delay chains from the trunk's own LVT flavour
# RVT buffers sped up more than the LVT trunk at the fast corner, so the taps
# behind long chains came up to 37 ps early there (c08).
set ::cluster::delay_cell BUFx2_ASAP7_75t_L
set ::cluster::delay_count 0

# Delay of one chain buffer at the slow corner, a little above the 22 to 27 ps
# measured (c08, w01), so that whole buffers fall short rather than over
set ::cluster::delay_step 25.0

# Delay a buffer's input by a chain of buffers beside it
proc ::cluster::delay_input {inst count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::cluster::delay_cell]
  set input [$inst findITerm A]
  set feed [$input getNet]
  lassign [$inst getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set name "[$inst getName]_delay[incr ::cluster::delay_count]"
    while {[$block findInst $name] ne "NULL"} {
      set name "[$inst getName]_delay[incr ::cluster::delay_count]"
    }
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    # Name the net apart from the buffer. A net and an instance of one name
    # broke the netlist's reading and left the net without parasitics (c09).
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set feed $net
  }
  $input disconnect
  $input connect $feed
}

# Take one buffer out of a chain
proc ::cluster::remove_delay {buffer} {
  set feed [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $feed
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Delay buffers in front of a tap or driver, nearest the trunk first
proc ::cluster::delay_chain {inst} {
  set chain {}
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match "[$inst getName]_delay*" [$driver getName]]} {
      break
    }
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# Group arrival, a partition with its insertion delay
proc ::cluster::group_time {name sinks insertion} {
  set time [::cluster::arrival $sinks]
  if {[string match clk_partition* $name]} {
    set time [expr {$time + $insertion}]
  }
  return $time
}

# Trim each group to the target
# A whole delay buffer leaves a group up to 0.75 of a step (17 ps) early,
# which takes most of the 30 ps that the port registers may stray from
# their mean. The chain's buffers are therefore swapped for other sizes or
# the SLVT flavour, which moves a group by 3 to 7 ps each (the gains below,
# measured at the slow corner in c08). A group far off gains or loses a
# whole buffer first. A group without a chain that is a little early takes
# the slower flavour of its own buffer. The refresh command estimates the
# edited wires again.
proc ::cluster::trim {groups insertion target refresh} {
  set trims [dict create BUFx4_ASAP7_75t_L 6.5 BUFx5_ASAP7_75t_L 3.1 BUFx3_ASAP7_75t_SL -3.6]
  set tolerance 3.0
  for {set round 1} {$round <= 6} {incr round} {
    set swapped 0
    set changed 0

    # Measure every group before any edit
    # An edit drops the parasitics of the trunk net that it touches, so a
    # group measured after it would read that net as free of wire.
    set errors {}
    dict for {name group} $groups {
      dict set errors $name [expr {$target - [::cluster::group_time $name [lindex $group 1] $insertion]}]
    }
    set spread [dict values $errors]
    dict for {name group} $groups {
      set inst [lindex $group 0]
      set error [dict get $errors $name]
      if {abs($error) <= $tolerance} {
        continue
      }
      set free {}
      foreach buffer [::cluster::delay_chain $inst] {
        if {[[$buffer getMaster] getName] eq $::cluster::delay_cell} {
          lappend free $buffer
        }
      }
      set own [[$inst getMaster] getName]
      if {$error > 0 && $error <= 8.0 && ![llength $free] && [string match *_L $own]} {
        replace_cell [$inst getName] [regsub {_L$} $own _R]
        incr swapped
        continue
      }
      # A group far off gains or loses as many whole buffers as its error
      # holds. One buffer a round left a group 191.8 ps late on the routed
      # wires still 110.3 ps late after four rounds (w01).
      set whole [expr {max(1, int(abs($error) / $::cluster::delay_step))}]
      if {$error > 12.0 || ($error > 0 && ![llength $free])} {
        ::cluster::delay_input $inst $whole
        incr changed $whole
        continue
      }
      if {$error < -12.0 && [llength $free]} {
        foreach buffer [lrange [lreverse $free] 0 [expr {$whole - 1}]] {
          ::cluster::remove_delay $buffer
          incr changed
        }
        continue
      }
      foreach buffer $free {
        if {abs($error) <= $tolerance} {
          break
        }
        set best ""
        dict for {master gain} $trims {
          if {$best eq "" || abs($error - $gain) < abs($error - $best_gain)} {
            set best $master
            set best_gain $gain
          }
        }
        if {abs($error - $best_gain) >= abs($error)} {
          break
        }
        replace_cell [$buffer getName] $best
        set error [expr {$error - $best_gain}]
        incr swapped
      }
    }
    ::flow::say [format "clock trim %d: groups from %.1f ps early to %.1f ps late, %d buffers swapped, %d added or removed" \
      $round [tcl::mathfunc::max {*}$spread] [expr {-[tcl::mathfunc::min {*}$spread]}] $swapped $changed]
    if {!$swapped && !$changed} {
      break
    }
    {*}$refresh
  }
}

# Balance every group to the latest
# A partition counts with its insertion delay. Delay buffers go in front of
# each early tap or driver, aiming at the latest group as first measured. The
# first round assumes a slow buffer, so that it falls short, and later rounds
# use the delay measured in the one before.
proc ::cluster::balance {groups insertion} {
  set step 30.0
  for {set round 1} {$round <= 5} {incr round} {
    set late {}
    dict for {name group} $groups {
      dict set late $name [::cluster::group_time $name [lindex $group 1] $insertion]
    }
    if {$round == 1} {
      set target [tcl::mathfunc::max {*}[dict values $late]]
      dict for {name time} $late {
        ::flow::say [format "  %-20s %7.1f ps before balancing" $name $time]
      }
    }
    set earliest [tcl::mathfunc::min {*}[dict values $late]]
    ::flow::say [format "clock round %d: groups from %.1f to %.1f ps, aiming at %.1f ps" $round $earliest [tcl::mathfunc::max {*}[dict values $late]] $target]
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
      set time [::cluster::group_time $name [lindex [dict get $groups $name] 1] $insertion]
      lappend gains [expr {($time - [dict get $late $name]) / $count}]
    }
    if {[llength $gains]} {
      set step [expr {max(5.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
      ::flow::say [format "clock round %d: %d delay buffers, %.1f ps each" $round [::tcl::mathop::+ {*}[dict values $added]] $step]
    }
  }

  ::cluster::trim $groups $insertion $target {estimate_parasitics -placement}
  ::cluster::report_groups $groups $insertion balanced
  return $target
}

# One line a group: its arrival, the length of its delay chain and how far
# the chain's farthest buffer stands from the tap or driver
proc ::cluster::report_groups {groups insertion what} {
  dict for {name group} $groups {
    set inst [lindex $group 0]
    lassign [$inst getLocation] x y
    set reach 0.0
    set chain [::cluster::delay_chain $inst]
    foreach buffer $chain {
      lassign [$buffer getLocation] bx by
      set reach [expr {max($reach, [::flow::um [expr {abs($bx - $x) + abs($by - $y)}]])}]
    }
    ::flow::say [format "  %-20s %7.1f ps %s, chain of %d within %.1f um" $name \
      [::cluster::group_time $name [lindex $group 1] $insertion] $what [llength $chain] $reach]
  }
}

# Collect the taps and the partition drivers
proc ::cluster::clock_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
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
  return $groups
}
