# Cluster hand-off views of one corner

source [file join [file dirname [info script]] setup.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the functional constraints without the input driver
# write_timing_model would count the driver into every arc, so the view is
# written without it and the chip's own driver takes its place.
set ::cluster_view 1
set ::clock_tree_built 1
read_sdc constraints/cluster.func.sdc
set_propagated_clock [all_clocks]

# Write the view of this session's only corner
# With several corners loaded, the fast view got the slow clock-to-output.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  ::flow::fail "one corner a session, not $corner"
}
set folder $::env(CLUSTER_HANDOFF)
file mkdir $folder
write_timing_model -library_name spmv_cluster_$corner -cell_name spmv_cluster $folder/spmv_cluster_$corner.lib
::flow::say "timing view $folder/spmv_cluster_$corner.lib"

# Write the LEF and the netlist once, with the slow view
# Every layer up to M7 is blocked whole. The M9 straps under the bumps are
# the supply pins.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/spmv_cluster.lef
  write_verilog $folder/spmv_cluster.v
  ::flow::say "abstract $folder/spmv_cluster.lef and netlist $folder/spmv_cluster.v"
}
