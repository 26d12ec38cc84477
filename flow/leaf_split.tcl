# LEAVES ACROSS A MACRO
# A leaf of the clock tree (a leaf buffer or a copy of a clock gate) should drive registers on
# one side of a macro only (design review L4). On route 8 the leaf rx_leaf_69 drove 17 lane
# registers on both sides of the descriptor RAM over 153 um of routed wire, and 14 of its
# clock pins were over the 60 ps slew limit at TT in signoff 3. Each such leaf is split here
# at the macro: the registers on the far side of the macro from the leaf get a copy of the
# leaf cell, fed from the same input nets and placed at their centroid. The new cell is
# legalized by the caller with every other cell locked.

proc leaf_macro_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# The leaf cells: cells kept from repair whose output drives only register clock pins.
proc leaf_cells {block} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} {
      continue
    }
    set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[$load isDoNotTouch] || [[$load getMaster] isBlock]} {
        set sinks {}
        break
      }
      lappend sinks $iterm
    }
    if {[llength $sinks] > 1} {
      lappend leaves [list $inst $net $sinks]
    }
  }
  return $leaves
}

proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The first macro that the sinks lie on both sides of, as {axis cut}, axis 0 for a cut at an
# x and 1 for a cut at a y; empty if there is none.
proc leaf_cut {sinks macros} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [iterm_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  foreach macro $macros {
    lassign $macro name left bottom right top
    if {$x_min < $left && $x_max > $right && $y_max > $bottom && $y_min < $top} {
      return [list 0 [expr {($left + $right) / 2}] $name]
    }
    if {$y_min < $bottom && $y_max > $top && $x_max > $left && $x_min < $right} {
      return [list 1 [expr {($bottom + $top) / 2}] $name]
    }
  }
  return {}
}

# Splits every leaf across a macro. Returns the nets whose pins changed, for rerouting; the
# copies are left PLACED at their centroids for the caller to legalize.
proc split_leaves_at_macros {report} {
  set block [ord::get_db_block]
  set macros [leaf_macro_boxes $block]
  set changed {}
  set copies {}
  set channel [open $report a]
  foreach leaf [leaf_cells $block] {
    lassign $leaf inst net sinks
    set cut [leaf_cut $sinks $macros]
    if {![llength $cut]} {
      continue
    }
    lassign $cut axis at macro
    set own [lindex [iterm_centre [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]] $axis]
    set near {}
    set far {}
    foreach iterm $sinks {
      if {([lindex [iterm_centre $iterm] $axis] < $at) == ($own < $at)} {
        lappend near $iterm
      } else {
        lappend far $iterm
      }
    }
    set master [$inst getMaster]
    set name [$inst getName]_split
    set copy [odb::dbInst_create $block $master $name]
    lappend copies $copy
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
        continue
      }
      if {$pin_net eq $net} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $output
      } else {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $pin_net
        lappend changed $pin_net
      }
    }
    set x 0
    set y 0
    foreach iterm $far {
      lassign [iterm_centre $iterm] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
      $iterm disconnect
      $iterm connect $output
    }
    set x [expr {$x / [llength $far] - [$master getWidth] / 2}]
    set y [expr {$y / [llength $far] - [$master getHeight] / 2}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend changed $net $output
    puts $channel [format "leaf %s split at %s: %d clock pins kept, %d moved to %s" \
                     [$inst getName] $macro [llength $near] [llength $far] $name]
  }
  close $channel
  # The copies are tied to the supplies before they are kept from repair, since
  # global_connect passes over kept cells.
  global_connect
  foreach copy $copies {
    $copy setDoNotTouch 1
  }
  return $changed
}
