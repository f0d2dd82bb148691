# Cluster repair: routing

source [file join [file dirname [info script]] setup.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
set block [ord::get_db_block]

# Route every signal net again from its global route
# Routing only the changed nets stopped with DRT-1231 (a pin without an
# access point) on the scan enable of a status register that the repair did
# not touch, because wires left in place took its access points (c07). The
# repair stage clears every signal wire, the clock's too, and the router
# starts from the global routes with the route stage's settings.
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
::flow::say "wires of $cleared nets removed"

# Rename nets that share a cell's name
# The clock trim adds chains after the route stage's renaming.
source [file join [file dirname [info script]] route_names.tcl]

set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 {*}$arguments
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  ::flow::fail "nets left unrouted after the repair"
}
set channel [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt r]
set left [regexp -all -line {^violation type:} [read $channel]]
close $channel
::flow::say "router markers after the repair: $left"

# Fill and connect the new cells
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the repaired database
# The router's own stays in 5_3_fillcell.odb, where a new repair starts.
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_routed.odb
