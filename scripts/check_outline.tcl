set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set database [expr {[info exists ::env(OUTLINE_DB)] ? $::env(OUTLINE_DB) : "$build_dir/6_final.odb"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/2_floorplan.odb"}]
set limits_file [expr {[info exists ::env(OUTLINE_LIMITS)] ? $::env(OUTLINE_LIMITS) : "signoff/moreen_rob.limits.toml"}]

set failures {}
proc result {item ok detail} {
  global failures
  puts [format "%-4s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    lappend failures $item
  }
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc area {box} {
  return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}

foreach file [list $database $floorplan_db $limits_file] {
  if {![file exists $file]} {
    puts "OUTLINE FAIL missing $file"
    exit 1
  }
}

# LOCKED LIMITS
# The planned cell count and any goal on an outline figure come from the limits file.
# Sign-off lets synthesis reach size_ratio times the plan, and placed cells are held to
# the same bound.
if {[catch {exec python3 -c {
import sys, tomllib
with open(sys.argv[1], "rb") as file:
    limits = tomllib.load(file)
print("cells", limits.get("cells", "none"))
print("size_ratio", limits.get("limits", {}).get("size_ratio", 1.5))
for goal in limits.get("goal", []):
    if "figure" in goal and ("min" in goal or "max" in goal):
        print("goal", goal["figure"], goal.get("min", "none"), goal.get("max", "none"))
} $limits_file} lines]} {
  puts "OUTLINE FAIL cannot read $limits_file: $lines"
  exit 1
}
set goals {}
foreach line [split $lines "\n"] {
  switch [lindex $line 0] {
    cells      { set planned_cells [lindex $line 1] }
    size_ratio { set size_ratio [lindex $line 1] }
    goal       { lappend goals [lrange $line 1 end] }
  }
}

# DIE, CORE AND MACROS
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_area [area $core]

set macro_count 0
set macro_area 0.0
set cell_count 0
set cell_area 0.0
set tap_count 0
set tap_area 0.0
set fill_count 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set inst_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  switch -glob -- [$master getType] {
    BLOCK* {
      incr macro_count
      set macro_area [expr {$macro_area + $inst_area}]
    }
    CORE_WELLTAP {
      incr tap_count
      set tap_area [expr {$tap_area + $inst_area}]
    }
    CORE_SPACER {
      incr fill_count
    }
    default {
      if {![$inst isPlaced]} {
        incr unplaced
        continue
      }
      incr cell_count
      set cell_area [expr {$cell_area + $inst_area}]
    }
  }
}

# The start figure is the floorplan's cells and macros, taps left out, over this core.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $floorplan_db
set start_area 0.0
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} {
    set start_area [expr {$start_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

# REPORT
# Utilization counts cells, taps and macros over the core, as sign-off does. The second
# figure is the cells and taps over the core less the macros.
set figures [dict create \
  die_width_um $die_width die_height_um $die_height die_area_um2 [area $die] \
  core_width_um [microns [$core dx]] core_height_um [microns [$core dy]] core_area_um2 $core_area \
  placed_cells $cell_count cell_area_um2 $cell_area macro_area_um2 $macro_area \
  utilisation_pct [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
set free_utilization [expr {100.0 * ($cell_area + $tap_area) / ($core_area - $macro_area)}]
set start_utilization [expr {100.0 * $start_area / $core_area}]

puts "Outline of [file tail $database]"
puts ""
puts [format "%-24s %.2f x %.2f um, %.0f um2" die $die_width $die_height [dict get $figures die_area_um2]]
puts [format "%-24s %.2f x %.2f um, %.0f um2, at %.2f %.2f" core [dict get $figures core_width_um] \
        [dict get $figures core_height_um] $core_area [microns [$core xMin]] [microns [$core yMin]]]
puts [format "%-24s %d, %.0f um2" macros $macro_count $macro_area]
puts [format "%-24s %d placed, %.0f um2" "standard cells" $cell_count $cell_area]
puts [format "%-24s %d taps (%.0f um2), %d fill and decap" "left out of the count" $tap_count $tap_area $fill_count]
puts [format "%-24s %.1f %% of the core" utilization [dict get $figures utilisation_pct]]
puts [format "%-24s %.1f %% of the core less the macros" "cell utilization" $free_utilization]
puts ""

# LIMITS AND PLAN
# The outline is about 2:1 at 53 % starting utilization. The floorplan widens the core
# when a bank channel would be short, so 5 % of aspect and 3 points of utilization are allowed.
set aspect [expr {$die_width / $die_height}]
result aspect_ratio [expr {abs($aspect - 2.0) <= 0.1}] [format "die %.2f:1 (2:1 within 5 %%)" $aspect]
result start_utilization [expr {abs($start_utilization - 53.0) <= 3.0}] \
  [format "%.1f %% of this core at the floorplan (53 %% within 3 points)" $start_utilization]
result core_inside_die [expr {[$core xMin] >= [$die xMin] && [$core yMin] >= [$die yMin]
                               && [$core xMax] <= [$die xMax] && [$core yMax] <= [$die yMax]}] "core within the die"

if {![info exists planned_cells] || ![string is integer -strict $planned_cells]} {
  result placed_cells 0 "the limits file plans no cell count"
} else {
  set bound [expr {int($size_ratio * $planned_cells)}]
  result placed_cells [expr {$unplaced == 0 && $cell_count <= $bound}] \
    [format "%d placed, %d unplaced, %.2f times the planned %d (at most %s times, %d)" \
       $cell_count $unplaced [expr {double($cell_count) / $planned_cells}] $planned_cells $size_ratio $bound]
}

set judged 0
foreach goal $goals {
  lassign $goal figure minimum maximum
  if {![dict exists $figures $figure]} {
    continue
  }
  incr judged
  set value [dict get $figures $figure]
  set ok [expr {($minimum eq "none" || $value >= $minimum) && ($maximum eq "none" || $value <= $maximum)}]
  result $figure $ok [format "%.2f (min %s, max %s)" $value $minimum $maximum]
}
if {!$judged} {
  puts "     goals                no goal in the limits file names an outline figure"
}
puts ""

if {[llength $failures]} {
  puts "OUTLINE FAIL [join $failures {, }]"
  exit 1
}
puts "OUTLINE PASS"
