set db [ord::get_db]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc box_centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A new cell is centred on its point and legalized with the rest later.
proc place_cell {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [ord::microns_to_dbu [expr {$x - [microns [$master getWidth]] / 2.0}]] \
    [ord::microns_to_dbu [expr {$y - [microns [$master getHeight]] / 2.0}]]
  $inst setPlacementStatus PLACED
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# A buffer at x y on the input net, driving a new net named after it. The net's name must
# differ from the cell's: in a SPEF, a node NAME:N is read as a pin of the instance NAME
# when one exists, and route 6's tree nets, named like their buffers, were timed with no
# wire on its routed extraction.
proc clock_buffer {master name input x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set output [clock_net ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_cell $inst $x $y
  lappend ::tree_cells $inst
  return $output
}

# TRUNKS AND H-TREES
# A trunk runs first along x and then along y, with a buffer at the start, at the end and
# wherever a stretch would exceed the given length.
proc trunk {prefix input from to master longest} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / $longest)))}]
  set net [clock_buffer $master ${prefix}_0 $input $x0 $y0]
  lappend ::trunk_nets $net
  for {set i 1} {$i <= $stages} {incr i} {
    set along [expr {$length * $i / $stages}]
    if {$along <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]
    }
    set net [clock_buffer $master ${prefix}_$i $net $x $y]
    lappend ::trunk_nets $net
  }
  return $net
}

# Each level splits every node in two along x or y, one arm either side. A level with a
# master puts a buffer on each new node. Without one the new nodes stay on their parent's
# net, so that one buffer drives a whole H. The nodes of the last level are the taps, each
# given as {x y net}. An arm longer than arm_longest gets a repeater of the level's master
# at its middle: on route 6 the first level of the core H (two arms of 80 um) was routed as
# one net of 303 um and 47 fF, whose far end saw 170 ps of slew and 56 ps of wire delay at SS.
set arm_longest 50.0
proc h_tree {prefix input x y levels} {
  set nodes [list [list $x $y $input]]
  set level 0
  foreach {axis arm master} $levels {
    incr level
    set next {}
    foreach node $nodes {
      lassign $node node_x node_y net
      if {$level > 1 && $master ne ""} {
        lappend ::trunk_nets $net
      }
      foreach sign {-1 1} {
        set child_x [expr {$axis eq "x" ? $node_x + $sign * $arm : $node_x}]
        set child_y [expr {$axis eq "y" ? $node_y + $sign * $arm : $node_y}]
        set child_net $net
        if {$master ne ""} {
          set feed $net
          if {$arm > $::arm_longest} {
            set feed [clock_buffer $master ${prefix}_${level}_[llength $next]_mid $net \
                        [expr {($node_x + $child_x) / 2.0}] [expr {($node_y + $child_y) / 2.0}]]
            lappend ::trunk_nets $feed
          }
          set child_net [clock_buffer $master ${prefix}_${level}_[llength $next] $feed $child_x $child_y]
        }
        lappend next [list $child_x $child_y $child_net]
      }
    }
    set nodes $next
  }
  return $nodes
}

