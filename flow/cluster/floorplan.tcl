# Cluster floorplan

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# Find the partition copies
set partitions {}
foreach inst [::flow::instances_of $::cluster::partition_cell] {
  if {![regexp $::cluster::partition_pattern [$inst getName] -> p]} {
    ::flow::fail "unexpected copy [$inst getName] of $::cluster::partition_cell"
  }
  dict set partitions $p $inst
}
if {[dict size $partitions] != $::cluster::columns * $::cluster::rows} {
  ::flow::fail "found [dict size $partitions] copies of $::cluster::partition_cell"
}
lassign [::cluster::partition_size] part_width part_height
::flow::say "[dict size $partitions] copies of $::cluster::partition_cell, $part_width x $part_height um"

# Place the copies
foreach p [lsort -integer [dict keys $partitions]] {
  set inst [dict get $partitions $p]
  lassign [::cluster::slot $p $part_width $part_height] x y
  set x [expr {$::cluster::snap_x * round($x / $::cluster::snap_x)}]
  set y [expr {$::cluster::snap_y * round($y / $::cluster::snap_y)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] placed_x placed_y
  ::flow::say [format "%s at (%.3f, %.3f)" [$inst getName] [::flow::um $placed_x] [::flow::um $placed_y]]
}

# Look up ports by name, in the order given
proc bterms {names} {
  set block [ord::get_db_block]
  set found {}
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      ::flow::fail "no port $name"
    }
    lappend found $bterm
  }
  return $found
}

# Names of one stream's bits
proc stream_bits {bus i} {
  set names {}
  for {set bit [expr {64 * $i}]} {$bit < 64 * ($i + 1)} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Span of a partition's pins on one edge, in its own frame
# The span runs along the edge: y on the west and east edges, x on the north.
proc master_span {edge} {
  set master [[ord::get_db] findMaster $::cluster::partition_cell]
  set width [$master getWidth]
  set height [$master getHeight]
  set low 1e9
  set high -1e9
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$mterm getBBox]
    switch $edge {
      west { set on_edge [expr {[$box xMin] == 0}] }
      east { set on_edge [expr {[$box xMax] == $width}] }
      north { set on_edge [expr {[$box yMax] == $height}] }
    }
    if {!$on_edge} {
      continue
    }
    if {$edge eq "north"} {
      set low [expr {min($low, [::flow::um [$box xMin]])}]
      set high [expr {max($high, [::flow::um [$box xMax]])}]
    } else {
      set low [expr {min($low, [::flow::um [$box yMin]])}]
      set high [expr {max($high, [::flow::um [$box yMax]])}]
    }
  }
  if {$low > $high} {
    ::flow::fail "$::cluster::partition_cell has no pin on its $edge edge"
  }
  return [list $low $high]
}

# Bands of the west and east edges for each row
# The column beside an edge has its stage in that strip, so its stream takes a
# band level with the partition's pins. The other three columns are fed along
# the row's own strip (north for row 0, south for row 1), so their streams
# take the rest of the edge toward that strip, the farthest column nearest to
# it. A stream in the middle of the row would as soon be routed through the
# row channel as round the strip.
set die [$block getDieArea]
set top [::flow::um [$die yMax]]
set margin $::cluster::pin_margin
set reach $::cluster::beside_reach
lassign [master_span west] pins_low pins_high
proc edge_bands {row bottom top margin reach pins_low pins_high} {
  set beside [list [expr {$bottom + $pins_low - $reach}] [expr {$bottom + $pins_high + $reach}]]
  if {$row == 0} {
    set strip [list [expr {[lindex $beside 1] + $margin}] [expr {$top - $margin}]]
  } else {
    set strip [list $margin [expr {[lindex $beside 0] - $margin}]]
  }
  return [list $beside $strip]
}

# Place the west streams by partition row
proc stream_names {streams} {
  set names {}
  foreach i $streams {
    lappend names "band_valid\[$i\]" {*}[stream_bits band_data $i] "band_credit\[$i\]"
    lappend names "vec_valid\[$i\]" {*}[stream_bits vec_data $i] "vec_credit\[$i\]"
  }
  return $names
}
for {set row 0} {$row < $::cluster::rows} {incr row} {
  set first [expr {$row * $::cluster::columns}]
  set bottom [::flow::um [[[dict get $partitions $first] getBBox] yMin]]
  lassign [edge_bands $row $bottom $top $margin $reach $pins_low $pins_high] beside strip
  set others {}
  for {set column 1} {$column < $::cluster::columns} {incr column} {
    lappend others [expr {$first + $column}]
  }
  if {$row > 0} {
    set others [lreverse $others]
  }
  ::flow::place_edge_pins [bterms [stream_names $first]] $::cluster::side_layer left $beside
  ::flow::place_edge_pins [bterms [stream_names $others]] $::cluster::side_layer left $strip
}

