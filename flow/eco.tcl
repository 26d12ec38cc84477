# ROUNDS
# Round 1 repairs the routed layout (6_route.odb). Each later round repairs the layout that
# the round before it wrote, from that layout's own extraction. Round N writes 6_ecoN.odb
# (round 1: 6_eco.odb), and its files and reports carry that stem.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set stem [expr {$round == 1 ? "6_eco" : "6_eco$round"}]
set source_stem [expr {$round == 1 ? "6_route" : ($round == 2 ? "6_eco" : "6_eco[expr {$round - 1}]")}]
set spef $::env(BUILD_DIR)/$source_stem.spef
set touched_file $::env(BUILD_DIR)/${stem}_touched.txt
set summary_file $::env(BUILD_DIR)/reports/${stem}_summary.rpt

# REPEATERS ON SLOW ROUTED NETS
# Design repair plans its buffers on estimated wires, so a net whose routed wire runs far
# past its estimate keeps its slew: on route 8, lane data nets into the muxes of the pin
# channels, routed up to 2.7 times their Manhattan length, were left at up to 634 ps against
# the 320 ps limit at SS. Each net still over the limit on the extraction after design repair
# gets one repeater midway between its driver and the centroid of its loads, which drives
# all the loads; both halves are routed again.
proc repeat_slow_nets {buffer report} {
  set block [ord::get_db_block]
  report_check_types -max_slew -violators > $report
  set nets [dict create]
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
      dict set nets [get_full_name [get_nets -of_objects [get_pins $name]]] 1
    }
  }
  close $channel
  set master [[ord::get_db] findMaster $buffer]
  set macros [macro_margins 2.0]
  set count 0
  set serial 0
  set inside 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[$iterm isOutputSignal]} {
        set driver $centre
      } elseif {[$iterm isInputSignal]} {
        lappend loads [concat [list $iterm] $centre]
      }
    }
    if {![llength $driver] || ![llength $loads]} {
      continue
    }
    # The point of the line from the driver to the loads' centroid nearest its middle that
    # lies outside every macro: 31 of eco 7's 99 midpoints fell inside one, and legalization
    # then left the repeater at the macro's edge next to its driver (design review R15).
    set load_x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
    set load_y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / [llength $loads]}]
    set point [repeater_point $macros $driver $load_x $load_y {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7 0.25 0.75 0.2 0.8 0.15 0.85 0.1 0.9}]
    if {![llength $point]} {
      incr inside
      continue
    }
    lassign $point x y
    # Names run on from those of earlier sessions and rounds.
    while {[$block findInst slew_repeater_$serial] ne "NULL" || [$block findNet slew_repeater_${serial}_net] ne "NULL"} {
      incr serial
    }
    set inst [odb::dbInst_create $block $master slew_repeater_$serial]
    set output [odb::dbNet_create $block slew_repeater_${serial}_net]
    foreach load $loads {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    incr count
  }
  return [list $count $inside]
}

source flow/macro_margins.tcl

# NET NAMES
# The first session renames every net that shares its name with a cell (see
# flow/net_names.tcl) and writes the database that the later sessions read.
if {[info exists ::env(ECO_NAMES_SESSION)]} {
  set corners fast
  set input_db $::env(BUILD_DIR)/$source_stem.odb
  source flow/common.tcl
  source flow/net_names.tcl
  set renamed [rename_clashing_nets]
  set channel [open $summary_file a]
  puts $channel "net names: $renamed nets renamed that shared a cell's name"
  close $channel
  write_db $build_dir/${stem}_0.odb
  exit
}

# EXTRACTION
# Extraction drops the router's patches, so it runs in a session of its own that writes only
# the SPEF. The repair sessions read the routed database untouched.
if {[info exists ::env(ECO_EXTRACT_SESSION)]} {
  set corners fast
  set input_db $::env(BUILD_DIR)/${stem}_0.odb
  source flow/common.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  exit
}

