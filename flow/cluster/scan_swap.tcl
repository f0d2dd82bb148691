# Cluster scan flop swap

source [file join [file dirname [info script]] setup.tcl]

# Swap every flop for its scan twin
# DFFHQNxN and SDFHxN share D, CLK and QN. Each swap keeps the instance name
# and location and ties SE to scan_en. SI is joined after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [::flow::port_net scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x\d+)_} $name {SDFH\1_} twin_name]} {
    if {[string match DFF* $name]} {
      ::flow::fail "flop [$inst getName] ($name) has no scan twin"
    }
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    ::flow::fail "no scan twin $twin_name"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set region [$inst getRegion]
  set group [$inst getGroup]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $inst_name]
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  if {$region ne "NULL"} {
    $region addInst $scan
  }
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
::flow::say "$swapped flops swapped for scan flops"
