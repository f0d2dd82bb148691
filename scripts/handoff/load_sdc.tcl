# Load one hand-off SDC with its netlist and the views that the netlist uses
#
# LOAD_SDC names the SDC, LOAD_NETLIST the netlist and LOAD_TOP its top
# module, and LOAD_LIBS the Liberty files to link it with. Every warning or
# error while the SDC is read fails the load, since OpenSTA drops a
# constraint whose object it cannot find with no more than a warning.

proc fail {message} {
    puts "load_check: error $message"
    exit 1
}

set sdc $::env(LOAD_SDC)
suppress_msg 1212
foreach lib $::env(LOAD_LIBS) {
    if {[catch {read_liberty $lib} message]} {
        fail "cannot read $lib: $message"
    }
}
if {[catch {read_verilog $::env(LOAD_NETLIST)} message]} {
    fail "cannot read $::env(LOAD_NETLIST): $message"
}
if {[catch {link_design $::env(LOAD_TOP)} message]} {
    fail "cannot link $::env(LOAD_TOP): $message"
}
set unlinked 0
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL"} {
        incr unlinked
    }
}
if {$unlinked} {
    fail "$unlinked instances of $::env(LOAD_TOP) have no Liberty cell"
}

# Read the SDC, with its messages marked
puts "load_check: reading $sdc"
flush stdout
if {[catch {read_sdc $sdc} message]} {
    fail "read_sdc: $message"
}
puts "load_check: read $sdc"
flush stdout

# Every input but the clocks must keep an input delay
set clocks [llength [all_clocks]]
if {$clocks == 0} {
    fail "the SDC defines no clock"
}
sta::redirect_string_begin
check_setup -verbose -no_input_delay
set text [sta::redirect_string_end]
if {[regexp {[Ww]arning|input ports? missing|no input delay} $text]} {
    fail "check_setup: [string trim $text]"
}
puts "load_check: loaded $clocks clocks and every input delay on [sta::network_leaf_instance_count] instances"
exit 0