# REPAIR, ONE MODE AND CORNER A SESSION
# Each session loads one corner, as in the hold sessions at global route, and reads the
# routed extraction. Nets made by an earlier session are not in it; they, and the nets that a
# repair makes or changes, are timed on estimates (without an estimate, the resizer fell back
# to wire load models, EST-0027, and the repair judged its own nets with no wire). Every cell that was placed before is locked during legalization, so only new and
# resized cells move, and only their nets lose their wires.
if {[info exists ::env(ECO_REPAIR_SESSION)]} {
  lassign [split $::env(ECO_REPAIR_SESSION) /] mode corner kind input output
  set corners $corner
  set input_db $::env(BUILD_DIR)/$input
  source flow/common.tcl
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  # The nets that the repairs change are timed on estimates, scaled for setup as at global
  # route.
  if {$kind eq "setup"} {
    source flow/wire_calibration.tcl
    scale_signal_wires 1.15
  }
  # The nets that earlier sessions changed have no wire. They are routed globally here as the
  # route session will route them, around the wires of every other net, and timed on those
  # routes, which are written as a SPEF and read over the extraction. On placement estimates,
  # eco 9's design repair had put wire22718 (BUFx12f) beside its driver, 88 um from its four
  # mux loads; the route laid its new net through the pin channel's traffic with 80.4 fF,
  # and final 10 read -301.1 ps at SS there. The nets that a session changes are still timed
  # on placement estimates while it repairs: inside an incremental global route the resizer
  # stopped at a net with a wire and no global route (RSZ-0074). Setup is therefore repaired
  # in two sessions, the second seeing the first one's nets on their global routes.
  set routed_spef ""
  set changed_nets {}
  if {[file exists $touched_file]} {
    set channel [open $touched_file]
    set changed_nets [lsearch -all -inline -not -exact [split [read $channel] "\n"] ""]
    close $channel
  }
  if {$kind ne "leaves" && [llength $changed_nets]} {
    source flow/route_resources.tcl
    set_route_resources 0
    global_route -allow_congestion -congestion_iterations 30
    estimate_parasitics -global_routing -spef_file $::env(BUILD_DIR)/${stem}_groute_all.spef
    set routed_spef $::env(BUILD_DIR)/${stem}_groute.spef
    exec awk -v keep=1 -f flow/spef_without.awk $touched_file $::env(BUILD_DIR)/${stem}_groute_all.spef \
      > $routed_spef 2> $routed_spef.count
    set kept [lindex [exec cat $routed_spef.count] 1]
    if {$kept == 0} {
      error "eco: none of the [llength $changed_nets] changed nets has a global route"
    }
    set channel [open $summary_file a]
    puts $channel "$mode $corner $kind: [llength $changed_nets] changed nets, $kept timed on their global routes"
    close $channel
  }
  # The port delays of both modes stand at the register nearest the mean clock arrival, which
  # the constraints find when they are read. The routed extraction is therefore read first, as
  # the sign-off timing reads it: read after the constraints, it left the reference to be
  # chosen on cell delays alone (on route 8 in shift at FF, u_credit.crd_seq[4] instead of
  # u_gather.window[4][10]).
  estimate_parasitics -placement
  # A net that an earlier session changed keeps, in the extraction, its old wire to every load
  # it had: on route 8 the setup session of eco 6 ended at +10.1 ps, and the next session,
  # reading the whole extraction, put the same layout at -91.7 ps on 181 endpoints. The
  # sessions therefore read a copy without the nets in the touched list (flow/spef_without.awk),
  # and those keep their estimates.
  set session_spef $spef
  if {[file exists $touched_file] && [file size $touched_file] > 0} {
    set session_spef $::env(BUILD_DIR)/${stem}_session.spef
    exec awk -f flow/spef_without.awk $touched_file $spef > $session_spef 2> $session_spef.count
  }
  read_spef $session_spef
  if {$routed_spef ne ""} {
    read_spef $routed_spef
  }
  read_sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
  set_propagated_clock [all_clocks]
  # Clock nets take their own wire model only once the clocks exist, so the changed nets are
  # estimated again and the extraction read again over them (design review R18).
  estimate_parasitics -placement
  read_spef $session_spef
  if {$routed_spef ne ""} {
    read_spef $routed_spef
  }
  source flow/timing_summary.tcl
  timing_summary $summary_file "$mode $corner before $kind repair" $corner

  remove_fillers
  set placed [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set cells_before [llength [$block getInsts]]

  set split_nets {}
  switch $kind {
    leaves {
      source flow/leaf_split.tcl
      set split_nets [split_leaves_at_macros $summary_file]
    }
    hold {
      repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5
    }
    setup {
      # Pins over the slew and capacitance limits on the routed extraction, before and after
      # design repair (79 pins over the slew limit were left at global route on groute 9).
      # The nets that the repair makes have no extracted parasitics, so the count after it
      # reads them as estimated by the repair; the final stage's extraction judges them.
      # With the 20% margins of the global-route stage, design repair took route 8 from 615
      # pins to 180 on 99 nets (a scratch run of this session); without them, to 439.
      set electrical [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
      repair_design_held 0 -slew_margin 20 -cap_margin 20
      lappend electrical [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
      set repeated [repeat_slow_nets BUFx6f_ASAP7_75t_R $reports_dir/${stem}_slow_nets.rpt]
      set channel [open $summary_file a]
      puts $channel [format "%s %s design repair: pins over the slew limit %d before, %d after; over the capacitance limit %d before, %d after" \
                       $mode $corner {*}[lmap i {0 2 1 3} {lindex $electrical $i}]]
      puts $channel "$mode $corner repeaters on nets still over the slew limit: [lindex $repeated 0], nets left without one (every point of the line inside a macro): [lindex $repeated 1]"
      close $channel
      # The list of changed nets is taken from new, moved and resized cells, so setup repair
      # neither removes buffers nor swaps pins, whose nets that list would miss (design
      # review R14).
      repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_gate_cloning \
        -skip_buffer_removal -skip_pin_swap
    }
  }
  # A resized cell may no longer fit where it stands, so it is free to move.
  foreach inst $locked {
    if {[lindex [dict get $placed [$inst getName]] 1] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  # As at global route: a new buffer over a macro needs more than the default limit.
  detailed_placement -max_displacement {1000 200}
  check_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  foreach net $split_nets {
    lappend touched [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched [$net getName]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  set touched [lsort -unique $touched]
  set channel [open $touched_file a]
  puts $channel [join $touched "\n"]
  close $channel

  timing_summary $summary_file "$mode $corner after $kind repair" $corner
  set channel [open $summary_file a]
  puts $channel [format "%s %s %s repair: %d cells added, %d nets to route again" $mode $corner $kind \
                   [expr {[llength [$block getInsts]] - $cells_before}] [llength $touched]]
  close $channel
  write_db $build_dir/$output
  exit
}

# ROUTE SESSION
# The ECO's detailed router stopped in three rounds with DRT-1231 on the scan-enable pin of
# an SDFHx1 that the repair had not touched and whose net kept its wire: eco 2 on route 6,
# eco 3 on route 7 and eco 6 on route 8 (u_packer.buffer_group[12].data[105], at 70% of the
# first iteration). The first two pins had their one preferred access point a few database
# units outside a first-iteration tile, and taking up the nets of every such point got eco 4
# through its first iteration; the third pin's point lay 2,997 units inside its tile, but its
# shapes crossed the tile's edge, and no rule on the pins' places has been shown to cover
# every case. The first route, which routes every pin from nothing, never stopped there. So
# the whole mode takes up every signal and clock wire, and the changed mode, which keeps
# them, falls back to it (see below).
# global_route routes every net without a wire, which here are the nets that the repairs
# changed (1,764 in eco 8); the others keep their guides. An incremental global route,
# started in a session that had not routed, gave the new nets no guide, and eco 7 left 722
# of them open (signoff 4, LVS). check_guides fails on any net left without one.
if {[info exists ::env(ECO_ROUTE_SESSION)]} {
  lassign [split $::env(ECO_ROUTE_SESSION) /] mode input
  set corners {slow fast}
  set input_db $::env(BUILD_DIR)/$input
  source flow/common.tcl
  source flow/detail_route.tcl
  set block [ord::get_db_block]
  # Pins at which an earlier attempt's router stopped with DRT-1231: their nets' wires are
  # taken up, and the router meets those pins as in a first route.
  set takeup_file $::env(BUILD_DIR)/${stem}_route_takeup.txt
  if {$mode eq "changed" && [file exists $takeup_file]} {
    set channel [open $takeup_file]
    foreach pin [lsearch -all -inline -not -exact [split [read $channel] "\n"] ""] {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: no cell for the pin $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      set summary [open $summary_file a]
      puts $summary "route mode changed: wire of [$net getName] taken up for the pin $pin"
      close $summary
    }
    close $channel
  }
  # The whole mode takes up the wires first and routes every net globally with the zones, as
  # the global-route stage does; the changed mode routes the nets without a wire around the
  # others (no zones, see flow/route_resources.tcl).
  set taken_up 0
  if {$mode eq "whole"} {
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr taken_up
      }
    }
  }
  source flow/route_resources.tcl
  set_route_resources [expr {$mode eq "whole"}]
  global_route -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $reports_dir/${stem}_congestion.rpt -verbose
  check_guides
  set drc_count [route_and_fill $reports_dir/${stem}_drc.rpt]
  set channel [open $summary_file a]
  puts $channel "route mode $mode: nets whose wires were taken up before the detailed route $taken_up"
  puts $channel "route mode $mode: detailed route violations $drc_count"
  close $channel
  if {$mode eq "changed" && $drc_count > 0} {
    error "eco: the route of the changed nets left $drc_count violations"
  }
  write_db $build_dir/$stem.odb
  exit
}

file delete $summary_file $touched_file
exec env ECO_NAMES_SESSION=1 openroad -exit -no_init -threads $::env(THREADS) flow/eco.tcl \
  >& $::env(BUILD_DIR)/reports/${stem}_names.log
exec env ECO_EXTRACT_SESSION=1 openroad -exit -no_init -threads $::env(THREADS) flow/eco.tcl \
  >& $::env(BUILD_DIR)/reports/${stem}_extract.log

# The leaves across a macro are split first (flow/leaf_split.tcl), so that the repairs time
# the clock as it will be routed. Setup comes next, since hold repair keeps the setup slack
# it finds, and runs twice (see the global routes in the repair sessions).
set input ${stem}_0.odb
set index 0
foreach step {func/slow/leaves func/slow/setup func/slow/setup func/fast/hold func/slow/hold shift/fast/hold shift/slow/hold} {
  set output ${stem}_[incr index].odb
  exec env ECO_REPAIR_SESSION=$step/$input/$output openroad -exit -no_init -threads $::env(THREADS) flow/eco.tcl \
    >& $::env(BUILD_DIR)/reports/${stem}_${index}_[string map {/ _} $step].log
  set input $output
}

# ROUTING OF THE REPAIRED LAYOUT
# Nothing changed and no router violation: the routed database is kept.
source flow/detail_route.tcl
set channel [open $touched_file]
set names [lsearch -all -inline -not -exact [split [read $channel] "\n"] ""]
close $channel
set route_drc $::env(BUILD_DIR)/reports/${source_stem}_drc.rpt
if {![file exists $route_drc]} {
  error "eco: the router's report of the layout it repairs, $route_drc, is missing"
}
set corners {slow fast}
if {[llength $names] == 0 && [violation_count $route_drc] == 0} {
  set input_db $::env(BUILD_DIR)/${stem}_0.odb
  source flow/common.tcl
  write_db $build_dir/$stem.odb
  file copy -force $route_drc $::env(BUILD_DIR)/reports/${stem}_drc.rpt
  set channel [open $summary_file a]
  puts $channel "nothing to repair: the routed database is kept"
  close $channel
  puts [exec cat $summary_file]
  exit
}
# The route runs in a session of its own (ROUTE SESSION above), in one of two ways:
# - changed: only the nets that the repairs changed, which have no wire, are routed; every
#   other net keeps its routed wire, so the layout keeps the extraction that the repair
#   sessions read;
# - whole: every signal and clock wire is taken up and the whole layout is routed again.
# ECO_ROUTE=changed tries the first and, if its router stops or leaves a violation, goes on
# to the second; ECO_ROUTE=whole runs the second alone.
# A changed route that stops with DRT-1231 is tried again with the failing pin's net taken up,
# twice at most, as a first route meets every pin without a wire; any other stop goes on to the
# whole mode.
set takeup_file $::env(BUILD_DIR)/${stem}_route_takeup.txt
file delete $takeup_file
set attempts [dict get {changed {changed changed changed whole} whole {whole}} $::env(ECO_ROUTE)]
set routed ""
set index 0
set changed_failed 0
foreach mode $attempts {
  if {$mode eq "changed" && $changed_failed} {
    continue
  }
  set log $::env(BUILD_DIR)/reports/${stem}_route_[incr index]_$mode.log
  if {![catch {exec env ECO_ROUTE_SESSION=$mode/$input openroad -exit -no_init -threads $::env(THREADS) flow/eco.tcl >& $log}]} {
    set routed $mode
    break
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  set last "no error line in $log"
  regexp {[^\n]*ERROR[^\n]*} $text last
  set channel [open $summary_file a]
  puts $channel "route attempt $index, mode $mode, failed ($last)"
  close $channel
  if {$mode eq "changed"} {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
      set channel [open $takeup_file a]
      puts $channel $pin
      close $channel
    } else {
      set changed_failed 1
    }
  }
}
if {$routed eq ""} {
  error "eco: no route mode completed (see $summary_file)"
}
puts [exec cat $summary_file]
