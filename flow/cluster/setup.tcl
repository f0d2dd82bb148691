# Cluster floorplan and grid settings

source [file join [file dirname [info script]] .. lib flow.tcl]

namespace eval cluster {

  # Outline
  variable width 650.0
  variable height 260.0

  # Partition array
  # Copy p stands in column p mod 4 and row p div 4, row 0 on the north side.
  variable partition_cell spmv_partition
  variable partition_pattern {^u_part([0-7])$}
  variable columns 4
  variable rows 2
  variable pitch_x 140.0
  variable pitch_y 100.0

  # Copies snap to the pitch of the layers that carry their pins, so that the
  # pins meet the top's tracks: M5 on the north edge and M4 on the west and
  # east edges, both 0.048 um. 140 um is not a whole number of tracks, so a
  # copy stands up to half a track (0.024 um) off its exact place in either
  # axis, and two neighbours stand 140 um apart within one track. A channel
  # is therefore its nominal width within 0.048 um.
  variable snap_x 0.048
  variable snap_y 0.048

  # Keep-out around each copy, the same as the row cut of the tap step
  variable halo 1.0

  # Legalizer reach in um, as in the placement step's DETAIL_PLACEMENT_ARGS
  variable legalize_reach {150 60}

  # Register fences beside the partitions, at the edges and in the north strip
  # A column channel holds the result stage of the partition on its west and
  # the input stage of the one on its east, each in a fence of two scan flops
  # (1.35 um) side by side. What the fences and keep-outs leave in the middle
  # is the clock's slot for its trunk drop, taps and delay chains.
  variable beside_width 3.0
  variable beside_reach 10.0
  variable edge_width 10.0
  variable north_width 240.0
  variable north_depth 14.0
  variable control_depth 3.24
  variable mid_gap 0.54

  # Clock trunk and taps
  variable clock_cell BUFx12f_ASAP7_75t_L

  # Pins
  variable side_layer M4
  variable north_layer M5
  variable pin_margin 2.0
  variable north_step 0.48

  # Bumps
  # The chip's bump grid, in the cluster's frame: columns at x = 0 mod 50 um
  # and the first VDD bump at (0, 55), so VDD rows at y = 55, 155, 255 and
  # VSS rows at 5, 105, 205. The grid does not follow the array.
  variable bump_pitch 50.0
  variable bump_pad 16.0
  variable bump_phase {0.0 55.0}
  variable source_points 3

  # Planned bump phase of each copy
  # Offset of a copy's centre from the nearest bump column (x, by column) and
  # from the nearest VDD row (y, by row), in um.
  variable planned_phase_x {15.0 5.0 -5.0 -15.0}
  variable planned_phase_y {25.0 25.0}

  # Straps
  # Each net repeats every strap period, and the two nets stand half a
  # period apart. Every period divides both the bump pitch (50 um) and the
  # array pitch (140 um), so each copy's M6 pins meet the M7 straps at the
  # same places in its own frame. M8 and M9 carry only the grid and stand at
  # their widest with the 1 um spacing that wide metal needs. M7 also
  # carries signals over the partitions, so its straps are kept sparser.
  variable m7_period 10.0
  variable m7_width 0.544
  variable m8_period 5.0
  variable m8_width 1.5
  variable m9_period 5.0
  variable m9_width 1.5

  # Lower left corner of the array, centred in the outline
  # Because 140 mod 50 = 40, the four column centres always span 30 um of
  # bump phase. Centred on a bump column they sit at 15, 5, -5 and -15 um
  # from it, the smallest worst offset that any place gives. The drop grows
  # with the offset: 1.46% VDD on the bumps (w03), 1.69% 15 um off (c08-x15)
  # and 1.743% half a pitch off (w03-half).
  proc array_origin {part_width part_height} {
    variable width
    variable height
    variable pitch_x
    variable pitch_y
    variable columns
    variable rows
    set span_x [expr {($columns - 1) * $pitch_x + $part_width}]
    set span_y [expr {($rows - 1) * $pitch_y + $part_height}]
    return [list [expr {($width - $span_x) / 2.0}] [expr {($height - $span_y) / 2.0}]]
  }

  # Nominal corner of copy p
  proc slot {p part_width part_height} {
    variable pitch_x
    variable pitch_y
    variable columns
    variable rows
    lassign [array_origin $part_width $part_height] x0 y0
    set column [expr {$p % $columns}]
    set row [expr {$p / $columns}]
    return [list [expr {$x0 + $column * $pitch_x}] [expr {$y0 + ($rows - 1 - $row) * $pitch_y}]]
  }

  # Boundary hold budget
  # A partition's timing view carries one delay for each arc, from the late
  # analysis and without OCV, so its clock to output reads up to 10.2% of the
  # arc later than the flat netlist's early one, and its hold times up to 15.7%
  # shorter (doc/specification.rst, Boundary hold budget). Repair therefore
  # derates the partitions' delay arcs to 0.83 and their hold checks to 1.18,
  # and only there, since sign-off keeps the plain 5%.
  variable boundary_delay_derate 0.83
  variable boundary_check_derate 1.18

  proc take_boundary_budget {} {
    variable partition_cell
    variable columns
    variable rows
    variable boundary_delay_derate
    variable boundary_check_derate
    set partitions [get_cells -filter "ref_name == $partition_cell" *]
    if {[llength $partitions] != $columns * $rows} {
      ::flow::fail "found [llength $partitions] partitions for the boundary hold budget"
    }
    set_timing_derate -early -cell_delay $boundary_delay_derate $partitions
    set_timing_derate -early -cell_check $boundary_check_derate $partitions
    ::flow::say "partition arcs derated to $boundary_delay_derate and hold checks to $boundary_check_derate early"
  }

  # Partition size from the loaded abstract
  proc partition_size {} {
    variable partition_cell
    set master [[ord::get_db] findMaster $partition_cell]
    if {$master eq "NULL"} {
      error "no abstract of $partition_cell is loaded"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
  }
}
