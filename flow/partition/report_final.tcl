# Routed timing report of one corner

source [file join [file dirname [info script]] setup.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    ::flow::fail "one corner a session, not $corner"
}

# Time one mode with extracted parasitics
# Port delays that count from a reference pin cannot be replaced, so each
# mode takes a session of its own.
set mode $::env(PARTITION_MODE)
set ::clock_tree_built 1
read_sdc constraints/partition.$mode.sdc
set_propagated_clock [all_clocks]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set excerpt [open $::env(WORK_HOME)/final_timing_${mode}_$corner.txt w]
puts $excerpt [format "spmv_partition routed, %s at the %s corner, extracted: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    $mode $corner $setup $tns $hold]
close $excerpt
::flow::say [format "%s %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $mode $corner $setup $tns $hold]

# Report the worst paths and the skew
set report $::env(REPORTS_DIR)/final_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $report
report_checks -path_delay max -digits 1 -fields {fanout capacitance slew} >> $report
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay min -digits 1 >> $report
report_clock_skew -digits 1 >> $report

# Measure the clock arrival by branch
# Registers behind a clock gate, free registers and memories are averaged
# apart, and the registers on port paths are held to the mean of all. In
# shift, OpenSTA passes no edge through a gate whose test enable is held at 1,
# so only the registers that a clock reaches count.
proc ::partition::rise_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [expr {[$path arrival] * 1e12}]
}

proc ::partition::gated {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set depth 0} {$depth < 30} {incr depth} {
        set driver [::partition::driver $net]
        if {$driver eq ""} {
            return 0
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return 1
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set branches {}
set all {}
foreach pin [all_registers -clock_pins] {
    set arrival [::partition::rise_arrival $pin]
    if {$arrival eq ""} {
        continue
    }
    if {[[[$pin instance] cell] name] eq $::partition::memory_master} {
        dict lappend branches memories $arrival
        continue
    }
    dict set all [get_full_name $pin] $arrival
    dict lappend branches [expr {[::partition::gated $pin] ? "gated" : "free"}] $arrival
}
set mean [expr {[tcl::mathop::+ {*}[dict values $all]] / [dict size $all]}]
set excerpt [open $::env(WORK_HOME)/final_timing_${mode}_$corner.txt a]
dict for {branch values} $branches {
    puts $excerpt [format "clock arrival, %-8s %4d pins, mean %6.1f ps, %6.1f to %6.1f ps" $branch [llength $values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Measure the port registers against the mean
# A port register is found from the port through buffers and gates, up to
# four cells deep, as far as the first flop. The test controls are constant
# in func and reach every flop, so they are left out.
proc ::partition::port_flops {net depth direction} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {$direction eq "in" && ![$iterm isInputSignal]} {
            continue
        }
        if {$direction eq "out" && ![$iterm isOutputSignal]} {
            continue
        }
        if {[string match SDF* [$master getName]]} {
            lappend found "[$inst getName]/CLK"
            continue
        }
        if {$depth == 0 || [$master isBlock]} {
            continue
        }
        foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            if {($direction eq "in" && [$other isOutputSignal]) || ($direction eq "out" && [$other isInputSignal])} {
                lappend found {*}[::partition::port_flops $other_net [expr {$depth - 1}] $direction]
            }
        }
    }
    return $found
}

set port_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {scan_en test_mode}} {
        continue
    }
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
    lappend port_pins {*}[::partition::port_flops $net 4 $direction]
}
set worst 0.0
set worst_name ""
set count 0
foreach name [lsort -unique $port_pins] {
    set name [string map {"\\" ""} $name]
    if {![dict exists $all $name]} {
        continue
    }
    incr count
    set offset [expr {[dict get $all $name] - $mean}]
    if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $name
    }
}
puts $excerpt [format "port registers: %d, farthest %+.1f ps from the mean %.1f ps (%s)" $count $worst $mean $worst_name]
close $excerpt
