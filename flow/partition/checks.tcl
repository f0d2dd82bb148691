# Partition checks after global placement

source [file join [file dirname [info script]] setup.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]
set failures 0

proc ::partition::check {name passed detail} {
    upvar failures failures
    if {$passed} {
        puts "flow: pass $name"
    } else {
        puts "flow: FAIL $name: $detail"
        incr failures
    }
}

# Read the constraints of each mode
# Any warning while reading, such as a name that matches nothing, fails.
# Both modes are read in one session, so the shift file comes second and its
# clock replaces the functional one.
foreach mode {func shift} {
    utl::redirectStringBegin
    read_sdc constraints/partition.$mode.sdc
    set text [string trim [utl::redirectStringEnd]]
    ::partition::check "$mode constraints read cleanly" [expr {$text eq ""}] $text
    if {$mode eq "func"} {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement

        # Look for unconstrained endpoints
        # Only func is checked: with test_mode at 1 the clock gates pass no
        # edge in OpenSTA, so shift leaves the gated registers unclocked here.
        utl::redirectStringBegin
        check_setup -verbose
        set text [string trim [utl::redirectStringEnd]]
        ::partition::check "func timing setup complete" [expr {$text eq ""}] $text
        utl::redirectStringBegin
        report_checks -unconstrained -path_delay max -format end -group_path_count 1000
        set text [utl::redirectStringEnd]
        set unconstrained [regexp -all -line {\(unconstrained\)} $text]
        ::partition::check "func has no unconstrained path" [expr {$unconstrained == 0}] "$unconstrained endpoints"
    }
}

# Check the memories
set memories [::flow::instances_of $::partition::memory_master]
::partition::check "nine memories" [expr {[llength $memories] == 9}] "[llength $memories] found"
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $memories {
    set box [$inst getBBox]
    set name [$inst getName]
    ::partition::check "$name fixed" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
    ::partition::check "$name inside the core" [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
        && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "at [$box xMin] [$box yMin]"
    ::partition::check "$name on the manufacturing grid" [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] \
        "at [$box xMin] [$box yMin]"
    ::partition::check "$name pin edge east or west" [expr {[$inst getOrient] in {R0 MY}}] [$inst getOrient]
    foreach other $memories {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        set overlap [expr {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]}]
        if {$overlap} {
            ::partition::check "$name overlaps nothing" 0 "overlaps [$other getName]"
        }
    }
}

# Check every supply pin is on its net
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
            if {$open_pins <= 10} {
                puts "flow: supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
            }
        }
    }
}
::partition::check "every supply pin connected" [expr {$open_pins == 0}] "$open_pins open supply pins"

# Check the grid reaches its pins
# Standard cells are not legal yet, so only fixed instances count.
foreach net {VDD VSS} {
    set passed [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
    ::partition::check "$net grid connected" $passed $message
}

if {$failures > 0} {
    ::flow::fail "$failures checks failed"
}
::flow::say "all checks passed"
