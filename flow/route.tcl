set corners {slow fast}
set input_db $::env(BUILD_DIR)/5_cts.odb
source flow/common.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

source flow/timing_summary.tcl

set summary_file $reports_dir/6_route_summary.rpt
file delete $summary_file

# GLOBAL ROUTE
# Signals stay on M2 to M7 (M1 only for pin access), and clock nets on M5 to M7. Every layer
# keeps a quarter of its tracks back, as at placement, for the detailed router.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
if {[catch {global_route -congestion_report_file $reports_dir/6_route_congestion.rpt -verbose} message]} {
  write_db $build_dir/6_route_overflow.odb
  fail "global routing overflows: $message"
}

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
timing_summary $summary_file "after global route"

# Repair moves cells, so the nets that they touch are routed again. Hold is not repaired
# here: with both corners loaded the divided clocks carry slow delays at the fast corner,
# and hold was repaired at the fast corner alone after the tree.
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 5
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports_dir/6_route_congestion_repair.rpt
estimate_parasitics -global_routing
timing_summary $summary_file "after repair at global route"

# Detailed routing is not started while setup misses by more than a tenth of the core period.
set worst [find_timing_paths -scenes slow -path_delay max -sort_by_slack -group_path_count 1]
if {[llength $worst] && [get_property [lindex $worst 0] slack] < -94.0} {
  write_db $build_dir/6_route_global.odb
  fail [format "setup misses by %.1f ps at global route" [get_property [lindex $worst 0] slack]]
}

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this is expected to find nothing. A
# finding is repaired before the detailed router runs.
if {[check_antennas -report_file $reports_dir/6_route_antenna_global.rpt] > 0} {
  repair_antennas
  check_placement
}

# DETAILED ROUTE
detailed_route -output_drc $reports_dir/6_route_drc.rpt \
  -bottom_routing_layer M1 -top_routing_layer M7 \
  -droute_end_iter 64 -verbose 1

# FILL
# A filler must match the implant of the cells beside it, so decap and filler cells are listed
# in all three threshold voltages. An RVT-only list stops at the first LVT gap (DPL-0050).
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

# CHECKS
set drc_count 0
if {[file exists $reports_dir/6_route_drc.rpt]} {
  set channel [open $reports_dir/6_route_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set antenna_count [check_antennas -report_file $reports_dir/6_route_antenna.rpt]
set channel [open $summary_file a]
puts $channel "detailed route violations $drc_count"
puts $channel "antenna violations $antenna_count"
close $channel
write_db $build_dir/6_route.odb
puts [exec cat $summary_file]
if {$drc_count > 0} {
  fail "$drc_count violations remain after detailed routing"
}
