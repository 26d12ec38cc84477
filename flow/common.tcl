set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
set reports_dir $build_dir/reports
file mkdir $reports_dir
suppress_message STA 1212

# TECHNOLOGY AND CELLS
# A stage that starts from a database finds the LEF data in it.
if {![info exists input_db]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_64x256.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
}

# LIBERTY
# The sequential libraries are read as sign-off reads them (flow/liberty.tcl).
source flow/liberty.tcl

# Placement reads the slow corner alone. The clock tree and later stages list
# their corners in corners, and every read then names its corner.
if {![info exists corners]} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [liberty_file [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*] 0] $build_dir/liberty]
    }
  }

  # The SRAM views exist at the typical corner only.
  read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
} else {
  define_corners {*}$corners
  foreach corner $corners {
    set process [dict get {slow SS fast FF} $corner]
    foreach vt {RVT LVT SLVT} {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty -corner $corner [liberty_file [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*]] 0] $build_dir/liberty]
      }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
  }
}

# DESIGN
if {[info exists input_db]} {
  read_db $input_db
} else {
  read_verilog $::env(NETLIST)
  link_design moreen_rob
}

# CELLS KEPT FROM REPAIR
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* ICG*}

# PARASITIC ESTIMATES
source $platform/setRC.tcl

# Clock nets are estimated on M5 (19 ohm/um) instead of the platform's 51 ohm/um average.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which the power grid analysis needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# DESIGN REPAIR OF HELD NETS
# Both modes hold scan_enable and test_mode constant, and repair_design passes over a net
# that case analysis holds. Their case analysis is lifted while it runs, and the clock muxes
# are freed for it too, since repair cannot buffer a net ahead of a pin of a cell kept from
# it (RSZ-3006). The muxes drive clock nets, which design repair leaves alone.
proc repair_design_held {value args} {
  set held [get_ports {scan_enable test_mode}]
  set muxes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_clocks.u_*_mux.u_mux [$inst getName]] && [$inst isDoNotTouch]} {
      dict set muxes [$inst getName] [[$inst getMaster] getName]
    }
  }
  if {[dict size $muxes]} {
    unset_dont_touch [get_cells [dict keys $muxes]]
  }
  unset_case_analysis $held
  repair_design {*}$args
  set_case_analysis $value $held
  dict for {name master} $muxes {
    set inst [[ord::get_db_block] findInst $name]
    if {[[$inst getMaster] getName] ne $master} {
      error "design repair resized the clock mux $name"
    }
    set_dont_touch [get_cells $name]
  }
}

# SUPPLY PINS OF KEPT CELLS
# global_connect passes over every cell marked dont-touch (ODB-0383), and the tree stage marks
# its buffers so before any later stage connects them: on route 8 the 654 tree and root cells
# had their VDD and VSS pins on no net (signoff's grid check, 1,308 pins). The mark is lifted
# from the cells with an open supply pin while global_connect runs, and set again.
proc connect_supplies {} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend kept $inst
        $inst setDoNotTouch 0
        break
      }
    }
  }
  global_connect
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    error "connect_supplies: $open supply pins are on no net after global_connect"
  }
  return [llength $kept]
}
