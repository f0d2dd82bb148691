# Partition taps

source [file join [file dirname [info script]] setup.tcl]

# Place taps and end caps
# A tap every 20 um keeps every cell within 10 um of one in its own row, well
# inside the kit's 30 um. Each row ends on a tap, so the short rows in the
# channels between memories are tapped at both ends.
tapcell \
    -distance 20 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::partition::halo \
    -halo_width_y $::partition::halo

::flow::say "[llength [::flow::instances_of TAPCELL*]] taps placed"
