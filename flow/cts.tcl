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
  set input_db $::env(BUILD_DIR)/[dict get {func 5_cts_scan.odb shift 5_cts_func_hold.odb} $mode]
  source flow/common.tcl
  set ::clock_tree_built 1
  # The constraints place the port delays at the register nearest the mean clock arrival when
  # they are read, so the wires are estimated before them, as sign-off reads its extraction
  # first. Clock nets take their own wire model only once the clocks exist, so the estimate
  # is made again after the constraints; the reference register is chosen on the first.
  estimate_parasitics -placement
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

# SCAN CLOCK MATCH
# In shift, clk_scan enters every tree at its clock mux. The rx and tx trees were made
# shorter than the core tree by the divider ahead of them, and the ring tree is shorter
# still, so under clk_scan their registers clock up to about 130 ps before the core's. A
# chain of buffers at the clk_scan input of each of these muxes delays it until the mean
# arrival of its registers meets the core's at the slow corner. The buffers are the
# trees' own kind, so the match holds at the fast corner too. In func the mux blocks
# that input.
if {[info exists ::env(CTS_SCAN_SESSION)]} {
  set corners slow
  set input_db $::env(BUILD_DIR)/5_cts_setup.odb
  source flow/common.tcl
  source flow/scan.tcl
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  read_sdc $::env(SDC_SHIFT)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # Gated registers are left out. They were left out when OpenSTA passed no edge through a
  # clock gate whose test enable is held at 1; the flow's libraries now drop that condition
  # (flow/common.tcl), and the match has not been measured again with them included.
  proc tree_mean {mux} {
    set pending [list $mux]
    set total 0.0
    set count 0
    while {[llength $pending]} {
      set pending [lassign $pending inst]
      set output [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]
      foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[string match ICG* [[$load getMaster] getName]]} {
          continue
        }
        if {$pin eq "A" && [buffer_or_inverter $load]} {
          lappend pending $load
          continue
        }
        set arrival [get_property [get_pins "[$load getName]/$pin"] arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
          error "no clk_scan arrival at [$load getName]/$pin"
        }
        set total [expr {$total + $arrival}]
        incr count
      }
    }
    return [expr {$total / $count}]
  }

  set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
  set core_mean [tree_mean [$block findInst u_clocks.u_core_mux.u_mux]]
  set report [open $reports_dir/5_cts_scan_match.rpt w]
  puts $report [format "shift, slow corner: core registers at %.1f ps (mean)" $core_mean]
  foreach tree {rx tx ring} {
    set mux [$block findInst u_clocks.u_${tree}_mux.u_mux]
    unset_dont_touch [get_cells [$mux getName]]
    set input [$mux findITerm B1]
    lassign [$mux getLocation] x y
    set first [tree_mean $mux]
    set mean $first
    set step 0.0
    set count 0
    set batch 1
    while {$core_mean - $mean > $step / 2 && $count < 24} {
      for {set i 0} {$i < $batch} {incr i} {
        set buffer [odb::dbInst_create $block $delay_master ${tree}_scan_delay_$count]
        set net [odb::dbNet_create $block ${tree}_scan_delay_${count}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$input getNet]
        $input disconnect
        [$buffer findITerm Y] connect $net
        $input connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set_dont_touch [get_cells [$buffer getName]]
        incr count
      }
      estimate_parasitics -placement
      set previous $mean
      set mean [tree_mean $mux]
      # After the first buffer the rest of the gap is closed at once, and then one at a time.
      set step [expr {($mean - $previous) / $batch}]
      set batch [expr {$count == 1 && $step > 0 ? max(1, int(($core_mean - $mean) / $step)) : 1}]
    }
    set_dont_touch [get_cells [$mux getName]]
    puts $report [format "%-4s %2d buffers: registers at %.1f ps before, %.1f ps after (%+.1f against core)" \
                    $tree $count $first $mean [expr {$mean - $core_mean}]]
  }
  close $report
  detailed_placement
  check_placement
  write_db $build_dir/5_cts_scan.odb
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
# at the floorplan, and the trees start from them.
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

# CLOCK TREES
# The tree script ends with the constraints read again for a built tree, since port
# budgets follow the mean clock arrival.
source flow/clock_tree.tcl

# Root cells and tree buffers are kept from timing repair. The gate copies stay free,
# because repair must be able to buffer their enables. The new cells' supply pins are tied
# first, since global_connect passes over kept cells.
global_connect
foreach inst [concat $root_cells $tree_cells] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
# The supply connections leave the estimate inconsistent (EST-0104 at the design repair
# below, in the first tree run after global_connect was added here), so it is made again.
estimate_parasitics -placement

# A tree can be judged on its own before timing repair.
if {[info exists ::env(CTS_TREE_ONLY)]} {
  write_db $build_dir/5_cts_tree.odb
  exit
}

source flow/timing_summary.tcl

set summary_file $reports_dir/5_cts_summary.rpt
file delete $summary_file
timing_summary $summary_file "after the tree"

# ELECTRICAL REPAIR
# Every copy of a clock gate hangs on the enable net of the original, which now reaches
# over the gate's whole register group, and test_mode reaches the test enable of every
# copy. Left to a plain repair, test_mode was one net of 439 loads with 3.9 ns of slew on
# route 6, and the clock muxes passed the slew of their select on to the root of each tree
# (179 ps at the core mux's output at SS, where its clock input gives 17 ps).
repair_design_held 0
detailed_placement
check_placement
estimate_parasitics -placement
timing_summary $summary_file "after electrical repair"

# SETUP REPAIR
repair_timing -setup -repair_tns 100 -setup_margin 5
detailed_placement
check_placement
estimate_parasitics -placement
timing_summary $summary_file "after setup repair (fast corner hold overstated on divided clocks)"

# SCAN CHAINS BY CLOCK BRANCH
# With the leaves known, each chain is walked from late leaves to early ones, so that in
# shift the skew between leaves adds to hold margin.
scan_restitch $reports_dir/5_cts_scan_restitch.rpt
estimate_parasitics -placement

# REPORTS
foreach corner {slow fast} {
  report_clock_latency -scenes $corner > $reports_dir/5_cts_latency_$corner.rpt
}
report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} > $reports_dir/5_cts_setup_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/5_cts_electrical.rpt
write_db $build_dir/5_cts_setup.odb

exec env CTS_SCAN_SESSION=1 openroad -exit -no_init -threads $::env(THREADS) flow/cts.tcl \
  >& $reports_dir/5_cts_scan_match.log
foreach mode {func shift} {
  exec env CTS_HOLD_SESSION=$mode openroad -exit -no_init -threads $::env(THREADS) flow/cts.tcl \
    >& $reports_dir/5_cts_hold_$mode.log
}
puts [exec cat $summary_file]
