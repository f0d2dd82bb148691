# Placed timing report

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc constraints/partition.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Time func at the slow corner
set slow [lindex $::env(CORNERS) 0]
set scene [sta::find_scene $slow]
set wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
set limit [expr {-0.05 * 1111}]
set report $::env(REPORTS_DIR)/place_timing.rpt
report_checks -path_delay max -scenes $slow -group_path_count 20 -fields {fanout slew capacitance} -digits 1 > $report
report_checks -path_delay max -scenes $slow -format end -group_path_count 40 -digits 1 >> $report
report_tns -max -digits 1 >> $report

# Count cells by threshold voltage
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}

# Write the excerpt
set excerpt [open [file join $::env(WORK_HOME) place_timing.txt] w]
puts $excerpt "spmv_partition after detailed placement: func, $slow corner, placement parasitics"
puts $excerpt [format "setup WNS %.1f ps (limit %.1f ps)" $wns $limit]
puts $excerpt [format "cells %d without taps, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $excerpt
report_checks -path_delay max -scenes $slow -digits 1 >> [file join $::env(WORK_HOME) place_timing.txt]
puts "flow: func $slow setup WNS [format %.1f $wns] ps, limit [format %.1f $limit] ps"
if {$wns < $limit} {
    error "flow: placed timing misses the limit"
}
