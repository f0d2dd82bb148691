# Partition floorplan

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [::flow::um [$core xMin]]
set core_y [::flow::um [$core yMin]]
set core_top [::flow::um [$core yMax]]

# Find the memories
set memories [::flow::instances_of $::partition::memory_master]
set staging {}
set banks {}
foreach inst $memories {
    if {[string match $::partition::staging_match [$inst getName]]} {
        lappend staging $inst
    } else {
        set index [llength $banks]
        regexp {(\d+)\D*$} [regsub {/[^/]*$} [$inst getName] ""] -> index
        lappend banks [list $index [$inst getName] $inst]
    }
}
if {[llength $staging] != 1 || [llength $banks] != 8} {
    ::flow::fail "expected one staging memory and eight banks, found [llength $staging] and [llength $banks]"
}
set banks [lmap entry [lsort -integer -index 0 [lsort -index 1 $banks]] {lindex $entry 2}]
set staging [lindex $staging 0]

# Place the memories
# The signal pins of an R0 memory are on its west edge (M4), and MY turns them
# east. Pairs of memories face each other across a channel that opens on the
# centre band. The north row holds banks 0 to 3. The south row holds the
# staging memory and banks 4 to 7, and bank 7 faces the crossbar directly.
set master [$staging getMaster]
set memory_width [::flow::um [$master getWidth]]
set memory_height [::flow::um [$master getHeight]]
set channel $::partition::channel

# Keep memory pins on M4 tracks
set south_y [::flow::snap_up $core_y 0.048]
set north_y [::flow::snap_down [expr {$core_top - $memory_height}] 0.048]

proc ::partition::place_memory {inst x y orient} {
    set x [::flow::snap_up $x $::partition::site_width]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    ::flow::say [format "%-40s %-3s at %.3f %.3f" [$inst getName] $orient $x $y]
}

set columns [list $core_x \
                  [expr {$core_x + $memory_width + $channel}] \
                  [expr {$core_x + 2 * $memory_width + $channel}] \
                  [expr {$core_x + 3 * $memory_width + 2 * $channel}] \
                  [expr {$core_x + 4 * $memory_width + 2 * $channel}]]
set orients {MY R0 MY R0 MY}

foreach bank [lrange $banks 0 3] column [lrange $columns 0 3] orient [lrange $orients 0 3] {
    ::partition::place_memory $bank $column $north_y $orient
}
foreach memory [concat [list $staging] [lrange $banks 4 7]] column $columns orient $orients {
    ::partition::place_memory $memory $column $south_y $orient
}

source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]
