set handoff_dir $::env(BUILD_DIR)/handoff
file mkdir $handoff_dir

# TIMING OF ONE CORNER
# Each corner is timed, and its Liberty view written, in a session of its own with only its
# corner loaded: with both loaded the fast view took the slow clock-to-output times, and the
# fast summary of final 8 read 1,036 hold misses where sign-off found none. The extraction is
# read before the constraints, as sign-off reads it, since the port delays stand at the
# register nearest the mean clock arrival found when the constraints are read. For the view,
# input drivers are then removed, because the model would count the clock port's driver into
# every arc.
if {[info exists ::env(FINAL_VIEW_CORNER)]} {
  set corner $::env(FINAL_VIEW_CORNER)
  set corners [list $corner]
  set input_db $::env(BUILD_DIR)/6_final.odb
  source flow/common.tcl
  set ::clock_tree_built 1
  read_spef $handoff_dir/moreen_rob.spef
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  source flow/timing_summary.tcl
  timing_summary $reports_dir/6_final_summary.rpt "final, extracted, $corner corner alone" $corners
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} > $reports_dir/6_final_setup_$corner.rpt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} > $reports_dir/6_final_hold_$corner.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/6_final_electrical_$corner.rpt
  set_drive 0 [all_inputs]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name moreen_rob_$corner -cell_name moreen_rob \
    $handoff_dir/moreen_rob_$corner.lib
  exit
}

set corners {slow fast}
set input_db $::env(BUILD_DIR)/6_$::env(FINAL_FROM).odb
source flow/common.tcl
set block [ord::get_db_block]

# SUPPLY PINS
# A layout whose kept cells were never tied (before the tree stage did it) is tied here.
set tied [connect_supplies]
puts "supply pins of $tied kept cells tied"

# DATABASE, DEF AND NETLIST
# These are written before extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
file copy -force $build_dir/6_final.v $handoff_dir/moreen_rob.v
file copy -force $::env(SDC_FUNC) $handoff_dir/moreen_rob_func_signoff.sdc
file copy -force $::env(SDC_SHIFT) $handoff_dir/moreen_rob_shift_signoff.sdc

# PARASITICS
# The kit has a single extraction rule set, so one SPEF serves the slow and the fast corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff_dir/moreen_rob.spef

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $handoff_dir/moreen_rob.lef

# GDS
# KLayout streams the DEF with the cell layouts. The SRAMs have no layout in the kit and
# stay empty cells, placed by their LEF outline.
set lyt $build_dir/klayout.lyt
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram7_64x256.lef $platform/lef/fakeregfile_128x64.lef
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $lyt --lef-files {*}$lefs --reference-dir $build_dir
set gds_files [lmap vt {R L SL} {file join $platform gds asap7sc7p5t_28_${vt}_220121a.gds}]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=moreen_rob -rd in_def=$build_dir/6_final.def \
  -rd in_files=[join $gds_files] -rd seal_file= -rd out_file=$build_dir/6_final.gds \
  -rd tech_file=$lyt -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py \
  >& $reports_dir/6_final_gds.log
file copy -force $build_dir/6_final.gds $handoff_dir/moreen_rob.gds

# TIMING AND LIBERTY VIEWS
file delete $reports_dir/6_final_summary.rpt
foreach corner $corners {
  exec env FINAL_VIEW_CORNER=$corner openroad -exit -no_init -threads $::env(THREADS) flow/final.tcl \
    >& $reports_dir/6_final_view_$corner.log
}
puts [exec cat $reports_dir/6_final_summary.rpt]
