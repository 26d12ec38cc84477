set input_db $::env(BUILD_DIR)/2_floorplan.odb
source flow/common.tcl
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_connect -grid core -layers {M1 M2}

# VDD and VSS alternate every 2.16 um on M9, so that any channel over 4.72 um wide holds a
# full strap of each.
add_pdn_stripe -grid core -layer M9 -width 0.400 -spacing 1.760 -pitch 4.320 -offset 1.000

# Stacks of two cuts a layer. Single cuts block fewer tracks on paper, but pdngen then
# lands them on short stubs (84 x 24 nm on M4, 54 x 54 nm on M6, 32 x 70 nm on M7, a bare
# cut enclosure on M5), and after two router iterations such a grid left 8,869 M5
# end-of-line and 6,965 M6 spacing violations (route 3), where stacks of two cuts, on
# 138 x 54 nm pads on M5 and 168 x 54 nm on M6, left 174 and 324 (route 1).
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114

# MACRO GRID
# The SRAM supply stripes run east to west on M4 and are reached by stacks from M9.
define_pdn_grid -name macros -macro -cells {fakeram7_64x256 fakeregfile_128x64} \
  -voltage_domains CORE -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 2 -cut_pitch 0.114

pdngen

# M8 STRAPS
# pdngen drops every stack that passes through a strap of its own net, so an M8 strap laid
# over a rail would cut that rail off from M9. The straps are drawn here instead, each
# centred on a rail segment of its own net, where it takes in the M8 pads of that rail's
# stacks and so joins every M9 strap of the net that the rail meets. The other net's pads
# then stand a full row from the strap's centre (0.27 - 0.10 - 0.02 = 0.15 um of space,
# over the 0.12 um that the deck asks beside a 188 nm pad edge). VDD rails lie an odd
# number of rows above the core edge, and 9 rows separate each VDD strap from the next VSS
# strap, so a channel along the rows over 5.06 um wide holds one of each.
proc net_wires {net layer type} {
  set wires {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer && [$wire getWireShapeType] eq $type} {
        lappend wires $wire
      }
    }
  }
  return $wires
}

set row_height 0.270
set m8_width [ord::microns_to_dbu 0.200]
set m8_pitch [ord::microns_to_dbu [expr {18 * $row_height}]]
set m8 [[ord::get_db_tech] findLayer M8]
set first_vdd [tcl::mathfunc::min {*}[lmap wire [net_wires VDD M2 FOLLOWPIN] {expr {([$wire yMin] + [$wire yMax]) / 2}}]]
foreach net {VDD VSS} start [list $first_vdd [expr {$first_vdd + $m8_pitch / 2}]] {
  set swire [lindex [[$block findNet $net] getSWires] 0]
  set straps 0
  set pads [net_wires $net M8 DRCFILL]
  foreach wire [net_wires $net M2 FOLLOWPIN] {
    set centre [expr {([$wire yMin] + [$wire yMax]) / 2}]
    if {($centre - $start) % $m8_pitch != 0} {
      continue
    }

    # A stack at the end of a rail can reach a few nanometres past it, which would leave
    # a step shorter than the deck's 40 nm at the strap's end.
    set left [$wire xMin]
    set right [$wire xMax]
    foreach pad $pads {
      if {[$pad yMin] < $centre && [$pad yMax] > $centre && [$pad xMax] >= $left && [$pad xMin] <= $right} {
        set left [expr {min($left, [$pad xMin])}]
        set right [expr {max($right, [$pad xMax])}]
      }
    }
    odb::dbSBox_create $swire $m8 $left [expr {$centre - $m8_width / 2}] \
      $right [expr {$centre + $m8_width / 2}] STRIPE
    incr straps
  }
  puts "$net: $straps M8 strap segments"
}

# CHECKS
set failed 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports_dir/3_pdn_$net.rpt} message]} {
    puts "ERROR: $net grid: $message"
    set failed 1
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  puts "ERROR: $unconnected supply pins are not connected"
  set failed 1
}
if {$failed} {
  exit 1
}

write_db $build_dir/3_pdn.odb