# Place the east results by partition row
proc result_names {streams} {
  set names {}
  foreach i $streams {
    lappend names "res_valid\[$i\]" {*}[stream_bits res_data $i]
  }
  return $names
}
for {set row 0} {$row < $::cluster::rows} {incr row} {
  set last [expr {($row + 1) * $::cluster::columns - 1}]
  set bottom [::flow::um [[[dict get $partitions $last] getBBox] yMin]]
  lassign [edge_bands $row $bottom $top $margin $reach $pins_low $pins_high] beside strip
  set others {}
  for {set column [expr {$::cluster::columns - 2}]} {$column >= 0} {incr column -1} {
    lappend others [expr {$row * $::cluster::columns + $column}]
  }
  if {$row > 0} {
    set others [lreverse $others]
  }
  ::flow::place_edge_pins [bterms [result_names $last]] $::cluster::side_layer right $beside
  ::flow::place_edge_pins [bterms [result_names $others]] $::cluster::side_layer right $strip
}

# Place the north pins
# clk enters at the middle. The APB group lies west of it over the APB block,
# the stream reset and test controls east of it. The chains enter over the
# first column and leave over the west strip, where the top's flops end them.
set middle [expr {[::flow::um [$die xMax]] / 2}]
set step $::cluster::north_step
proc north_span {centre count step} {
  set half [expr {$step * $count / 2.0}]
  return [list [expr {$centre - $half}] [expr {$centre + $half}]]
}
::flow::place_edge_pins [bterms clk] $::cluster::north_layer top [north_span $middle 1 $step]
set apb {}
foreach pattern {paddr* psel penable pwrite pwdata* prdata* pready pslverr} {
  lappend apb {*}[::flow::ports $pattern]
}
lappend apb {*}[bterms {presetn pclk scan_in[8] scan_out[8]}]
set apb_centre [expr {$middle - 5.0 - $step * [llength $apb] / 2.0}]
::flow::place_edge_pins $apb $::cluster::north_layer top [north_span $apb_centre [llength $apb] $step]
::flow::place_edge_pins [bterms {rst_n test_mode scan_en}] $::cluster::north_layer top \
  [north_span [expr {$middle + 5.0 + 1.5 * $step}] 3 $step]
lassign [::cluster::slot 0 $part_width $part_height] first_x
set chain_in {}
set chain_out {}
for {set k 0} {$k < 8} {incr k} {
  lappend chain_in "scan_in\[$k\]"
  lappend chain_out "scan_out\[$k\]"
}
::flow::place_edge_pins [bterms $chain_in] $::cluster::north_layer top \
  [north_span [expr {$first_x + $part_width / 2}] 8 $step]
::flow::place_edge_pins [bterms $chain_out] $::cluster::north_layer top \
  [north_span [expr {$first_x / 2}] 8 $step]

# Check that every port is placed
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    ::flow::fail "port [$bterm getName] is not placed"
  }
}
::flow::say "[llength [$block getBTerms]] ports placed"

# Span of a set of placed ports along y, in microns
proc port_span {names} {
  set low 1e9
  set high -1e9
  foreach bterm [bterms $names] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set low [expr {min($low, [::flow::um [$box yMin]])}]
      set high [expr {max($high, [::flow::um [$box yMax]])}]
    }
  }
  return [list $low $high]
}

# Fence a group of instances, matched by hierarchical name
# The global placer reads the group and the detailed placer the region, so
# each cell joins both. The fence shrinks to whole sites and rows.
proc fence {name box patterns} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [::flow::um [$site getWidth]]
  set row_height [::flow::um [$site getHeight]]
  set core_x [::flow::um [$core xMin]]
  set core_y [::flow::um [$core yMin]]
  lassign $box x0 y0 x1 y1
  set x0 [expr {$core_x + [::flow::snap_up [expr {$x0 - $core_x}] $site_width]}]
  set x1 [expr {$core_x + [::flow::snap_down [expr {$x1 - $core_x}] $site_width]}]
  set y0 [expr {$core_y + [::flow::snap_up [expr {$y0 - $core_y}] $row_height]}]
  set y1 [expr {$core_y + [::flow::snap_down [expr {$y1 - $core_y}] $row_height]}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [::flow::dbu $x0] [::flow::dbu $y0] [::flow::dbu $x1] [::flow::dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $region addInst $inst
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    ::flow::fail "fence $name holds no instance of $patterns"
  }
  ::flow::say [format "fence %s (%.1f %.1f %.1f %.1f) holds %d cells" $name $x0 $y0 $x1 $y1 $count]
}

