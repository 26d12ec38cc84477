# HOLD REPAIR AT GLOBAL ROUTE, ONE CORNER A SESSION
# Each session loads one corner, so that a divided clock carries that corner's delays up to
# its divider (with both loaded, the fast corner gets the slow latency up to the divider).
# Hold is repaired here on global-route parasitics with a margin, since the routed layout
# later reads worse than the estimate. func comes first, then shift, whose constraints
# replace the functional ones.
if {[info exists ::env(GROUTE_HOLD_SESSION)]} {
  lassign [split $::env(GROUTE_HOLD_SESSION) /] mode corner input output
  set corners $corner
  set input_db $::env(BUILD_DIR)/$input
  source flow/common.tcl
  set ::clock_tree_built 1
  # The constraints place the port delays at the register nearest the mean clock arrival when
  # they are read, so the wires are estimated first, as sign-off reads its extraction first.
  estimate_parasitics -global_routing
  read_sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
  set_propagated_clock [all_clocks]
  set before [sta::worst_slack_cmd min]

  # Endpoints by hold slack before repair, which shows what each margin would buffer.
  set slacks [lmap path [find_timing_paths -path_delay min -slack_max 30 -group_path_count 100000 -endpoint_path_count 1] \
                {get_property $path slack}]
  set count_before [llength [lsearch -all -inline -regexp $slacks {^-}]]
  set histogram {}
  foreach limit {0 5 10 15 20 30} {
    lappend histogram "<$limit: [llength [lmap slack $slacks {if {$slack < $limit} {set slack} else continue}]]"
  }
  set cells_before [llength [get_cells *]]
  set margin [dict get [list fast $::env(HOLD_MARGIN_FAST) slow $::env(HOLD_MARGIN_SLOW)] $corner]
  source flow/route_resources.tcl
  set_route_resources
  global_route -start_incremental
  repair_timing -hold -hold_margin $margin -max_buffer_percent 20
  detailed_placement -max_displacement {1000 200}
  check_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} > $reports_dir/6_groute_hold_${mode}_$corner.rpt
  set after [sta::worst_slack_cmd min]
  set count_after [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  set channel [open $reports_dir/6_groute_summary.rpt a]
  puts $channel [format "hold %-5s %-4s alone, margin %2d ps: worst %7.1f ps (%d failing) before, %7.1f ps (%d failing) after, %d cells added" \
                   $mode $corner $margin [expr {1e12 * $before}] $count_before [expr {1e12 * $after}] $count_after \
                   [expr {[llength [get_cells *]] - $cells_before}]]
  puts $channel "  endpoints by slack before repair (ps): [join $histogram {, }]"
  close $channel
  write_db $build_dir/$output
  exit
}

# CHECK AFTER HOLD REPAIR
# Setup is judged with both corners loaded, and the gate below decides whether detailed
# routing may start. A rejected result is kept for inspection.
if {[info exists ::env(GROUTE_CHECK_SESSION)]} {
  set corners {slow fast}
  set input_db $::env(BUILD_DIR)/6_groute_hold_4.odb
  source flow/common.tcl
  set ::clock_tree_built 1
  estimate_parasitics -global_routing
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  source flow/timing_summary.tcl
  set summary_file $reports_dir/6_groute_summary.rpt
  timing_summary $summary_file "after hold repair (fast hold overstated on divided clocks)"
  report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} > $reports_dir/6_groute_setup_slow.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/6_groute_electrical.rpt
  # The later of the two incremental routes after repair leaves the layout's overflow.
  set overflow 0
  set congestion $reports_dir/6_groute_congestion_repair_2.rpt
  if {[file exists $congestion]} {
    set channel [open $congestion]
    set overflow [regexp -all -line {^violation type:} [read $channel]]
    close $channel
  }
  source flow/tree_routes.tcl
  set detours [tree_route_detours 1.5 10.0]
  set channel [open $summary_file a]
  puts $channel "overflowing edges $overflow"
  puts $channel "upper tree nets routed over 1.5 times their pin box plus 10 um: [llength $detours]"
  foreach detour $detours {
    puts $channel [format "  %s %.1f um for a box of %.1f um" {*}$detour]
  }
  close $channel
  puts [exec cat $summary_file]

  # Detailed routing is not started while setup misses by more than a tenth of the core
  # period or while more than a few edges overflow.
  set worst [find_timing_paths -scenes slow -path_delay max -sort_by_slack -group_path_count 1]
  set problems {}
  if {[llength $worst] && [get_property [lindex $worst 0] slack] < -94.0} {
    lappend problems [format "setup misses by %.1f ps" [get_property [lindex $worst 0] slack]]
  }
  if {$overflow > 50} {
    lappend problems "$overflow edges overflow"
  }
  # A detoured upper tree net puts the clock targets out of reach after routing.
  if {[llength $detours]} {
    lappend problems "[llength $detours] upper tree nets detoured"
  }
  if {[llength $problems]} {
    write_db $build_dir/6_groute_rejected.odb
    puts "ERROR: global route rejected: [join $problems {, }]"
    exit 1
  }
  write_db $build_dir/6_groute.odb
  exit
}

