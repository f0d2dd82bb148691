# Cluster threshold swap on the routed wires

source [file join [file dirname [info script]] setup.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_5_eco_routed.odb
set block [ord::get_db_block]

# Extract the routed wires
# One extraction serves both corners, as in the final stage.
# The repair judged the long stream wires by their global routes, and one of
# them came out of the router 39 ps slower than that estimate (c09). Its last
# ps are taken here by swapping cells on such paths to a faster threshold
# flavour of the same layout, so that no wire moves.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_eco_swap.spef
read_spef $::env(RESULTS_DIR)/5_5_eco_swap.spef
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
set_propagated_clock [all_clocks]
::cluster::take_boundary_budget
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Next faster flavour of a cell
# The kit's flavours share one layout and pin geometry (_R, _L, _SL from the
# slowest), so a swap needs no new wires.
proc ::cluster::faster_master {master_name} {
  foreach {slow fast} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match "*$slow" $master_name]} {
      set name [string range $master_name 0 end-[string length $slow]]$fast
      if {[[ord::get_db] findMaster $name] ne "NULL"} {
        return $name
      }
    }
  }
  return ""
}

# Swap cells on each path below the margin
# The cells of a path are taken by their delay, largest first, one flavour
# step at a time. Clock tree cells and the partitions stay as they are.
set setup_margin 10.0
set swapped [dict create]
set swapped_cells [dict create]
for {set round 1} {$round <= 20} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                 -slack_max $setup_margin]
  if {[llength $paths] == 0} {
    break
  }
  set changed 0
  foreach path $paths {
    set stages {}
    set previous_arrival ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output" && $previous_arrival ne ""} {
        lappend stages [list [expr {$arrival - $previous_arrival}] $pin]
      }
      set previous_arrival $arrival
    }
    foreach stage [lsort -real -decreasing -index 0 $stages] {
      # A port has no cell, and a name may hold the hierarchy divider, so
      # the cell is taken from its pin rather than by name.
      set cell [get_cells -quiet -of_objects [lindex $stage 1]]
      if {$cell eq ""} {
        continue
      }
      set inst_name [get_full_name $cell]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        ::flow::fail "no instance $inst_name in the database"
      }
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set master_name [[$inst getMaster] getName]
      set faster [::cluster::faster_master $master_name]
      if {$faster eq ""} {
        continue
      }
      if {![dict exists $swapped $inst_name]} {
        dict set swapped $inst_name $master_name
        dict set swapped_cells $inst_name $cell
      }
      replace_cell $cell [lindex [get_lib_cells */$faster] 0]
      incr changed
      break
    }
  }
  ::flow::say [format "round %d: %d paths under %.0f ps, %d cells swapped" \
                   $round [llength $paths] $setup_margin $changed]
  if {$changed == 0} {
    break
  }
}

# Undo a swap that takes hold below zero
set undone 0
dict for {inst_name master_name} $swapped {
  set cell [dict get $swapped_cells $inst_name]
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  if {$worst < 0.0} {
    replace_cell $cell [lindex [get_lib_cells */$master_name] 0]
    incr undone
  }
}
::flow::say "[dict size $swapped] cells swapped to a faster flavour, $undone of them undone for hold"
foreach inst_name [lsort [dict keys $swapped]] {
  ::flow::say "  $inst_name [dict get $swapped $inst_name] -> [[[$block findInst $inst_name] getMaster] getName]"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# Write the routed database
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
