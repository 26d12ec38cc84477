set mode $::env(HANDOFF_MODE)
set sdc_file $::env(HANDOFF_SDC)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)

# ONE CORNER A SESSION
# Sign-off times each mode and corner in a session of its own, with the extraction read
# before the constraints, so each corner picks its own reference registers. This session
# runs itself once for each corner.
if {![info exists ::env(HANDOFF_CORNER)]} {
  foreach corner {slow fast} {
    exec env HANDOFF_CORNER=$corner openroad -exit -no_init -threads $::env(THREADS) \
      scripts/handoff/standalone_sdc.tcl >@ stdout 2>@ stderr
  }
  puts "SDC PASS $mode: standalone constraints written for slow and fast"
  exit
}
set corners [list $::env(HANDOFF_CORNER)]
set input_db $::env(HANDOFF_DB)
source flow/common.tcl
source scripts/handoff/slack_table.tcl

# SIGN-OFF SESSION
set ::clock_tree_built 1
read_spef $handoff_dir/moreen_rob.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# REFERENCE REGISTERS
# write_sdc gives every port delay with the clock pin it was resolved against.
set resolved $work_dir/${mode}_resolved.sdc
write_sdc -no_timestamp $resolved
set references [dict create]
set channel [open $resolved]
while {[gets $channel line] >= 0} {
  if {[regexp -- {-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin 1
  }
}
close $channel
file delete $resolved
dict for {clock pins} $references {
  if {[dict size $pins] != 1} {
    error "$clock has port delays against [dict size $pins] reference pins: [dict keys $pins]"
  }
  dict set references $clock [lindex [dict keys $pins] 0]
}

# CLOCK ARRIVALS
# Early and late arrival of the rising clock edge at a pin, in ps after the ideal edge, for
# each corner.
proc rising_arrivals {pin_name clock} {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    set pin [get_ports $pin_name]
  }
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set edge_time [[sta::find_clock $clock] time rise]
  set found [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name] || $name ne $clock} {
        continue
      }
      set time [expr {1e12 * ([$path arrival] - $edge_time)}]
      if {[dict exists $found $corner $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $corner $side]]
      }
      dict set found $corner $side $time
    }
    $paths finish
  }
  foreach corner $::corners {
    foreach side {min max} {
      if {![dict exists $found $corner $side]} {
        error "no $side arrival of $clock at $pin_name at the $corner corner"
      }
    }
  }
  return $found
}

# A plain port delay adds the clock's own source insertion, which for a generated clock is
# its divider path. The delay written is therefore counted from the clock's source pin.
set offsets [dict create]
set sources [dict create]
dict for {clock pin} $references {
  set source_pin [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  dict set sources $clock $source_pin
  set at_register [rising_arrivals $pin $clock]
  set at_source [rising_arrivals $source_pin $clock]
  foreach corner $corners {
    foreach side {min max} {
      dict set offsets $clock $corner $side \
        [expr {[dict get $at_register $corner $side] - [dict get $at_source $corner $side]}]
    }
    puts [format "%s %s: reference %s, early %.3f late %.3f ps; source %s, early %.3f late %.3f ps" \
            $corner $clock $pin [dict get $at_register $corner min] [dict get $at_register $corner max] \
            $source_pin [dict get $at_source $corner min] [dict get $at_source $corner max]]
  }
}

# REFERENCE SLACKS
write_slack_table [slack_table $corners] $work_dir/${mode}_[lindex $corners 0]_slacks.txt

# STANDALONE CONSTRAINTS
# The committed file is copied line by line. Its helper and the arrival variables go, and
# every delay given against a variable becomes a number against the clock. A reference pin
# takes the late latency for a maximum delay and the early one for a minimum delay, on
# inputs and outputs alike, so the number adds it to an input budget and takes it off an
# output budget.
proc port_delay {command side budget offsets clock corner} {
  set latency [dict get $offsets $clock $corner [expr {$side eq "-max" ? "max" : "min"}]]
  return [expr {$command eq "set_input_delay" ? $budget + $latency : $budget - $latency}]
}

set channel [open $sdc_file]
set lines [split [read $channel] \n]
close $channel
if {[lindex $lines end] eq ""} {
  set lines [lrange $lines 0 end-1]
}

foreach corner $corners {
  set variables [dict create]
  set output {}
  set pending_comment {}
  set rewritten 0
  foreach line $lines {
    if {[regexp {^\s*#} $line]} {
      lappend pending_comment $line
      continue
    }
    if {[regexp {^\s*source\s} $line]} {
      set pending_comment {}
      lappend output "# Port delays are in ps after the clock's edge at its source pin. Each budget counts"
      lappend output "# from a register at the mean clock latency, so the number includes that register's"
      lappend output "# latency at this corner after the source pin."
      continue
    }
    if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent variable clock]} {
      if {![dict exists $offsets $clock]} {
        error "$clock has an arrival variable but no port delay against a register"
      }
      dict set variables $variable $clock
      set reference [dict get $references $clock]
      lappend output {*}$pending_comment
      set pending_comment {}
      lappend output [format "%s# %s reaches %s %.3f ps early and %.3f ps late after %s" $indent $clock \
                        $reference [dict get $offsets $clock $corner min] [dict get $offsets $clock $corner max] \
                        [dict get $sources $clock]]
      continue
    }
    if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(\S+)\s+(.*)$} \
           $line -> indent command variable side budget ports]} {
      if {![dict exists $variables $variable]} {
        error "unknown arrival variable $variable in: $line"
      }
      set clock [dict get $variables $variable]
      set delay [port_delay $command $side $budget $offsets $clock $corner]
      lappend output {*}$pending_comment
      set pending_comment {}
      lappend output [format "%s%s -clock %s %s %.3f %s" $indent $command $clock $side $delay $ports]
      incr rewritten
      continue
    }
    if {[string match {*at_mean_arrival*} $line] || [string match {*\{\*\}$*} $line] || [string match */opt/* $line]} {
      error "line not understood: $line"
    }
    lappend output {*}$pending_comment
    set pending_comment {}
    lappend output $line
  }
  lappend output {*}$pending_comment
  if {!$rewritten} {
    error "no port delay against a register in $sdc_file"
  }

  set process [dict get {slow SS fast FF} $corner]
  set file $handoff_dir/moreen_rob_${mode}_$corner.sdc
  set channel [open $file w]
  puts $channel "# Generated by scripts/handoff/standalone_sdc.tcl from $sdc_file and the final layout"
  puts $channel "# for the $process corner. Edit the committed file, not this one."
  puts $channel ""
  puts $channel [join $output \n]
  puts $channel ""
  puts $channel "# PROPAGATED CLOCKS"
  puts $channel "set_propagated_clock \[all_clocks\]"
  close $channel
  puts "wrote $file, $rewritten port delays as numbers"
}
puts "standalone constraints of $mode written for [lindex $corners 0]"
