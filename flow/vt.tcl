# THRESHOLD-VOLTAGE ECO ON THE ROUTED LAYOUT
# The kit's R, L and SL flavours of a cell have the same outline, pins and obstructions and
# differ only in their threshold-voltage implant layer, so a cell swapped to another flavour
# keeps its place and every wire, and the extraction of the routed layout stays exact. This
# stage mends setup and hold on that extraction without a new route: it swaps the cells on
# failing setup paths one flavour faster, the drivers of nets over their slew limit likewise,
# and cells on failing hold paths one flavour slower.
#
# Why flavours rather than repair: the ECO rounds that added repeaters for timing and routed
# them again (eco 9) read +10.1 ps at SS on estimates and -301.1 ps on the routed extraction,
# because the route laid the new nets up to four times their span around the busy middle band.
# Route 8 had 5.2% SLVT cells against the limit of 28%; swapping 2,381 of its cells read
# +10.0 ps at SS there. Repeaters are left to the nets that no flavour can bring under the slew
# limit, which the stage before this one splits (flow/repeat.tcl).
#
# One corner and one mode a session, since with both corners loaded a divided clock takes the
# slow corner's latency at the fast one too. The driver runs the sessions in order, each on the
# database of the one before:
#   slow func, slow shift   setup (VT_SETUP_MARGIN) and slew; every cell with a pin
#                           under VT_KEEP_SETUP of setup slack is listed and never made slower
#   fast func, fast shift   hold (VT_HOLD_MARGIN); the cells made slower are listed and never
#                           made faster again
#   slow func               setup again
#   fast func, fast shift   hold again, since the slow session may have sped up cells on
#                           hold paths
# Every session also mends hold at its corner and mode, after setup. Cells that drive a clock
# net (the clock gates) are never swapped: their delay is part of the tree.
# The stage reads BUILD_DIR/6_VT_FROM.odb, extracts it in a session of its own (extraction
# drops the router's patches, and the database is read untouched) and writes 6_vt.odb.
if {[info exists ::env(VT_EXTRACT)]} {
  set corners fast
  set input_db $::env(VT_IN)
  source flow/common.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(VT_SPEF)
  exit
}
if {![info exists ::env(VT_CORNER)]} {
  set build_dir $::env(BUILD_DIR)
  set input $build_dir/6_$::env(VT_FROM).odb
  set spef $build_dir/6_vt_input.spef
  set slacks $build_dir/6_vt_setup_cells.txt
  set slowed $build_dir/6_vt_slowed_cells.txt
  file delete $slacks $slowed $spef
  exec env VT_EXTRACT=1 VT_IN=$input VT_SPEF=$spef \
    openroad -exit -no_init -threads $::env(THREADS) flow/vt.tcl >& $build_dir/logs/6_vt_extract.log
  if {![file exists $spef]} { error "vt: the extraction wrote no SPEF (see $build_dir/logs/6_vt_extract.log)" }
  set index 0
  foreach {corner mode} {slow func slow shift fast func fast shift slow func fast func fast shift} {
    set output $build_dir/6_vt_$index.odb
    set log $build_dir/logs/6_vt_${index}_${corner}_$mode.log
    puts "vt session $index: $corner $mode"
    exec env VT_CORNER=$corner VT_MODE=$mode VT_IN=$input VT_OUT=$output VT_SPEF=$spef \
      VT_SETUP_CELLS=$slacks VT_SLOWED_CELLS=$slowed VT_REPORT=6_vt_${index}_${corner}_$mode.rpt \
      openroad -exit -no_init -threads $::env(THREADS) flow/vt.tcl >& $log
    if {![file exists $output]} { error "vt: session $index wrote no database (see $log)" }
    puts [exec sed -n {/^before/,/^cells swapped/p} $build_dir/reports/6_vt_${index}_${corner}_$mode.rpt]
    set input $output
    incr index
  }
  file copy -force $input $build_dir/6_vt.odb

  # FIGURES
  # The last session of each corner and mode.
  puts "vt: figures on the routed extraction of 6_vt.odb"
  foreach {index corner mode} {4 slow func 1 slow shift 5 fast func 6 fast shift} {
    puts "$corner $mode (session $index):"
    puts [exec sed -n {/^after/,/^cells swapped/p} $build_dir/reports/6_vt_${index}_${corner}_$mode.rpt]
  }
  # The final stage extracts the swapped layout again, and its sign-off reads that.
  exit
}

