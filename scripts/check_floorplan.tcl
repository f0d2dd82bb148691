# Floorplan and scan check

# Inputs
# CHECK_ODB names a placed database and CHECK_VARS the flow's settings
# (vars.tcl of the same run, from the flow's vars target). CHECK_FAULT plants
# one fault in memory before the checks, to show that they fail: pin,
# orientation, halo or chain at either level, channel or slot at the cluster.
set passed 0
set failed 0

proc report {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "check: PASS $name: $detail"
  } else {
    incr failed
    puts "check: FAIL $name: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0 ? 1 : 0}]
}

foreach name {CHECK_ODB CHECK_VARS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    report inputs 0 "$name must name a readable file"
    finish
  }
}
if {[catch {source $::env(CHECK_VARS)} message]} {
  report inputs 0 "cannot read $::env(CHECK_VARS): $message"
  finish
}
if {[catch {read_db $::env(CHECK_ODB)} message]} {
  report inputs 0 "cannot read $::env(CHECK_ODB): $message"
  finish
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set fault [expr {[info exists ::env(CHECK_FAULT)] ? $::env(CHECK_FAULT) : ""}]
set top [$block getName]
puts "check: $top from $::env(CHECK_ODB)"

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Targets of each level
# Utilization counts cells, taps and macros over the core. The partition's
# 53% is a starting figure, and placement buffers and resizing may add up to
# five points, so it is held to 48% to 58%.
set targets {
  spmv_partition {
    macro fakeregfile_128x64
    utilization {48.0 58.0}
    width {128.0 129.72}
    height {88.0 94.76}
    max_layer M6
    supply_layer M6
    chains 8
  }
  spmv_cluster {
    macro spmv_partition
    ratio {2.45 2.55}
    channel_max 12.0
    max_layer M7
    supply_layer M9
    chains 9
  }
}
if {![dict exists $targets $top]} {
  report inputs 0 "no targets for a block named $top"
  finish
}
set target [dict get $targets $top]
set macro_master [dict get $target macro]

# Read the cluster's floorplan settings
if {$top eq "spmv_cluster"} {
  set settings [file join [file dirname [info script]] .. flow cluster setup.tcl]
  if {[catch {source $settings} message]} {
    report inputs 0 "cannot read $settings: $message"
    finish
  }
}

# Collect the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
  }
}
set expected [expr {$top eq "spmv_partition" ? 9 : 8}]
report macros [expr {[llength $macros] == $expected}] "[llength $macros] of $macro_master, $expected expected"
if {![llength $macros]} {
  finish
}

# Plant a fault
switch $fault {
  "" {}
  pin {
    set bterm [lindex [lsearch -all -inline -glob [lmap b [$block getBTerms] {$b getName}] band_data*] 0]
    set bpin [lindex [[$block findBTerm $bterm] getBPins] 0]
    set box [$bpin getBBox]
    set die [$block getDieArea]
    set half [expr {([$box xMax] - [$box xMin]) / 2}]
    foreach shape [$bpin getBoxes] {
      odb::dbBox_destroy $shape
    }
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    odb::dbBox_create $bpin [$tech findLayer M5] $middle [expr {[$die yMax] - 240}] [expr {$middle + 24}] [$die yMax]
    puts "check: fault planted: $bterm moved to the north edge"
  }
  orientation {
    set inst [lindex $macros 1]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    puts "check: fault planted: [$inst getName] turned to R180"
  }
  halo {
    set inst [lindex $macros 0]
    set box [$inst getBBox]
    foreach cell [$block getInsts] {
      if {![[$cell getMaster] isBlock] && [[$cell getMaster] getType] eq "CORE"} {
        $cell setLocation [expr {[$box xMax] + 10}] [$box yMin]
        puts "check: fault planted: [$cell getName] moved against [$inst getName]"
        break
      }
    }
  }
  slot {
    set region [$block findRegion merger_near0]
    if {$region eq "NULL" || ![llength [$region getBoundaries]]} {
      report inputs 0 "no fence merger_near0 to widen"
      finish
    }
    set box [lindex [$region getBoundaries] 0]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    odb::dbBox_destroy $box
    odb::dbBox_create $region $x0 $y0 [expr {$x1 + 2 * $dbu}] $y1
    puts "check: fault planted: merger_near0 widened 2 um into its channel"
  }
  channel {
    set inst [lindex $macros 1]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 4 * $dbu}] $y
    puts "check: fault planted: [$inst getName] moved 4 um east"
  }
  chain {
    set cut [[lindex $macros 3] findITerm {scan_in[0]}]
    foreach inst [$block getInsts] {
      set si [$inst findITerm SI]
      if {$si ne "NULL" && [$si getNet] ne "NULL"} {
        set cut $si
        break
      }
    }
    if {$cut eq "NULL"} {
      report inputs 0 "no chain link to cut"
      finish
    }
    $cut disconnect
    puts "check: fault planted: [[$cut getInst] getName]/[[$cut getMTerm] getName] cut from its chain"
  }
  default {
    report inputs 0 "unknown fault $fault"
    finish
  }
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [expr {[$die xMax] - [$die xMin]}]]
set height [um [expr {[$die yMax] - [$die yMin]}]]
if {[dict exists $target width]} {
  lassign [dict get $target width] low high
  report width [expr {$width >= $low && $width <= $high}] [format "%.3f um, window %.2f to %.2f" $width $low $high]
  lassign [dict get $target height] low high
  report height [expr {$height >= $low && $height <= $high}] [format "%.3f um, window %.2f to %.2f" $height $low $high]
}
if {[dict exists $target ratio]} {
  lassign [dict get $target ratio] low high
  set ratio [expr {$width / $height}]
  report ratio [expr {$ratio >= $low && $ratio <= $high}] [format "%.3f:1 (%.1f x %.1f um), window %.2f to %.2f" $ratio $width $height $low $high]
}

# Utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set detail [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
if {[dict exists $target utilization]} {
  lassign [dict get $target utilization] low high
  report utilization [expr {$utilization >= $low && $utilization <= $high}] "$detail, window $low% to $high%"
} else {
  puts "check: note utilization: $detail, no target at this level"
}

# Keep-outs around macros
# No row may reach into the keep-out that the flow sets, and once the cells
# are legalized, none may stand in it. Before legalization cells can still
# overlap anything, so their count is only noted.
foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![info exists ::env($name)]} {
    report halo 0 "the settings give no $name"
    finish
  }
}
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
proc in_keepout {box} {
  global macros halo_x halo_y
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      return [$macro getName]
    }
  }
  return ""
}
set row_origins {}
set rows_in {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_origins [$box yMin] 1
  set macro [in_keepout $box]
  if {$macro ne ""} {
    lappend rows_in "[$row getName] at $macro"
  }
}
set intruders {}
set legal 1
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $row_origins [$box yMin]]} {
    set legal 0
  }
  set macro [in_keepout $box]
  if {$macro ne ""} {
    lappend intruders "[$inst getName] at $macro"
  }
}
set detail [format "%.2f x %.2f um around %d macros, %d rows and %d cells inside" [um $halo_x] [um $halo_y] \
  [llength $macros] [llength $rows_in] [llength $intruders]]
if {$legal} {
  set ok [expr {$halo_x > 0 && $halo_y > 0 && ![llength $rows_in] && ![llength $intruders]}]
} else {
  set ok [expr {$halo_x > 0 && $halo_y > 0 && ![llength $rows_in]}]
  append detail " (cells not yet legalized, so only rows count)"
}
set examples [concat $rows_in $intruders]
report halo $ok "$detail[expr {!$ok && [llength $examples] ? ": [lrange $examples 0 2]" : ""}]"

# Pin sides
# Band and vector streams on the west edge, results on the east edge, and
# every other port on the north edge, at both levels.
proc expected_side {name} {
  if {[regexp {^(band|vec)_} $name]} {
    return west
  }
  if {[regexp {^res_} $name]} {
    return east
  }
  return north
}
proc side_of {box die} {
  set sides {}
  if {[$box xMin] <= [$die xMin]} { lappend sides west }
  if {[$box xMax] >= [$die xMax]} { lappend sides east }
  if {[$box yMax] >= [$die yMax]} { lappend sides north }
  if {[$box yMin] <= [$die yMin]} { lappend sides south }
  return $sides
}
set wrong {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr count
  set want [expected_side [$bterm getName]]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend wrong "[$bterm getName] unplaced"
    continue
  }
  foreach bpin $bpins {
    if {$want ni [side_of [$bpin getBBox] $die]} {
      lappend wrong "[$bterm getName] off the $want edge"
    }
  }
}
report pin_sides [expr {![llength $wrong]}] "$count ports, [llength $wrong] misplaced[expr {[llength $wrong] ? ": [lrange $wrong 0 2]" : ""}]"

