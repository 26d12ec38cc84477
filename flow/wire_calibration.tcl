# Route 8's wires carried 1.13 to 1.18 times the capacitance of the global-route estimate
# (coupling) and 1.10 to 1.20 times its driver-to-load resistance (the router lays about 2.4
# times the guides' vias), and its setup slack read 120 ps worse than at global route. With
# the signal layers and the signal wire model scaled by 1.15, the estimate of the 100 worst
# paths came within 20 ps of the routed slack on 72 of them (median -2.6 ps). Setup repair
# runs on the scaled values. Hold and the clock targets keep the platform's, because the
# routed clock runs 10 to 15 ps faster than its estimate and scaling would flatter hold.
proc scale_signal_wires {factor} {
  set channel [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
  set values [read $channel]
  close $channel
  set count 0
  foreach line [split $values "\n"] {
    if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      set_layer_rc -layer $layer -resistance [expr {$factor * $resistance}] -capacitance [expr {$factor * $capacitance}]
      incr count
    } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> resistance capacitance]} {
      set_wire_rc -signal -resistance [expr {$factor * $resistance}] -capacitance [expr {$factor * $capacitance}]
      incr count
    }
  }
  if {$count != 7} {
    error "scale_signal_wires: found $count of the 7 signal wire values in setRC.tcl"
  }
}
