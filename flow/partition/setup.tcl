# Partition setup

source [file join [file dirname [info script]] .. lib flow.tcl]

namespace eval ::partition {
    # Outline
    # The array pitch is 140 x 100 um, and channels stay at most 12 um wide.
    # A column channel needs 10.28 um for two register fences, two keep-outs
    # and the clock slot between them, and the row channel 5.24 um for two
    # keep-outs and the control fence, which set the largest outline.
    variable utilization 0.53
    variable aspect 1.40
    variable width_range {128.0 129.72}
    variable height_range {88.0 94.76}
    variable site_width 0.054
    variable row_pair 0.54

    # Memories
    variable memory_master fakeregfile_128x64
    variable staging_match {*stag*}
    variable channel 10.0
    variable halo 1.0

    # Grid
    # Pitches are same-net pitches. The M6 pair is about twice as wide as the
    # M5 pair and gets twice the pitch, so each pair takes about 12% of its
    # layer's tracks, and signals still used under 10% of M5 and M6. Straps
    # at twice these pitches dropped 0.62% on VDD and 0.67% on VSS at the
    # workload's power, against the partition's share of 0.4%, most of it
    # along the M1 and M2 rails between M5 straps.
    variable rail_pitch 0.54
    variable m5_width 0.12
    variable m5_spacing 0.072
    variable m5_pitch 2.7
    variable m5_offset 1.2
    variable m6_width 0.288
    variable m6_spacing 0.096
    variable m6_pitch 5.4
    variable m6_offset 2.0
    variable memory_m5_pitch 2.4
    variable memory_m5_offset 0.8
}

# Strap intervals of one layer, as {low high} pairs in microns
# pdngen puts the first strap's centre line at the offset from the core edge,
# and the ground strap of each pair one width and one spacing after it.
proc ::partition::straps {layer core_low core_high} {
    variable m5_width
    variable m5_spacing
    variable m5_pitch
    variable m5_offset
    variable m6_width
    variable m6_spacing
    variable m6_pitch
    variable m6_offset
    if {$layer eq "M5"} {
        lassign [list $m5_width $m5_spacing $m5_pitch $m5_offset] width spacing pitch offset
    } else {
        lassign [list $m6_width $m6_spacing $m6_pitch $m6_offset] width spacing pitch offset
    }
    set intervals {}
    for {set centre [expr {$core_low + $offset}]} {$centre < $core_high} {set centre [expr {$centre + $pitch}]} {
        lappend intervals [list [expr {$centre - $width / 2}] [expr {$centre + 1.5 * $width + $spacing}]]
    }
    return $intervals
}

# Instance that drives a net, or empty
proc ::partition::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
