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
