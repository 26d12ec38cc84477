set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set database [expr {[info exists ::env(CELL_CLASSES_DB)] ? $::env(CELL_CLASSES_DB) : "$build_dir/6_final.odb"}]
set report_file [expr {[info exists ::env(CELL_CLASSES_REPORT)] ? $::env(CELL_CLASSES_REPORT) \
                         : "$build_dir/reports/cell_classes_[file rootname [file tail $database]].txt"}]

if {![file exists $database]} {
  puts "CELL CLASSES FAIL missing database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# CLASSES
# A cell goes to the first class that matches. Names are those given by Yosys, by
# flow/place.tcl, flow/scan.tcl, flow/cts.tcl and flow/clock_tree.tcl, and by the OpenROAD
# commands that these call. Taps, row ends, fill and decap hold no logic and macros are not standard cells, so
# these are listed but not counted as placed cells. An unrecognized cell is counted.
set classes {
  registers   "function cells, registers" "synthesis name, DFF or SDF master"
  logic       "function cells, logic"     "synthesis name: _N_, or a hierarchical or Yosys name"
  scan        "scan gates"                "*_data_inv, scan_out_N_gate"
  tie         "tie cells"                 "LEF class CORE TIEHIGH or TIELOW"
  port        "port buffers"              "inputN, outputN, <port>_bufferN"
  tree        "clock tree buffers"        "clkbuf_*, delaybuf_*, *_clock_buffer, <tree>_trunk|node|branch|leaf|scan_delay[_riser|_column]_N[_mid]"
  load        "clock tree dummy loads"    "clkloadN"
  gate        "clock gate clones"         "ICG master, name other than *.u_gate"
  hold        "hold buffers"              "holdN"
  setup       "setup repair"              "rebufferN, splitN, cloneN"
  design      "design repair"             "placeN, wireN, load_slewN, max_capN, max_lengthN, fanoutN, slew_repeater_N"
  antenna     "antenna diodes"            "ANTENNA_*"
  unknown     "unrecognized"              "none of the above"
  tap         "taps and row ends"         "LEF class CORE WELLTAP"
  fill        "fill and decap"            "LEF class CORE SPACER, FILLER*, DECAP*"
  macro       "macros"                    "LEF class BLOCK"
}
set physical {tap fill macro}

set port_names [dict create]
foreach port [$block getBTerms] {
  dict set port_names [regsub -all {\W} [$port getName] _] 1
}

proc classify {inst} {
  global port_names
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  set type [$master getType]
  if {[$master isBlock]} {
    return macro
  }
  if {$type eq "CORE_WELLTAP"} {
    return tap
  }
  if {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $cell]} {
    return fill
  }
  if {[string match CORE_TIE* $type]} {
    return tie
  }
  if {[string match ICG* $cell]} {
    return [expr {[string match *.u_gate $name] ? "logic" : "gate"}]
  }
  if {[regexp {^(clkbuf_|delaybuf_)} $name] || [string match *_clock_buffer $name]
      || [regexp {^(core|rx|tx|ring)_(trunk|node|branch|leaf|scan_delay)(_riser|_column)?(_[0-9]+)+(_mid)?$} $name]} {
    return tree
  }
  if {[regexp {^clkload[0-9]+$} $name]} {
    return load
  }
  if {[regexp {^(input|output)[0-9]+$} $name]
      || ([regexp {^(.+)_buffer[0-9]*$} $name -> port] && [dict exists $port_names $port])} {
    return port
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    return hold
  }
  if {[regexp {^(rebuffer|split|clone)[0-9]+$} $name]} {
    return setup
  }
  if {[regexp {^(place|wire|load_slew|max_cap|max_length|fanout)[0-9]+$} $name] || [regexp {^slew_repeater_[0-9]+$} $name]} {
    return design
  }
  if {[string match ANTENNA_* $name]} {
    return antenna
  }
  if {[string match *_data_inv $name] || [regexp {^scan_out_[0-9]+_gate$} $name]} {
    return scan
  }
  if {[regexp {^_[0-9]+_$} $name] || [regexp {[.$]} $name]} {
    return [expr {[regexp {^(DFF|SDF)} $cell] ? "registers" : "logic"}]
  }
  return unknown
}

