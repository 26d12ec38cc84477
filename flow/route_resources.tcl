# ROUTING LAYERS AND GLOBAL-ROUTE RESOURCES
# Shared by the global-route and ECO stages, so that the incremental global route of the ECO
# sees the same resources as the first one.
#
# Signals stay on M2 to M7 (M1 only for pin access), and clock nets on M5 to M7. Each layer
# keeps 15% of its tracks back for the detailed router. At 25%, the placed design still
# overflowed 182 edges after 25 rounds, all at the mouth of one bank's channel.
#
# Around the mouth of each pin channel of the north row the detailed router needs more than
# that. Every bank's write data leaves the lane registers beside the descriptor RAM, under
# the middle of the row, and passes the mouths on its way to the banks, while the channels'
# own logic reaches its pins there on M2 and M3. On groute 6 the guides crossing the 16 um
# band below bank 3's west corner took 78% of the raw M2 tracks and 76% of M4 (route 1, whose
# lane registers were not seated there: 65% and 67%), and the vertical guides in the channel
# between banks 2 and 3 84% of M3; route 4 left 43% of its markers in these two channels,
# mostly M2 and M3. In each channel, and in a band 22 um deep below the row that reaches 16 um
# either side of it, the global router's region adjustment is 0.45 on M2 and 0.40 on M3 and
# M4. On cts 9 this took the derated M2 resources of the whole die from 980,860 to 870,741,
# left no overflow, and moved the through traffic up to M5 to M7: across that band below bank
# 3, 136 M2, 158 M4 and 152 M6 guides against 235, 248 and 142 without the zones; along the
# channel between banks 2 and 3, 428 M3, 542 M5 and 320 M7 against 685, 505 and 231.
proc channel_mouth_zones {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  # A zone keeps clear of every macro by its halo and one more micron: over a macro's
  # obstruction the layers have no capacity left, and a region adjustment there wrapped the
  # capacity round to some 65,000 tracks an edge (the resource table read -2,290% on M2).
  set margin [ord::microns_to_dbu [expr {2.16 + 1.0}]]
  set macros {}
  set north {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                         [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    if {[$box yMax] >= [$core yMax] - [ord::microns_to_dbu 1.0]} {
      lappend north [list [$box xMin] [$box xMax] [$box yMin]]
    }
  }
  set north [lsort -integer -index 0 $north]
  set side [ord::microns_to_dbu 16.0]
  set depth [ord::microns_to_dbu 22.0]
  set zones {}
  for {set i 1} {$i < [llength $north]} {incr i} {
    set left [lindex $north $i-1 1]
    set right [lindex $north $i 0]
    if {$right - $left < [ord::microns_to_dbu 1.0]} {
      continue
    }
    set row_bottom [expr {min([lindex $north $i-1 2], [lindex $north $i 2])}]
    set bottom [expr {$row_bottom - $depth}]
    # The channel itself, from the band below the row to the core's top edge. The two zones
    # do not overlap, since each would take its share again.
    if {$right - $left > 2 * $margin} {
      lappend zones [list [expr {$left + $margin}] [expr {$row_bottom - $margin}] [expr {$right - $margin}] [$core yMax]]
    }
    # The band below the row, 16 um either side of the channel, cut short at any macro.
    set band [list [expr {max([$core xMin], $left - $side)}] $bottom \
                   [expr {min([$core xMax], $right + $side)}] [expr {$row_bottom - $margin}]]
    set centre [expr {($left + $right) / 2}]
    foreach macro $macros {
      lassign $macro mx0 my0 mx1 my1
      if {$mx1 <= [lindex $band 0] || $mx0 >= [lindex $band 2] || $my1 <= [lindex $band 1] || $my0 >= [lindex $band 3]} {
        continue
      }
      if {$mx1 <= $centre} {
        lset band 0 $mx1
      } elseif {$mx0 >= $centre} {
        lset band 2 $mx0
      } else {
        error "channel_mouth_zones: a macro stands in the mouth of the channel at [ord::dbu_to_microns $centre] um"
      }
    }
    lappend zones $band
  }
  if {[llength $zones] == 0} {
    error "channel_mouth_zones: no pin channel found in the north row"
  }
  return $zones
}

# A layout that keeps its detailed wires gets no zones: the zones' adjustment on capacity that
# the wires had already taken to zero wrapped to about 65,530 tracks an edge (GRT-0113,
# GRT-0114), so the nets routed around those wires met capacity that did not exist.
proc set_route_resources {{with_zones 1}} {
  set_routing_layers -signal M2-M7 -clock M5-M7
  set_global_routing_layer_adjustment M2-M7 0.15
  if {!$with_zones} {
    return 0
  }
  set zones [channel_mouth_zones]
  foreach zone $zones {
    set region [lmap value $zone {ord::dbu_to_microns $value}]
    foreach {layer adjustment} {M2 0.45 M3 0.40 M4 0.40} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
    }
    puts "channel mouth zone: [lmap value $region {format %.2f $value}]"
  }
  return [llength $zones]
}
