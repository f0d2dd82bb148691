# Layout metrics

# Inputs
# METRICS_LEVEL is partition or cluster, METRICS_ODB the database and
# METRICS_FIGURES the figures to measure. The clock figures also need
# METRICS_SDC, METRICS_SPEF and METRICS_LIBS (the block Liberty beside the
# kit's). METRICS_PATCH names a Tcl file that is sourced once the database is
# read, to plant a fault or change a limit.
set passed 0
set failed 0

proc report {verdict name detail} {
  global passed failed
  switch $verdict {
    PASS { incr passed }
    FAIL { incr failed }
  }
  puts "metrics: $verdict $name: $detail"
}

proc judge {ok name detail} {
  report [expr {$ok ? "PASS" : "FAIL"}] $name $detail
}

proc finish {} {
  global passed failed
  puts "metrics: $passed passed, $failed failed"
  exit [expr {$failed > 0 ? 1 : 0}]
}

proc cannot_run {message} {
  report FAIL inputs "cannot run: $message"
  finish
}

proc setting {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  cannot_run "$name is not set"
}

# Limits
# The ratios are read as about 1.4:1 and 2.5:1 within 2%, and the starting
# utilization as 53% within one point, about three row pairs of outline
# height. The outline window is the specification's.
set limits {
  slvt_pct 32.0
  ratio_tolerance 0.02
  partition_ratio 1.4
  cluster_ratio 2.5
  utilization_pct 53.0
  utilization_tolerance 1.0
  partition_width {128.0 129.72}
  partition_height {88.0 94.76}
  channel_um 12.0
  port_skew_ps 30.0
}

set level [setting METRICS_LEVEL]
if {$level ni {partition cluster}} {
  cannot_run "unknown level $level"
}
set odb_file [setting METRICS_ODB]
set figures [setting METRICS_FIGURES]
foreach figure $figures {
  if {$figure ni {utilization ratio slvt channels skew}} {
    cannot_run "unknown figure $figure"
  }
}
if {![file readable $odb_file]} {
  cannot_run "no database $odb_file"
}

# Read the database
puts "metrics: reading $odb_file"
if {[catch {read_db $odb_file} message]} {
  cannot_run "cannot read $odb_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  cannot_run "$odb_file holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set top [$block getName]
set expected_top [dict get {partition spmv_partition cluster spmv_cluster} $level]
if {$top ne $expected_top} {
  cannot_run "$odb_file holds $top, not $expected_top"
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Apply the patch
set patch [expr {[info exists ::env(METRICS_PATCH)] ? $::env(METRICS_PATCH) : ""}]
if {$patch ne ""} {
  if {![file readable $patch]} {
    cannot_run "no patch $patch"
  }
  puts "metrics: applying $patch"
  if {[catch {source $patch} message]} {
    cannot_run "patch $patch failed: $message"
  }
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
if {$width <= 0 || $height <= 0} {
  cannot_run "the die area is empty"
}

if {"ratio" in $figures} {
  set ratio [expr {$width / $height}]
  set want [dict get $limits ${level}_ratio]
  set tolerance [dict get $limits ratio_tolerance]
  judge [expr {abs($ratio / $want - 1.0) <= $tolerance}] outline_ratio \
    [format "%.3f:1 (%.3f x %.3f um), about %.1f:1 within %.0f%%" $ratio $width $height $want [expr {100 * $tolerance}]]
  if {$level eq "partition"} {
    lassign [dict get $limits partition_width] width_low width_high
    lassign [dict get $limits partition_height] height_low height_high
    judge [expr {$width >= $width_low && $width <= $width_high && $height >= $height_low && $height <= $height_high}] \
      outline_window [format "%.3f x %.3f um, window %.2f to %.2f by %.2f to %.2f um" \
      $width $height $width_low $width_high $height_low $height_high]
  }
}

# Utilization
# Standard cells and memories over the core. Taps and fill are left out, so
# the figure is the netlist's own.
if {"utilization" in $figures} {
  set cell_area 0.0
  set macro_area 0.0
  set memories 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr memories
    } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  if {$core_area <= 0 || $cell_area <= 0} {
    cannot_run "no core or no cells in $odb_file"
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set want [dict get $limits utilization_pct]
  set tolerance [dict get $limits utilization_tolerance]
  judge [expr {abs($utilization - $want) <= $tolerance}] start_utilization \
    [format "%.2f%% (cells %.1f um2, %d memories %.1f um2, core %.1f um2), %.0f%% within %.0f point" \
    $utilization $cell_area $memories $macro_area $core_area $want $tolerance]
}

# SLVT share
# Every standard cell counts, taps, fill, decaps and macros aside.
if {"slvt" in $figures} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  if {!$cells} {
    cannot_run "no standard cells in $odb_file"
  }
  set share [expr {100.0 * $slvt / $cells}]
  set limit [dict get $limits slvt_pct]
  judge [expr {$share <= $limit}] slvt_share [format "%.2f%% (%d of %d cells), at most %.0f%%" $share $slvt $cells $limit]
}

# Channels between the partitions
# The copies are sorted into rows by their lower edge and into columns by
# their left edge. Each gap between neighbours in a row or a column is a
# channel.
if {"channels" in $figures} {
  set copies {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "spmv_partition"} {
      if {![$inst isPlaced]} {
        cannot_run "[$inst getName] is not placed"
      }
      lappend copies $inst
    }
  }
  if {[llength $copies] != 8} {
    cannot_run "[llength $copies] copies of spmv_partition, 8 expected"
  }
  set rows {}
  foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $copies] {
    set bottom [[$inst getBBox] yMin]
    set row [lindex $rows end]
    if {[llength $row] && abs($bottom - [[[lindex $row 0] getBBox] yMin]) < [[$inst getBBox] getDY] / 2} {
      lset rows end [concat $row [list $inst]]
    } else {
      lappend rows [list $inst]
    }
  }
  if {[llength $rows] != 2 || [llength [lindex $rows 0]] != 4 || [llength [lindex $rows 1]] != 4} {
    cannot_run "the copies do not stand in 2 rows of 4"
  }
  set limit [dict get $limits channel_um]
  set rows [lreverse $rows]
  set ordered {}
  foreach row $rows {
    lappend ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
  }

  # Column channels, west to east in each row
  foreach row $ordered r {0 1} {
    for {set c 1} {$c < 4} {incr c} {
      set west [lindex $row [expr {$c - 1}]]
      set east [lindex $row $c]
      set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
      judge [expr {$gap > 0 && $gap <= $limit}] channel_row${r}_column[expr {$c - 1}]_$c \
        [format "%.3f um between %s and %s, at most %.0f um" $gap [$west getName] [$east getName] $limit]
    }
  }

  # Row channels, one in each column
  for {set c 0} {$c < 4} {incr c} {
    set north [lindex $ordered 0 $c]
    set south [lindex $ordered 1 $c]
    set gap [um [expr {[[$north getBBox] yMin] - [[$south getBBox] yMax]}]]
    judge [expr {$gap > 0 && $gap <= $limit}] channel_column${c}_rows \
      [format "%.3f um between %s and %s, at most %.0f um" $gap [$north getName] [$south getName] $limit]
  }
}

