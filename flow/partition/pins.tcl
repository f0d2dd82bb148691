# Partition pins

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [::flow::um [$die xMax]]
set die_height [::flow::um [$die yMax]]

# Find the memory rows
set south_top 0.0
set north_bottom $die_height
foreach inst [::flow::instances_of $::partition::memory_master] {
    set box [$inst getBBox]
    if {[::flow::um [$box yMin]] < $die_height / 2} {
        set south_top [expr {max($south_top, [::flow::um [$box yMax]])}]
    } else {
        set north_bottom [expr {min($north_bottom, [::flow::um [$box yMin]])}]
    }
}

# West streams
# The band stream sits below the vector stream, nearer the staging memory,
# in the middle of the west edge between the two memory rows.
set band [concat [::flow::ports band_valid] [::flow::ports band_data*] [::flow::ports band_credit]]
set vector [concat [::flow::ports vec_valid] [::flow::ports vec_data*] [::flow::ports vec_credit]]
set low [expr {$south_top + $::partition::halo}]
set high [expr {$north_bottom - $::partition::halo}]
set middle [expr {($low + $high) / 2}]
::flow::place_edge_pins $band M4 left [list $low $middle]
::flow::place_edge_pins $vector M4 left [list $middle $high]

# East results
set results [concat [::flow::ports res_valid] [::flow::ports res_data*]]
::flow::place_edge_pins $results M4 right [list $low $high]

# North control
# clk takes the middle of the edge. The north row of memories reaches almost
# to the middle, so the memory test, register and scan groups follow it east,
# each over a share of the edge in proportion to its pins.
set core [$block getCoreArea]
set straps [::partition::straps M5 [::flow::um [$core xMin]] [::flow::um [$core xMax]]]
set clock_x [expr {$die_width / 2}]
::flow::place_edge_pins [::flow::ports clk] M5 top [list [expr {$clock_x - 0.5}] [expr {$clock_x + 0.5}]] $straps
set bist [concat [::flow::ports bist_mode] [::flow::ports bist_read] [::flow::ports bist_write] \
                 [::flow::ports bist_addr*] [::flow::ports bist_data] [::flow::ports bist_fail*]]
set control [concat [::flow::ports rst_n] [::flow::ports cfg_valid] [::flow::ports cfg_write] \
                    [::flow::ports cfg_addr*] [::flow::ports cfg_wdata*] [::flow::ports cfg_done] \
                    [::flow::ports cfg_error] [::flow::ports cfg_rdata*] [::flow::ports sts_idle]]
set test [concat [::flow::ports test_mode] [::flow::ports scan_en] [::flow::ports scan_in*] [::flow::ports scan_out*]]
set total [expr {[llength $bist] + [llength $control] + [llength $test]}]
set start [expr {$clock_x + 1.0}]
set span [expr {$die_width - 2.0 - $start}]
foreach group [list $bist $control $test] {
    set end [expr {$start + $span * [llength $group] / double($total)}]
    ::flow::place_edge_pins $group M5 top [list $start $end] $straps
    set start $end
}

# Check every pin is placed
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
        ::flow::fail "pin [$bterm getName] is not placed"
    }
}
::flow::say "[llength [$block getBTerms]] pins placed"
