# deliberate test bug
# Three in ten RVT and LVT cells take the SLVT master of the same function, which puts
# the SLVT share near 33 %. Instances marked dont_touch (the clock muxes) cannot change
# master and are passed over.
read_db $::env(DAMAGE_INPUT)
set db [ord::get_db]
set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}
      || [$inst isDoNotTouch]
      || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} {
    continue
  }
  if {[incr index] % 10 < 3} {
    $inst swapMaster [$db findMaster ${stem}SL]
    incr swapped
  }
}
puts "swapped $swapped of $index RVT and LVT cells to SLVT"
write_db $::env(DAMAGE_OUTPUT)
