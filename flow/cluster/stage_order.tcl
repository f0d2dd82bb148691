# Stream stage order

source [file join [file dirname [info script]] setup.tcl]

# The partition pin that a register reads or drives, through at most two
# buffers or inverters; an empty list when there is none
proc ::cluster::register_pin {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet] 0
    }
  }
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net depth]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      set master [$other_inst getMaster]
      if {[$master isBlock]} {
        return $other
      }
      if {$depth < 2 && [regexp {^(BUF|INV)} [$master getName]]} {
        foreach next [$other_inst getITerms] {
          if {$next ne $other && [$next getSigType] eq "SIGNAL" && [$next getNet] ne "NULL"} {
            lappend nets [$next getNet] [expr {$depth + 1}]
          }
        }
      }
    }
  }
  return {}
}

proc ::cluster::pin_y {iterm} {
  set best {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$best eq ""} {
        set best $y
      }
    }
  }
  if {$best eq ""} {
    ::flow::fail "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
  }
  set inst [$iterm getInst]
  set origin [lindex [$inst getOrigin] 1]
  return [expr {$origin + $best}]
}

# Give each fence's registers the placer's places in the order of their pins
# Global placement keeps the stream registers inside their 3 um fences, which
# run 10 um past the pins at either end, but not in pin order. In run c10 one
# register stood 31.5 um from its pin against the 30 um of make cluster-check.
# The lowest place goes to the register of the lowest pin, and detailed
# placement legalizes after.
set block [ord::get_db_block]
set ordered 0
foreach group [$block getGroups] {
  if {![regexp {^(distributor|merger)_near\d+$} [$group getName]]} {
    continue
  }
  set registers {}
  set places {}
  foreach inst [$group getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set iterm [::cluster::register_pin $inst]
    if {$iterm eq ""} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend registers [list $inst [::cluster::pin_y $iterm]]
    lappend places [list $x $y]
  }
  if {[llength $registers] == 0} {
    ::flow::fail "fence [$group getName] holds no register next to a partition pin"
  }
  set registers [lsort -integer -index 1 $registers]
  set places [lsort -integer -index 1 $places]
  foreach register $registers place $places {
    [lindex $register 0] setLocation {*}$place
  }
  incr ordered [llength $registers]
  ::flow::say "[$group getName]: [llength $registers] registers in the order of their pins"
}
if {$ordered == 0} {
  ::flow::fail "no stream fence found to order"
}