# Cluster pin groups
# Row 0's streams (0 to 3) enter on the north half of the west edge and row
# 1's on the south half, and clk enters at the middle of the north edge.
if {$top eq "spmv_cluster"} {
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(band|vec|res)_\w+\[(\d+)\]$} [$bterm getName] -> bus index]} {
      continue
    }
    set stream [expr {[string match *_data* [$bterm getName]] ? $index / 64 : $index}]
    set north [expr {$stream < 4}]
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {$north != ([$box yMin] >= $middle_y)} {
        lappend wrong [$bterm getName]
      }
    }
  }
  report stream_rows [expr {![llength $wrong]}] "[llength $wrong] stream ports on the wrong half[expr {[llength $wrong] ? ": [lrange $wrong 0 2]" : ""}]"
  set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set offset [um [expr {([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
  report clock_pin [expr {abs($offset) <= 2.0 && "north" in [side_of $box $die]}] \
    [format "clk %.2f um from the middle of the north edge" $offset]
}

# Macro orientation
# Partitions stand in R0. A memory stands in R0 or MY, and its pin edge
# (west in R0, east in MY) must face a channel or the logic, never another
# memory or the die edge.
set wrong {}
if {$top eq "spmv_cluster"} {
  foreach inst $macros {
    if {[$inst getOrient] ne "R0"} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  report orientation [expr {![llength $wrong]}] "[llength $macros] partitions, [llength $wrong] not R0[expr {[llength $wrong] ? ": $wrong" : ""}]"
} else {
  set reach [expr {round(4.0 * $dbu)}]
  foreach inst $macros {
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
      lappend wrong "[$inst getName] $orient"
      continue
    }
    set box [$inst getBBox]
    set edge [expr {$orient eq "R0" ? [$box xMin] : [$box xMax]}]
    set facing [expr {$orient eq "R0" ? $edge - $reach : $edge + $reach}]
    if {$facing < [$die xMin] || $facing > [$die xMax]} {
      lappend wrong "[$inst getName] pins face the die edge"
      continue
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set obox [$other getBBox]
      if {[$obox yMax] > [$box yMin] && [$obox yMin] < [$box yMax] &&
          min($edge, $facing) < [$obox xMax] && max($edge, $facing) > [$obox xMin]} {
        lappend wrong "[$inst getName] pins face [$other getName]"
      }
    }
  }
  report orientation [expr {![llength $wrong]}] "[llength $macros] memories, [llength $wrong] wrong[expr {[llength $wrong] ? ": [lrange $wrong 0 2]" : ""}]"
}

# Partition array and channels
# Copies stand on the flow's pitch, each snapped to the track grid, so two
# neighbours may stand up to a track off it. The gaps between them are the
# channels. Each is at most the specification's 12 um, and at least as wide
# as its contents: a column channel holds two register fences, two keep-outs
# and the clock's slot of two trunk buffers side by side, and a row channel
# a keep-out, the control fence over row 1's pins and row 0's keep-out.
if {$top eq "spmv_cluster"} {
  set clock_master [[ord::get_db] findMaster $::cluster::clock_cell]
  if {$clock_master eq "NULL"} {
    report inputs 0 "no master $::cluster::clock_cell for the clock slot"
    finish
  }
  set slot_need [expr {2 * [um [$clock_master getWidth]]}]
  set column_need [expr {2 * $::cluster::beside_width + 2 * [um $halo_x] + $slot_need}]
  set row_need [expr {2 * [um $halo_y] + $::cluster::control_depth}]
  set channel_high [dict get $target channel_max]
  set pitch_x $::cluster::pitch_x
  set pitch_y $::cluster::pitch_y
  set tolerance [expr {max($::cluster::snap_x, $::cluster::snap_y) + 1e-6}]

  set lefts {}
  set bottoms {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend lefts [um [$box xMin]]
    lappend bottoms [um [$box yMin]]
  }
  set pitch_ok 1
  set lefts [lsort -real -unique $lefts]
  set bottoms [lsort -real -unique $bottoms]
  foreach {list pitch} [list $lefts $pitch_x $bottoms $pitch_y] {
    for {set i 1} {$i < [llength $list]} {incr i} {
      if {abs([lindex $list $i] - [lindex $list [expr {$i - 1}]] - $pitch) > $tolerance} {
        set pitch_ok 0
      }
    }
  }
  report array [expr {$pitch_ok && [llength $lefts] == 4 && [llength $bottoms] == 2}] \
    [format "pitch %.0f x %.0f um within %.3f, %d columns at x %s, %d rows at y %s" $pitch_x $pitch_y $tolerance \
      [llength $lefts] [lmap v $lefts {format %.3f $v}] [llength $bottoms] [lmap v $bottoms {format %.3f $v}]]

  # Pair each copy with its east and north neighbours
  set column_pairs {}
  set row_pairs {}
  foreach inst $macros {
    set box [$inst getBBox]
    foreach other $macros {
      set obox [$other getBBox]
      if {[$obox xMin] > [$box xMax] && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin] &&
          [um [expr {[$obox xMin] - [$box xMax]}]] <= $channel_high + $pitch_x / 2} {
        lappend column_pairs [list $inst $other]
      }
      if {[$obox yMin] > [$box yMax] && [$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin] &&
          [um [expr {[$obox yMin] - [$box yMax]}]] <= $channel_high + $pitch_y / 2} {
        lappend row_pairs [list $inst $other]
      }
    }
  }
  set channel_ok [expr {[llength $column_pairs] == 6 && [llength $row_pairs] == 4}]
  set column_gaps {}
  foreach pair $column_pairs {
    lassign $pair west east
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    lappend column_gaps [format %.3f $gap]
    if {$gap < $column_need || $gap > $channel_high} {
      set channel_ok 0
    }
  }
  set row_gaps {}
  foreach pair $row_pairs {
    lassign $pair south north
    set gap [um [expr {[[$north getBBox] yMin] - [[$south getBBox] yMax]}]]
    lappend row_gaps [format %.3f $gap]
    if {$gap < $row_need || $gap > $channel_high} {
      set channel_ok 0
    }
  }
  report channels $channel_ok [format "columns %s um, at least %.3f; rows %s um, at least %.3f; at most %.0f" \
    [lsort -real -unique $column_gaps] $column_need [lsort -real -unique $row_gaps] $row_need $channel_high]

  # Free slot in each column channel
  # The slot is the free width around the channel's middle line, between the
  # fences that stand in the channel and the two keep-outs, at the narrowest
  # height. The clock's trunk drop, taps and delay chains stand in it.
  set fence_boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fence_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set slot_ok [expr {[llength $column_pairs] == 6 && [llength $fence_boxes] > 0}]
  set slots {}
  foreach pair [lsort -command {apply {{a b} {
      set ba [[lindex $a 0] getBBox]
      set bb [[lindex $b 0] getBBox]
      expr {[$ba yMin] != [$bb yMin] ? [$bb yMin] - [$ba yMin] : [$ba xMin] - [$bb xMin]}}}} $column_pairs] {
    lassign $pair west east
    set wbox [$west getBBox]
    set ebox [$east getBBox]
    set x0 [expr {[$wbox xMax] + $halo_x}]
    set x1 [expr {[$ebox xMin] - $halo_x}]
    set y0 [expr {max([$wbox yMin], [$ebox yMin])}]
    set y1 [expr {min([$wbox yMax], [$ebox yMax])}]
    set middle [expr {($x0 + $x1) / 2}]
    set blockers {}
    set cuts [list $y0 $y1]
    foreach box $fence_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$bx1 > $x0 && $bx0 < $x1 && $by1 > $y0 && $by0 < $y1} {
        lappend blockers $box
        lappend cuts [expr {max($by0, $y0)}] [expr {min($by1, $y1)}]
      }
    }
    set cuts [lsort -integer -unique $cuts]
    set narrowest ""
    set crossed 0
    for {set i 1} {$i < [llength $cuts]} {incr i} {
      set y [expr {([lindex $cuts [expr {$i - 1}]] + [lindex $cuts $i]) / 2.0}]
      set low $x0
      set high $x1
      foreach box $blockers {
        lassign $box bx0 by0 bx1 by1
        if {$by0 >= $y || $by1 <= $y} {
          continue
        }
        if {$bx0 < $middle && $bx1 > $middle} {
          set low $middle
          set high $middle
          set crossed 1
        } elseif {$bx1 <= $middle} {
          set low [expr {max($low, $bx1)}]
        } else {
          set high [expr {min($high, $bx0)}]
        }
      }
      set width [um [expr {$high - $low}]]
      if {$narrowest eq "" || $width < $narrowest} {
        set narrowest $width
      }
    }
    lappend slots [format "%s-%s %.3f%s" [$west getName] [$east getName] $narrowest \
      [expr {$crossed ? " (a fence crosses the middle)" : ""}]]
    if {$narrowest < $slot_need} {
      set slot_ok 0
    }
  }
  report free_slot $slot_ok [format "%s um, at least %.3f (two %s)" [join $slots ", "] $slot_need $::cluster::clock_cell]
}

# Fences
# Every cell that the floorplan fenced must stand inside its fence.
set regions [$block getRegions]
if {![llength $regions]} {
  puts "check: note fences: none at this level"
} else {
  set outside {}
  set members 0
  foreach region $regions {
    set boxes [$region getBoundaries]
    foreach inst [$region getRegionInsts] {
      incr members
      set box [$inst getBBox]
      set inside 0
      foreach fence $boxes {
        if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] &&
            [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        lappend outside "[$inst getName] outside [$region getName]"
      }
    }
  }
  set overlaps {}
  foreach region $regions {
    foreach other $regions {
      if {[$other getName] <= [$region getName]} {
        continue
      }
      foreach a [$region getBoundaries] {
        foreach b [$other getBoundaries] {
          if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend overlaps "[$region getName] and [$other getName]"
          }
        }
      }
    }
  }
  report fences [expr {![llength $outside] && ![llength $overlaps]}] \
    "[llength $regions] fences, $members cells, [llength $outside] outside, [llength $overlaps] overlaps[expr {[llength $outside] ? ": [lrange $outside 0 1]" : ""}][expr {[llength $overlaps] ? ": [lrange $overlaps 0 1]" : ""}]"
}