set corner $::env(VT_CORNER)
set mode $::env(VT_MODE)
set corners [list $corner]
set input_db $::env(VT_IN)
source flow/common.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_spef $::env(VT_SPEF)
read_sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
set_propagated_clock [all_clocks]
source flow/timing_summary.tcl

set order {R L SL}
proc flavour {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base vt]} {
    return ""
  }
  return $vt
}
# The master one flavour faster (step 1) or slower (step -1), or "" at the end of the range.
proc twin {master step} {
  global order
  set vt [flavour $master]
  if {$vt eq ""} { return "" }
  set index [expr {[lsearch $order $vt] + $step}]
  if {$index < 0 || $index >= [llength $order]} { return "" }
  regsub {_(R|L|SL)$} [$master getName] "_[lindex $order $index]" name
  set other [[ord::get_db] findMaster $name]
  if {$other eq "NULL"} { return "" }
  if {[$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    error "vt_swap: $name differs in outline from [$master getName]"
  }
  return $other
}

# Cells that may change flavour: standard cells outside the tree that drive no clock net.
proc swappable {inst} {
  if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

# Cells listed in a file, one Tcl list a line with the name first; none if there is no file.
proc listed_cells {file} {
  set cells [dict create]
  if {![file exists $file]} { return $cells }
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set name [lindex $line 0]
    if {[[ord::get_db_block] findInst $name] eq "NULL"} {
      error "vt: listed cell $name is not in the database"
    }
    dict set cells $name 1
  }
  close $channel
  return $cells
}

# Data-path cells of a path: every instance with a pin on it, the clock tree's cells and
# macros aside (the data path starts at the launch register's clock pin).
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set db_pin [sta::sta_to_db_pin [get_property $point pin]]
    if {$db_pin eq "NULL"} { continue }
    set inst [$db_pin getInst]
    if {![swappable $inst]} { continue }
    dict set cells [$inst getName] $inst
  }
  return [dict values $cells]
}

proc failing_paths {side margin} {
  return [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $margin]
}

proc swap_to {inst master} {
  global swapped
  set name [$inst getName]
  if {![dict exists $swapped $name]} {
    dict set swapped $name [list [[$inst getMaster] getName] ""]
  }
  replace_cell [get_cells $name] [get_lib_cells [$master getName]]
  dict set swapped $name [list [lindex [dict get $swapped $name] 0] [$master getName]]
}

# Pins over their slew limit, read from the check report, since the session offers no list.
proc slew_violators {} {
  global reports_dir
  set file $reports_dir/vt_swap_slew.tmp
  report_check_types -max_slew -violators > $file
  set channel [open $file]
  set pins {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    } elseif {[string match "*VIOLATED*" $line]} {
      error "vt_swap: unparsed slew report line: $line"
    }
  }
  close $channel
  file delete $file
  return $pins
}

set swapped [dict create]
set report $reports_dir/$::env(VT_REPORT)
file delete $report
timing_summary $report "before: $mode, $corner corner, routed extraction" $corners
set channel [open $report a]
puts $channel "  pins over their slew limit: [llength [slew_violators]]"
close $channel