# Fence the stream registers
# Each partition's second input stage stands in the channel west of it and
# its first result stage in the channel east of it, level with its pins. The
# port stages stand at the edges, level with their own ports.
set core [$block getCoreArea]
set core_x0 [::flow::um [$core xMin]]
set core_x1 [::flow::um [$core xMax]]
set core_y1 [::flow::um [$core yMax]]
set reach $::cluster::beside_reach
set halo $::cluster::halo
lassign [master_span west] west_low west_high
lassign [master_span east] east_low east_high
lassign [master_span north] north_low north_high
foreach p [lsort -integer [dict keys $partitions]] {
  set box [[dict get $partitions $p] getBBox]
  set x0 [::flow::um [$box xMin]]
  set y0 [::flow::um [$box yMin]]
  set x1 [::flow::um [$box xMax]]
  set y1 [::flow::um [$box yMax]]
  set west [list [expr {$x0 - $halo - $::cluster::beside_width}] [expr {$y0 + $west_low - $reach}] \
    [expr {$x0 - $halo}] [expr {$y0 + $west_high + $reach}]]
  fence distributor_near$p $west [list "u_distributor/u_slice$p/u_near/*"]
  set east [list [expr {$x1 + $halo}] [expr {$y0 + $east_low - $reach}] \
    [expr {$x1 + $halo + $::cluster::beside_width}] [expr {$y0 + $east_high + $reach}]]
  fence merger_near$p $east [list "u_merger/u_slice$p/u_near/*"]

  # Register and status stages stand over the partition's north pins. Left
  # free, row 1's stages spread into the row channel and the mouth of the
  # column channel, where they met the streams and the scan hops. The fence
  # stops at the partition's east edge to keep that corner clear.
  set control [list [expr {$x0 + $north_low - $reach}] [expr {$y1 + $halo}] \
    $x1 [expr {$y1 + $halo + $::cluster::control_depth}]]
  fence control$p $control [list "u_distributor/u_slice$p/u_control_near/*" \
    "u_merger/u_slice$p/u_status_near/*"]

  # The mid stages stand in the north strip above the partition's column,
  # row 0's copy beneath row 1's, so that neither hop of a register request or
  # response spans more than half the cluster.
  set column_top [::flow::um [[[dict get $partitions [expr {$p % $::cluster::columns}]] getBBox] yMax]]
  set step [expr {$::cluster::control_depth + $::cluster::mid_gap}]
  set low [expr {$column_top + $halo + $step * (1 + $p / $::cluster::columns)}]
  fence mid$p [list [expr {$x0 + $north_low - $reach}] $low $x1 [expr {$low + $::cluster::control_depth}]] \
    [list "u_distributor/u_slice$p/u_control_mid/*" "u_merger/u_slice$p/u_status_mid/*"]

  set names [list "band_valid\[$p\]" "band_credit\[$p\]" "vec_valid\[$p\]" "vec_credit\[$p\]"]
  lassign [port_span [concat $names [stream_bits band_data $p] [stream_bits vec_data $p]]] low high
  fence distributor_port$p [list $core_x0 $low [expr {$core_x0 + $::cluster::edge_width}] $high] \
    [list "u_distributor/u_slice$p/u_west/*"]
  lassign [port_span [concat "res_valid\[$p\]" [stream_bits res_data $p]]] low high
  fence merger_port$p [list [expr {$core_x1 - $::cluster::edge_width}] $low $core_x1 $high] \
    [list "u_merger/u_slice$p/u_east/*"]
}

# Fence the APB block and the memory test controller in the north strip
# The shared request stage and the status stages that collect the partitions'
# responses stand with them. The fence keeps to the top of the strip, so that
# clock and repair buffers, which join no fence, find rows beneath it.
set half [expr {$::cluster::north_width / 2}]
fence north [list [expr {$middle - $half}] [expr {$core_y1 - $::cluster::north_depth}] \
  [expr {$middle + $half}] $core_y1] \
  {u_apb_pclk/* u_apb_clk/* u_bist/* u_distributor/u_control/* u_merger/u_slice*/u_status/*}