# Registers beside the partitions
# Each stream and result pin of a partition must meet its register within
# 30 um, looking through at most two gates.
proc pin_flop_distance {iterm} {
  lassign [$iterm getAvgXY] found x y
  set best 1e9
  set nets [list [$iterm getNet] 0]
  while {[llength $nets]} {
    set nets [lassign $nets net depth]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {$other eq $iterm} {
        continue
      }
      set inst [$other getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        set best [expr {min($best, abs($cx - $x) + abs($cy - $y))}]
      } elseif {![$master isBlock] && $depth < 2} {
        foreach next [$inst getITerms] {
          if {$next ne $other && [$next getSigType] eq "SIGNAL" && [$next getNet] ne $net} {
            lappend nets [$next getNet] [expr {$depth + 1}]
          }
        }
      }
    }
  }
  return [um $best]
}

if {$top eq "spmv_cluster"} {
  set worst 0.0
  set where ""
  set far 0
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      if {![regexp {^(band|vec|res)_} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set distance [pin_flop_distance $iterm]
      if {$distance > 30.0} {
        incr far
      }
      if {$distance > $worst} {
        set worst $distance
        set where "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  report register_reach [expr {$far == 0}] [format "farthest %.1f um (%s), %d pins beyond 30 um" $worst $where $far]
}

# Routing layers
# The flow's signal layers, the ports, and for the cluster the partition
# abstract, must stay at or below the level's top layer; supplies may rise
# to their own top layer.
set max_layer [dict get $target max_layer]
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
set supply_level [[$tech findLayer [dict get $target supply_layer]] getRoutingLevel]
set wrong {}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)]} {
    lappend wrong "no $name"
    continue
  }
  set layer [$tech findLayer $::env($name)]
  if {$layer eq "NULL" || [$layer getRoutingLevel] > $max_level} {
    lappend wrong "$name $::env($name)"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $max_level}]
      if {$level > $limit} {
        lappend wrong "port [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $supply_level} {
        lappend wrong "[$net getName] strap on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}
if {$top eq "spmv_cluster"} {
  set master [[lindex $macros 0] getMaster]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > 6} {
          lappend wrong "partition pin [$mterm getName] above M6"
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > 6} {
      lappend wrong "partition obstruction on [[$box getTechLayer] getName]"
    }
  }
}
report routing_layers [expr {![llength $wrong]}] \
  "signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), limit $max_layer[expr {[llength $wrong] ? ": [lrange $wrong 0 2]" : ""}]"

