# Die and macro outlines

read_db $::env(IR_MAPS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {box} {
  global dbu
  return [format "%.4f %.4f %.4f %.4f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

puts "outline: block [$block getName]"
puts "outline: die [microns [$block getDieArea]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts "outline: macro [$inst getName] [$master getName] [microns [$inst getBBox]]"
  }
}
