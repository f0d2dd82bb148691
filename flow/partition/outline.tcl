# Partition outline

source [file join [file dirname [info script]] setup.tcl]

# Sum cell and memory area
# Each flop counts as its scan twin, which it becomes after the floorplan.
set db [ord::get_db]
set cell_area 0.0
set memory_area 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set memory_area [expr {$memory_area + [::flow::master_area $master]}]
        continue
    }
    set name [$master getName]
    if {[regsub {^DFFHQN(x\d+)_} $name {SDFH\1_} twin_name]} {
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} {
            ::flow::fail "no scan twin $twin_name for $name"
        }
        set master $twin
        incr flops
    }
    set cell_area [expr {$cell_area + [::flow::master_area $master]}]
}
::flow::say [format "cells %.1f um2 with %d scan flops, memories %.1f um2" $cell_area $flops $memory_area]

# Size the outline
# Utilization counts over the core, which stands one row pair inside the
# outline on every side, so the outline is solved with that margin.
set margin $::partition::row_pair
set aspect $::partition::aspect
set core_area [expr {($cell_area + $memory_area) / $::partition::utilization}]
set b [expr {2 * $margin * ($aspect + 1)}]
set height [expr {($b + sqrt($b * $b - 4 * $aspect * (4 * $margin * $margin - $core_area))) / (2 * $aspect)}]
set width [expr {$height * $aspect}]
::flow::say [format "outline at %.0f%% of the core: %.2f x %.2f um" [expr {100 * $::partition::utilization}] $width $height]

# Keep it inside the window
# A side held at its limit gives the other side the rest of the area, so the
# utilization stays as near the target as the window allows.
proc ::partition::other_side {side core_area margin} {
    return [expr {$core_area / ($side - 2 * $margin) + 2 * $margin}]
}
lassign $::partition::width_range width_low width_high
lassign $::partition::height_range height_low height_high
set width [expr {min(max($width, $width_low), $width_high)}]
set height [expr {min(max([::partition::other_side $width $core_area $margin], $height_low), $height_high)}]
set width [expr {min(max([::partition::other_side $height $core_area $margin], $width_low), $width_high)}]
set width [::flow::snap_down $width $::partition::site_width]
if {$width < $width_low} {
    set width [::flow::snap_up $width_low $::partition::site_width]
}
set height [::flow::snap_down $height $::partition::row_pair]
if {$height < $height_low} {
    set height [::flow::snap_up $height_low $::partition::row_pair]
}
set utilization [expr {($cell_area + $memory_area) / (($width - 2 * $margin) * ($height - 2 * $margin))}]
::flow::say [format "outline %.3f x %.3f um, ratio %.3f, core utilization %.1f%%" \
    $width $height [expr {$width / $height}] [expr {100 * $utilization}]]

# Hand the outline to the floorplan step
# The core stands back one row pair from the die edge, so the outer rails
# stay inside the die.
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
