# HOLD REPAIR AT THE FAST CORNER
# This runs in a session of its own with only the fast corner loaded. With both corners in
# one session, a divided clock keeps the slow delays up to its divider at the fast corner
# too, which overstates hold on every path between clk_core and clk_rx or clk_tx by about
# 70 ps. Setup is checked again at the slow corner after global routing.
# The shift mode follows in a session of its own, since its constraints replace the
# functional ones. Its hold repair touches only scan inputs, whose paths are unused in
# functional mode.
if {[info exists ::env(CTS_HOLD_SESSION)]} {
  set mode $::env(CTS_HOLD_SESSION)
  set corners fast
  set input_db $::env(BUILD_DIR)/[dict get {func 5_cts_setup.odb shift 5_cts_func_hold.odb} $mode]
  source flow/common.tcl
  set ::clock_tree_built 1
  read_sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  repair_timing -hold -hold_margin 10 -max_buffer_percent 30
  detailed_placement
  check_placement
  estimate_parasitics -placement
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} > $reports_dir/5_cts_hold_fast_$mode.rpt
  write_db $build_dir/[dict get {func 5_cts_func_hold.odb shift 5_cts.odb} $mode]
  exit
}

set corners {slow fast}
set input_db $::env(BUILD_DIR)/4_place.odb
source flow/common.tcl
source flow/scan.tcl
set block [ord::get_db_block]
read_sdc $::env(SDC_FUNC)

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# CLOCK ROOT CELLS
# The divider flops, their buffers and the four clock muxes were fixed beside their pins
# at the floorplan. They stay as they are, clocked from the root net ahead of the trees.
set root_cells {}
set mux_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst findITerm CLK] eq "NULL" || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set root [flop_domain $inst]
  if {$root eq "port:clk_core"} {
    lappend root_cells $inst
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      if {[$iterm isInputSignal] && [buffer_or_inverter [$iterm getInst]]} {
        lappend root_cells [$iterm getInst]
      }
    }
  } elseif {![string match port:* $root]} {
    dict set mux_cells $root 1
  }
}
foreach name [dict keys $mux_cells] {
  lappend root_cells [$block findInst $name]
}
if {[llength $root_cells] != 8} {
  fail "expected 2 dividers, 2 divider buffers and 4 clock muxes, found [llength $root_cells] cells"
}

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of
# their slice registers. Their clock pins are taken off before the tree and joined to the
# register tree afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend macro_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# DIVIDER CLOCK PINS
# The divider flops are taken off the clk_core port net while the tree is built. Left on it,
# they are balanced against the whole core tree by a chain of delay buffers on the root,
# which would put the divided clocks a core tree late.
set divider_pins {}
foreach inst $root_cells {
  set iterm [$inst findITerm CLK]
  if {$iterm ne "NULL"} {
    lappend divider_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# CLOCK TREE
# SLVT buffers of one strong size make a shallower tree. The stock mix of small LVT buffers
# gave 8 to 10 levels and 449 ps of insertion at SS on an earlier netlist.
set tree_buffers {BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx24_ASAP7_75t_SL \
  -sink_clustering_enable -repair_clock_nets
foreach entry $divider_pins {
  lassign $entry iterm net
  $iterm connect $net
}
report_cts -out_file $reports_dir/5_cts_tree.rpt

# The tree builder moves sink pins onto its own nets, so the root cells are protected from
# repair only once the tree exists.
foreach inst $root_cells {
  set_dont_touch [get_cells [$inst getName]]
}

# TIMING AFTER THE TREE
# Port budgets follow the mean clock arrival, so the constraints are read again now that
# the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin gets a buffer of its own, fed from the tree net whose arrival puts
# the SRAM about 40 ps ahead of its slice registers. The early clock gives the SRAM's
# inputs hold margin and its read data setup margin. Joined to a leaf net directly, its pin
# load slowed the branch and the SRAM came out later than its slice.
proc gated {net} {
  while {[set driver [driver_iterm $net]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    if {![buffer_or_inverter $inst]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Registers behind a clock gate are left out, since the SRAM clock must not be gated.
proc register_clock_pins {prefix} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string range [$inst getName] 0 [string length $prefix]-1] eq $prefix
        && ![gated [[$inst findITerm CLK] getNet]]} {
      lappend pins [$inst findITerm CLK]
    }
  }
  return $pins
}

proc pin_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail "no timing pin for $name"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    fail "no clock arrival at $name"
  }
  return $arrival
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [pin_arrival $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

set sram_lead 45.0
set taps {}
foreach entry $macro_pins {
  lassign $entry iterm old_net
  set inst [$iterm getInst]
  set prefix [join [lrange [split [$inst getName] .] 0 end-2] .]
  set slice_pins [expr {$prefix eq "" ? {} : [register_clock_pins $prefix.]}]
  if {[llength $slice_pins] == 0} {
    # The descriptor RAM has no slice of its own: the nearest core registers stand in.
    set box [$iterm getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set distances {}
    foreach pin [register_clock_pins ""] {
      if {[clock_root [$pin getNet]] ne [clock_root $old_net]} {
        continue
      }
      lassign [[$pin getInst] getLocation] pin_x pin_y
      lappend distances [list [expr {abs($pin_x - $x) + abs($pin_y - $y)}] $pin]
    }
    set slice_pins [lmap nearest [lrange [lsort -integer -index 0 $distances] 0 31] {lindex $nearest 1}]
  }
  set leaf_count [dict create]
  foreach pin $slice_pins {
    dict incr leaf_count [[$pin getNet] getName]
  }
  set leaf_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_count] 0]]

  # Candidate taps: the leaf net and up to three nets above it. The trunk above them is left
  # alone, since an SRAM's tap wire there slowed every register of the tree by about 70 ps.
  set candidates [list $leaf_net]
  set net $leaf_net
  while {[llength $candidates] < 4 && [set driver [driver_iterm $net]] ne "NULL"
         && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    if {[string match delaynet* [$net getName]] || [driver_iterm $net] eq "NULL"
        || ![string match BUF* [[[[driver_iterm $net] getInst] getMaster] getName]]} {
      break
    }
    lappend candidates $net
  }

  set pin_name [[$iterm getMTerm] getName]
  set name [regsub -all {\W+} "[$inst getName]_$pin_name" _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL] ${name}_clock_buffer]
  set buffered [odb::dbNet_create $block ${name}_clock]
  $buffered setSigType CLOCK
  [$buffer findITerm Y] connect $buffered
  $iterm connect $buffered
  set box [$iterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  lappend taps [dict create iterm $iterm buffer $buffer slice $slice_pins candidates $candidates \
                  level 0 best_level 0 best_error 1e9]
}
detailed_placement

# Every SRAM starts on its leaf net and moves one level up the tree per round. The measured
# arrivals pick the level whose lead is closest to the target, since the tap wire from the
# upper levels adds a delay that depends on the distance.
proc connect_tap {tap level} {
  set input [[dict get $tap buffer] findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect [lindex [dict get $tap candidates] $level]
}

set tap_log [open $reports_dir/5_cts_macro_taps.rpt w]
set depth [tcl::mathfunc::max {*}[lmap tap $taps {llength [dict get $tap candidates]}]]
for {set level 0} {$level < $depth} {incr level} {
  foreach tap $taps {
    connect_tap $tap [expr {min($level, [llength [dict get $tap candidates]] - 1)}]
  }
  estimate_parasitics -placement
  set updated {}
  foreach tap $taps {
    set used [expr {min($level, [llength [dict get $tap candidates]] - 1)}]
    set lead [expr {[mean_arrival [dict get $tap slice]] - [pin_arrival [dict get $tap iterm]]}]
    puts $tap_log [format "%-50s level %d lead %6.1f ps  %s" [[[dict get $tap iterm] getInst] getName] $used $lead \
                     [[lindex [dict get $tap candidates] $used] getName]]
    if {abs($lead - $sram_lead) < [dict get $tap best_error]} {
      dict set tap best_error [expr {abs($lead - $sram_lead)}]
      dict set tap best_level $used
    }
    lappend updated $tap
  }
  set taps $updated
}
close $tap_log
foreach tap $taps {
  connect_tap $tap [dict get $tap best_level]
}
estimate_parasitics -placement

set macro_report [open $reports_dir/5_cts_macro_clocks.rpt w]
puts $macro_report [format "%-40s %-5s %9s %9s %7s  %s" SRAM pin "SRAM ps" "slice ps" "lead" "fed from"]
foreach tap $taps {
  set iterm [dict get $tap iterm]
  set sram_arrival [pin_arrival $iterm]
  set slice_arrival [mean_arrival [dict get $tap slice]]
  set target_name [[lindex [dict get $tap candidates] [dict get $tap best_level]] getName]
  puts $macro_report [format "%-40s %-5s %9.1f %9.1f %7.1f  %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
                        $sram_arrival $slice_arrival [expr {$slice_arrival - $sram_arrival}] $target_name]
}
close $macro_report

source flow/timing_summary.tcl

set summary_file $reports_dir/5_cts_summary.rpt
file delete $summary_file
timing_summary $summary_file "after the tree"

# SETUP REPAIR
repair_timing -setup -repair_tns 100 -setup_margin 5
detailed_placement
check_placement
estimate_parasitics -placement
timing_summary $summary_file "after setup repair (fast corner hold overstated on divided clocks)"

# REPORTS
foreach corner {slow fast} {
  report_clock_latency -scenes $corner > $reports_dir/5_cts_latency_$corner.rpt
}
report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} > $reports_dir/5_cts_setup_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/5_cts_electrical.rpt
write_db $build_dir/5_cts_setup.odb

foreach mode {func shift} {
  exec env CTS_HOLD_SESSION=$mode openroad -exit -no_init -threads $::env(THREADS) flow/cts.tcl \
    >& $reports_dir/5_cts_hold_$mode.log
}
puts [exec cat $summary_file]