if {$corner eq "slow"} {
  set slowed [listed_cells $::env(VT_SLOWED_CELLS)]
  set margin $::env(VT_SETUP_MARGIN)
  for {set pass 1} {$pass <= 3} {incr pass} {
    set paths [failing_paths max $margin]
    if {![llength $paths]} { break }
    set cells [dict create]
    foreach path $paths {
      foreach inst [path_cells $path] {
        dict set cells [$inst getName] $inst
      }
    }
    set count 0
    foreach inst [dict values $cells] {
      if {[dict exists $slowed [$inst getName]]} { continue }
      set faster [twin [$inst getMaster] 1]
      if {$faster ne ""} {
        swap_to $inst $faster
        incr count
      }
    }
    puts "vt_swap setup pass $pass: [llength $paths] paths under $margin ps, [dict size $cells] cells, $count swapped faster"
    if {!$count} { break }
  }
  # Drivers of pins over their slew limit, one flavour faster at a time: a stronger driver
  # shortens the transition on its own wire, though not on a long wire's far end.
  for {set pass 1} {$pass <= 2} {incr pass} {
    set count 0
    set nets [dict create]
    foreach name [slew_violators] {
      dict set nets [get_full_name [get_nets -of_objects [get_pins $name]]] 1
    }
    foreach net [dict keys $nets] {
      foreach driver [get_pins -of_objects [get_nets $net] -filter "direction==output"] {
        set inst [[sta::sta_to_db_pin $driver] getInst]
        if {![swappable $inst] || [dict exists $slowed [$inst getName]]} { continue }
        set faster [twin [$inst getMaster] 1]
        if {$faster ne ""} {
          swap_to $inst $faster
          incr count
        }
      }
    }
    puts "vt_swap slew pass $pass: $count drivers swapped faster"
    if {!$count} { break }
  }
  # Cells with a pin under VT_KEEP_SETUP of setup slack, never made slower by the hold repair
  # of this session or a later one. Pin slack covers every path through the cell, and the
  # input pins bring in the registers that capture a critical path.
  set channel [open $::env(VT_SETUP_CELLS) a]
  set listed 0
  foreach inst [$block getInsts] {
    if {![swappable $inst] || [[$inst getMaster] getType] ne "CORE"} { continue }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $::env(VT_KEEP_SETUP)} {
        puts $channel [list [$inst getName] [format %.1f $slack]]
        incr listed
        break
      }
    }
  }
  close $channel
  puts "vt_swap setup-critical cells listed: $listed"
}

# Hold, at every corner and in both modes: sign-off times hold at SS too, and the slow shift
# session of route 8 read -1.4 ps on a scan link.
set margin $::env(VT_HOLD_MARGIN)
set critical [listed_cells $::env(VT_SETUP_CELLS)]
if {![dict size $critical]} {
  error "vt: no setup-critical cell is listed; a slow session must run first"
}
set slowed_file [open $::env(VT_SLOWED_CELLS) a]
for {set pass 1} {$pass <= 3} {incr pass} {
  set paths [failing_paths min $margin]
  if {![llength $paths]} { break }
  set count 0
  foreach path $paths {
    foreach inst [path_cells $path] {
      if {[dict exists $critical [$inst getName]]} { continue }
      set slower [twin [$inst getMaster] -1]
      if {$slower ne ""} {
        swap_to $inst $slower
        puts $slowed_file [list [$inst getName]]
        incr count
      }
    }
  }
  puts "vt_swap hold pass $pass: [llength $paths] paths under $margin ps, $count swapped slower"
  if {!$count} { break }
}
close $slowed_file

timing_summary $report "after: $mode, $corner corner, routed extraction" $corners
set channel [open $report a]
puts $channel "  pins over their slew limit: [llength [slew_violators]]"
close $channel
set channel [open $report a]
puts $channel "cells swapped: [dict size $swapped]"
dict for {name change} $swapped {
  puts $channel "  $name [lindex $change 0] -> [lindex $change 1]"
}
close $channel
report_checks -path_delay [expr {$corner eq "slow" ? "max" : "min"}] -group_path_count 3 \
  -fields {slew capacitance fanout}
puts [exec head -12 $report]
write_db $::env(VT_OUT)
