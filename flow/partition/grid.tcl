# Partition power grid

source [file join [file dirname [info script]] setup.tcl]

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# Every M6 strap is a supply pin for the cluster to join.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $::partition::rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $::partition::rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::partition::m5_width -spacing $::partition::m5_spacing \
    -pitch $::partition::m5_pitch -offset $::partition::m5_offset
add_pdn_stripe -grid core -layer M6 -width $::partition::m6_width -spacing $::partition::m6_spacing \
    -pitch $::partition::m6_pitch -offset $::partition::m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Memory grid
# The memories take their supply on M4 bars across their full width. Close
# M5 straps over each memory reach every bar and meet the core's M6 straps.
define_pdn_grid -name memory -voltage_domains CORE -macro -cells $::partition::memory_master \
    -halo [lrepeat 4 $::partition::halo]
add_pdn_stripe -grid memory -layer M5 -width $::partition::m5_width -spacing $::partition::m5_spacing \
    -pitch $::partition::memory_m5_pitch -offset $::partition::memory_m5_offset
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
