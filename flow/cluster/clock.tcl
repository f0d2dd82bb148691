# Cluster clock trunk

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's clock wire estimate (51 ohm/um) is far above the M5 that the
# trunk runs on, and would size the tree for wires it never gets.
set_wire_rc -clock -layer M5

# Widen the legalizer's reach
# The tree step legalizes with the default reach of about 27 um, but a buffer
# that repair drops on a long clock wire can land on a partition, half a
# partition from the nearest row. Each call then gets the placement step's
# reach.
if {[info commands ::cluster_stock_detailed_placement] eq ""} {
  rename ::detailed_placement ::cluster_stock_detailed_placement
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      set args [concat -max_displacement [list $::cluster::legalize_reach] $args]
    }
    ::cluster_stock_detailed_placement {*}$args
  }
}

# Split the clock's sinks
set clock_net [::flow::port_net clk]
set partition_pins {}
set registers {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $::cluster::partition_cell} {
    regexp $::cluster::partition_pattern [$inst getName] -> p
    dict set partition_pins $p $iterm
  } elseif {[$iterm isInputSignal]} {
    lappend registers $iterm
  }
}
if {[dict size $partition_pins] != $::cluster::columns * $::cluster::rows} {
  ::flow::fail "clk reaches [dict size $partition_pins] partitions"
}
::flow::say "clk reaches [dict size $partition_pins] partitions and [llength $registers] registers"

# Read the array's geometry
# Rows and channels follow from the placed copies, the trunk's heights from
# the fences over the north pins.
set halo $::cluster::halo
set control [expr {$halo + $::cluster::control_depth}]
set lefts {}
set rights {}
dict for {p iterm} $partition_pins {
  set box [[$iterm getInst] getBBox]
  lappend lefts [::flow::um [$box xMin]]
  lappend rights [::flow::um [$box xMax]]
  set row [expr {$p / $::cluster::columns}]
  dict set row_box $row [list [::flow::um [$box yMin]] [::flow::um [$box yMax]]]
}
set lefts [lsort -real -unique $lefts]
set rights [lsort -real -unique $rights]
lassign [dict get $row_box 0] row0_bottom row0_top
lassign [dict get $row_box 1] row1_bottom row1_top
set die [$block getDieArea]
set die_x1 [::flow::um [$die xMax]]
set clk_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set middle [::flow::um [expr {([$clk_pin xMin] + [$clk_pin xMax]) / 2}]]

# Trunk heights: the north strip below its fence, the row channel between the
# row 1 fences and row 0, and the middle of each row
set north_y [expr {$row0_top + $control + 2.0}]
set row_y [expr {($row1_top + $control + $row0_bottom - $halo) / 2.0}]
set drop_ys [list [expr {($row0_bottom + $row0_top) / 2.0}] $row_y [expr {($row1_bottom + $row1_top) / 2.0}]]

# Trunk columns: the strips and the channels
set columns_x [list [expr {([lindex $lefts 0] - $halo - $::cluster::beside_width) / 2.0 + 1.0}]]
for {set c 1} {$c < [llength $lefts]} {incr c} {
  lappend columns_x [expr {([lindex $rights [expr {$c - 1}]] + [lindex $lefts $c]) / 2.0}]
}
lappend columns_x [expr {([lindex $rights end] + $halo + $::cluster::beside_width + $die_x1) / 2.0 - 1.0}]

