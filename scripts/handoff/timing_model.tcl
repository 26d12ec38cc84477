set handoff_dir $::env(HANDOFF_DIR)
set corner typical
set platform $::env(FLOW_HOME)/platforms/asap7

# TYPICAL CORNER ONLY
# The final stage writes the slow and fast views. This session loads the kit's TT libraries
# and nothing else, since a second corner in the session would leak into the view.
define_corners $corner
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*]] 0]
  }
}
read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(HANDOFF_DB)

# As in the final stage's views: the extraction read before the constraints (the port delays
# stand at the register nearest the mean clock arrival found when they are read), propagated
# clocks, no input drivers, no source latency.
set ::clock_tree_built 1
read_spef $handoff_dir/moreen_rob.spef
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name moreen_rob_typical -cell_name moreen_rob $handoff_dir/moreen_rob_typical.lib
