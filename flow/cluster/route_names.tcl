# Net names before detailed routing

# Rename each net that shares an instance's name
# The clock scripts name a buffer's output net after the buffer, which the
# database allows and a Verilog netlist does not.
set block [ord::get_db_block]
set count 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new_name "${name}_net"
  if {[$block findNet $new_name] ne "NULL"} {
    error "cannot rename net $name: $new_name exists"
  }
  $net rename $new_name
  incr count
}
puts "flow: $count nets renamed after the instances that share their names"