set corners {slow fast}
set input_db $::env(BUILD_DIR)/5_cts.odb
source flow/common.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

source flow/timing_summary.tcl

set summary_file $reports_dir/6_groute_summary.rpt
file delete $summary_file $reports_dir/6_groute_congestion_repair.rpt $reports_dir/6_groute_congestion_repair_2.rpt

# GLOBAL ROUTE
# Layers and resources: flow/route_resources.tcl.
source flow/route_resources.tcl
set_route_resources
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $reports_dir/6_groute_congestion.rpt -verbose

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
timing_summary $summary_file "after global route"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/6_groute_electrical_before.rpt

# DESIGN AND SETUP REPAIR
# Routed wires came out longer than the estimate on long nets (a 494 ps slew at SS behind a
# wire buffer in the first routed layout), so slew and capacitance are repaired with 20% margin.
# Both repairs run on signal wires scaled to the routed extraction (scale_signal_wires).
source flow/wire_calibration.tcl
scale_signal_wires 1.15
estimate_parasitics -global_routing
timing_summary $summary_file "after global route, signal wires scaled by 1.15"
global_route -start_incremental
repair_design_held 0 -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100 -setup_margin 20
# Two wire buffers of this repair could not be placed within the default limit of 500
# sites and 100 rows in groute 6 (DPL-0036); where they had been put was not recorded. The
# limit now covers a buffer over any macro: 36 um across a side column, 47 um up or down a
# stacked one.
detailed_placement -max_displacement {1000 200}
check_placement
global_route -end_incremental -congestion_report_file $reports_dir/6_groute_congestion_repair.rpt
estimate_parasitics -global_routing
# SECOND DESIGN REPAIR
# The incremental route above lays some repaired nets much longer than the repair's estimate:
# on groute 9, 79 pins stayed over the slew limit, up to 573 ps, on lane data nets into the
# muxes of the pin channels, routed up to 2.7 times their Manhattan length past the
# channel-mouth zones. A second design repair on these routes took all 79 under the limit
# with the worst setup slack unchanged (scratch run on groute 9).
global_route -start_incremental
repair_design_held 0 -slew_margin 20 -cap_margin 20
detailed_placement -max_displacement {1000 200}
check_placement
global_route -end_incremental -congestion_report_file $reports_dir/6_groute_congestion_repair_2.rpt
estimate_parasitics -global_routing
timing_summary $summary_file "after setup repair at global route, signal wires scaled by 1.15"
scale_signal_wires 1.0
estimate_parasitics -global_routing
timing_summary $summary_file "after setup repair at global route"
write_db $build_dir/6_groute_setup.odb

# HOLD REPAIR
set hold_steps {
  func/fast/6_groute_setup.odb/6_groute_hold_1.odb
  func/slow/6_groute_hold_1.odb/6_groute_hold_2.odb
  shift/fast/6_groute_hold_2.odb/6_groute_hold_3.odb
  shift/slow/6_groute_hold_3.odb/6_groute_hold_4.odb
}
foreach step $hold_steps {
  exec env GROUTE_HOLD_SESSION=$step openroad -exit -no_init -threads $::env(THREADS) flow/groute.tcl \
    >& $reports_dir/6_groute_hold_[join [lrange [split $step /] 0 1] _].log
}

exec env GROUTE_CHECK_SESSION=1 openroad -exit -no_init -threads $::env(THREADS) flow/groute.tcl \
  >@ stdout 2>@ stderr

# CLOCK TARGETS ON THE STAGE'S ROUTES
# The own clock report is run at each corner on the guides that the detailed router will
# follow, with every limit 10 ps inside the requirement's. A length rule on the tree nets
# alone would pass a riser routed 1.5 times its 68 um, which the design review measured at
# 16 ps more clk_core insertion and 65 ps of slew at SS. Routes 6 and 7 came out 28 and
# 46 ps above their estimates, both through a detoured first H level; how far a tree without
# a detour moves in routing is not yet measured.
set missed {}
foreach corner {slow fast} {
  if {[catch {exec env CLOCK_REPORT_CORNER=$corner CLOCK_REPORT_DB=$build_dir/6_groute.odb CLOCK_REPORT_GROUTE=1 \
                CLOCK_REPORT_FILE=$reports_dir/6_groute_clock_$corner.txt CLOCK_CORE_INSERTION_PS=340 \
                CLOCK_DIVIDED_INSERTION_PS=410 CLOCK_SKEW_PS=70 \
                openroad -exit -no_init -threads $::env(THREADS) scripts/clock_report.tcl \
                >& $reports_dir/6_groute_clock_$corner.log}]} {
    lappend missed $corner
  }
}
if {[llength $missed]} {
  file rename -force $build_dir/6_groute.odb $build_dir/6_groute_rejected.odb
  puts "ERROR: global route rejected: clock targets less 10 ps missed at [join $missed { and }] (reports/6_groute_clock_*.txt)"
  exit 1
}
