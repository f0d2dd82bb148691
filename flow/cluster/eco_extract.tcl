# Parasitics of the routed cluster before repair

source [file join [file dirname [info script]] setup.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb

# Extract in a session of its own
# Extraction drops the router's patches from the database in memory, so the
# repair session reads the result instead of extracting itself.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
::flow::say "parasitics in $::env(RESULTS_DIR)/5_4_eco_before.spef"