# COUNT
set count [dict create]
set area [dict create]
foreach {key label rule} $classes {
  dict set count $key 0
  dict set area $key 0.0
}
set unknown_names [dict create]
set hold_buffers {}
foreach inst [$block getInsts] {
  set class [classify $inst]
  set master [$inst getMaster]
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + [ord::dbu_to_microns [$master getWidth]] \
                                * [ord::dbu_to_microns [$master getHeight]]}]
  if {$class eq "unknown"} {
    dict incr unknown_names "[regsub -all {[0-9]+} [$inst getName] N] ([$master getName])"
  } elseif {$class eq "hold"} {
    lappend hold_buffers $inst
  }
}

# HOLD BUFFERS BY THE PINS THEY PROTECT
# Each hold buffer is followed forward through buffers and logic to the pins that end its
# paths: scan inputs, other register inputs, SRAM inputs, clock gate enables and output
# ports. Shift, macro and functional hold can then be compared between runs.
set end_kinds {"scan input" "register data" "SRAM input" "clock gate enable" "output port"}

proc end_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 2
  }
  if {[regexp {^(DFF|SDF)} [$master getName]]} {
    return [expr {[[$iterm getMTerm] getName] eq "SI" ? 0 : 1}]
  }
  if {[string match ICG* [$master getName]]} {
    return 3
  }
  return -1
}

proc end_mask {start} {
  upvar #0 ends_of ends
  set stack [list $start]
  set open [dict create]
  while {[llength $stack]} {
    set inst [lindex $stack end]
    if {[info exists ends($inst)]} {
      set stack [lreplace $stack[set stack {}] end end]
      continue
    }
    dict set open $inst 1
    set value 0
    set pending {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]]} {
        set value [expr {$value | (1 << 4)}]
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set other [$load getInst]
        set kind [end_kind $load]
        if {$kind >= 0} {
          set value [expr {$value | (1 << $kind)}]
        } elseif {[info exists ends($other)]} {
          set value [expr {$value | $ends($other)}]
        } elseif {![dict exists $open $other]} {
          lappend pending $other
        }
      }
    }
    if {[llength $pending]} {
      lappend stack {*}$pending
    } else {
      set ends($inst) $value
      set stack [lreplace $stack[set stack {}] end end]
    }
  }
  return $ends($start)
}

set hold_kinds [dict create]
foreach inst $hold_buffers {
  set mask [end_mask $inst]
  set kinds {}
  for {set bit 0} {$bit < [llength $end_kinds]} {incr bit} {
    if {$mask & (1 << $bit)} {
      lappend kinds [lindex $end_kinds $bit]
    }
  }
  dict incr hold_kinds [expr {[llength $kinds] ? [join $kinds " and "] : "no load"}]
}

# REPORT
set placed 0
set placed_area 0.0
foreach {key label rule} $classes {
  if {$key ni $physical} {
    incr placed [dict get $count $key]
    set placed_area [expr {$placed_area + [dict get $area $key]}]
  }
}

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "Standard cells by class in $database"
puts $report ""
puts $report [format "%-28s %8s %10s  %s" class cells "area um2" "recognized by"]
foreach {key label rule} $classes {
  if {$key eq "tap"} {
    puts $report [format "%-28s %8d %10.1f" "placed standard cells" $placed $placed_area]
    puts $report ""
    puts $report "not counted as placed cells"
  }
  puts $report [format "%-28s %8d %10.1f  %s" $label [dict get $count $key] [dict get $area $key] $rule]
}
puts $report ""
puts $report "hold buffers by the pins at the end of their paths"
if {[dict size $hold_kinds] == 0} {
  puts $report "  none"
}
foreach {kind number} [lsort -stride 2 -index 1 -integer -decreasing $hold_kinds] {
  puts $report [format "  %-44s %8d" $kind $number]
}
if {[dict size $unknown_names]} {
  puts $report ""
  puts $report "unrecognized cells by name pattern"
  foreach {pattern number} [lsort -stride 2 -index 1 -integer -decreasing $unknown_names] {
    puts $report [format "  %8d  %s" $number $pattern]
  }
}
close $report
puts [exec cat $report_file]
