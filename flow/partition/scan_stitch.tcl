# Scan chain stitch

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set chains 8

# Collect the scan flops
set flops {}
foreach inst [::flow::instances_of SDFH*] {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
if {$count < $chains} {
    ::flow::fail "only $count scan flops"
}

# Flops that rst_n clears
# Synthesis names a register with a synchronous active-low reset or set
# $_SDFF_PN*_ or $_SDFFE_PN*_, and rst_n is the only active-low reset.
proc ::partition::reset_flop {inst} {
    return [regexp {\$_SDFFC?E?_PN[01]} [$inst getName]]
}

# Order each chain by location
# The flops are cut into eight columns of equal count by x. Each chain runs
# down the west half of its column and back up the east half, so that it
# starts and ends near the scan pins on the north edge.
set flops [lsort -integer -index 1 $flops]
set ordered_chains {}
for {set k 0} {$k < $chains} {incr k} {
    set first [expr {$k * $count / $chains}]
    set last [expr {($k + 1) * $count / $chains - 1}]
    set column [lrange $flops $first $last]
    set half [expr {[llength $column] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $column 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 2 [lrange $column $half end]]
    lappend ordered_chains [lmap entry [concat $down $up] {lindex $entry 0}]
}

# End each chain on a flop that rst_n clears
# scan_out must be known after reset in func. The reset flop nearest the
# chain's last flop moves to the end, from a neighbouring column where the
# chain's own column has none, such as the lanes' adders.
proc ::partition::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set ends {}
for {set k 0} {$k < $chains} {incr k} {
    set chain [lindex $ordered_chains $k]
    lassign [::partition::centre [lindex $chain end]] end_x end_y
    set best {}
    set best_distance inf
    for {set j 0} {$j < $chains} {incr j} {
        set index 0
        foreach inst [lindex $ordered_chains $j] {
            if {$inst ni $ends && [::partition::reset_flop $inst]} {
                lassign [::partition::centre $inst] x y
                set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
                if {$distance < $best_distance} {
                    set best [list $j $index $inst]
                    set best_distance $distance
                }
            }
            incr index
        }
    }
    if {$best eq {}} {
        ::flow::fail "no flop that rst_n clears is left for chain $k"
    }
    lassign $best j index inst
    lset ordered_chains $j [lreplace [lindex $ordered_chains $j] $index $index]
    lset ordered_chains $k [concat [lindex $ordered_chains $k] [list $inst]]
    lappend ends $inst
    ::flow::say [format "chain %d ends on %s, %.1f um from the column's end" $k [$inst getName] [::flow::um $best_distance]]
}

# Buffer a scan port
# buffer_ports skips the scan ports, which drive nothing or are tied off
# until now, so each gets its buffer here, placed at its pin.
proc ::partition::port_buffer {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set master [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
    set buffer [odb::dbInst_create $block $master "port_buffer_[regsub -all {\W} $name _]"]
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Drive a chain from its scan input port
proc ::partition::scan_source {name} {
    set buffer [::partition::port_buffer $name]
    [$buffer findITerm A] connect [::flow::port_net $name]
    set net [odb::dbNet_create [ord::get_db_block] "[$buffer getName]_out"]
    [$buffer findITerm Y] connect $net
    return $net
}

# Drive a scan output port from its chain
# The constant that held the port in RTL goes, with its tie cell.
proc ::partition::scan_sink {name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set old_net [$bterm getNet]
    $bterm disconnect
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        set drivers [lmap iterm [$old_net getITerms] {$iterm getInst}]
        if {$loads == 0 && [llength $drivers] == 1 && [string match TIE* [[[lindex $drivers 0] getMaster] getName]]} {
            odb::dbInst_destroy [lindex $drivers 0]
            odb::dbNet_destroy $old_net
        }
    }
    set buffer [::partition::port_buffer $name]
    set port_net [odb::dbNet_create $block "[$buffer getName]_out"]
    $bterm connect $port_net
    [$buffer findITerm Y] connect $port_net
    [$buffer findITerm A] connect $net
}

# Stitch the chains
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set k 0} {$k < $chains} {incr k} {
    set previous [::partition::scan_source "scan_in\[$k\]"]
    foreach inst [lindex $ordered_chains $k] {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            ::flow::fail "[$inst getName] is already stitched"
        }
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${k}_[$inst getName]"]
            [$inst findITerm QN] connect $previous
        }
        puts $report "$k [$inst getName]"
    }
    ::partition::scan_sink "scan_out\[$k\]" $previous
    ::flow::say "chain $k: [llength [lindex $ordered_chains $k]] flops"
}
close $report

# Join the new buffers to the supplies
global_connect
