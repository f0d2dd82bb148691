# Load one hand-off view

set view $::env(LOAD_VIEW)

proc fail {message} {
    puts "load_check: error $message"
    exit 1
}

# Read a LEF after the kit's technology LEF
# A syntax error only warns and then drops the whole file, so the macro count
# is checked as well as the command's result.
if {[string match *.lef $view]} {
    read_lef $::env(LOAD_TECH_LEF)
    if {[catch {read_lef $view} message]} {
        fail $message
    }
    set macros {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] eq "BLOCK"} {
                lappend macros $master
            }
        }
    }
    if {[llength $macros] != 1} {
        fail "[llength $macros] block macros, not one"
    }
    set macro [lindex $macros 0]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set pins [llength [$macro getMTerms]]
    set obstructions [llength [$macro getObstructions]]
    if {$pins == 0} {
        fail "macro [$macro getName] has no pins"
    }
    puts [format "load_check: loaded macro %s, %.2f x %.2f um, %d pins, %d obstructions" [$macro getName] \
        [expr {double([$macro getWidth]) / $unit}] [expr {double([$macro getHeight]) / $unit}] $pins $obstructions]
    exit 0
}

# Read a Liberty view
# A truncated file still leaves a partial library behind, so only the
# command's result tells.
if {[catch {read_liberty $view} message]} {
    fail $message
}
set cells [get_lib_cells */*]
if {[llength $cells] != 1} {
    fail "[llength $cells] cells, not one"
}
set cell [lindex $cells 0]
set arcs 0
foreach arc_set [$cell timing_arc_sets] {
    incr arcs
}
set pins [llength [get_lib_pins [get_full_name $cell]/*]]
if {$arcs == 0} {
    fail "cell [get_full_name $cell] has no timing arcs"
}
puts "load_check: loaded cell [get_full_name $cell], $pins pins, $arcs timing arc sets"
exit 0
