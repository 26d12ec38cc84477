# LIBERTY AS SIGN-OFF READS IT
# The kit's clock gates (ICGx*) give their CLK to GCLK arcs the condition
# (ENA) + (!ENA * SE). OpenSTA passes no rising edge through such an arc once case analysis
# holds ENA or SE at 1, so in shift, where test_mode holds every gate's SE high, the
# registers behind a gate had no clock and went untimed: the ECO's shift sessions on route 8
# read +11.8 ps at FF, where sign-off timed scan_in[9] into such a register at -6.0 ps. The
# sequential libraries are therefore read from copies in a folder of the build that drop
# this condition from the gates' combinational arcs only; it stays on their pulse-width
# checks. Sourced by flow/common.tcl and by the hand-off's OpenSTA sessions.
proc ungated_liberty {path dir} {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set group ""
  set type ""
  set dropped 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*(\w+)\s*\([^)]*\)\s*\{} $line -> name]} {
      set group $name
      set type ""
    }
    regexp {^\s*timing_type : (\w+);} $line -> type
    if {$group eq "timing" && [string match combinational* $type]
        && [regexp {^(\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";$} $line -> indent]} {
      set line $indent
      incr dropped
    }
    lappend out $line
  }
  if {$dropped == 0} {
    error "ungated_liberty: no clock gate arc with an enable condition in $path"
  }
  file mkdir $dir
  set copy $dir/[file tail $path]
  # Written under a name of its own and renamed, so that a session that reads the copy
  # meanwhile never sees a part of it.
  set partial $copy.[pid]
  set channel [open $partial w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  file rename -force $partial $copy
  return $copy
}

# The file to read for a library of the kit: a converted copy in dir for the sequential ones.
proc liberty_file {path dir} {
  if {[string match *_SEQ_* [file tail $path]]} {
    return [ungated_liberty $path $dir]
  }
  return $path
}
