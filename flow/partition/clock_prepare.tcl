# Clock tree preparation

source [file join [file dirname [info script]] setup.tcl]

# Estimate clock wires on M5
# The platform's clock estimate (51 ohm/um) is nearly three times M5's, on
# which the tree is routed, and gives a tree too deep.
set_wire_rc -clock -layer M5

# Take the memories' clock gates off the clock
# The tree builder puts clock gates on a tree of their own, balanced against
# the registers with delay buffers, and clocked the memories 150 ps or more
# away from their registers. The memories' gates are hung on the register
# tree once it is built (clock.tcl).
set ::partition::memory_gates {}
foreach inst [::flow::instances_of $::partition::memory_master] {
    foreach pin {rclk wclk} {
        set gate [::partition::driver [[$inst findITerm $pin] getNet]]
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            ::flow::fail "[$inst getName]/$pin is not driven by a clock gate"
        }
        # Drive the memory's clock harder
        # An ICGx1 took about 190 ps from its clock pin to the memory's at
        # the slow corner, which no tap on the register tree could absorb.
        $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
        set clock_pin [$gate findITerm CLK]
        lappend ::partition::memory_gates [list $clock_pin [[$clock_pin getNet] getName]]
        $clock_pin disconnect
    }
}
::flow::say "[llength $::partition::memory_gates] memory clock gates taken off the clock"
