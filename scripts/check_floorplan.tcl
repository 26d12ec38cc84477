set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/2_floorplan.odb"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build_dir/4_place.odb"}]
source flow/scan.tcl

set failures 0
proc result {item ok detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr failures
  }
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc area {box} {
  return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

foreach file [list $floorplan_db $placed_db] {
  if {![file exists $file]} {
    puts "FAIL missing database $file"
    exit 1
  }
}

# UTILIZATION
# The start figure is read from the floorplan database, before scan, taps and repair.
read_db $placed_db
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $floorplan_db
set start_block [[$start_db getChip] getBlock]
set used 0.0
foreach inst [$start_block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    set used [expr {$used + [area [$inst getBBox]]}]
  }
}
set start [expr {100.0 * $used / [area [$start_block getCoreArea]]}]
result utilization [expr {abs($start - 53.0) <= 3.0}] [format "%.1f %% at the floorplan (53 %% +/- 3)" $start]

set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [area [$inst getBBox]]}]
}
set placed [expr {100.0 * $used / [area $core]}]
result placed_utilization [expr {$placed <= 70.0}] [format "%.1f %% after placement (at most 70)" $placed]

# MACROS
set banks [dict create]
set descriptor_ram ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 {
      regexp {\[([0-9]+)\\?\]} [$inst getName] -> index
      dict set banks $index $inst
    }
    fakeregfile_128x64 {
      set descriptor_ram $inst
    }
  }
}
set bank_count [dict size $banks]

# Expected place of each bank: the U runs from the south end of the west column over the
# north row to the south end of the east column.
set expected [dict create]
dict set expected 0 {west lower MY}
dict set expected 1 {west upper MY}
for {set i 2} {$i < $bank_count - 2} {incr i} {
  dict set expected $i [list north upper [expr {$i % 2 == 0 ? "MY" : "R0"}]]
}
dict set expected [expr {$bank_count - 2}] {east upper R0}
dict set expected [expr {$bank_count - 1}] {east lower R0}

# The lower bank of a side column stands one M4 track pitch below the upper one.
set m4 [[ord::get_db_tech] findLayer M4]
set stack_gap [$m4 getPitch]
set problems {}
set previous_right [$core xMin]
foreach index [lsort -integer [dict keys $banks]] {
  set inst [dict get $banks $index]
  set box [$inst getBBox]
  lassign [dict get $expected $index] column level orientation
  if {[$inst getOrient] ne $orientation} {
    lappend problems "bank $index is [$inst getOrient], not $orientation"
  }
  set top [expr {$level eq "upper" ? [$core yMax] : [$core yMax] - [$box getDY] - $stack_gap}]
  if {[$box yMax] != $top} {
    lappend problems [format "bank %d top at %.3f, not %.3f" $index [microns [$box yMax]] [microns $top]]
  }
  switch $column {
    west {
      if {[$box xMin] != [$core xMin]} {
        lappend problems "bank $index is not on the west edge"
      }
    }
    east {
      if {[$box xMax] != [$core xMax]} {
        lappend problems "bank $index is not on the east edge"
      }
    }
    north {
      if {[$box xMin] < $previous_right} {
        lappend problems "bank $index is out of order along the north row"
      }
    }
  }
  if {$level eq "upper"} {
    set previous_right [$box xMax]
  }
}
if {$descriptor_ram eq ""} {
  lappend problems "no descriptor RAM"
} else {
  set box [$descriptor_ram getBBox]
  set centre [expr {([$core xMin] + [$core xMax]) / 2}]
  set north_bottom [expr {[$core yMax] - [[[dict get $banks 1] getBBox] getDY]}]
  if {abs(([$box xMin] + [$box xMax]) / 2 - $centre) > [$core dx] / 10 || [$box yMax] > $north_bottom} {
    lappend problems "descriptor RAM is not in the centre below the north row"
  }
}
result macros [expr {$bank_count >= 6 && [llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "$bank_count banks in a U flush north, descriptor RAM in the centre"}]

# MACRO PINS ON THE TRACKS
# Every signal pin of a macro on M4 must lie on an M4 track, or the router cannot reach it
# without spacing violations against its neighbours, 48 nm apart.
set track_grid [$block findTrackGrid $m4]
set tracks [$track_grid getGridY]
set track_origin [lindex $tracks 0]
set track_step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set problems {}
set pin_count 0
foreach inst [concat [dict values $banks] $descriptor_ram] {
  set off 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set on_m4 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq $m4} {
          set on_m4 1
        }
      }
    }
    if {!$on_m4} {
      continue
    }
    incr pin_count
    set box [$iterm getBBox]
    if {(([$box yMin] + [$box yMax]) / 2 - $track_origin) % $track_step != 0} {
      incr off
    }
  }
  if {$off > 0} {
    lappend problems "$off pins of [$inst getName] off the M4 tracks"
  }
}
result macro_pins [expr {$pin_count > 0 && [llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "$pin_count macro pins on M4, all on the M4 tracks"}]

# KEEP-OUTS
set problems {}
foreach inst [concat [dict values $banks] $descriptor_ram] {
  if {[$inst getHalo] eq "NULL"} {
    lappend problems "[$inst getName] has no halo"
    continue
  }
  set halo [$inst getHalo]
  set box [$inst getBBox]
  set left [expr {[$box xMin] - [$halo xMin]}]
  set bottom [expr {[$box yMin] - [$halo yMin]}]
  set right [expr {[$box xMax] + [$halo xMax]}]
  set top [expr {[$box yMax] + [$halo yMax]}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $right && [$row_box xMax] > $left && [$row_box yMin] < $top && [$row_box yMax] > $bottom} {
      lappend problems "a row enters the halo of [$inst getName]"
      break
    }
  }
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
set channels 0
set north [lsort -integer -index 1 [lmap inst [dict values $banks] {
  set box [$inst getBBox]
  expr {[$box yMax] == [$core yMax] ? [list $inst [$box xMin]] : [continue]}
}]]
for {set i 0} {$i < [llength $north] - 1} {incr i} {
  set left [[lindex $north $i 0] getBBox]
  set right [[lindex $north [expr {$i + 1}] 0] getBBox]
  if {[$right xMin] - [$left xMax] <= 0} {
    continue
  }
  incr channels
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] >= [$left xMax] && [$box xMax] <= [$right xMin]
        && [$box yMin] < [$left yMin] && [$box yMax] >= [$left yMin]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend problems "no soft blockage at the mouth of channel $i"
  }
}
result keep_outs [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "halos on [expr {$bank_count + 1}] macros, $soft soft blockages over $channels channel mouths"}]

