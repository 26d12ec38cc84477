set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set sdc_file $::env(HANDOFF_STANDALONE_SDC)
set tolerance 1.0
source scripts/handoff/slack_table.tcl

# LIBRARIES OF ONE CORNER
# Only the compared corner is loaded, as in the sign-off session of each mode and corner,
# and the sequential libraries are read as sign-off reads them (flow/liberty.tcl).
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/liberty.tcl
set process [dict get {slow SS fast FF} $corner]
define_corners $corner
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty -corner $corner [liberty_file [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*]] 0] $work_dir/liberty]
  }
}
read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib

# HAND-OFF NETLIST, PARASITICS AND CONSTRAINTS
read_verilog $handoff_dir/moreen_rob.v
link_design moreen_rob
read_spef $handoff_dir/moreen_rob.spef
read_sdc $sdc_file

# COMPARISON
set reference [dict create]
set channel [open $work_dir/${mode}_${corner}_slacks.txt]
while {[gets $channel line] >= 0} {
  lassign $line row_corner group side slack
  if {$row_corner eq $corner} {
    dict set reference "$group $side" $slack
  }
}
close $channel
if {![dict size $reference]} {
  puts "SDC FAIL $mode $corner: no reference slacks"
  exit 1
}

set rows [slack_table [list $corner]]
write_slack_table $rows $work_dir/${mode}_${corner}_readback.txt
set misses 0
set worst_difference 0.0
foreach row $rows {
  lassign $row row_corner group side slack
  set key "$group $side"
  if {![dict exists $reference $key]} {
    puts "SDC FAIL $mode $corner $key: not in the reference"
    incr misses
    continue
  }
  set expected [dict get $reference $key]
  dict unset reference $key
  if {$expected eq "none" || $slack eq "none"} {
    if {$expected ne $slack} {
      puts "SDC FAIL $mode $corner $key: $slack ps, sign-off session $expected ps"
      incr misses
    }
    continue
  }
  set difference [expr {abs($slack - $expected)}]
  set worst_difference [expr {max($worst_difference, $difference)}]
  if {$difference > $tolerance} {
    puts [format "SDC FAIL %s %s %s: %.3f ps, sign-off session %.3f ps" $mode $corner $key $slack $expected]
    incr misses
  } elseif {$group eq "all"} {
    puts [format "%s %s worst %s %.3f ps, sign-off session %.3f ps" $mode $corner $side $slack $expected]
  }
}
foreach key [dict keys $reference] {
  puts "SDC FAIL $mode $corner $key: missing from the read-back"
  incr misses
}

if {$misses} {
  puts "SDC FAIL $mode $corner: $misses of [llength $rows] slacks differ by more than $tolerance ps"
  exit 1
}
puts [format "SDC PASS %s %s: %d slacks within %.1f ps of the sign-off session (largest difference %.3f ps)" \
        $mode $corner [llength $rows] $tolerance $worst_difference]
exit 0
