# Cluster repair after the clock tree

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

# Time the tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the taps and partition drivers
set groups [::cluster::clock_groups]
set insertion [::cluster::partition_insertion]
set target [::cluster::balance $groups $insertion]
detailed_placement

# Trim again on the legalized chains
# The balance stacks each chain's buffers on its tap or driver, and the
# legalizer spreads them out.
estimate_parasitics -placement
::cluster::report_groups $groups $insertion legalized
::cluster::trim $groups $insertion $target {estimate_parasitics -placement}
detailed_placement
estimate_parasitics -placement
::cluster::report_groups $groups $insertion "legalized again"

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

# Hold the clock cells where they stand
# Later legalizations, after the slew and hold buffers of the route stage,
# moved the delay chains' buffers: one tap's chain of 16 spread from 2.2 to
# 6.4 um and its group came 57 ps late on the routed wires (w02), and in w01,
# without the second trim above, one group came 191.8 ps late. Every cell that
# drives a clock net is therefore fixed from here on.
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      $inst setPlacementStatus FIRM
      incr fixed
      break
    }
  }
}
::flow::say "$fixed clock cells fixed in place"