# PIN SIDES
set problems {}
set previous [dict create south -1 west -1 east -1]
set listed 0
set file [open constraints/pin_order.cfg]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line edge name
  incr listed
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    lappend problems "$name is not a port"
    continue
  }
  set box [$port getBBox]
  set layer [[[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$layer ne [dict get {south M5 west M4 east M4} $edge]} {
    lappend problems "$name is on $layer"
  }
  switch $edge {
    south { set on_edge [expr {[$box yMin] == [$die yMin]}] ; set position [$box xMin] }
    west  { set on_edge [expr {[$box xMin] == [$die xMin]}] ; set position [$box yMin] }
    east  { set on_edge [expr {[$box xMax] == [$die xMax]}] ; set position [$box yMin] }
  }
  if {!$on_edge} {
    lappend problems "$name is not on the $edge edge"
  } elseif {$position <= [dict get $previous $edge]} {
    lappend problems "$name is out of order on the $edge edge"
  }
  dict set previous $edge $position
}
close $file
set signal_ports [llength [lmap port [$block getBTerms] {expr {[$port getSigType] in {POWER GROUND} ? [continue] : $port}}]]
if {$listed != $signal_ports} {
  lappend problems "the pin order lists $listed ports, the design has $signal_ports"
}
set clock_x [[[$block findBTerm clk_core] getBBox] xMin]
if {abs($clock_x - ([$die xMin] + [$die xMax]) / 2) > [$die dx] / 20} {
  lappend problems "clk_core is not at the middle of the south edge"
}
result pin_sides [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "$listed ports on their edges in order (M5 south, M4 west and east)"}]

# SCAN CHAINS
# Each chain is followed from scan_in through the SI pins to scan_out, across any buffers
# that repair has put on the way.
proc next_stage {net} {
  set pending [list $net]
  set found {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[$iterm isInputSignal] && ([buffer_or_inverter $inst] || [string match scan_out_*_gate [$inst getName]])} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend found [$port getName]
      }
    }
  }
  return $found
}

set problems {}
set lengths {}
set chained 0
for {set index 0} {$index < 32} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend problems "scan_in\[$index\] is missing or unconnected"
    continue
  }
  set net [$port getNet]
  set flops {}
  while 1 {
    set next [next_stage $net]
    if {[llength $next] != 1} {
      lappend problems "chain $index branches or stops after [llength $flops] flops"
      break
    }
    set next [lindex $next 0]
    if {[string match scan_out* $next]} {
      if {$next ne "scan_out\[$index\]"} {
        lappend problems "chain $index ends at $next"
      }
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
    if {[llength $flops] > 100000} {
      lappend problems "chain $index loops"
      break
    }
  }
  set roots [lsort -unique [lmap flop $flops {flop_domain $flop}]]
  if {[llength $roots] > 1} {
    lappend problems "chain $index mixes clock roots $roots"
  }
  if {[llength $flops] && [synchronizer_first_stage [lindex $flops end]]} {
    lappend problems "chain $index ends on the first stage of a synchronizer"
  }
  lappend lengths [llength $flops]
  incr chained [llength $flops]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  lappend problems "$chained flops in chains, $scan_flops scan flops in the design"
}
# Shift time is set by the longest chain, which must stay within 10% of an even share. A
# clock root with few flops (the ring) gives a short chain, because no chain mixes roots.
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set even_share [expr {double($scan_flops) / 32}]
if {$longest > 1.10 * $even_share} {
  lappend problems [format "the longest chain has %d flops, over 10 %% above an even share of %.0f" $longest $even_share]
}
result scan_chains [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : [format "32 chains of %d to %d flops (even share %.0f), one clock root each" $shortest $longest $even_share]}]

# ROUTING LAYERS
# Via stacks leave small fill patches on M3 to M8, which are not straps.
set problems {}
set tech [[ord::get_db] getTech]
set top_signal [$block getMaxRoutingLayer]
if {$top_signal < 1 || $top_signal > [[$tech findLayer M7] getRoutingLevel]} {
  lappend problems "the top signal layer is set to level $top_signal, above M7"
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      switch [$box getWireShapeType] {
        STRIPE - RING {
          if {$layer ni {M8 M9}} {
            lappend problems "$name has a strap on $layer"
          }
        }
        FOLLOWPIN {
          if {$layer ni {M1 M2}} {
            lappend problems "$name has a rail on $layer"
          }
        }
      }
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          lappend problems "$name has a pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}
result routing_layers [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lsort -unique $problems] "; "] : "signals up to M7, supply straps and pins on M8 and M9"}]

if {$failures} {
  puts "floorplan check: $failures items failed"
  exit 1
}
puts "floorplan check: all items passed"
