# Port arcs of the cluster

# The session file written by port_arcs.py sets ::arcs before sourcing this one.
proc say {text} {
    puts "port_arcs: $text"
    flush stdout
}

proc ps {seconds} {
    return [format %.2f [expr {$seconds * 1e12}]]
}

proc elapsed {} {
    return "[expr {[clock seconds] - $::arcs(start)}] s"
}

set ::arcs(start) [clock seconds]
say "$::arcs(design) at $::arcs(corner)"

# Read the libraries and link
# A pair of views is read as the chip reads it: the early one for the min
# analysis and the late one for the max analysis.
suppress_msg 1212
set_cmd_units -time ps -capacitance fF
foreach lib $::arcs(libs) {
    read_liberty $lib
}
if {[info exists ::arcs(min_lib)]} {
    read_liberty -min $::arcs(min_lib)
    read_liberty -max $::arcs(max_lib)
}
foreach netlist $::arcs(netlists) {
    read_verilog $netlist
}
link_design $::arcs(top)
say "linked $::arcs(top), [sta::network_leaf_instance_count] leaf instances ([elapsed])"

# Read the parasitics, of both levels in the flat netlist
if {[info exists ::arcs(cluster_spef)]} {
    read_spef $::arcs(cluster_spef)
    say "read the parasitics of the top ([elapsed])"
}
if {[info exists ::arcs(partition_spef)]} {
    set copies {}
    foreach instance [get_cells u_part*] {
        if {[get_property $instance ref_name] eq "spmv_partition"} {
            read_spef -path [get_full_name $instance] $::arcs(partition_spef)
            lappend copies [get_full_name $instance]
        }
    }
    if {[llength $copies] != 8} {
        error "found [llength $copies] partition copies, not 8"
    }
    say "read the partition's parasitics into [llength $copies] copies ([elapsed])"
}

# Read the arcs to measure: kind, clock and port on each line
set arc_list {}
set channel [open $::arcs(list) r]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 3} {
        lappend arc_list $line
    }
}
close $channel

# Constrain the clocks and ports
# These follow cluster.func.sdc without its driver, as the views are written,
# and every load is set before the first timing update: a load set after it
# loses the port wire's parasitics. Only the flat netlist gets the SDC's
# derates, so that it is timed as sign-off times it. A view carries its OCV
# in its arcs, and a derate would scale them again.
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_load 5 [all_outputs]
if {$::arcs(derate)} {
    set_timing_derate -cell_delay -net_delay -early 0.95
    set_timing_derate -cell_delay -net_delay -late 1.05
    set memories [get_lib_cells */fakeregfile_128x64]
    if {![llength $memories]} {
        error "the memory's Liberty view is not loaded"
    }
    set_timing_derate -cell_delay -early 0.90 $memories
    set_timing_derate -cell_delay -late 1.10 $memories
    set_timing_derate -cell_check -early 1.10 $memories
    set_timing_derate -cell_check -late 1.10 $memories
}
suppress_msg 1010
set listed {}
foreach arc $arc_list {
    lassign $arc kind clock port
    set object [get_ports $port]
    if {$object eq ""} {
        error "the design has no port $port"
    }
    dict set listed $port 1
    if {$kind eq "output"} {
        set_output_delay 0 -clock $clock $object
    } else {
        set_input_delay 0 -clock $clock $object
    }
}
say "[llength $arc_list] arcs to measure ([elapsed])"

# Measure each arc as write_timing_model does
# Clock to output is the arrival at the port, early and late. Setup is the
# late data less the capture clock's latency plus the register's setup time,
# and hold the capture clock's late latency less the early data plus the hold
# time, so that both are referred to the clock port. Each is taken for a rise
# and for a fall at the port.
set facts [open $::arcs(facts) w]
set count 0
foreach arc $arc_list {
    lassign $arc kind clock port
    foreach rf {rise fall} {
        if {$kind eq "output"} {
            set ends [find_timing_paths -path_delay min_max -rise_from [get_clocks $clock] -${rf}_to [get_ports $port]]
        } else {
            set ends [find_timing_paths -path_delay min_max -${rf}_from [get_ports $port] -rise_to [get_clocks $clock]]
        }
        foreach end $ends {
            set side [$end min_max]
            set arrival [$end data_arrival_time]
            if {$kind eq "output"} {
                set label [expr {$side eq "max" ? "late" : "early"}]
                set value $arrival
                set other [get_full_name [get_property $end startpoint]]
            } else {
                if {![$end is_check]} {
                    error "the $side path from $port ends on no register check"
                }
                set data [expr {$arrival - [[[$end path] start_path] arrival]}]
                set latency [$end target_clk_delay]
                set margin [$end margin]
                if {$side eq "max"} {
                    set label setup
                    set value [expr {$data - $latency + $margin}]
                } else {
                    set label hold
                    set value [expr {$latency - $data + $margin}]
                }
                set other [get_full_name [get_property $end endpoint]]
            }
            puts $facts [join [list arc $port $label $rf [ps $value] $other] \t]
        }
    }
    incr count
    if {$count % 500 == 0} {
        say "measured $count arcs ([elapsed])"
    }
}

# Look for port arcs that the list lacks
# Only the flat netlist is asked, since a view has no arc that its list lacks.
if {$::arcs(derate) && (![info exists ::arcs(unlisted)] || $::arcs(unlisted))} {
    set unlisted 0
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {[dict exists $listed $name] || $name in {clk pclk}} {
            continue
        }
        incr unlisted
        if {[get_property $port direction] eq "input"} {
            foreach clock {clk pclk} {
                set_input_delay 0 -clock $clock -add_delay $port
            }
            set ends [find_timing_paths -path_delay min_max -from $port]
        } else {
            foreach clock {clk pclk} {
                set_output_delay 0 -clock $clock -add_delay $port
            }
            set ends [find_timing_paths -path_delay min_max -to $port]
        }
        if {[llength $ends]} {
            puts $facts [join [list unlisted $name [get_full_name [get_property [lindex $ends 0] startpoint]]] \t]
        }
    }
    say "asked $unlisted ports without an arc for paths"
}
close $facts
say "done, [llength $arc_list] arcs ([elapsed])"
