# Damaged copy for check-leaves: the clock pins of one leaf buffer are moved onto the leaf
# buffer nearest it, which then drives more than 24.
read_db $::env(DAMAGE_INPUT)
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match *_leaf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend leaves $inst
  }
}
set first [lindex $leaves 0]
lassign [$first getLocation] x y
set nearest ""
foreach inst [lrange $leaves 1 end] {
  lassign [$inst getLocation] other_x other_y
  set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $inst
    set nearest_distance $distance
  }
}
set target [[$first findITerm Y] getNet]
foreach iterm [[[$nearest findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $target
  }
}
puts "moved the clock pins of [$nearest getName] onto [$first getName]"
write_db $::env(DAMAGE_OUTPUT)
