# REPEATERS ON ROUTED NETS OVER THE SLEW LIMIT
# Some routed nets are over their slew limit because of their wire, not their driver: on
# route 9, after the threshold-voltage ECO had made every such driver SL, 43 pins on 7 nets
# were still over 320 ps at SS (signoff 7). Two of the drivers were BUFx16f with 13 to 16 ps
# at their output and 450 to 580 ps at loads some 90 um away; the others were a flip-flop's QN
# and small buffers with 40 to 52 fF of wire. A faster flavour cannot mend these, and a larger
# driver little: the wire's RC must be split.
#
# This stage reads the routed layout (6_route.odb) and its extraction at SS. The drivers of
# nets over the slew limit are made SL, and every net still over it gets one repeater
# (REPEAT_BUFFER). The repeater drives the net's far loads and stands midway between the
# driver and their centroid; the loads near the driver stay on it. Only the repeaters are
# legalized (every other cell is locked), and only the split nets lose their wires.
#
# Sessions, each a run of openroad on this script:
#   extract  the routed layout's extraction (extraction drops the router's patches, so the
#            database is read untouched by the other sessions)
#   insert   the repeaters, legalization, and a global route of the changed nets around every
#            other net's wire; writes 6_repeat_groute.odb
#   route    the detailed route, in one of two modes:
#            changed  every other net keeps its wire; tried first
#            whole    every signal and clock wire is taken up and every net is routed again
#                     along its guide: the guides of route 9's global route for the nets that
#                     were not changed, and the new ones for the changed nets
# The changed mode can stop with DRT-1231 on a pin of a net that kept its wire (eco 2, 3 and 6,
# and every route of repeaters on route 9 so far: u_gather.in_data[482]/SE at half of the first
# iteration). It is then tried once more with that pin's net taken up, and after a second stop
# the whole mode runs; as a first route, it meets every pin without a wire.
# The stage writes 6_repeat.odb; the threshold-voltage ECO reads it (VT_FROM = repeat).

set session [expr {[info exists ::env(REPEAT_SESSION)] ? $::env(REPEAT_SESSION) : ""}]

# EXTRACTION
if {$session eq "extract"} {
  set corners fast
  set input_db $::env(BUILD_DIR)/6_route.odb
  source flow/common.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(BUILD_DIR)/6_repeat_input.spef
  exit
}

