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

set summary_file $reports_dir/6_groute_summary.rpt
file delete $summary_file

# GLOBAL ROUTE
# Signals stay on M2 to M7 (M1 only for pin access), and clock nets on M5 to M7. Each layer
# keeps 15% of its tracks back for the detailed router. At 25%, the placed design still
# overflowed 182 edges after 25 rounds, all at the mouth of one bank's channel.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.15
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $reports_dir/6_groute_congestion.rpt -verbose

proc overflow_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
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
global_route -end_incremental -congestion_report_file $reports_dir/6_groute_congestion_repair.rpt
estimate_parasitics -global_routing
timing_summary $summary_file "after repair at global route"

# Detailed routing is not started while setup misses by more than a tenth of the core period
# or while more than a few edges overflow. A rejected result is kept for inspection.
set overflow [overflow_count $reports_dir/6_groute_congestion_repair.rpt]
set channel [open $summary_file a]
puts $channel "overflowing edges $overflow"
close $channel
puts [exec cat $summary_file]
set worst [find_timing_paths -scenes slow -path_delay max -sort_by_slack -group_path_count 1]
set problems {}
if {[llength $worst] && [get_property [lindex $worst 0] slack] < -94.0} {
  lappend problems [format "setup misses by %.1f ps" [get_property [lindex $worst 0] slack]]
}
if {$overflow > 50} {
  lappend problems "$overflow edges overflow"
}
if {[llength $problems]} {
  write_db $build_dir/6_groute_rejected.odb
  fail "global route rejected: [join $problems {, }]"
}
write_db $build_dir/6_groute.odb
