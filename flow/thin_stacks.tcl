# SINGLE CUTS AT THE FOOT OF THE SUPPLY STACKS
# The power stage stacks two cuts a layer from the M2 rails to M9, which gives the upper
# levels pads that the router can pass (single cuts left 54 x 54 nm M6 stubs and 6,965 M6
# spacing violations in route 3). On M3, though, the two-cut pads of V2 and V3 are 132 nm
# wide across the layer's direction and block about five M3 tracks at every stack, and a
# column of them stands under every M9 strap, one rail in two. In route 4 every one of its
# 7,385 M3 markers against a supply net lay on such a column, mostly in the bank pin
# channels, where single cuts (route 3) had left 1,458. Here the V2 and V3 arrays of the
# core grid's stacks are replaced by the kit's single-cut vias VIA23 and VIA34, centred
# where the pair was, so that the M3 pad is 18 nm wide; V4 and above keep two cuts, whose
# M4 pad (160 nm along the rail) holds the single V3 cut. Placement and global routing were
# judged with the two-cut blockage, which only overstates the M3 blockage for them.
#
# Sourced by the route stage before detailed routing. Counts the replaced arrays and stops
# the stage if none or an unexpected shape is found.
proc thin_supply_stacks {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set replaced 0
  foreach {pattern single} {VIA23_1_2_114* VIA23 VIA34_1_2_114* VIA34} {
    set tech_via [$tech findVia $single]
    if {$tech_via eq "NULL"} {
      error "thin_supply_stacks: the kit has no via $single"
    }
    foreach net {VDD VSS} {
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] || [$box getBlockVia] eq "NULL" || ![string match $pattern [[$box getBlockVia] getName]]} {
            continue
          }
          # The centre of the array's cuts, from the via's cut shapes.
          set cuts {}
          foreach shape [[$box getBlockVia] getBoxes] {
            if {[[$shape getTechLayer] getType] eq "CUT"} {
              lappend cuts $shape
            }
          }
          if {[llength $cuts] != 2} {
            error "thin_supply_stacks: [[$box getBlockVia] getName] has [llength $cuts] cuts, not 2"
          }
          lassign [$box getViaXY] x y
          set cx [expr {$x + ([tcl::mathfunc::min {*}[lmap c $cuts {$c xMin}]] + [tcl::mathfunc::max {*}[lmap c $cuts {$c xMax}]]) / 2}]
          set cy [expr {$y + ([tcl::mathfunc::min {*}[lmap c $cuts {$c yMin}]] + [tcl::mathfunc::max {*}[lmap c $cuts {$c yMax}]]) / 2}]
          set type [$box getWireShapeType]
          odb::dbSBox_destroy $box
          odb::dbSBox_create $swire $tech_via $cx $cy $type
          incr replaced
        }
      }
    }
  }
  if {$replaced == 0} {
    error "thin_supply_stacks: no two-cut V2 or V3 array found"
  }
  puts "thin_supply_stacks: $replaced two-cut V2 and V3 arrays replaced by single cuts"
  return $replaced
}
