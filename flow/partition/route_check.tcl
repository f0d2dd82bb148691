# Global route check

# Write the slack at each corner for the routing gate
# Setup is read at the slow corner and hold at the fast one, with global
# route parasitics and the propagated tree.
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $slow] max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $fast] min]]
set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $slow] max]]
set figures [open $::env(REPORTS_DIR)/5_1_grt_slack.txt w]
puts $figures [format "setup %.1f\nhold %.1f\ntns %.1f" $setup $hold $total]
close $figures
puts [format "flow: global route, setup %.1f ps at %s (TNS %.1f ps), hold %.1f ps at %s" \
    $setup $slow $total $hold $fast]

# Report the worst paths
report_checks -path_delay max -scenes $slow -group_path_count 10 -format end -digits 1 \
    > $::env(REPORTS_DIR)/5_1_grt_paths.rpt
report_checks -path_delay max -scenes $slow -fields {fanout capacitance slew} -digits 1 \
    >> $::env(REPORTS_DIR)/5_1_grt_paths.rpt
report_checks -path_delay min -scenes $fast -group_path_count 10 -format end -digits 1 \
    >> $::env(REPORTS_DIR)/5_1_grt_paths.rpt
