set corners {slow fast}
set input_db $::env(BUILD_DIR)/6_groute.odb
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

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this is expected to find nothing. A
# finding is repaired before the detailed router runs.
if {[check_antennas -report_file $reports_dir/6_route_antenna_global.rpt] > 0} {
  repair_antennas
  check_placement
}

# SUPPLY STACKS
# Single cuts at V2 and V3 before the detailed router runs (see flow/thin_stacks.tcl).
source flow/thin_stacks.tcl
thin_supply_stacks

# DETAILED ROUTE
source flow/detail_route.tcl
set drc_count [route_and_fill $reports_dir/6_route_drc.rpt]

# CHECKS
set antenna_count [check_antennas -report_file $reports_dir/6_route_antenna.rpt]
set channel [open $summary_file a]
puts $channel "detailed route violations $drc_count"
puts $channel "antenna violations $antenna_count"
close $channel
# Remaining violations are reported, not fatal: the database is kept for an ECO round, and
# the sign-off routing check judges it afresh.
write_db $build_dir/6_route.odb
puts [exec cat $summary_file]
if {$drc_count > 0} {
  puts "WARNING: $drc_count violations remain after detailed routing"
}