if {"skew" ni $figures} {
  finish
}

# Timing setup
# The kit's slow Liberty is read for each threshold flavour that the database
# uses, then the block views.
set kit_libs [setting METRICS_KIT_LIBS]
set flavours {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict set flavours $flavour 1
  }
}
set libs {}
foreach flavour [dict keys $flavours] {
  set vt [dict get {R RVT L LVT SL SLVT} $flavour]
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain [file join $kit_libs asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    if {[llength $found] != 1} {
      cannot_run "[llength $found] slow Liberty files for $group $vt in $kit_libs"
    }
    lappend libs {*}$found
  }
}
foreach lib [setting METRICS_LIBS] {
  if {![file readable $lib]} {
    cannot_run "no Liberty $lib"
  }
  lappend libs $lib
}
puts "metrics: reading [llength $libs] Liberty files"
foreach lib $libs {
  if {[catch {read_liberty $lib} message]} {
    cannot_run "cannot read $lib: $message"
  }
}
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {[sta::find_liberty_cell [$master getName]] eq "NULL"} {
    dict set missing [$master getName] 1
  }
}
if {[dict size $missing]} {
  cannot_run "no Liberty for [lrange [dict keys $missing] 0 4]"
}

set spef [setting METRICS_SPEF]
if {![file readable $spef]} {
  cannot_run "no parasitics $spef"
}
puts "metrics: reading $spef"
if {[catch {read_spef $spef} message]} {
  cannot_run "cannot read $spef: $message"
}

# Refuse parasitics of another layout
# A routed layout leaves only a few drivers without parasitics (ties and
# nets that abut), so more than 2% means the SPEF does not belong here.
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  cannot_run "no parasitic annotation report"
}
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    incr signal_nets
  }
}
if {$unannotated > 0.02 * $signal_nets} {
  cannot_run "$unannotated of $signal_nets nets have no parasitics in $spef"
}
puts "metrics: $unannotated of $signal_nets nets without parasitics"

