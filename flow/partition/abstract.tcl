# Partition abstract and timing view of one corner

source [file join [file dirname [info script]] setup.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the functional constraints without the input driver
# write_timing_model would count the driver into every arc, so the view is
# written without it, and the cluster's own driver takes its place.
set ::partition_view 1
set ::clock_tree_built 1
read_sdc constraints/partition.func.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the view of this session's only corner
# With several corners loaded, the fast view got the slow clock-to-output.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    ::flow::fail "one corner a session, not $corner"
}
set folder $::env(WORK_HOME)/abstract
file mkdir $folder
write_timing_model -library_name spmv_partition_$corner -cell_name spmv_partition $folder/spmv_partition_$corner.lib
puts "flow: timing view $folder/spmv_partition_$corner.lib"

# Write the LEF once, with the slow view
# Every layer that the partition uses is blocked whole. Pins stay on their
# edges and the M6 straps are the supply pins.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/spmv_partition.lef
    puts "flow: abstract $folder/spmv_partition.lef"
}