# REPEATERS
if {$session eq "insert"} {
  set corners slow
  set input_db $::env(BUILD_DIR)/6_route.odb
  source flow/common.tcl
  set block [ord::get_db_block]
  set summary $reports_dir/6_repeat_summary.rpt
  set ::clock_tree_built 1
  # The extraction is read before the constraints and again after them, as in the ECO's repair
  # sessions (design review R18).
  estimate_parasitics -placement
  read_spef $::env(BUILD_DIR)/6_repeat_input.spef
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  read_spef $::env(BUILD_DIR)/6_repeat_input.spef

  # Nets with a pin over its slew limit, with the lowest limit on each, from the check report.
  proc slew_nets {file} {
    report_check_types -max_slew -violators > $file
    set channel [open $file]
    set limits [dict create]
    set pins 0
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name limit]} {
        set net [get_full_name [get_nets -of_objects [get_pins $name]]]
        if {![dict exists $limits $net] || $limit < [dict get $limits $net]} {
          dict set limits $net $limit
        }
        incr pins
      } elseif {[string match "*VIOLATED*" $line]} {
        error "repeat: unparsed slew report line: $line"
      }
    }
    close $channel
    return [list $pins $limits]
  }
  lassign [slew_nets $reports_dir/6_repeat_slew_before.rpt] pins_over limits
  set channel [open $summary w]
  puts $channel "pins over their slew limit at SS on the routed extraction: $pins_over, on [dict size $limits] nets"
  close $channel

  # A driver that is not SL yet is made SL first, as the threshold-voltage ECO would make it
  # (same outline and pins, no wire changes), so that only nets that no flavour can mend get a
  # repeater: on route 9, 23 nets were over the limit, and 7 still were after the ECO.
  set swapped 0
  foreach name [dict keys $limits] {
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction==output"] {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set master [$inst getMaster]
      if {[$inst isDoNotTouch] || ![regsub {_(R|L)$} [$master getName] _SL twin_name]} {
        continue
      }
      set clock_driver 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock_driver 1
        }
      }
      set twin [[ord::get_db] findMaster $twin_name]
      if {$clock_driver || $twin eq "NULL"} {
        continue
      }
      if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        error "repeat: $twin_name differs in outline from [$master getName]"
      }
      replace_cell [get_cells -of_objects $pin] [get_lib_cells $twin_name]
      incr swapped
    }
  }
  lassign [slew_nets $reports_dir/6_repeat_slew_sl.rpt] pins_over limits
  set channel [open $summary a]
  puts $channel "drivers made SL: $swapped; pins still over their slew limit: $pins_over, on [dict size $limits] nets"
  close $channel
  if {$pins_over == 0} {
    # No repeater is needed, and the flavour swaps change no wire: no route.
    write_db $build_dir/6_repeat.odb
    exit
  }

  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  source flow/macro_margins.tcl
  set macros [macro_margins 2.0]
  proc centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Every cell placed before is locked, so that legalization moves only the repeaters.
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set changed {}
  set plans {}
  set skipped {}
  set serial 0
  foreach name [lsort [dict keys $limits]] {
    set sta_net [get_nets $name]
    set net [sta::sta_to_db_net $sta_net]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} {
      lappend skipped "$name (a port's or a clock net)"
      continue
    }
    # The far loads are those whose slew exceeds the driver's by REPEAT_FAR_SHARE of the net's
    # largest excess or more, which the wire adds. The loads beside the driver stay on it: by
    # slew alone, every load of u_receive.lane_data[319]'s QN (438 ps at the pin) was far.
    set driver {}
    set driver_slew 0.0
    set loads {}
    foreach pin [get_pins -of_objects $sta_net] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[$iterm isOutputSignal]} {
        set driver [centre $iterm]
        set driver_slew [get_property $pin slew_max]
      } elseif {[$iterm isInputSignal]} {
        lappend loads [list $pin [get_property $pin slew_max] [centre $iterm]]
      }
    }
    set excess 0.0
    foreach load $loads {
      set excess [expr {max($excess, [lindex $load 1] - $driver_slew)}]
    }
    set far {}
    set far_points {}
    foreach load $loads {
      if {$excess > 0 && [lindex $load 1] - $driver_slew >= $::env(REPEAT_FAR_SHARE) * $excess} {
        lappend far [lindex $load 0]
        lappend far_points [lindex $load 2]
      }
    }
    if {![llength $driver] || ![llength $far]} {
      lappend skipped "$name (no driver or no far load)"
      continue
    }
    set load_x [expr {[tcl::mathop::+ {*}[lmap point $far_points {lindex $point 0}]] / [llength $far_points]}]
    set load_y [expr {[tcl::mathop::+ {*}[lmap point $far_points {lindex $point 1}]] / [llength $far_points]}]
    # The point of the line from the driver to the far loads' centroid nearest its middle that
    # lies outside every macro.
    set point [repeater_point $macros $driver $load_x $load_y {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7 0.25 0.75 0.2 0.8}]
    if {![llength $point]} {
      lappend skipped "$name (every point of the line inside a macro)"
      continue
    }
    lassign $point x y
    lappend plans [list $name $net [lmap pin $far {sta::sta_to_db_pin $pin}] $x $y]
  }
  if {![llength $plans]} {
    set channel [open $summary a]
    puts $channel "repeaters: 0, nets left without one: [llength $skipped]"
    foreach line $skipped {
      puts $channel "  left: $line"
    }
    close $channel
    write_db $build_dir/6_repeat.odb
    exit
  }
  # The cells are made in odb once every net has been read: insert_buffer stopped on the
  # extracted parasitics (EST-0104, inconsistent parasitics state).
  set master [[ord::get_db] findMaster $::env(REPEAT_BUFFER)]
  if {$master eq "NULL"} {
    error "repeat: no cell $::env(REPEAT_BUFFER)"
  }
  foreach plan $plans {
    lassign $plan name net loads x y
    while {[$block findInst slew_repeater_$serial] ne "NULL" || [$block findNet slew_repeater_${serial}_net] ne "NULL"} {
      incr serial
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set inst [odb::dbInst_create $block $master slew_repeater_$serial]
    set output [odb::dbNet_create $block slew_repeater_${serial}_net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend changed $name slew_repeater_${serial}_net
    set channel [open $summary a]
    puts $channel [format "net %s: slew_repeater_%d at (%.1f, %.1f) um drives %d of its loads" \
                     $name $serial [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $loads]]
    close $channel
  }
  detailed_placement -max_displacement {1000 200}
  check_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # Both halves of each split net have no wire, and are routed globally around the wires of
  # every other net, whose guides stay as route 9's global route left them.
  source flow/route_resources.tcl
  source flow/detail_route.tcl
  set_route_resources 0
  global_route -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $reports_dir/6_repeat_congestion.rpt -verbose
  check_guides
  set channel [open $summary a]
  puts $channel "repeaters: [expr {[llength $changed] / 2}], nets left without one: [llength $skipped]"
  foreach line $skipped {
    puts $channel "  left: $line"
  }
  close $channel
  set channel [open $build_dir/6_repeat_changed.txt w]
  puts $channel [join $changed "\n"]
  close $channel
  write_db $build_dir/6_repeat_groute.odb
  exit
}

# DETAILED ROUTE
if {[string match "route/*" $session]} {
  set mode [lindex [split $session /] 1]
  set corners {slow fast}
  set input_db $::env(BUILD_DIR)/6_repeat_groute.odb
  source flow/common.tcl
  source flow/detail_route.tcl
  set block [ord::get_db_block]
  set taken_up 0
  # Pins at which an earlier attempt stopped with DRT-1231 lose their nets' wires, so that the
  # router meets them as in a first route; those nets keep route 9's guides.
  set takeup_file $::env(BUILD_DIR)/6_repeat_takeup.txt
  if {$mode eq "changed" && [file exists $takeup_file]} {
    set channel [open $takeup_file]
    foreach pin [lsearch -all -inline -not -exact [split [read $channel] "\n"] ""] {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "repeat: no cell for the pin $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr taken_up
      }
    }
    close $channel
  }
  if {$mode eq "whole"} {
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr taken_up
      }
    }
  }
  # Every net with two pins or more has a guide; the whole mode routes along them.
  check_guides
  set drc_count [route_and_fill $reports_dir/6_repeat_drc.rpt]
  set channel [open $reports_dir/6_repeat_summary.rpt a]
  puts $channel "route mode $mode: wires taken up before the detailed route $taken_up, violations $drc_count"
  close $channel
  if {$mode eq "changed" && $drc_count > 0} {
    error "repeat: the route of the changed nets left $drc_count violations"
  }
  write_db $build_dir/6_repeat.odb
  exit
}

