proc violation_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# GUIDES
# The detailed router routes a net only along its global-route guides and passes over a net
# with none without a word: eco 7 left 722 nets open that way. Every net with two pins or
# more must have a guide before the detailed route starts.
proc check_guides {} {
  set missing {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      lappend missing [$net getName]
    }
  }
  if {[llength $missing]} {
    error "check_guides: [llength $missing] nets have no global-route guide, such as [lrange $missing 0 4]"
  }
}

# DETAILED ROUTE AND FILL
# Signals run on M2 to M7, with M1 for pin access. A filler must match the implant of the
# cells beside it, so decap and filler cells are listed in all three threshold voltages; an
# RVT-only list stops at the first LVT gap (DPL-0050).
proc route_and_fill {drc_report} {
  set_routing_layers -signal M2-M7 -clock M5-M7
  detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

  set fill_cells {}
  foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fill_cells
  connect_supplies
  check_placement
  return [violation_count $drc_report]
}
