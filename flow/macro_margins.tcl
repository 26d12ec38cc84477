# MACRO KEEP-OUTS
# Outlines of the macros grown by a margin, and a test of a point against them, for cells that
# a stage places on a line between a driver and its loads.
proc macro_margins {margin} {
  set margin [ord::microns_to_dbu $margin]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                       [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  return $boxes
}

proc inside_macro {boxes x y} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return 1
    }
  }
  return 0
}

# The point of the line from a driver to its loads' centroid nearest the middle that lies
# outside every box, tried at the given shares of the line; none if each lies inside one.
proc repeater_point {boxes driver load_x load_y shares} {
  lassign $driver driver_x driver_y
  foreach share $shares {
    set x [expr {round($driver_x + $share * ($load_x - $driver_x))}]
    set y [expr {round($driver_y + $share * ($load_y - $driver_y))}]
    if {![inside_macro $boxes $x $y]} {
      return [list $x $y]
    }
  }
  return {}
}