# Scan chains
# Each chain is traced from its scan_in port through buffers, flops' SI and
# QN pins and, at the cluster, through the partitions' scan pins, to its
# scan_out port. Every flop must be a scan flop on exactly one chain, and
# each chain must stay in one clock domain.
proc single_output {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return [expr {[llength $outputs] == 1 ? [lindex $outputs 0] : "NULL"}]
}

# Clock port that reaches a flop, through buffers and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[is_buffer $inst]} {
      set iterm [$inst findITerm A]
    } else {
      return "logic [$inst getName]"
    }
  }
  return "none"
}

# Chain loads of a net, looking through buffer trees
# A flop's output also feeds its function, often through an inverter, so only
# what ends on an SI pin, a partition's scan pin or the port counts.
proc chain_loads {net k {depth 0}} {
  set found {}
  foreach out [$net getBTerms] {
    if {[$out getName] eq "scan_out\[$k\]"} {
      lappend found [list port $out]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      if {$pin eq "scan_in\[$k\]"} {
        lappend found [list partition $inst]
      }
    } elseif {$pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[is_buffer $inst] && $depth < 64} {
      set output [single_output $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[chain_loads [$output getNet] $k [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# Follow one chain; returns {end flops partitions note}
proc trace_chain {k} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_in\[$k\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list "" {} {} "scan_in\[$k\] drives nothing"]
  }
  set net [$bterm getNet]
  set flops {}
  set partitions {}
  set seen {}
  while {1} {
    if {[dict exists $seen [$net getName]]} {
      return [list "" $flops $partitions "loop at [$net getName]"]
    }
    dict set seen [$net getName] 1
    set next [chain_loads $net $k]
    if {[llength $next] != 1} {
      return [list "" $flops $partitions "[llength $next] chain loads after [$net getName]"]
    }
    lassign [lindex $next 0] kind object
    switch $kind {
      port {
        return [list [$object getName] $flops $partitions ""]
      }
      partition {
        lappend partitions [$object getName]
        set iterm [$object findITerm "scan_out\[$k\]"]
      }
      flop {
        lappend flops $object
        set iterm [$object findITerm QN]
        if {$iterm eq "NULL"} {
          set iterm [$object findITerm Q]
        }
      }
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return [list "" $flops $partitions "chain stops at [$object getName]"]
    }
    set net [$iterm getNet]
  }
}

set chain_count [dict get $target chains]
set on_chain {}
for {set k 0} {$k < $chain_count} {incr k} {
  lassign [trace_chain $k] end flops partitions note
  set clocks {}
  set plain 0
  foreach inst $flops {
    dict set on_chain [$inst getName] 1
    if {![string match SDF* [[$inst getMaster] getName]]} {
      incr plain
    }
    dict set clocks [clock_root [$inst findITerm CLK]] 1
  }
  set clocks [dict keys $clocks]
  set where [expr {$end ne "" ? "reaches $end" : $note}]
  if {$top eq "spmv_cluster" && $k < 8} {
    set order [lmap i {0 1 2 3 4 5 6 7} {format u_part%d $i}]
    set ok [expr {$end ne "" && $partitions eq $order && $plain == 0 && [llength $clocks] <= 1}]
    append where ", partitions [expr {$partitions eq $order ? "0 to 7 in order" : "{$partitions}"}]"
  } else {
    set ok [expr {$end ne "" && [llength $flops] > 0 && $plain == 0 && [llength $clocks] == 1}]
  }
  report chain$k $ok "[llength $flops] flops, $plain not scan, clocks {$clocks}, $where"
}

# Flops left off the chains
set left {}
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  if {![dict exists $on_chain [$inst getName]]} {
    lappend left [$inst getName]
  }
}
report chain_cover [expr {![llength $left]}] \
  "[dict size $on_chain] flops on chains, [llength $left] off them[expr {[llength $left] ? ": [lrange $left 0 2]" : ""}]"

finish
