# Partition clock tree, after the tree

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# Clock gates
# Gates close in place and in the arrival they want share a buffer of their
# own on the register tree (see "Group the gates" below).
namespace eval ::partition {
    variable gate_buffer BUFx6f_ASAP7_75t_L
    variable gate_group_size 8
    variable gate_group_span 10.0
    variable gate_group_reach 30.0
}

# Clock arrival of the rising edge at a pin, late, in ps
# Timing is brought up to date first, which a path query alone does not do.
proc ::partition::arrival {pin_name} {
    sta::worst_slack_cmd max
    set pin [get_pins $pin_name]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        ::flow::fail "no clock arrives at $pin_name"
    }
    return [expr {[$path arrival] * 1e12}]
}

proc ::partition::mean_arrival {pin_names} {
    set total 0.0
    foreach name $pin_names {
        set total [expr {$total + [::partition::arrival $name]}]
    }
    return [expr {$total / [llength $pin_names]}]
}

proc ::partition::centre {inst} {
    set box [$inst getBBox]
    return [list [::flow::um [expr {([$box xMin] + [$box xMax]) / 2}]] [::flow::um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Registers and memory pins that a clock net reaches through tree buffers
proc ::partition::sinks_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[::partition::sinks_below $out]
            }
        } else {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $found
}

# Find the register tree's nets
# A tap is a net driven by a tree buffer with no clock gate above it.
proc ::partition::free_tap {net} {
    for {set depth 0} {$depth < 30} {incr depth} {
        set driver [::partition::driver $net]
        if {$driver eq ""} {
            return 1
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set taps {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [::partition::driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || ![::partition::free_tap $net]} {
        continue
    }
    lappend taps [list $net $driver {*}[::partition::centre $driver]]
}
::flow::say "[llength $taps] taps on the register tree"

# Hang each memory gate on the nearest tap first
foreach entry $::partition::memory_gates {
    set clock_pin [lindex $entry 0]
    set gate [$clock_pin getInst]
    lassign [::partition::centre $gate] x y
    set best {}
    set best_distance inf
    foreach tap $taps {
        set distance [expr {abs([lindex $tap 2] - $x) + abs([lindex $tap 3] - $y)}]
        if {$distance < $best_distance} {
            set best [lindex $tap 0]
            set best_distance $distance
        }
    }
    $clock_pin connect $best
}
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Measure the free registers' mean arrival
set free {}
foreach tap $taps {
    foreach name [::partition::sinks_below [lindex $tap 0]] {
        if {![string match */CLK $name] || [string match *icg* $name]} {
            continue
        }
        lappend free $name
    }
}
set free [lsort -unique $free]
set mean [::partition::mean_arrival $free]
::flow::say [format "%d registers on the free tree, clock arrival %.1f ps on average" [llength $free] $mean]

# Hang every clock gate on the tap that balances its branch
# The tree builder put the gates on a tree of their own and left the gated
# registers about 40 ps early. Each gate moves to the register tree's tap
# whose arrival puts its registers at the free registers' mean. A memory
# should see the edge 30 ps ahead of that, which eases the macro's 50 ps
# hold and its read paths. Long wires are avoided by counting 0.1 ps a micron,
# and crowding by counting 2 ps for each load already hung on a tap.
set lead 30.0
set tap_arrivals {}
foreach tap $taps {
    lappend tap_arrivals [::partition::arrival "[[lindex $tap 1] getName]/Y"]
}
set tap_loads [dict create]

proc ::partition::best_tap {taps tap_arrivals tap_loads target x y} {
    set best {}
    set best_cost inf
    foreach tap $taps tap_arrival $tap_arrivals {
        lassign $tap net driver tap_x tap_y
        set loads 0
        if {[dict exists $tap_loads [$net getName]]} {
            set loads [dict get $tap_loads [$net getName]]
        }
        set cost [expr {abs($tap_arrival - $target) + 0.1 * (abs($tap_x - $x) + abs($tap_y - $y)) + 2.0 * $loads}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    return $best
}

set gates {}
foreach gate [::flow::instances_of ICG*] {
    set gate_name [$gate getName]
    set sinks [::partition::sinks_below [[$gate findITerm GCLK] getNet]]
    set delay [expr {[::partition::mean_arrival $sinks] - [::partition::arrival "$gate_name/CLK"]}]
    set target [expr {$mean - $delay}]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set target [expr {$target - $lead}]
        }
    }
    lassign [::partition::centre $gate] x y
    lappend gates [list $gate $target $x $y $delay]
}

# Group the gates
# Gates that want arrivals within gate_group_span of each other and stand
# within gate_group_reach (half perimeter) share a buffer of their own, at
# most gate_group_size to a buffer. In run p04, 49 gates hung straight on one
# upper tree net of 43 x 63 um gave 55 gate clock pins 354 ps of slew
# against 320, and that net's BUFx24 the partition's worst drop.
proc ::partition::split_gates {gates} {
    set xs [lmap gate $gates {lindex $gate 2}]
    set ys [lmap gate $gates {lindex $gate 3}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $gates] <= $::partition::gate_group_size && $dx + $dy <= $::partition::gate_group_reach} {
        return [list $gates]
    }
    set index [expr {$dx >= $dy ? 2 : 3}]
    set sorted [lsort -real -index $index $gates]
    set half [expr {[llength $sorted] / 2}]
    return [concat [::partition::split_gates [lrange $sorted 0 [expr {$half - 1}]]] \
                   [::partition::split_gates [lrange $sorted $half end]]]
}

set groups {}
set bucket {}
foreach gate [lsort -real -index 1 $gates] {
    if {[llength $bucket] > 0 && [lindex $gate 1] - [lindex $bucket 0 1] > $::partition::gate_group_span} {
        lappend groups {*}[::partition::split_gates $bucket]
        set bucket {}
    }
    lappend bucket $gate
}
if {[llength $bucket] > 0} {
    lappend groups {*}[::partition::split_gates $bucket]
}

# Hang lone gates on their taps, and give each group a buffer
# A group's buffer first hangs on the tap due at its gates' mean target less
# a nominal 20 ps, and moves once its own delay is measured.
set buffer_master [[ord::get_db] findMaster $::partition::gate_buffer]
if {$buffer_master eq "NULL"} {
    ::flow::fail "no master $::partition::gate_buffer"
}
set gate_taps {}
set moves {}
foreach group $groups {
    if {[llength $group] == 1} {
        lassign [lindex $group 0] gate target x y delay
        set net [::partition::best_tap $taps $tap_arrivals $tap_loads $target $x $y]
        dict incr tap_loads [$net getName]
        lappend moves [list $gate $net]
        ::flow::say [format "%s on %s, branch %.1f ps, tap due at %.1f ps" [$gate getName] [$net getName] $delay $target]
        continue
    }
    set name "gatetap_[llength $gate_taps]"
    set buffer [odb::dbInst_create $block $buffer_master "${name}_buf"]
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set sum_x 0.0
    set sum_y 0.0
    set sum_target 0.0
    foreach entry $group {
        lassign $entry gate target x y delay
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set sum_target [expr {$sum_target + $target}]
        set clock_pin [$gate findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $net
        ::flow::say [format "%s on %s, branch %.1f ps, due at %.1f ps" [$gate getName] [$net getName] $delay $target]
    }
    set count [llength $group]
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set target [expr {$sum_target / $count}]
    $buffer setLocation [::flow::dbu [::flow::snap_down $x $::partition::site_width]] \
                        [::flow::dbu [::flow::snap_down $y $::partition::row_pair]]
    $buffer setPlacementStatus PLACED
    set tap [::partition::best_tap $taps $tap_arrivals $tap_loads [expr {$target - 20.0}] $x $y]
    [$buffer findITerm A] connect $tap
    lappend gate_taps [list $buffer $tap $target $x $y [lmap entry $group {[lindex $entry 0] getName}]]
}
foreach move $moves {
    lassign $move gate net
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
}
estimate_parasitics -placement

# Move each group's buffer to the tap that its measured delay asks for
foreach entry $gate_taps {
    lassign $entry buffer tap target x y names
    set buffer_name [$buffer getName]
    set delay [expr {[::partition::mean_arrival [lmap name $names {string cat $name /CLK}]] \
                     - [::partition::arrival "$buffer_name/A"]}]
    set best [::partition::best_tap $taps $tap_arrivals $tap_loads [expr {$target - $delay}] $x $y]
    dict incr tap_loads [$best getName]
    if {$best ne $tap} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $best
    }
    ::flow::say [format "%s (%d gates) on %s, buffer %.1f ps, tap due at %.1f ps" \
                     $buffer_name [llength $names] [$best getName] $delay [expr {$target - $delay}]]
}
::flow::say "[llength $groups] gate groups, [llength $gate_taps] gate taps"
estimate_parasitics -placement

# Remove the gates' own tree, which now drives nothing
# Tree buffers and dummy loads that the clock no longer reaches go.
set reached {}
set nets [list [::flow::port_net clk]]
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $reached [$inst getName]]} {
            continue
        }
        dict set reached [$inst getName] 1
        foreach pin {Y GCLK} {
            set out [$inst findITerm $pin]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                lappend nets [$out getNet]
            }
        }
    }
}
set removed 0
foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]] && [string match clk* [$inst getName]] \
            && ![dict exists $reached [$inst getName]]} {
        set out [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$out ne "NULL" && [llength [$out getITerms]] == 0} {
            odb::dbNet_destroy $out
        }
        incr removed
    }
}
::flow::say "$removed tree buffers and dummy loads removed"
estimate_parasitics -placement

# Read the constraints again
# With the tree built, the port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