proc nearest_tap {taps x y} {
  set best ""
  foreach tap $taps {
    set distance [expr {abs([lindex $tap 0] - $x) + abs([lindex $tap 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  return $best
}

# Taps that no group joined are removed with their nets.
proc remove_idle_taps {taps} {
  set kept {}
  foreach tap $taps {
    set net [lindex $tap 2]
    if {[llength [$net getITerms]] > 1} {
      lappend kept $tap
      continue
    }
    set driver [[driver_iterm $net] getInst]
    set ::tree_cells [lsearch -all -inline -not -exact $::tree_cells $driver]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  return $kept
}

# GROUPS
# Items are {object x y}. Recursive bisection along the longer side of the bounding box
# gives count groups whose sizes differ by one at most.
proc split_groups {items count} {
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set first [expr {$count / 2}]
  set cut [expr {int(round(double([llength $items]) * $first / $count))}]
  return [concat [split_groups [lrange $sorted 0 $cut-1] $first] \
                 [split_groups [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# Groups of at most leaf_size registers, halved again while one spans more than leaf_span
# (half perimeter), so that sparse registers do not load one driver with a long net.
proc leaf_groups {items} {
  global leaf_size leaf_span
  set groups {}
  foreach group [split_groups $items [expr {int(ceil([llength $items] / double($leaf_size)))}]] {
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $leaf_span && [llength $group] > 1} {
      foreach half [split_groups $group 2] {
        set groups [concat $groups [leaf_groups $half]]
      }
    } else {
      lappend groups $group
    }
  }
  return $groups
}

# A group of fewer than a quarter of leaf_size joins the nearest other group that has room
# for it and does not then lie on both sides of a macro, since no driver is weak enough to
# hold back a few registers as long as a full group. A small group with no such partner
# stays alone (design review R16 and R17).
proc merge_small_groups {groups} {
  global leaf_size
  set alone {}
  while {[llength $groups] > 1} {
    set small -1
    for {set i 0} {$i < [llength $groups]} {incr i} {
      set group [lindex $groups $i]
      if {[llength $group] < $leaf_size / 4 && [lsearch -exact $alone $group] < 0} {
        set small $i
        break
      }
    }
    if {$small < 0} {
      break
    }
    set group [lindex $groups $small]
    lassign [centroid $group] x y
    set nearest -1
    for {set i 0} {$i < [llength $groups]} {incr i} {
      set partner [lindex $groups $i]
      if {$i == $small || [llength $partner] + [llength $group] > $leaf_size} {
        continue
      }
      if {[llength [split_at_macros [concat $partner $group]]] > 1} {
        continue
      }
      lassign [centroid $partner] group_x group_y
      set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
      if {$nearest < 0 || $distance < $nearest_distance} {
        set nearest $i
        set nearest_distance $distance
      }
    }
    if {$nearest < 0} {
      lappend alone $group
      continue
    }
    lset groups $nearest [concat [lindex $groups $nearest] $group]
    set groups [lreplace $groups $small $small]
  }
  return $groups
}

proc register_items {iterms} {
  return [lmap iterm $iterms {concat [list $iterm] [box_centre [[$iterm getInst] getBBox]]}]
}

proc gated_pins {gate} {
  set pins {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# LEAF LEVEL
# Free registers are cut into local groups, each behind a leaf buffer. The registers of a
# clock gate are cut the same way, and every group gets its own copy of the gate with the
# same enable and test enable, so a gate stands exactly where a leaf buffer would and no
# free branch waits for a gated one. Each group joins the nearest tap. With branches set,
# the groups of a tap are shared out over branch buffers of at most branch_size groups, so
# that a tap drives a few branch buffers however dense its part of the block is.
#
# A group is cut at any macro that it lies on both sides of before small groups are merged
# (design review L4): on route 8, four leaves (rx_leaf_69 with 17 pins among them) reached
# registers on both sides of the descriptor RAM, which is 8.4 um wide and so fits inside one
# group's span, and 14 of their clock pins were over the slew limit at TT in signoff 3.
proc local_groups {items} {
  set groups {}
  foreach group [leaf_groups $items] {
    set groups [concat $groups [split_at_macros $group]]
  }
  return [merge_small_groups $groups]
}

proc make_groups {registers gates} {
  set groups {}
  foreach group [local_groups [register_items $registers]] {
    lappend groups [concat [list "" $group] [centroid $group]]
  }
  foreach gate $gates {
    foreach group [local_groups [register_items [gated_pins $gate]]] {
      lappend groups [concat [list $gate $group] [centroid $group]]
    }
  }
  return $groups
}

proc leaf_level {tree taps registers gates branches} {
  set by_tap [dict create]
  foreach group [make_groups $registers $gates] {
    lassign $group gate items x y
    dict lappend by_tap [lsearch -exact $taps [nearest_tap $taps $x $y]] [list $group $x $y]
  }
  attach_groups $tree $taps $by_tap $branches
}

# The groups of each tap, given as a dict from the tap's index to entries {group x y}, get
# their leaf buffers or gate copies, behind branch buffers if branches is set.
proc attach_groups {tree taps by_tap branches} {
  global leaf_buffer branch_buffer branch_size gate_master
  set block [ord::get_db_block]
  set leaf_index 0
  set branch_index 0
  set copies [dict create]
  dict for {tap_index tap_groups} $by_tap {
    set tap_net [lindex $taps $tap_index 2]
    dict lappend ::tap_drivers $tree [[driver_iterm $tap_net] getInst]
    set count [expr {$branches ? int(ceil([llength $tap_groups] / double($branch_size))) : 1}]
    foreach branch [split_groups $tap_groups $count] {
      set branch_net $tap_net
      if {$branches} {
        lassign [centroid $branch] x y
        set branch_net [clock_buffer $branch_buffer ${tree}_branch_$branch_index $tap_net $x $y]
        dict lappend ::branch_drivers $tree [[driver_iterm $branch_net] getInst]
        incr branch_index
      }
      foreach entry $branch {
        lassign [lindex $entry 0] gate items x y
        if {$gate eq ""} {
          set net [clock_buffer $leaf_buffer ${tree}_leaf_$leaf_index $branch_net $x $y]
          dict lappend ::leaf_drivers $tree [[driver_iterm $net] getInst]
          incr leaf_index
          foreach item $items {
            move_pin [lindex $item 0] $net
          }
          continue
        }

        # The gate itself takes the first group and keeps the registers left on its net.
        set copy [expr {[dict exists $copies $gate] ? [dict get $copies $gate] : 0}]
        dict set copies $gate [expr {$copy + 1}]
        if {$copy == 0} {
          set clone $gate
          $clone swapMaster [[ord::get_db] findMaster $gate_master]
          [$clone findITerm CLK] disconnect
        } else {
          set clone [odb::dbInst_create $block [[ord::get_db] findMaster $gate_master] [$gate getName]_$copy]
          [$clone findITerm ENA] connect [[$gate findITerm ENA] getNet]
          [$clone findITerm SE] connect [[$gate findITerm SE] getNet]
          set net [clock_net [$gate getName]_${copy}_clock]
          [$clone findITerm GCLK] connect $net
          foreach item $items {
            move_pin [lindex $item 0] $net
          }
        }
        [$clone findITerm CLK] connect $branch_net
        place_cell $clone $x $y
        lappend ::tree_cells $clone
        dict lappend ::leaf_drivers $tree $clone
      }
    }
  }
}

# Loads of a root net by kind: register clock pins, clock gates and SRAM clock pins.
proc root_loads {net} {
  set registers {}
  set gates {}
  set macros {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $iterm
    } elseif {[string match ICG* [$master getName]]} {
      lappend gates $inst
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    } else {
      fail "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName] is neither a clock pin nor a clock gate"
    }
  }
  return [list $registers $gates $macros]
}

# A tree over the box of its own registers (the middle 98% of them, so that a stray
# register does not stretch it), fed by a trunk from its clock mux. Each level halves the
# box along x or y and places its arms at a quarter of the box.
proc small_tree {tree root_name levels longest branches} {
  global block node_buffer
  set root [$block findNet $root_name]
  lassign [root_loads $root] registers gates macros
  set points [register_items $registers]
  foreach gate $gates {
    set points [concat $points [register_items [gated_pins $gate]]]
  }
  set xs [lsort -real [lmap item $points {lindex $item 1}]]
  set ys [lsort -real [lmap item $points {lindex $item 2}]]
  set low [expr {int(0.01 * [llength $xs])}]
  set high [expr {[llength $xs] - 1 - $low}]
  set width [expr {[lindex $xs $high] - [lindex $xs $low]}]
  set height [expr {[lindex $ys $high] - [lindex $ys $low]}]
  set centre_x [expr {([lindex $xs $low] + [lindex $xs $high]) / 2.0}]
  set centre_y [expr {([lindex $ys $low] + [lindex $ys $high]) / 2.0}]
  set spec {}
  foreach {axis master} $levels {
    if {$axis eq "x"} {
      set width [expr {$width / 2.0}]
      lappend spec x [expr {$width / 2.0}] $master
    } else {
      set height [expr {$height / 2.0}]
      lappend spec y [expr {$height / 2.0}] $master
    }
  }
  lassign [box_centre [[[driver_iterm $root] getInst] getBBox]] mux_x mux_y
  set centre [trunk ${tree}_trunk $root [list $mux_x [expr {$mux_y + 0.27}]] [list $centre_x $centre_y] \
                $node_buffer $longest]
  set taps [h_tree ${tree}_node $centre $centre_x $centre_y $spec]
  leaf_level $tree $taps $registers $gates $branches
  return [remove_idle_taps $taps]
}

# A cluster with groups on both sides of a macro is cut there, so that no leaf net has to
# cross a macro. At global route the rx tap beside the descriptor RAM reached its leaves on
# the far side 75 ps late.
proc macro_boxes {} {
  global block macro_boxes
  if {![info exists macro_boxes]} {
    set macro_boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
  }
  return $macro_boxes
}

proc split_at_macros {cluster} {
  if {[llength $cluster] < 2} {
    return [list $cluster]
  }
  set xs [lmap entry $cluster {lindex $entry 1}]
  set ys [lmap entry $cluster {lindex $entry 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  foreach box [macro_boxes] {
    lassign $box left bottom right top
    if {$x_min < $left && $x_max > $right && $y_max > $bottom && $y_min < $top} {
      set axis 1
      set cut [expr {($left + $right) / 2.0}]
    } elseif {$y_min < $bottom && $y_max > $top && $x_max > $left && $x_min < $right} {
      set axis 2
      set cut [expr {($bottom + $top) / 2.0}]
    } else {
      continue
    }
    set low {}
    set high {}
    foreach entry $cluster {
      if {[lindex $entry $axis] < $cut} {
        lappend low $entry
      } else {
        lappend high $entry
      }
    }
    return [concat [split_at_macros $low] [split_at_macros $high]]
  }
  return [list $cluster]
}

# A tree whose taps follow its registers rather than their box. The leaf groups are cut by
# bisection into tap_count clusters of equal size, and each cluster gets a tap buffer at
# its centroid, all fed by one net from a trunk that ends at the mean of the taps. The rx
# registers lie in two far apart blocks (the receive logic by its pins and the lane
# registers in the middle of the bank arc), and taps on a regular grid over both left
# two taps with 31 and 32 leaves and one with 2.
proc cluster_tree {tree root_name tap_count longest} {
  global block node_buffer tap_buffer
  set root [$block findNet $root_name]
  lassign [root_loads $root] registers gates macros
  set entries [lmap group [make_groups $registers $gates] {list $group [lindex $group 2] [lindex $group 3]}]
  set clusters {}
  foreach cluster [split_groups $entries $tap_count] {
    set clusters [concat $clusters [split_at_macros $cluster]]
  }
  set positions [lmap cluster $clusters {centroid $cluster}]
  lassign [centroid [lmap position $positions {concat [list ""] $position}]] centre_x centre_y

  lassign [box_centre [[[driver_iterm $root] getInst] getBBox]] mux_x mux_y
  set centre [trunk ${tree}_trunk $root [list $mux_x [expr {$mux_y + 0.27}]] [list $centre_x $centre_y] \
                $node_buffer $longest]
  set taps {}
  set by_tap [dict create]
  foreach cluster $clusters position $positions {
    lassign $position x y
    set net [clock_buffer $tap_buffer ${tree}_node_[llength $taps] $centre $x $y]
    dict set by_tap [llength $taps] $cluster
    lappend taps [list $x $y $net]
  }
  attach_groups $tree $taps $by_tap 0
  return $taps
}

# SETTINGS
# A leaf drives at most 24 clock pins, which keeps their slew near 40 ps at TT against the
# limit of 60 ps. ICGx5 and BUFx4f have the same delay within 2 ps from 15 to 30 fF at SS,
# TT and FF, so a gated and a free leaf arrive together at every corner.
set leaf_size 24
set leaf_span 30.0
set branch_size 8
set leaf_buffer BUFx4f_ASAP7_75t_SL
set gate_master ICGx5_ASAP7_75t_SL
set branch_buffer BUFx12f_ASAP7_75t_SL
set node_buffer BUFx16f_ASAP7_75t_SL
set tap_buffer BUFx16f_ASAP7_75t_SL
set tree_cells {}
set trunk_nets {}
set tap_drivers [dict create]
set branch_drivers [dict create]
set leaf_drivers [dict create]

# INPUT BUFFERS
# clk_core reaches the dividers and the core clock mux only through a buffer beside its
# pin, and clk_scan reaches the four clock muxes the same way.
set core [$block getCoreArea]
foreach port {clk_core clk_scan} {
  lassign [box_centre [[$block findBTerm $port] getBBox]] x y
  set x [expr {min(max($x, [microns [$core xMin]] + 1.0), [microns [$core xMax]] - 1.0)}]
  set y [expr {min(max($y, [microns [$core yMin]] + 0.5), [microns [$core yMax]] - 1.0)}]
  set port_net [[$block findBTerm $port] getNet]
  set loads [$port_net getITerms]
  set buffered [clock_buffer BUFx12f_ASAP7_75t_SL ${port}_buffer $port_net $x $y]
  foreach iterm $loads {
    move_pin $iterm $buffered
  }
}

# clk_scan enters on the west edge, some 150 um from the core, rx and tx clock muxes. A
# repeater beside them keeps its edge sharp there (112 ps at TT without it).
set far_loads {}
lassign [box_centre [[$block findBTerm clk_scan] getBBox]] port_x port_y
foreach iterm [[$block findNet clk_scan_buffer_net] getITerms] {
  lassign [box_centre [[$iterm getInst] getBBox]] x y
  if {[$iterm isInputSignal] && abs($x - $port_x) + abs($y - $port_y) > 40.0} {
    lappend far_loads [list $iterm $x $y]
  }
}
lassign [centroid $far_loads] x y
set repeated [clock_buffer BUFx12f_ASAP7_75t_SL clk_scan_repeater [$block findNet clk_scan_buffer_net] $x [expr {$y + 0.54}]]
foreach load $far_loads {
  move_pin [lindex $load 0] $repeated
}

# ROOT CELLS
# The divided clocks start one divider flop and one buffer after clk_core. Fast cells
# there spare the divided trees from having to be much shallower than the core tree.
set root_sizes {DFFHQN DFFHQNx3_ASAP7_75t_SL BUF BUFx12f_ASAP7_75t_SL AO22 AO22x2_ASAP7_75t_SL}
foreach inst $root_cells {
  set kind [regexp -inline {^[A-Z]+[0-9]*} [[$inst getMaster] getName]]
  $inst setPlacementStatus PLACED
  $inst swapMaster [$db findMaster [dict get $root_sizes $kind]]
}

# CORE TREE
# The core H puts one column of taps in each of the four pin channels, where the bank slices
# are. The channels lie symmetrically about the middle, so two horizontal levels reach all
# four with equal wire, and three vertical levels then cut each column into eight taps.
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set north_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] == [$core yMax]} {
    lappend north_row [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]]
  }
}
set north_row [lsort -real -index 0 $north_row]
set channels {}
for {set i 1} {$i < [llength $north_row]} {incr i} {
  set left [lindex $north_row $i-1 1]
  set right [lindex $north_row $i 0]
  if {$right - $left > 5.0} {
    lappend channels [expr {($left + $right) / 2.0}]
  }
}
if {[llength $channels] != 4} {
  fail "expected four pin channels in the north row, found [llength $channels]"
}
lassign $channels channel_0 channel_1 channel_2 channel_3
if {abs($channel_0 + $channel_3 - $channel_1 - $channel_2) > 2.0} {
  fail "the pin channels are not symmetric about the middle of the core"
}
set centre_x [expr {($channel_0 + $channel_1 + $channel_2 + $channel_3) / 4.0}]
set centre_y [expr {($core_bottom + $core_top) / 2.0}]
set outer_arm [expr {($channel_3 - $channel_0 + $channel_2 - $channel_1) / 4.0}]
set inner_arm [expr {($channel_3 - $channel_0 - $channel_2 + $channel_1) / 4.0}]
set column_height [expr {$core_top - $core_bottom}]

# The horizontal levels run along the south edge, and each column rises from there to its
# middle. Through the middle of the core, between the lane registers beside the descriptor
# RAM and the banks, the bank data fills the horizontal layers: on groute 8 the guides across
# a cut at x = 132 um took 5 to 9 of the 8.9 M6 tracks of each 0.57 um row between y = 40 and
# 80 um, and 0 to 3 in the 14 um above the south edge, while M7 carried 0 to 3 guides of a
# row anywhere. The first H level, drawn there at y = 77 um, was global-routed 239 um long
# (about 95 um drawn) round through the south and detailed-routed the same way, and route 7
# read its far end 43.8 ps late at SS with 133 ps of slew. The clock report's own global
# route did not use the stage's channel-mouth zones and made it 119 um. So the clock mux's
# trunk buffer drives the H along spine_y directly, and each column's riser, 68 um on the
# vertical layers, feeds the three vertical levels: as many stages and as much wire as
# before, with every horizontal arm in the free band.
set spine_y [expr {$core_bottom + 8.0}]
set core_root [$block findNet clk_core_tree]
lassign [root_loads $core_root] core_registers core_gates core_macros
lassign [box_centre [[[driver_iterm $core_root] getInst] getBBox]] mux_x mux_y
set core_entry [clock_buffer BUFx24_ASAP7_75t_SL core_trunk_0 $core_root $mux_x [expr {$mux_y + 0.27}]]
lappend trunk_nets $core_entry
set column_feeds [h_tree core_node $core_entry $centre_x $spine_y [list \
  x $outer_arm $node_buffer \
  x $inner_arm $node_buffer]]
set core_taps {}
set column 0
foreach feed $column_feeds {
  lassign $feed x - net
  lappend trunk_nets $net
  set riser [clock_buffer $node_buffer core_node_riser_$column $net $x $centre_y]
  lappend trunk_nets $riser
  lappend core_taps {*}[h_tree core_node_column_$column $riser $x $centre_y [list \
    y [expr {$column_height / 4.0}] $node_buffer \
    y [expr {$column_height / 8.0}] "" \
    y [expr {$column_height / 16.0}] $tap_buffer]]
  incr column
}

# DIVIDED AND RING TREES
# After its clock mux the core tree has nine stages: the trunk buffer, the repeater of its
# first arms, two horizontal H levels, the column riser, two vertical levels, a branch and a
# leaf. The divider flop and its buffer take about
# three stages, so the divided trees have five or six: a trunk, one level of taps and no
# branch level.
set rx_taps [cluster_tree rx clk_rx_tree 8 80.0]
set tx_taps [small_tree tx clk_tx_tree [list x $node_buffer x "" y $tap_buffer] 80.0 0]
set ring_taps [small_tree ring clk_ring_tree [list x $tap_buffer] 80.0 0]

# CORE LEAVES
leaf_level core $core_taps $core_registers $core_gates 1

# SRAM CLOCKS
# An SRAM clock pin gets a buffer of the taps' kind beside it, on the net that feeds the
# nearest tap. The SRAM then runs a branch and a leaf stage ahead of the registers around
# it, and since the lead is made of cell delays it keeps its sign at every corner.
foreach iterm $core_macros {
  lassign [box_centre [$iterm getBBox]] x y
  set feed [[[driver_iterm [lindex [nearest_tap $core_taps $x $y] 2]] getInst] findITerm A]
  set box [[$iterm getInst] getBBox]
  set x_min [microns [$box xMin]]
  set x_max [microns [$box xMax]]
  set x [expr {$x - $x_min < $x_max - $x ? $x_min - 3.0 : $x_max + 3.0}]
  set y [expr {min($y, $core_top - 1.0)}]
  set name [regsub -all {\W+} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _]
  move_pin $iterm [clock_buffer $tap_buffer ${name}_clock_buffer [$feed getNet] $x $y]
}
set core_taps [remove_idle_taps $core_taps]

# LEGALIZATION
detailed_placement
check_placement

# TRUNK ROUTING RULE
# The trunks and the H-trees above the taps are routed at double spacing, as the stock
# tree builder routes its upper levels. At double width as well, every via where a trunk
# wire changed layer or met a pin left a notch that breaks the rectangle-only rule of M4
# and M5: 2,145 such markers on the trunk and node nets after two router iterations, which
# the router did not reduce (groute 5).
create_ndr -name clock_trunk -spacing {*2} -width {*1}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# BALANCE
# Tap, branch and leaf cells are resized one step at a time until the mean slow-corner
# arrival at the registers below each lies within balance_tolerance of the median of its
# tree and level. Groups differ in count and spread, and this takes out the load
# differences that remain. A cell whose pins see more than balance_slew at the slow corner
# is only made stronger.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_property {iterm property} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $property]
}

# Mean arrival at the register and SRAM clock pins below a tree cell, and the worst slew at
# the pins that the cell drives itself.
proc sink_arrival {driver} {
  set pending [list $driver]
  set total 0.0
  set count 0
  set slew 0.0
  while {[llength $pending]} {
    set pending [lassign $pending inst]
    set output [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]
    foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$inst eq $driver} {
        set slew [expr {max($slew, [pin_property $iterm slew_max_rise])}]
      }
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] in {A CLK} && ([buffer_or_inverter $load] || [string match ICG* [[$load getMaster] getName]])} {
        lappend pending $load
      } else {
        set total [expr {$total + [pin_property $iterm arrival_max_rise]}]
        incr count
      }
    }
  }
  return [list [expr {$total / $count}] $slew]
}

proc balance {drivers} {
  global balance_tolerance balance_slew size_steps
  set measured [lmap driver $drivers {sink_arrival $driver}]
  set arrivals [lsort -real [lmap entry $measured {lindex $entry 0}]]
  set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set resized 0
  foreach driver $drivers entry $measured {
    lassign $entry arrival slew
    set step [expr {$arrival > $target + $balance_tolerance ? 1 : ($arrival < $target - $balance_tolerance ? -1 : 0)}]
    if {$slew > $balance_slew} {
      set step 1
    } elseif {$step < 0 && $slew > 0.75 * $balance_slew} {
      set step 0
    }
    foreach steps $size_steps {
      set index [lsearch -exact $steps [[$driver getMaster] getName]]
      if {$step != 0 && $index >= 0 && $index + $step >= 0 && $index + $step < [llength $steps]} {
        $driver swapMaster [[ord::get_db] findMaster [lindex $steps [expr {$index + $step}]]]
        incr resized
      }
    }
  }
  return $resized
}

proc balance_trees {} {
  set resized 0
  foreach tree [dict keys $::leaf_drivers] {
    foreach level [list $::tap_drivers $::branch_drivers $::leaf_drivers] {
      if {[dict exists $level $tree]} {
        incr resized [balance [dict get $level $tree]]
      }
    }
  }
  return $resized
}

set balance_tolerance 4.0
set balance_slew 55.0
set size_steps [list \
  {BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}]
for {set round 0} {$round < 4} {incr round} {
  set resized [balance_trees]
  puts "clock balance round $round: $resized cells resized"
  if {$resized == 0} {
    break
  }
}

# A last round only mends slew.
set balance_tolerance 1e9
puts "clock slew round: [balance_trees] cells resized"
detailed_placement
check_placement
estimate_parasitics -placement
foreach inst $root_cells {
  $inst setPlacementStatus FIRM
}

# REPORT
set report [open $reports_dir/5_cts_tree.rpt w]
puts $report [format "core H-tree: arms %.1f and %.1f um along x at y = %.1f um from x = %.1f um, risers to y = %.1f um, arms %.1f, %.1f and %.1f um along y" \
                $outer_arm $inner_arm $spine_y $centre_x $centre_y [expr {$column_height / 4.0}] [expr {$column_height / 8.0}] \
                [expr {$column_height / 16.0}]]
puts $report [format "%-6s %6s %6s %6s %6s %6s" tree trunk taps branch leaves gates]
foreach tree {core rx tx ring} {
  set trunk_count [llength [lsearch -all -glob [lmap inst $tree_cells {$inst getName}] ${tree}_trunk_*]]
  set leaves [dict get $leaf_drivers $tree]
  set gate_count [llength [lsearch -all -glob [lmap inst $leaves {[$inst getMaster] getName}] ICG*]]
  puts $report [format "%-6s %6d %6d %6d %6d %6d" $tree $trunk_count [llength [dict get $tap_drivers $tree]] \
                  [expr {[dict exists $branch_drivers $tree] ? [llength [dict get $branch_drivers $tree]] : 0}] \
                  [expr {[llength $leaves] - $gate_count}] $gate_count]
}
puts $report ""
puts $report "cells of the trees by master"
set masters [dict create]
foreach inst $tree_cells {
  dict incr masters [[$inst getMaster] getName]
}
foreach master [lsort [dict keys $masters]] {
  puts $report [format "  %-26s %5d" $master [dict get $masters $master]]
}
puts $report ""
puts $report "taps: position in um, loads"
foreach tree {core rx tx ring} {
  foreach tap [dict get $tap_drivers $tree] {
    lassign [box_centre [$tap getBBox]] x y
    puts $report [format "  %-16s %-22s %7.1f %7.1f %4d" [$tap getName] [[$tap getMaster] getName] $x $y \
                    [expr {[llength [[[$tap findITerm Y] getNet] getITerms]] - 1}]]
  }
}
close $report
