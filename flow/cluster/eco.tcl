# Cluster repair on the routed database

source [file join [file dirname [info script]] setup.tcl]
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

# Read the nets of the router's last markers
# Supply nets stay as the grid drew them, so only the signal nets of each
# marker are routed again.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
  ::flow::fail "no router report $report"
}
set channel [open $report r]
set markers 0
set marked {}
while {[gets $channel line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  foreach source $sources {
    if {![regexp {^net:(.+)$} $source -> name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      ::flow::fail "marker names net $name, which the database lacks"
    }
    if {[$net getSigType] ni {POWER GROUND} && $name ni $marked} {
      lappend marked $name
    }
  }
}
close $channel
::flow::say "router report: $markers markers on signal nets $marked"
if {$markers > 0 && [llength $marked] == 0} {
  ::flow::fail "markers without a signal net need a repair of their own"
}

# Read the routed wires' parasitics at both corners
# The fill cells go first, since they leave some pins without an access
# point and take the rows that repair needs.
remove_fillers
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
source $::env(SET_RC_TCL)

# Read the constraints against the routed tree
# The port budgets count from the register nearest the mean clock arrival,
# which the extracted wires and the fast corner move, so the SDC is read
# afresh here rather than taken as the route stage wrote it.
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental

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

# Repair slew, setup and hold against the extracted wires
# Cells that stand already are locked, so that only new and resized cells
# move in legalization. The 10 ps hold margin covers the 6 ps by which flat
# timing read the partition's boundary worse than its timing view (c06).
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst [$block getInsts] {
  if {[string match scan_out_*_buffer [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
repair_design -verbose
report_checks -path_delay max -group_path_count 5 -format end
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -setup_margin 0 -hold_margin 10 -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Free the resized cells too, since a wider cell must find room
foreach inst $locked {
  set name [$inst getName]
  if {![dict exists $before $name] || [[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Join the new cells' supply pins before routing
# Unjoined, their rail pins overlap the grid's rails as wires of no net.
global_connect

# Route again every net whose pins were added, changed or moved
set changed $marked
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $changed} {
      lappend changed [$net getName]
    }
  }
}
::flow::say "[llength $changed] nets to route again"
foreach name $changed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
