# Cluster clock trim on the routed wires

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set block [ord::get_db_block]

# Note every instance as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Extract the router's wires
# The tree stage balanced its taps on estimated wires. The trunk's drops in
# the open west and east strips extracted at half the estimate's capacitance
# and the crowded north trunk a little above it, which left the bottom east
# tap 35 ps early at sign-off (c08). The taps are therefore trimmed again on
# the extracted wires, at the slow corner alone.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_clock.spef
read_spef $::env(RESULTS_DIR)/5_4_clock.spef
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
set_propagated_clock [all_clocks]

# Trim every group to the median
# Groups above the median speed up by swapping their chains, so that the
# trim adds few buffers.
set insertion [::cluster::partition_insertion]
set groups [::cluster::clock_groups]
set times [lsort -real [lmap {name group} $groups {::cluster::group_time $name [lindex $group 1] $insertion}]]
set target [lindex $times [expr {[llength $times] / 2}]]
::flow::say [format "routed groups from %.1f to %.1f ps, aiming at %.1f ps" [lindex $times 0] [lindex $times end] $target]
::cluster::report_groups $groups $insertion routed
::cluster::trim $groups $insertion $target {}

# Legalize the new and swapped buffers
# The fill goes now, since these buffers need its rows, and every cell that
# stood before the trim is locked, so that only they move. The repair routes
# every net again.
remove_fillers
set firm {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    lappend firm [$inst getName]
  }
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
::flow::say "[llength $locked] instances locked, [expr {[llength [$block getInsts]] - [llength $locked]}] free to move"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Hold the clock cells fixed again, as the clock tree stage left them
foreach name $firm {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus FIRM
  }
}

# Write the trimmed database
orfs_write_db $::env(RESULTS_DIR)/5_3_trimmed.odb
