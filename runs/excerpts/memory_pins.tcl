# Memory input checks on a signed-off partition
# Run in openroad from the project's root with MEMORY_PINS_RUN set to a
# partition sign-off folder, MEMORY_PINS_CORNER to SS or FF and
# MEMORY_PINS_SDC to the constraints to time with. The libraries, layout and
# parasitics are the ones that sign-off's own timing session of that corner
# read.

set run $::env(MEMORY_PINS_RUN)
set corner $::env(MEMORY_PINS_CORNER)
set sdc $::env(MEMORY_PINS_SDC)

# Take the session's inputs from sign-off's script
set handle [open $run/timing/func/$corner/sta.tcl]
set session [read $handle]
close $handle
foreach name {libs odb spef} {
    if {![regexp "set ::so::$name (\[^\n\]+)" $session -> value]} {
        error "sign-off's timing script of $corner has no $name"
    }
    eval [list set $name] $value
}

# Load the routed partition
suppress_message STA 1212
foreach lib $libs {
    read_liberty $lib
}
read_db $odb
read_spef $spef
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# Find the memory inputs
set memories [get_cells -filter "ref_name == fakeregfile_128x64" *]
if {[llength $memories] != 9} {
    error "found [llength $memories] memories, expected 9"
}
set inputs [get_pins -of_objects $memories -filter "direction == input"]
puts "memory-pins: $corner, [llength $memories] memories, [llength $inputs] input pins, constraints [file tail $sdc]"

# Report the worst check of each kind
foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -to $inputs -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
        error "no $kind path ends on a memory input at $corner"
    }
    set path [lindex $paths 0]
    set pin [get_full_name [$path pin]]
    set slack [expr {[$path slack] * 1e12}]
    report_checks -to $pin -path_delay $delay -format full_clock_expanded -digits 2
    puts [format "memory-pins: %s %s worst slack %.2f ps at %s" $corner $kind $slack $pin]
}