# Pin positions of the partitions' clk
set pin_x {}
dict for {p iterm} $partition_pins {
  set box [$iterm getBBox]
  dict set pin_x $p [::flow::um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Create a clock buffer centred on x, and its output net
# A column channel's free slot is centred on the channel, so a buffer and the
# delay chain stacked on it later must be centred there too.
proc ::cluster::clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [expr {[::flow::dbu $x] - [$cell getWidth] / 2}] [::flow::dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

# Build the north trunk
# The root stands under the clk pin. Stops follow the north strip each way,
# over every channel, strip and row 0 clk pin.
set trunk_cell $::cluster::clock_cell
set root_net [::cluster::clock_buffer clk_trunk_root $trunk_cell $middle $north_y $clock_net]
set north_stops [lsort -real -unique [concat $columns_x [dict values $pin_x]]]
set north_nets [dict create $middle $root_net]
foreach side {west east} {
  set previous $root_net
  set stops {}
  foreach x $north_stops {
    if {($side eq "west" && $x < $middle) || ($side eq "east" && $x > $middle)} {
      lappend stops $x
    }
  }
  set stops [lsort -real [expr {$side eq "west" ? "-decreasing" : "-increasing"}] $stops]
  set index 0
  foreach x $stops {
    set previous [::cluster::clock_buffer clk_trunk_${side}_[incr index] $trunk_cell $x $north_y $previous]
    dict set north_nets $x $previous
  }
}

# Drop the trunk down every channel and strip
set drop_nets {}
foreach x $columns_x {
  set previous [dict get $north_nets $x]
  set column [lsearch -real $columns_x $x]
  set level 0
  foreach y $drop_ys {
    set previous [::cluster::clock_buffer clk_trunk_column${column}_[incr level] $trunk_cell $x $y $previous]
    dict set drop_nets $x $y $previous
  }
}

# Drive each partition's clk pin from its own buffer
# Row 0 hangs on the north trunk over its pin, row 1 on the nearest channel's
# stop in the row channel, away from the middle on a tie. Each driver stands
# just above the fence over the pins.
set inner_x [lrange $columns_x 1 end-1]
set partition_drivers {}
dict for {p iterm} $partition_pins {
  set x [dict get $pin_x $p]
  set row [expr {$p / $::cluster::columns}]
  $iterm disconnect
  if {$row == 0} {
    set feed [dict get $north_nets $x]
    set y [expr {$row0_top + $control + 0.6}]
  } else {
    set best ""
    foreach channel $inner_x {
      set distance [expr {abs($channel - $x) - 1e-3 * abs($channel - $middle)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $channel
        set best_distance $distance
      }
    }
    set feed [dict get $drop_nets $best $row_y]
    set y [expr {$row1_top + $control + 0.6}]
  }
  set net [::cluster::clock_buffer clk_partition$p BUFx6f_ASAP7_75t_L $x $y $feed]
  $iterm connect $net
  dict set partition_drivers $p clk_partition$p
}

# Hand each register to the nearest trunk stop of its own strip or channel
# A register above row 0 takes a north stop, one in the row channel a stop
# there, and one beside a partition the middle stop of its channel or strip.
set taps {}
foreach iterm $registers {
  set box [[$iterm getInst] getBBox]
  set x [::flow::um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [::flow::um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$y > $row0_top} {
    set stops $north_stops
    set stop_y $north_y
  } elseif {$y > $row1_top && $y < $row0_bottom} {
    set stops $columns_x
    set stop_y $row_y
  } else {
    set stops $columns_x
    set stop_y [lindex $drop_ys [expr {$y > $row0_bottom ? 0 : 2}]]
  }
  set best ""
  foreach stop $stops {
    if {$best eq "" || abs($stop - $x) < abs($best - $x)} {
      set best $stop
    }
  }
  dict lappend taps [list $best $stop_y] $iterm
}

# Give each stop's registers a tap, for the tree builder to fill in
set tap_nets {}
set tap_cell $::cluster::clock_cell
foreach key [lsort -index 0 -real [dict keys $taps]] {
  lassign $key x y
  if {$y == $north_y} {
    set feed [dict get $north_nets $x]
  } else {
    set feed [dict get $drop_nets $x $y]
  }
  set name [format "clk_tap_%d_%d" [expr {round($x)}] [expr {round($y)}]]
  set net [::cluster::clock_buffer $name $tap_cell $x [expr {$y - 0.6}] $feed]
  foreach iterm [dict get $taps $key] {
    $iterm disconnect
    $iterm connect $net
  }
  lappend tap_nets $name
  ::flow::say [format "%s at (%.1f, %.1f): %d registers" $name $x $y [llength [dict get $taps $key]]]
}

# Build the trees below the taps only
# Without the list of nets the tree builder would buffer the trunk again.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [concat $tap_nets pclk]]
set ::cluster_clock_taps $tap_nets
set ::cluster_partition_drivers $partition_drivers
::flow::say "trunk of [llength [dict keys $north_nets]] north stops and [expr {[llength $columns_x] * [llength $drop_ys]}] channel stops, [llength $tap_nets] taps"
