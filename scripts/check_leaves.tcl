# Leaf level of the clock trees in a database: every leaf (a buffer or clock-gate copy whose
# net reaches only register clock pins) drives at most 24 pins and none reaches registers on
# both sides of a macro. Leaves under 6 pins are listed. Exits 1 on a miss.
read_db $::env(CHECK_LEAVES_DB)
set block [ord::get_db_block]
source flow/leaf_split.tcl
set macros [leaf_macro_boxes $block]

set sizes {}
set small {}
set misses {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match ICG* $master]} {
    continue
  }
  set net [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [[$iterm getInst] getMaster]
    if {[$load isBlock] || [regexp {^(BUF|ICG|AO22)} [$load getName]]} {
      set sinks {}
      break
    }
    lappend sinks $iterm
  }
  if {![llength $sinks]} {
    continue
  }
  set count [llength $sinks]
  lappend sizes $count
  if {$count < 6} {
    lappend small "[$inst getName] ($count)"
  }
  if {$count > 24} {
    lappend misses "[$inst getName] drives $count clock pins, over 24"
  }
  set cut [leaf_cut $sinks $macros]
  if {[llength $cut]} {
    lappend misses "[$inst getName] reaches registers on both sides of [lindex $cut 2]"
  }
}

if {![llength $sizes]} {
  puts "LEAVES FAIL no leaf found in $::env(CHECK_LEAVES_DB)"
  exit 1
}
puts "[llength $sizes] leaves, [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes] clock pins"
puts "leaves under 6 pins: [llength $small] [join $small {, }]"
foreach miss $misses {
  puts "LEAVES FAIL $miss"
}
if {[llength $misses]} {
  puts "LEAVES FAIL [llength $misses] leaves over 24 pins or across a macro"
  exit 1
}
puts "LEAVES PASS every leaf within 24 pins and on one side of each macro"
