# Wide column channel

# Move u_part0 3 um west, which opens its channel to u_part1 to about 15 um
set block [ord::get_db_block]
set inst [$block findInst u_part0]
if {$inst eq "NULL"} {
  error "no u_part0 in [$block getName]"
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x - 3 * [$block getDbUnitsPerMicron]}] $y
puts "metrics: patch: u_part0 moved 3 um west"
