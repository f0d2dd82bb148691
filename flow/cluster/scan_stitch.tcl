# Cluster scan chain stitch

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# Order the stream stages along their pins before the chains follow them
source [file join [file dirname [info script]] stage_order.tcl]

# Sort the scan flops by clock
set domains {clk {} pclk {}}
foreach inst [::flow::instances_of SDFH*] {
  set net [[$inst findITerm CLK] getNet]
  set roots [lmap bterm [$net getBTerms] {$bterm getName}]
  if {[llength $roots] != 1 || ![dict exists $domains [lindex $roots 0]]} {
    ::flow::fail "[$inst getName] is clocked by [$net getName], not by a clock port"
  }
  set box [$inst getBBox]
  dict lappend domains [lindex $roots 0] \
    [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move synchronizer first stages to the front, so that no chain ends on one
proc ::cluster::sync_first {flops} {
  set first {}
  set rest {}
  foreach inst $flops {
    if {[string match */meta_q* [$inst getName]]} {
      lappend first $inst
    } else {
      lappend rest $inst
    }
  }
  return [concat $first $rest]
}

# Remove the cells that drove only a disconnected port
# Timing-driven placement buffers the partition's scan output all the way to
# its port before the chains are stitched, and in RTL a tie cell holds the
# pclk chain's port. Walking back from the port's old net, each tie, buffer
# or inverter whose output now drives nothing goes, with its net.
proc ::cluster::drop_dangling {net} {
  set count 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
      break
    }
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
      break
    }
    set input [$inst findITerm A]
    set feed [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr count
    set net $feed
  }
  return $count
}

# Join a list of flops behind a net and drive a scan output from the last
proc ::cluster::stitch {previous flops port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old_net [$bterm getNet]
  $bterm disconnect
  if {$old_net ne "NULL" && $old_net ne $previous} {
    set dropped [::cluster::drop_dangling $old_net]
    if {$dropped} {
      ::flow::say "$port: $dropped cells that drove only the port removed"
    }
  }
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      ::flow::fail "[$inst getName] is already stitched"
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[regsub -all {\W} [$inst getName] _]"]
      [$inst findITerm QN] connect $previous
    }
  }
  $bterm connect $previous
}

# Stitch the stream clock's flops behind the partitions
# The flops form one snake of slices of 64 by x, from the east edge, where
# u_part7 hands the chains over, to the west edge, each slice running the
# other way in y and the last one northward. Dealing the snake out to the
# eight chains in turn keeps every hop short and ends each chain at the
# north-west corner, under the scan_out pins.
set flops [lsort -integer -decreasing -index 1 [dict get $domains clk]]
set slices [expr {([llength $flops] + 63) / 64}]
set snake {}
for {set i 0} {$i < $slices} {incr i} {
  set slice [lrange $flops [expr {64 * $i}] [expr {64 * $i + 63}]]
  if {($slices - 1 - $i) % 2 == 0} {
    lappend snake {*}[lsort -integer -index 2 $slice]
  } else {
    lappend snake {*}[lsort -integer -decreasing -index 2 $slice]
  }
}
set tail ""
foreach inst [::flow::instances_of $::cluster::partition_cell] {
  if {[$inst getName] eq "u_part7"} {
    set tail $inst
  }
}
if {$tail eq ""} {
  ::flow::fail "no u_part7 to continue the chains from"
}
for {set k 0} {$k < 8} {incr k} {
  set chain {}
  for {set i $k} {$i < [llength $snake]} {incr i 8} {
    lappend chain [lindex $snake $i 0]
  }
  set start [[$tail findITerm "scan_out\[$k\]"] getNet]
  if {$start eq "NULL"} {
    ::flow::fail "u_part7 scan_out\[$k\] drives nothing"
  }
  ::cluster::stitch $start [::cluster::sync_first $chain] "scan_out\[$k\]"
  ::flow::say "chain $k: eight partitions and [llength $chain] flops"
}

# Stitch the register clock's flops into chain 8, west to east
set bterm [$block findBTerm {scan_in[8]}]
set start [$bterm getNet]
if {$start eq "NULL"} {
  set start [odb::dbNet_create $block scan_in_8]
  $bterm connect $start
}
set chain [lmap entry [lsort -integer -index 1 [dict get $domains pclk]] {lindex $entry 0}]
::cluster::stitch $start [::cluster::sync_first $chain] {scan_out[8]}
::flow::say "chain 8: [llength $chain] flops"
