#!/usr/bin/env tclsh
# Flow stage by content hash
#
# Usage: tclsh stage.tcl NAME STAMP -in FILE... -set TEXT -out FILE... -- COMMAND...
# The stage runs when the hash of its input files' contents and of TEXT differs
# from the one in STAMP, or when an output is missing. STAMP is written only
# after the command succeeds, and holds the hash, so a later stage can take it
# as an input. STAMP.inputs lists the hash of each input, to name what changed.

proc fail {message} {
    puts stderr "stage: $message"
    exit 1
}

# Read the arguments
set arguments $argv
set name [lindex $arguments 0]
set stamp [lindex $arguments 1]
set inputs {}
set outputs {}
set settings {}
set command {}
set list ""
foreach argument [lrange $arguments 2 end] {
    if {$list eq "command"} {
        lappend command $argument
        continue
    }
    switch -- $argument {
        -in { set list inputs }
        -out { set list outputs }
        -set { set list settings }
        -- { set list command }
        default {
            if {$list eq ""} {
                fail "$name: argument $argument before -in, -set or -out"
            }
            lappend $list $argument
        }
    }
}
if {[llength $command] == 0} {
    fail "$name: no command"
}

# Hash the inputs
set lines {}
foreach file $inputs {
    if {![file isfile $file]} {
        fail "$name: input $file is missing"
    }
    lappend lines "[lindex [exec sha256sum $file] 0] $file"
}
lappend lines "settings [join $settings { }]"
set digest [lindex [exec sha256sum << [join $lines "\n"]] 0]

# Skip a stage that is up to date
set previous ""
if {[file isfile $stamp]} {
    set channel [open $stamp r]
    set previous [string trim [read $channel]]
    close $channel
}
set missing {}
foreach file $outputs {
    if {![file exists $file]} {
        lappend missing $file
    }
}
if {$previous eq $digest && [llength $missing] == 0} {
    puts "stage: $name is up to date"
    exit 0
}
if {[llength $missing] > 0} {
    puts "stage: $name runs, [llength $missing] outputs missing"
} elseif {$previous eq ""} {
    puts "stage: $name runs, no earlier run"
} else {
    set changed {}
    set before {}
    if {[file isfile $stamp.inputs]} {
        set channel [open $stamp.inputs r]
        set before [split [string trim [read $channel]] "\n"]
        close $channel
    }
    foreach line $lines {
        if {$line ni $before} {
            lappend changed [lindex [split $line] end]
        }
    }
    puts "stage: $name runs, changed: [join $changed {, }]"
}

# Run the stage
file delete $stamp
if {[catch {exec {*}$command >@ stdout 2>@ stderr} message]} {
    fail "$name failed: $message"
}
foreach file $outputs {
    if {![file exists $file]} {
        fail "$name: output $file was not written"
    }
}
file mkdir [file dirname $stamp]
set channel [open $stamp w]
puts $channel $digest
close $channel
set channel [open $stamp.inputs w]
puts $channel [join $lines "\n"]
close $channel
puts "stage: $name done"
