# Flat timing of the cluster

# The session file written by run.py sets ::flat before sourcing this one.
set ::flat(failures) {}

proc say {text} {
    puts "flat_timing: $text"
    flush stdout
}

proc fail {kind text} {
    lappend ::flat(failures) [list $kind $text]
    say "FAIL $kind: $text"
    fact failure $kind $text
}

proc fact {args} {
    puts $::flat(facts) [join $args \t]
    flush $::flat(facts)
}

proc elapsed {} {
    return "[expr {[clock seconds] - $::flat(start)}] s"
}

proc all_of {iterator} {
    set found {}
    while {[$iterator has_next]} {
        lappend found [$iterator next]
    }
    $iterator finish
    return $found
}

# A port's pin has its net on the term
proc pin_net {pin} {
    if {[$pin is_top_level_port]} {
        return [[$pin term] net]
    }
    return [$pin net]
}

set ::flat(start) [clock seconds]
set ::flat(facts) [open $::flat(facts_file) w]
say "$::flat(mode) at $::flat(corner), $::flat(threads) threads"

# Check the inputs
foreach file [concat $::flat(libs) [list $::flat(partition_netlist) $::flat(cluster_netlist) \
        $::flat(partition_spef) $::flat(cluster_spef)] $::flat(sdc)] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}

# Read the libraries
suppress_msg 1212
set_cmd_units -time ps -capacitance fF
foreach lib $::flat(libs) {
    read_liberty $lib
}
say "read [llength $::flat(libs)] Liberty files ([elapsed])"

# Link both levels
read_verilog $::flat(partition_netlist)
read_verilog $::flat(cluster_netlist)
link_design spmv_cluster
set top [sta::top_instance]
set copies {}
foreach child [all_of [$top child_iterator]] {
    if {[[$child cell] name] eq "spmv_partition"} {
        if {[$child is_leaf]} {
            error "[get_full_name $child] is linked to a leaf cell, not to the partition netlist"
        }
        lappend copies [get_full_name $child]
    }
}
set copies [lsort -dictionary $copies]
set expected {}
for {set index 0} {$index < [llength $copies]} {incr index} {
    lappend expected u_part$index
}
if {![llength $copies] || $copies ne $expected} {
    error "the partition copies are '$copies', not u_part0 to u_part[expr {[llength $copies] - 1}]"
}
set ::flat(copies) [llength $copies]
set unlinked {}
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL"} {
        lappend unlinked "[get_full_name $instance] ([[$instance cell] name])"
    }
}
if {[llength $unlinked]} {
    error "[llength $unlinked] instances have no Liberty cell, first [lrange $unlinked 0 4]"
}

# Check that each output port has one driver
# A database whose port was moved to another net can keep a buffered net of
# the port's own name. Its Verilog then drives the port twice.
foreach pin [all_of [$top pin_iterator]] {
    if {[sta::pin_direction $pin] ne "output"} {
        continue
    }
    set drivers {}
    set net [pin_net $pin]
    if {$net ne "NULL"} {
        foreach other [all_of [$net connected_pin_iterator]] {
            if {[$other is_leaf] && [$other is_driver]} {
                lappend drivers [get_full_name $other]
            }
        }
    }
    if {[llength $drivers] != 1} {
        fail netlist "output [get_full_name $pin] has [llength $drivers] drivers [lrange $drivers 0 3]"
    }
}
say "linked spmv_cluster with [llength $copies] partition netlists, [sta::network_leaf_instance_count] leaf instances ([elapsed])"
fact copies [llength $copies]
fact leaf_instances [sta::network_leaf_instance_count]

# Read the parasitics
read_spef $::flat(cluster_spef)
say "read the cluster's parasitics ([elapsed])"
foreach copy $copies {
    read_spef -path $copy $::flat(partition_spef)
}
say "read the partition's parasitics into [llength $copies] copies ([elapsed])"