set sdc [setting METRICS_SDC]
if {![file readable $sdc]} {
  cannot_run "no constraints $sdc"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  cannot_run "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]
sta::find_timing_cmd 1

# Clock arrival at every register
# The late arrival of the active edge, with the constraints' derates, is the
# insertion delay. Clock gates and macros are left out.
proc name_of {text} {
  return [string map {"\\" ""} $text]
}

set arrivals {}
set clock_of {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set cell [[$pin instance] cell]
    if {[string match ICG* [get_name $cell]]} {
      continue
    }
    set master [[ord::get_db] findMaster [get_name $cell]]
    if {$master eq "NULL" || [$master isBlock]} {
      continue
    }
    set edge [expr {[regexp {^S?DFFL|^SDFL} [get_name $cell]] ? "fall" : "rise"}]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
    if {$path eq "NULL"} {
      continue
    }
    set instance [name_of [get_full_name [$pin instance]]]
    dict set arrivals $instance [expr {[$path arrival] * 1e12}]
    dict set clock_of $instance $clock_name
  }
}
if {![dict size $arrivals]} {
  cannot_run "no clock reaches a register"
}

# Find the port registers
# A register captures an input port, or drives an output port, through
# combinational cells only. Clocks and the test controls, which are constant
# in func, are left out.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}

proc registers_after {net seen} {
  upvar $seen visited
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists visited [$inst getName]]} {
      continue
    }
    dict set visited [$inst getName] 1
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "CLK"} {
        lappend found [$inst getName]
      }
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend found {*}[registers_after [$other getNet] visited]
      }
    }
  }
  return $found
}

proc registers_before {net seen} {
  upvar $seen visited
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists visited [$inst getName]]} {
      continue
    }
    dict set visited [$inst getName] 1
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_register $inst]} {
      lappend found [$inst getName]
      continue
    }
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {[$other isInputSignal] && $other_net ne "NULL" && [$other_net getSigType] ni {POWER GROUND}} {
        lappend found {*}[registers_before $other_net visited]
      }
    }
  }
  return $found
}

proc port_group {name} {
  if {[regexp {^(band|vec)_} $name]} {
    return west
  }
  if {[regexp {^res_} $name]} {
    return east
  }
  return north
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set members {}
set port_counts {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || $name in $clock_ports || $name in {scan_en test_mode}} {
    continue
  }
  set group [port_group $name]
  dict incr port_counts $group
  set visited {}
  if {[$bterm getIoType] eq "INPUT"} {
    set found [registers_after $net visited]
  } else {
    set found [registers_before $net visited]
  }
  foreach inst $found {
    dict set members $group [name_of $inst] 1
  }
}

# Insertion and skew by port group
# Every port register of a clock is held within the limit of the mean of that
# clock's port registers. The mean of all its registers, which the port
# budgets count from, is printed beside it. The partition's own budgets cover
# its skew, so there the figures are only reported.
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set all_means {}
dict for {instance clock} $clock_of {
  dict lappend all_means $clock [dict get $arrivals $instance]
}
set port_means {}
set by_group {}
foreach group {west east north} {
  if {![dict exists $members $group]} {
    report FAIL port_registers_$group "no register found behind [expr {[dict exists $port_counts $group] ? [dict get $port_counts $group] : 0}] ports"
    continue
  }
  set unclocked 0
  foreach instance [dict keys [dict get $members $group]] {
    if {![dict exists $arrivals $instance]} {
      incr unclocked
      continue
    }
    set clock [dict get $clock_of $instance]
    dict set port_means $clock $instance [dict get $arrivals $instance]
    dict lappend by_group $group [list $clock [dict get $arrivals $instance] $instance]
  }
  if {$unclocked} {
    report FAIL port_registers_$group "$unclocked registers without a clock arrival"
  }
}
dict for {clock values} $all_means {
  dict set all_means $clock [mean $values]
}
dict for {clock values} $port_means {
  dict set port_means $clock [mean [dict values $values]]
}

set limit [dict get $limits port_skew_ps]
dict for {group entries} $by_group {
  set by_clock {}
  foreach entry [lsort -real -index 1 $entries] {
    dict lappend by_clock [lindex $entry 0] $entry
  }
  dict for {clock ranked} $by_clock {
    set values [lmap entry $ranked {lindex $entry 1}]
    set low [lindex $values 0]
    set high [lindex $values end]
    set centre [dict get $port_means $clock]
    set offset [expr {max($high - $centre, $centre - $low)}]
    set farthest [lindex $ranked [expr {$high - $centre >= $centre - $low ? "end" : 0}] 2]
    set detail [format "%d registers on %s, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps, farthest %.1f ps from the mean %.1f ps of the port registers (all registers %.1f ps) at %s" \
      [llength $values] $clock $low $high [mean $values] [expr {$high - $low}] $offset $centre [dict get $all_means $clock] $farthest]
    if {$level eq "cluster"} {
      judge [expr {$offset <= $limit}] port_skew_${group}_$clock "$detail, within $limit ps"
    } else {
      report NOTE port_skew_${group}_$clock $detail
    }
  }
}

finish
