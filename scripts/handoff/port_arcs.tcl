# Port arcs of the cluster

# The session file written by port_arcs.py sets ::arcs before sourcing this one.
proc say {text} {
    puts "port_arcs: $text"
    flush stdout
}

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

set start [clock seconds]
say "$::arcs(design) at $::arcs(corner)"

# Read the libraries and link
suppress_msg 1212
set_cmd_units -time ps -capacitance fF
foreach lib $::arcs(libs) {
    read_liberty $lib
}
foreach netlist $::arcs(netlists) {
    read_verilog $netlist
}
link_design $::arcs(top)
say "linked $::arcs(top), [sta::network_leaf_instance_count] leaf instances ([expr {[clock seconds] - $start}] s)"

# Read the parasitics, of both levels in the flat netlist
if {[info exists ::arcs(cluster_spef)]} {
    read_spef $::arcs(cluster_spef)
    say "read the parasitics of the top ([expr {[clock seconds] - $start}] s)"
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
    say "read the partition's parasitics into [llength $copies] copies ([expr {[clock seconds] - $start}] s)"
}

# Constrain the clocks and ports
# These follow cluster.func.sdc without its driver, as the view was written.
# Only the flat netlist gets the SDC's derates, so that it is timed as sign-off
# times it. On the view a derate would scale whole arcs, clock latency included.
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
}
foreach arc $::arcs(list) {
    lassign $arc kind clock port
    if {$kind eq "output"} {
        set_output_delay 0 -clock $clock [get_ports $port]
    } else {
        set_input_delay 0 -clock $clock [get_ports $port]
    }
}

# Measure each arc as write_timing_model does
# Clock to output is the arrival at the port. Setup is the data arrival less
# the capture clock's latency plus the register's setup time, and hold the
# other way round, so both are referred to the clock port.
set facts [open $::arcs(facts) w]
foreach arc $::arcs(list) {
    lassign $arc kind clock port
    foreach {side label} [expr {$kind eq "output" ? {max late min early} : {max setup min hold}}] {
        if {$kind eq "output"} {
            set paths [find_timing_paths -path_delay $side -from [get_clocks $clock] -to [get_ports $port]]
        } else {
            set paths [find_timing_paths -path_delay $side -from [get_ports $port] -to [get_clocks $clock]]
        }
        if {![llength $paths]} {
            error "no $side path for $kind $port and $clock"
        }
        set path [lindex $paths 0]
        set arrival [$path data_arrival_time]
        set latency [$path target_clk_delay]
        set margin [$path margin]
        switch $label {
            late - early {
                set value $arrival
            }
            setup {
                set value [expr {$arrival - $latency + $margin}]
            }
            hold {
                set value [expr {$latency - $arrival + $margin}]
            }
        }
        set other [get_full_name [get_property $path [expr {$kind eq "output" ? "startpoint" : "endpoint"}]]]
        puts $facts [join [list $port $label [ps $value] $other] \t]
        say [format "%-14s %-5s %8s ps (%s)" $port $label [ps $value] $other]
    }
}
close $facts
say "done ([expr {[clock seconds] - $start}] s)"