# Count unannotated nets
# The kit's clock tree leaves dummy loads and a few leaf buffers whose outputs
# drive nothing. Their drivers are listed, but they have no wire to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {[regexp -all {Found \d+} $text] != 2} {
    error "cannot read report_parasitic_annotation"
}
set unannotated {}
foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [[sta::top_instance] find_pin $name]
    }
    if {$pin in {"" NULL}} {
        error "report_parasitic_annotation names $name, which the design lacks"
    }
    set net [pin_net $pin]
    if {$net eq "NULL"} {
        continue
    }
    set loads 0
    foreach other [all_of [$net connected_pin_iterator]] {
        if {$other ne $pin && [$other is_leaf] && [$other is_load]} {
            incr loads
        }
        if {$other ne $pin && [$other is_top_level_port] && [sta::pin_direction $other] eq "output"} {
            incr loads
        }
    }
    if {$loads} {
        lappend unannotated $name
    }
}
set unannotated [lsort -unique $unannotated]
fact unannotated [llength $unannotated]
say "[llength $unannotated] drivers with loads lack parasitics, limit $::flat(unannotated_limit)"
if {[llength $unannotated] > $::flat(unannotated_limit)} {
    fail parasitics "[llength $unannotated] unannotated drivers, first [lrange $unannotated 0 9]"
} elseif {[llength $unannotated]} {
    say "unannotated: [lrange $unannotated 0 9]"
}

# Register stages between the ports and each copy
# A stage is a register passed through its D pin. Scan inputs, clock pins and
# clock gate enables end a trace, and so does every pin inside a copy, since
# the partition's own latency is the same block for all of them. The last
# register of a scan chain also drives a scan output, which is no stream
# endpoint.
proc cell_roles {view} {
    set cell [$view name]
    if {[info exists ::flat(role,$cell)]} {
        return $::flat(role,$cell)
    }
    set register 0
    set outputs {}
    set checked {}
    set through {}
    foreach arcs [$view timing_arc_sets] {
        if {[$arcs from] eq "NULL"} {
            continue
        }
        set from [[$arcs from] name]
        set to [[$arcs to] name]
        switch -- [$arcs role] {
            "Reg Clk to Q" {
                set register 1
                lappend outputs $to
            }
            setup {
                lappend checked $to
            }
            combinational - "tristate enable" - "tristate disable" {
                dict lappend through $from $to
            }
        }
    }
    set ::flat(role,$cell) [list $register [lsort -unique $outputs] [lsort -unique $checked] $through]
    return $::flat(role,$cell)
}

proc top_level {instance} {
    return [expr {[$instance parent] eq [sta::top_instance]}]
}

# {endpoint stages}: the copy pins or ports that a net reaches, through at
# most limit stages of the top's own cells.
proc trace {net limit} {
    set reached {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net stages
        if {[dict exists $seen $net,$stages]} {
            continue
        }
        dict set seen $net,$stages 1
        foreach pin [all_of [$net connected_pin_iterator]] {
            if {[$pin is_top_level_port]} {
                if {[sta::pin_direction $pin] eq "output"} {
                    dict set reached [get_full_name $pin] $stages 1
                }
                continue
            }
            set instance [$pin instance]
            if {![top_level $instance]} {
                continue
            }
            if {[$pin is_hierarchical]} {
                if {[sta::pin_direction $pin] eq "input"} {
                    dict set reached [get_full_name $pin] $stages 1
                }
                continue
            }
            if {![$pin is_load]} {
                continue
            }
            lassign [cell_roles [$instance liberty_cell]] register outputs checked through
            set port [$pin port_name]
            set next {}
            set step 0
            if {$register && $port eq "D"} {
                set next $outputs
                set step 1
            } elseif {$port ni $checked && [dict exists $through $port]} {
                set next [dict get $through $port]
            }
            if {$stages + $step > $limit} {
                continue
            }
            foreach output $next {
                set out [$instance find_pin $output]
                if {$out ne "NULL" && [$out net] ne "NULL"} {
                    lappend queue [list [$out net] [expr {$stages + $step}]]
                }
            }
        }
    }
    return $reached
}

