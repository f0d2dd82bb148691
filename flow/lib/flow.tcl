# Shared flow procedures

namespace eval ::flow {}

# Report progress
proc ::flow::say {message} {
    puts "flow: $message"
}

# Stop the run
proc ::flow::fail {message} {
    puts "flow: FAIL $message"
    error "flow: $message"
}

# Micron and database units
proc ::flow::dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc ::flow::um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Snap a length in microns to a grid
proc ::flow::snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc ::flow::snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Instances whose master name matches a glob
proc ::flow::instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Block terminals whose name matches a glob, in bus order
proc ::flow::ports {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            set index 0
            regexp {\[(\d+)\]$} $name -> index
            lappend found [list [regsub {\[\d+\]$} $name ""] $index $bterm]
        }
    }
    set ordered {}
    foreach entry [lsort -index 1 -integer [lsort -index 0 $found]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Master area in square microns
proc ::flow::master_area {master} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
}

# Track positions of a layer in one direction, as microns
proc ::flow::tracks {layer_name direction} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        ::flow::fail "no track grid on $layer_name"
    }
    if {$direction eq "x"} {
        set values [$grid getGridX]
    } else {
        set values [$grid getGridY]
    }
    set result {}
    foreach value $values {
        lappend result [::flow::um $value]
    }
    return $result
}

# Spread pins evenly over the free tracks of one die edge
# The span is {low high} in microns along the edge. keepouts is a list of
# {low high} intervals along the edge that pins must avoid, such as straps.
proc ::flow::place_edge_pins {pins layer_name edge span {keepouts {}} {length 0.24}} {
    if {[llength $pins] == 0} {
        return
    }
    set tech [[ord::get_db] getTech]
    set layer [$tech findLayer $layer_name]
    set width [::flow::um [$layer getWidth]]
    set spacing [::flow::um [$layer getSpacing]]
    set die [[ord::get_db_block] getDieArea]
    set die_x1 [::flow::um [$die xMax]]
    set die_y1 [::flow::um [$die yMax]]
    if {$edge in {left right}} {
        set along [::flow::tracks $layer_name y]
    } else {
        set along [::flow::tracks $layer_name x]
    }
    lassign $span low high
    set free {}
    foreach position $along {
        if {$position < $low || $position > $high} {
            continue
        }
        set blocked 0
        foreach keepout $keepouts {
            lassign $keepout from to
            if {$position + $width / 2 + $spacing > $from && $position - $width / 2 - $spacing < $to} {
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            lappend free $position
        }
    }
    set count [llength $pins]
    if {[llength $free] < $count} {
        ::flow::fail "$count pins on $edge $layer_name, only [llength $free] free tracks in $span"
    }
    set step [expr {double([llength $free]) / $count}]
    for {set i 0} {$i < $count} {incr i} {
        set position [lindex $free [expr {int(($i + 0.5) * $step)}]]
        set name [[lindex $pins $i] getName]
        switch $edge {
            left {
                set location [list [expr {$length / 2}] $position]
                set size [list $length $width]
            }
            right {
                set location [list [expr {$die_x1 - $length / 2}] $position]
                set size [list $length $width]
            }
            bottom {
                set location [list $position [expr {$length / 2}]]
                set size [list $width $length]
            }
            top {
                set location [list $position [expr {$die_y1 - $length / 2}]]
                set size [list $width $length]
            }
        }
        place_pin -pin_name $name -layer $layer_name -location $location \
            -pin_size $size -force_to_die_boundary
    }
}

# Net of a block terminal, failing when unconnected
proc ::flow::port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        ::flow::fail "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        ::flow::fail "port $name has no net"
    }
    return $net
}
