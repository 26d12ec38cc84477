set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set database [expr {[info exists ::env(VT_DB)] ? $::env(VT_DB) : "$build_dir/6_final.odb"}]
set slvt_limit 28.0

if {![file exists $database]} {
  puts "VT FAIL missing database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# CELLS BY THRESHOLD VOLTAGE
# Taps (CORE WELLTAP) and fill and decap cells (CORE SPACER) are left out. They hold no
# logic, and their number follows the free area and the tap rules rather than the design.
# Macros are not standard cells. Any other class, or a name without the kit's flavour
# suffix, cannot be classified and fails the check.
set flavours {R RVT L LVT SL SLVT}
foreach vt [dict values $flavours] {
  dict set count $vt 0
  dict set area $vt 0.0
}
set left_out [dict create taps 0 "fill and decap" 0 macros 0]
set unclassified [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  switch -glob -- [$master getType] {
    CORE_WELLTAP { dict incr left_out taps ; continue }
    CORE_SPACER  { dict incr left_out "fill and decap" ; continue }
    BLOCK*       { dict incr left_out macros ; continue }
    CORE         -
    CORE_TIE*    { }
    default      { dict incr unclassified "$name ([$master getType])" ; continue }
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> suffix]} {
    dict incr unclassified $name
    continue
  }
  set vt [dict get $flavours $suffix]
  dict incr count $vt
  dict set area $vt [expr {[dict get $area $vt] + [ord::dbu_to_microns [$master getWidth]] \
                             * [ord::dbu_to_microns [$master getHeight]]}]
}

# REPORT
set total_count [tcl::mathop::+ {*}[dict values $count]]
set total_area [tcl::mathop::+ {*}[dict values $area]]
puts "Threshold voltage shares of [file tail $database]"
puts ""
puts [format "%-6s %8s %8s %12s %8s" flavour cells share "area um2" share]
foreach vt {RVT LVT SLVT} {
  puts [format "%-6s %8d %7.1f%% %12.1f %7.1f%%" $vt [dict get $count $vt] \
          [expr {$total_count ? 100.0 * [dict get $count $vt] / $total_count : 0.0}] [dict get $area $vt] \
          [expr {$total_area > 0 ? 100.0 * [dict get $area $vt] / $total_area : 0.0}]]
}
puts [format "%-6s %8d %8s %12.1f" total $total_count "" $total_area]
puts ""
puts "left out: [join [lmap {kind number} $left_out {expr {"$number $kind"}}] {, }]"
dict for {name number} $unclassified {
  puts "unclassified: $number of $name"
}
puts ""

# LIMIT
# The limit is on the share of cells. The area share is shown for reference only.
set problems {}
if {$total_count == 0} {
  lappend problems "no standard cells"
  set slvt_share 0.0
} else {
  set slvt_share [expr {100.0 * [dict get $count SLVT] / $total_count}]
}
if {$slvt_share > $slvt_limit} {
  lappend problems [format "SLVT is %.1f %% of cells, over %.0f %%" $slvt_share $slvt_limit]
}
if {[dict size $unclassified]} {
  set cells [tcl::mathop::+ {*}[dict values $unclassified]]
  lappend problems "$cells cells have a master that cannot be classified"
}
if {[llength $problems]} {
  puts "VT FAIL [join $problems {; }]"
  exit 1
}
puts [format "VT PASS SLVT %.1f %% of %d cells (at most %.0f %%)" $slvt_share $total_count $slvt_limit]
