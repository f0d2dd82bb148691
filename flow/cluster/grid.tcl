# Cluster power grid

source [file join [file dirname [info script]] setup.tcl]

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Check the strap periods
# A period that does not divide the array pitch would give each copy other
# feed points on its M6 pins, and one that does not divide the bump pitch
# would leave some pads over fewer straps of their own net.
foreach layer {M7 M8 M9} {
  set period [set cluster::[string tolower $layer]_period]
  foreach pitch [list $cluster::pitch_x $cluster::pitch_y $cluster::bump_pitch] {
    set turns [expr {$pitch / $period}]
    if {abs($turns - round($turns)) > 1e-6} {
      ::flow::fail "the $layer strap period of $period um does not divide $pitch um"
    }
  }
}

# Place straps on the bump lattice
# Each net's straps sit a quarter period either side of a bump column or row,
# so that a pad covers the same number of straps of its own net everywhere.
# pdngen counts a strap's offset from the core's corner to its centre.
lassign $cluster::bump_phase bump_x bump_y
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set offsets {}
foreach {layer centre corner} [list M7 $bump_x [$core xMin] M8 $bump_y [$core yMin] M9 $bump_x [$core xMin]] {
  set period [set cluster::[string tolower $layer]_period]
  set offset [expr {$centre + $period / 4.0 - double($corner) / $dbu}]
  dict set offsets $layer [format %.3f [expr {$offset - $period * floor($offset / $period)}]]
}
puts "grid: bump phase x $bump_x y $bump_y, VDD strap offsets $offsets"

# Build the top grid
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M7 M8 M9} {
  set width [set cluster::[string tolower $layer]_width]
  set period [set cluster::[string tolower $layer]_period]
  add_pdn_stripe -grid top -layer $layer -width $width -spacing [expr {$period / 2.0 - $width}] \
    -pitch $period -offset [dict get $offsets $layer]
}
# pdngen's default via arrays above M6 break the deck's cut spacing, so the
# cut pitches are set by hand.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the partitions' M6 pins from the M7 straps
define_pdn_grid -name partitions -macro -cells $cluster::partition_cell -voltage_domains CORE \
  -halo [lrepeat 4 $cluster::halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
