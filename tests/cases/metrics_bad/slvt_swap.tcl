# SLVT swap

# Load the SLVT cells, which the partition's database does not carry
set lef [file join $::env(FLOW_HOME) platforms asap7 lef asap7sc7p5t_28_SL_1x_220121a.lef]
read_lef -library $lef

# Swap every second standard cell for its SLVT twin
set db [ord::get_db]
set count 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> base flavour] || [$master isFiller] ||
      [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {[incr count] % 2} {
    continue
  }
  set twin [$db findMaster ${base}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
if {!$swapped} {
  error "no cell could be swapped"
}
puts "metrics: patch: $swapped cells swapped for SLVT"