# Trace one bit and check that it reaches its own endpoint alone, at one count
proc trace_bit {copy group from to} {
    if {[string match u_part* $from]} {
        set start [get_pins -quiet $from]
    } else {
        set start [[sta::top_instance] find_pin $from]
    }
    if {$start in {"" NULL} || [pin_net $start] eq "NULL"} {
        fail latency "$from is missing or unconnected"
        return ""
    }
    set reached [trace [pin_net $start] [expr {$::flat(stages) + 4}]]
    set counts {}
    dict for {endpoint stages} $reached {
        if {$endpoint ne $to && ![string match scan_out* $endpoint] && ![string match u_part*/scan_in* $endpoint]} {
            fail latency "$from reaches $endpoint after [join [dict keys $stages] ,] stages, besides $to"
        }
    }
    if {![dict exists $reached $to]} {
        fail latency "$from does not reach $to within [expr {$::flat(stages) + 4}] stages"
        return ""
    }
    set counts [lsort -integer [dict keys [dict get $reached $to]]]
    if {[llength $counts] > 1} {
        fail latency "$from reaches $to after [join $counts { and }] stages"
    }
    dict lappend ::flat(latency) $copy,$group [lindex $counts 0]
    return [lindex $counts 0]
}

proc latency_table {} {
    set groups {band_data band_valid vec_data vec_valid res_data res_valid band_credit vec_credit}
    set ::flat(latency) {}
    for {set index 0} {$index < $::flat(copies)} {incr index} {
        set copy u_part$index
        for {set bit 0} {$bit < 64} {incr bit} {
            set wide [expr {64 * $index + $bit}]
            trace_bit $copy band_data band_data\[$wide\] $copy/band_data\[$bit\]
            trace_bit $copy vec_data vec_data\[$wide\] $copy/vec_data\[$bit\]
            trace_bit $copy res_data $copy/res_data\[$bit\] res_data\[$wide\]
        }
        trace_bit $copy band_valid band_valid\[$index\] $copy/band_valid
        trace_bit $copy vec_valid vec_valid\[$index\] $copy/vec_valid
        trace_bit $copy res_valid $copy/res_valid res_valid\[$index\]
        trace_bit $copy band_credit $copy/band_credit band_credit\[$index\]
        trace_bit $copy vec_credit $copy/vec_credit vec_credit\[$index\]
    }

    say "register stages of the top, port to copy pin and copy pin to port"
    say "The partition's own latency is the same block in every copy, so copies differ only in these stages."
    set header [format "%-8s" copy]
    foreach group $groups {
        append header [format " %11s" $group]
    }
    say $header
    set all {}
    for {set index 0} {$index < $::flat(copies)} {incr index} {
        set copy u_part$index
        set row [format "%-8s" $copy]
        foreach group $groups {
            set counts [expr {[dict exists $::flat(latency) $copy,$group] ? [lsort -unique [dict get $::flat(latency) $copy,$group]] : "-"}]
            set width [expr {[string match *data $group] ? 64 : 1}]
            set traced [expr {[dict exists $::flat(latency) $copy,$group] ? [llength [dict get $::flat(latency) $copy,$group]] : 0}]
            if {$traced != $width} {
                set counts "[join $counts /]?"
            } else {
                set counts [join $counts /]
            }
            append row [format " %11s" $counts]
            lappend all $counts
            fact latency $copy $group $counts $traced
        }
        say $row
    }
    set distinct [lsort -unique $all]
    if {$distinct ne [list $::flat(stages)]} {
        set odd {}
        foreach key [lsort -dictionary [dict keys $::flat(latency)]] {
            set counts [lsort -unique [dict get $::flat(latency) $key]]
            if {$counts ne [list $::flat(stages)]} {
                lappend odd "[string map {, " "} $key] [join $counts /]"
            }
        }
        fail latency "every bit of every copy must pass $::flat(stages) stages, but [join $odd {, }]"
    } else {
        say "every bit of every copy passes $::flat(stages) stages in and $::flat(stages) out"
    }
}

if {$::flat(latency_check)} {
    latency_table
    say "latency traced ([elapsed])"
}

