# Cluster clock tree settings

source [file join [file dirname [info script]] setup.tcl]

# Estimate clock wires on M5
# The platform's clock wire estimate (51 ohm/um) is far above the M5 that the
# trunk runs on, and would size the tree for wires it never gets.
set_wire_rc -clock -layer M5

# Widen the legalizer's reach
# The tree step legalizes with the default reach of about 27 um, but a buffer
# that repair drops on a long clock wire can land on a partition, half a
# partition from the nearest row. Each call then gets the placement step's
# reach.
if {[info commands ::cluster_stock_detailed_placement] eq ""} {
  rename ::detailed_placement ::cluster_stock_detailed_placement
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      set args [concat -max_displacement [list $::cluster::legalize_reach] $args]
    }
    ::cluster_stock_detailed_placement {*}$args
  }
}