# DRIVER
set build_dir $::env(BUILD_DIR)
set logs $build_dir/logs
set summary $build_dir/reports/6_repeat_summary.rpt
file delete $build_dir/6_repeat_input.spef $build_dir/6_repeat_groute.odb $build_dir/6_repeat.odb \
  $build_dir/6_repeat_changed.txt $build_dir/6_repeat_takeup.txt $summary {*}[glob -nocomplain $build_dir/reports/6_repeat_* $logs/6_repeat_*]
proc session {name log} {
  exec env REPEAT_SESSION=$name openroad -exit -no_init -threads $::env(THREADS) flow/repeat.tcl >& $log
}
session extract $logs/6_repeat_extract.log
if {![file exists $build_dir/6_repeat_input.spef]} {
  error "repeat: the extraction wrote no SPEF (see $logs/6_repeat_extract.log)"
}
session insert $logs/6_repeat_insert.log
if {![file exists $build_dir/6_repeat.odb]} {
  if {![file exists $build_dir/6_repeat_groute.odb]} {
    error "repeat: the insert session wrote no database (see $logs/6_repeat_insert.log)"
  }
  # A changed route that stops with DRT-1231 is tried once more with that pin's net taken up;
  # any other stop, or a second one, goes on to the whole mode.
  set index 0
  foreach mode {changed changed whole} {
    if {$mode eq "changed" && ![file exists $build_dir/6_repeat_takeup.txt] && $index > 0} {
      continue
    }
    set log $logs/6_repeat_route_[incr index]_$mode.log
    if {![catch {session route/$mode $log}] && [file exists $build_dir/6_repeat.odb]} {
      break
    }
    set text [exec cat $log]
    set last "no error line"
    regexp {[^\n]*(ERROR|Error)[^\n]*} $text last
    set channel [open $summary a]
    puts $channel "route attempt $index, mode $mode, failed: $last"
    close $channel
    file delete $build_dir/6_repeat.odb
    if {$mode eq "changed" && $index == 1 && [regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
      set channel [open $build_dir/6_repeat_takeup.txt w]
      puts $channel $pin
      close $channel
    }
  }
  if {![file exists $build_dir/6_repeat.odb]} {
    error "repeat: no route mode completed (see $summary)"
  }
}
puts [exec cat $summary]
