set spef $::env(BUILD_DIR)/6_route.spef

# EXTRACTION
# Extraction drops the router's patches, so it runs in a session of its own that writes only
# the SPEF. The repair session reads the routed database untouched.
if {[info exists ::env(ECO_EXTRACT_SESSION)]} {
  set corners fast
  set input_db $::env(BUILD_DIR)/6_route.odb
  source flow/common.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  exit
}

exec env ECO_EXTRACT_SESSION=1 openroad -exit -no_init -threads $::env(THREADS) flow/eco.tcl \
  >& $::env(BUILD_DIR)/reports/6_eco_extract.log

# HOLD AT THE FAST CORNER
# As after the tree, hold is judged with only the fast corner loaded, so that the divided
# clocks carry fast delays up to their dividers.
set corners fast
set input_db $::env(BUILD_DIR)/6_route.odb
source flow/common.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef -corner fast $spef

source flow/timing_summary.tcl
set summary_file $reports_dir/6_eco_summary.rpt
file delete $summary_file
timing_summary $summary_file "routed, extracted" fast

set misses [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
if {[llength $misses] == 0} {
  write_db $build_dir/6_eco.odb
  puts [exec cat $summary_file]
  exit
}
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} > $reports_dir/6_eco_hold_before.rpt

# REPAIR
# Fill comes out so that the new buffers find room. Each net with a new or moved pin loses its
# wires, so that the incremental global route and the detailed router take it up again.
remove_fillers
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.15
global_route -start_incremental

set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
detailed_placement
check_placement

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
# Nets that the router left with a violation lose their wires too, so that they are
# routed again from their guides rather than patched where they stand.
set route_drc $reports_dir/6_route_drc.rpt
if {[file exists $route_drc]} {
  set channel [open $route_drc]
  foreach {- name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    set name [string map {\\ {}} $name]
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched $name $net
    }
  }
  close $channel
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set channel [open $summary_file a]
puts $channel "nets rerouted [dict size $touched]"
close $channel
global_route -end_incremental

source flow/detail_route.tcl
set drc_count [route_and_fill $reports_dir/6_eco_drc.rpt]
set channel [open $summary_file a]
puts $channel "detailed route violations $drc_count"
close $channel
write_db $build_dir/6_eco.odb
puts [exec cat $summary_file]