# Constrain the mode
# The SDC measures its port budgets from the propagated clock, which the flow
# asks for with ::clock_tree_built.
set ::clock_tree_built 1
set sdc_text ""
foreach file $::flat(sdc) {
    set handle [open $file]
    append sdc_text [read $handle]
    close $handle
    source $file
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
# Apply 5% OCV where the SDC has none of its own
if {![regexp {set_timing_derate[^\n]*-early} $sdc_text]} {
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    say "the SDC sets no derate, so 5% OCV is applied here"
}
if {[llength [get_lib_cells -quiet */fakeregfile_128x64]] == 0} {
    error "the memory's Liberty view is not loaded, so its derate cannot apply"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    say "port budgets of [lindex [split $key ,] 0] count from [lindex [split $key ,] 1]"
}

# Compare the mean clock arrival with the top's own
# Flat, the SDC's mean takes in every copy's registers, while the top timed
# alone has only its own, so port paths can differ by the gap.
dict for {clock pins} [::clock_arrival::latencies {}] {
    set all {}
    set own {}
    dict for {pin corners} $pins {
        set time [lindex [dict values $corners] 0]
        lappend all $time
        if {[top_level [$pin instance]]} {
            lappend own $time
        }
    }
    set mean_all [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set mean_own [expr {[llength $own] ? [tcl::mathop::+ {*}$own] / [llength $own] : 0.0}]
    fact arrival $clock [sta::time_sta_ui $mean_all] [sta::time_sta_ui $mean_own] [llength $all] [llength $own]
    say [format "mean arrival of %s: %.1f ps at %d registers, %.1f ps at the top's own %d" $clock \
        [sta::time_sta_ui $mean_all] [llength $all] [sta::time_sta_ui $mean_own] [llength $own]]
}
say "constrained $::flat(mode) from [join [lmap file $::flat(sdc) { file tail $file }] {, }] ([elapsed])"

# Check for unclocked registers and unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set text [sta::redirect_string_end]
set handle [open [file join $::flat(report_dir) check_setup.rpt] w]
puts $handle $text
close $handle
foreach line [split $text \n] {
    if {[regexp {^Warning: (.*)$} $line -> message]} {
        fail constraints $message
    }
}
set endpoints [sta::endpoint_count]
fact endpoints $endpoints
say "$endpoints endpoints ([elapsed])"

# Measure setup and hold
foreach {side label} {max setup min hold} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set violators [sta::endpoint_violation_count $side]
    fact $label [format %.1f $worst] [format %.1f $total] $violators
    say [format "%s WNS %.1f ps, TNS %.1f ps, %d violating endpoints" $label $worst $total $violators]
    # Judge setup at the slow corner alone
    if {$worst < 0 && ($side eq "min" || $::flat(corner) eq "SS")} {
        fail timing [format "%s WNS %.1f ps, TNS %.1f ps" $label $worst $total]
    }
    report_checks -path_delay $side -group_path_count 10 -format end -digits 1 > [file join $::flat(report_dir) $label.rpt]
    report_checks -path_delay $side -path_group clk -digits 1 -fields {slew cap fanout} >> [file join $::flat(report_dir) $label.rpt]
}

# Report the worst paths across a partition boundary
set boundary {}
foreach copy $copies {
    foreach pin [get_pins $copy/*] {
        if {[$pin port_name] ne "clk"} {
            lappend boundary $pin
        }
    }
}
foreach {side label} {max setup min hold} {
    set report [file join $::flat(report_dir) boundary_$label.rpt]
    report_checks -path_delay $side -through $boundary -group_path_count 10 -endpoint_path_count 1 \
        -format end -digits 1 > $report
    report_checks -path_delay $side -through $boundary -digits 1 -fields {slew cap input_pins fanout} >> $report
    set paths [find_timing_paths -path_delay $side -through $boundary -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
        set from [get_full_name [get_property $path startpoint]]
        set to [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        fact boundary $label [format %.1f $slack] $from $to
    }
    if {[llength $paths]} {
        set path [lindex $paths 0]
        say [format "worst %s across a boundary %.1f ps, %s to %s" $label [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    } else {
        fail constraints "no $label path crosses a partition boundary"
    }
}
say "reports in $::flat(report_dir) ([elapsed])"

fact failure_count [llength $::flat(failures)]
close $::flat(facts)
