# Cluster repair on the routed placement

source [file join [file dirname [info script]] setup.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_trimmed.odb
set block [ord::get_db_block]

# Note every instance as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Clear the routing
# Repair with the extracted wires of the routed nets gave every net that it
# created or split no parasitics at all, and 36 slew buffers placed so came
# out with slews up to 1,024 ps once routed (first c08 repair). The repair
# therefore judges every net by its global route, and the detailed router
# routes the whole design again afterwards. The fill cells go too, since they
# take the rows that repair needs.
remove_fillers
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
::flow::say "wires of $cleared nets removed"

# Read the constraints against the routed tree
# The port budgets count from the register nearest the mean clock arrival at
# every corner. The clock tree stage chose it at the slow corner alone, and
# sign-off's fast-corner run found hold misses at the west inputs (c06) that
# the route stage's constraints hid, so the SDC is read afresh here with both
# corners loaded.
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)

# Take the boundary hold budget
::cluster::take_boundary_budget

# Drive each scan output from a buffer of its own
# A chain's last flop also feeds its own logic, so the port met that logic
# with no buffer between.
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
for {set k 0} {$k <= 8} {incr k} {
  set bterm [$block findBTerm "scan_out\[$k\]"]
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
    continue
  }
  set name "scan_out_${k}_buffer"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set inset [::flow::dbu 2.0]
  set x [expr {max([$core xMin], min([$core xMax] - $inset, [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - $inset, [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block "${name}_out"]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  ::flow::say "scan_out\[$k\] driven by $name"
}

# Route globally and estimate the wires
pin_access
global_route -congestion_iterations 30 -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# Repair slew, setup and hold
# Cells that stand already are locked, so that only new and resized cells
# move in legalization. The slew margin covers the long top-level wires,
# whose extracted slew reads up to 1.9 times their global-route estimate. In
# w04 a 240 um wire round u_part5 read 187 ps on a global route of the
# repaired placement and 356 ps extracted, and a 179 um wire 175 against
# 336 ps, both over the limit at sign-off: the extraction puts 1.45 to 1.58
# times the estimate's capacitance on M5 to M7, and 1.07 to 1.09 times its
# resistance. A margin of 55% keeps an error of 2.2 times under the limit,
# where 40% kept 1.7 times and 20% left 50 pins over (c08). The 10 ps hold
# margin covers the gap between repair's global-route wires and the extracted
# ones, up to 8 ps at the partitions' outputs in c08.
proc ::cluster::legalize {before} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [[$inst getMaster] getName] eq [lindex [dict get $before $name] 0]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

repair_design -slew_margin 55 -cap_margin 20 -verbose
global_route -start_incremental
::cluster::legalize $before
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing -setup -setup_margin 10 -verbose
repair_timing -hold -setup_margin 0 -hold_margin 10 -verbose
global_route -start_incremental
::cluster::legalize $before
global_route -end_incremental
estimate_parasitics -global_routing

# Repair slew once more
# Hold buffers and the legalization after them left four repeater inputs
# over the limit, up to 440 ps, and two of them reached sign-off (c09).
repair_design -slew_margin 55 -cap_margin 20 -verbose
global_route -start_incremental
::cluster::legalize $before
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# Join the new cells' supply pins before routing
# Unjoined, their rail pins overlap the grid's rails as wires of no net.
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
