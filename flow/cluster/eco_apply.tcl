# Cluster threshold swap: apply the swaps to the routed database

source [file join [file dirname [info script]] setup.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/5_5_eco_routed.odb
set block [ord::get_db_block]

# Swap each listed cell's master
# The flavours share one layout and pin geometry, so no wire moves.
set channel [open $::env(RESULTS_DIR)/5_5_eco_swaps.txt r]
set count 0
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line inst_name master_name
  set inst [$block findInst $inst_name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    ::flow::fail "cannot swap $inst_name to $master_name"
  }
  if {![$inst swapMaster $master]} {
    ::flow::fail "swapMaster refused $inst_name to $master_name"
  }
  incr count
}
close $channel
::flow::say "$count cells swapped on the routed database"

# Write the routed database
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
