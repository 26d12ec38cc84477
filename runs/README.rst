Runs
====

One row a run that reached a stage; figures at SS unless stated. Records of the runs that decided something are beside this file. ``signoff.csv`` is generated: ``signoff run signoff/moreen_rob.toml --record`` wrote it in signoff 1, and later runs' record check compares with it.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS clk_core
     - TNS
     - hold
     - overflow
     - DRC
     - cells / area (um2)
     - record
   * - synth 1
     - before bc22c77
     - synthesis
     - 0 (ideal, no wires)
     - 0
     - -14.5 ps (ideal)
     - n/a
     - n/a
     - 86,584 / 10,804
     - 01_first_synthesis.rst
   * - place 1
     - early netlist
     - placement
     - +1.9 ps
     - 0
     - not run
     - 0
     - n/a
     - 74,762 placed
     - 03_placement.rst
   * - bench 1
     - bc22c77
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - workload 31.61 bytes/cycle
     - 02_bench_throughput.rst
   * - place 2
     - bc22c77
     - placement
     - +10.5 ps
     - 0
     - not run
     - 109 after 50 rounds
     - n/a
     - 88,001 placed
     - 03_placement.rst
   * - synth 3
     - a2a3cc0
     - synthesis
     - 0 (ideal, no wires)
     - 0
     - not run
     - n/a
     - n/a
     - 94,134 / 11,770
     - 01_first_synthesis.rst
   * - place 3
     - a2a3cc0
     - placement
     - +16.3 ps
     - 0
     - not run
     - 3,875 after 5 rounds (estimate)
     - n/a
     - 95,147 placed, 56.4%
     - 03_placement.rst
   * - cts 5
     - a2a3cc0
     - clock tree
     - +5.5 ps
     - 0
     - repaired at FF alone (18,707 + 862 buffers)
     - n/a
     - n/a
     - 1,178 tree buffers
     - 05_clock_tree_global_route.rst
   * - groute 1
     - a2a3cc0
     - global route
     - -8.5 ps
     - -8.5 ps
     - 265 endpoints, -32.4 ps (FF alone, placement parasitics)
     - 0 after 17 rounds
     - n/a
     - n/a
     - 05_clock_tree_global_route.rst
   * - route 1
     - a2a3cc0
     - detailed route
     - not timed
     - not timed
     - not timed
     - n/a
     - 2 after 30 iterations
     - 1,311,308 um of wire, 1,524,007 vias
     - 06_route_final_signoff.rst
   * - eco 1
     - a2a3cc0
     - hold ECO, stopped
     - n/a
     - n/a
     - FF alone -90.2 ps, 668 endpoints; 1,642 buffers placed
     - n/a
     - 16,023 at 90% of the first pass (stopped)
     - n/a
     - 06_route_final_signoff.rst
   * - final 1
     - a2a3cc0
     - GDS from route 1
     - -76.3 ps
     - -3,183.5 ps
     - SS -91.0 ps (76 endpoints)
     - n/a
     - 2
     - 117,914 cells
     - 06_route_final_signoff.rst
   * - signoff 1
     - a2a3cc0
     - whole sign-off of final 1
     - -76.3 ps
     - -2,775 ps
     - -91.0 ps SS, -90.2 ps FF
     - n/a
     - M8.S.1 692, M8.S.5 1, V8.S.1-2 368
     - 117,914 cells
     - 06_route_final_signoff.rst
   * - own 1
     - a2a3cc0
     - own checks of final 1
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - SLVT 4.6% of 117,914
     - 06_route_final_signoff.rst
   * - signoff 2
     - a2a3cc0
     - whole sign-off of final 1, with the pending list
     - -76.3 ps
     - -2,775 ps
     - -91.0 ps SS, -90.2 ps FF
     - n/a
     - as signoff 1
     - 117,914 cells
     - 06_route_final_signoff.rst
   * - bench 2
     - 71b4953
     - bench from random starts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12 of 12 runs (frozen RTL 0 of 12)
     - 07_clock_structure_and_grid.rst
   * - pdn drc 1
     - 71b4953
     - power grid alone, stock deck, 128 windows
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 on every judged rule
     - n/a
     - 07_clock_structure_and_grid.rst
   * - clock trial
     - a2a3cc0
     - new clock tree on place 3
     - +9.0 ps after repair
     - 0
     - 3,730 func and 323 shift hold buffers
     - n/a
     - n/a
     - clk_core skew 38.1 ps SS
     - 07_clock_structure_and_grid.rst
   * - synth 4
     - 71b4953
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 94,177 / 11,771
     - 07_clock_structure_and_grid.rst
   * - place 4
     - 71b4953
     - placement with crossing placement
     - +18.5 ps (ideal clocks)
     - 0
     - not run
     - 967 after 5 rounds (estimate)
     - n/a
     - 94,752 placed, 56.3%
     - 07_clock_structure_and_grid.rst
   * - cts 6
     - 71b4953
     - clock tree, setup and hold repair
     - +9.2 ps
     - 0
     - 1,752 func and 304 shift hold buffers
     - n/a
     - n/a
     - clk_core skew 42.2 ps SS, 34.1 ps FF
     - 07_clock_structure_and_grid.rst
   * - groute 2
     - 71b4953
     - global route and setup repair; hold repair stopped
     - +3.7 ps
     - 0
     - FF func alone -25.8 ps before repair
     - 0
     - n/a
     - clk_rx skew 88.2 ps SS, 110.3 ps FF (global-route parasitics)
     - 07_clock_structure_and_grid.rst
   * - cts 7
     - 71b4953
     - clock tree on place 4 with rx cluster taps, setup and hold repair
     - +9.2 ps
     - 0
     - not counted
     - n/a
     - n/a
     - clk_rx skew 90.4 ps SS, 76.8 ps FF (global-route parasitics)
     - 08_rx_taps_and_route_2.rst
   * - groute 3
     - 71b4953
     - global route on cts 7 (trial, 4 threads), hold margins 15/5 ps
     - +20.2 ps
     - 0
     - func FF alone -39.8 ps before repair, +9.7 ps after (859 cells)
     - 0
     - n/a
     - trial only; not routed
     - 08_rx_taps_and_route_2.rst
   * - place 5
     - 71b4953
     - placement, one row between stacked banks
     - +57.9 ps (ideal clocks)
     - 0
     - not run
     - 1,006 after 5 rounds (estimate)
     - n/a
     - 94,690 placed, 56.3%
     - 08_rx_taps_and_route_2.rst
   * - cts 8
     - 71b4953
     - clock tree (rx clusters cut at macros, scan clock match), setup and hold repair
     - +6.4 ps
     - 0
     - 2,305 func and 755 shift hold buffers
     - n/a
     - n/a
     - every clock target met at SS and FF at global-route parasitics
     - 08_rx_taps_and_route_2.rst
   * - groute 4
     - 71b4953
     - global route, setup and hold repair (margins 20/5 ps)
     - -61.8 ps, 2 endpoints
     - -81.3 ps
     - func FF alone +4.0 ps before repair; 5,868 func and 310 shift cells
     - 0
     - n/a
     - 6,178 hold cells at global route
     - 08_rx_taps_and_route_2.rst
   * - route 2
     - 71b4953
     - detailed route from groute 4, stopped after 8 iterations
     - n/a
     - n/a
     - n/a
     - n/a
     - 21,090 router violations, not converging (route 1: 9 after 7)
     - none written
     - 08_rx_taps_and_route_2.rst
   * - groute 5
     - 71b4953
     - hold sessions again from groute 4's setup-repaired database, margin 15/5 ps (trial, own folder)
     - -61.8 ps, 2 endpoints
     - -81.3 ps
     - 346 func and 124 shift cells (groute 4: 5,868 and 310)
     - 0
     - n/a
     - trial only
     - 08_rx_taps_and_route_2.rst
   * - route 3
     - 71b4953
     - detailed route from groute 5 (trial), stopped after iteration 1
     - n/a
     - n/a
     - n/a
     - n/a
     - 99,868 after iteration 0, 45,986 after iteration 1 (route 2: 105,596 and 51,576)
     - none written
     - 08_rx_taps_and_route_2.rst
   * - route 3 report
     - 71b4953
     - route 3 repeated for two iterations on groute 5, with the router's violation report
     - n/a
     - n/a
     - n/a
     - n/a
     - 45,986 (as route 3); 14,331 markers at the pin edges of banks 0 and 7, 6,647 M6 spacing against single-cut stack pads, 2,145 rectangle-only on double-width clock trunks
     - n/a
     - 09_route_causes_and_route_4.rst
   * - pdn drc 2
     - 71b4953
     - power grid of place 6 alone (two cuts a layer), stock deck, 128 windows
     - n/a
     - n/a
     - n/a
     - n/a
     - as pdn drc 1: only the two ACTIVE.LUP.1 markers of a grid-only stream outside the rules that stock blocks break
     - n/a
     - 09_route_causes_and_route_4.rst
   * - place 6
     - 71b4953
     - placement (lower side banks 48 nm below the upper ones, two-cut grid)
     - +65.8 ps (ideal clocks)
     - 0
     - not run
     - n/a
     - n/a
     - 94,634 placed, 56.3%; every floorplan check item passes
     - 09_route_causes_and_route_4.rst
   * - cts 9
     - 71b4953
     - clock tree (trunks at double spacing, default width), setup and hold repair
     - +6.1 ps
     - 0
     - repaired at placement parasitics
     - n/a
     - n/a
     - scan match rx 5, tx 5, ring 14 BUFx2
     - 09_route_causes_and_route_4.rst
   * - groute 6
     - 71b4953
     - global route, setup and hold repair (margins 15/5 ps)
     - -72.9 ps, 1 endpoint
     - -72.9 ps
     - func FF -34.8 ps before repair; 1,742 func and 127 shift cells
     - 0
     - n/a
     - own clock report at global-route parasitics: every target met, clk_core insertion 343.4 ps at SS
     - 09_route_causes_and_route_4.rst
   * - route 4
     - 71b4953
     - detailed route from groute 6, stopped after iteration 1; repeated outside make for the router's report
     - n/a
     - n/a
     - n/a
     - n/a
     - 105,324 after iteration 0, 46,045 after iteration 1; 43% of the report's markers in the two north pin channels, M3 against the two-cut stacks
     - none written
     - 09_route_causes_and_route_4.rst
   * - route 5
     - 71b4953
     - detailed route from groute 6 with single cuts at V2 and V3 of the supply stacks (7366f60), stopped after iteration 1
     - n/a
     - n/a
     - n/a
     - n/a
     - 96,493 after iteration 0, 40,102 after iteration 1 (route 4: 105,324 and 46,045); M3 shorts 5,681 after iteration 0 (route 4: 11,747)
     - none written
     - 10_route_5_and_channel_zones.rst
   * - groute 7
     - 71b4953
     - global route with the channel-mouth zones (6cdc9f5), setup and hold repair (margins 15/5 ps)
     - -65.0 ps, 13 endpoints
     - -187.4 ps
     - func FF -30.0 ps before repair; 1,252 func and 107 shift cells
     - 0
     - n/a
     - wirelength 1,683,126 um (groute 6: 1,589,445)
     - 10_route_5_and_channel_zones.rst
   * - route 6
     - 71b4953
     - detailed route from groute 7, 30 iterations
     - -172.4 ps, 584 endpoints (routed extraction, func, tree nets renamed; -224.9 ps as first read with the tree nets unwired)
     - -18,098.1 ps
     - SS +27.2 ps; FF -6.3 ps (5 endpoints) in the ECO's first session; func only
     - n/a
     - 3 at the end (two M3 spacing under banks 3 and 4, one M6 spacing against VDD); 78,131 after iteration 0, 22,349 after iteration 1
     - not counted
     - 10_route_5_and_channel_zones.rst
   * - eco 2
     - 71b4953
     - ECO on route 6: nets renamed, extraction, setup and hold sessions, incremental route; stopped by DRT-1231 in the first router iteration
     - -7.3 ps, 4 endpoints (before its route)
     - -8.9 ps
     - FF +6.3 ps after 7 cells; shift met with none
     - n/a
     - 11,518 at 90% of iteration 0
     - 59 cells added, 1,109 nets to route again
     - 11_tree_net_names_and_eco_6.rst
   * - place 8
     - db9aaa0 (trial, withdrawn)
     - placement with three lane copies, twice (grown die, then the frozen outline)
     - +0.3 ps (ideal clocks, frozen outline)
     - 0
     - not run
     - 7,446 at placement's global route (place 6: 1,143)
     - n/a
     - 96,002 cells, 12,252.4 um2
     - 11_tree_net_names_and_eco_6.rst
   * - groute 8
     - 71b4953
     - place 9, cts 10 (renamed tree nets, arm repeaters, held-net repair) and global route with setup and hold repair
     - -23.1 ps, 9 endpoints
     - -102.4 ps
     - 1,546 func and 239 shift cells; FF -2.2 ps (2) left
     - 0
     - n/a
     - wirelength 1,668,783 um; own clock report at global route of cts 10: every target met, clk_core 338.8 ps at SS
     - 11_tree_net_names_and_eco_6.rst
   * - route 7
     - 71b4953
     - detailed route from groute 8 (tree of cts 10), 30 iterations
     - -123.3 ps, 338 endpoints (routed extraction, func)
     - -9,221.8 ps
     - SS +29.1 ps, FF +8.6 ps, func only
     - n/a
     - 8 at the end; 78,262 after iteration 0, 23,732 after iteration 1
     - clk_core insertion 384.7 ps at SS on the routed extraction
     - 11_tree_net_names_and_eco_6.rst
   * - eco 3
     - 71b4953
     - ECO on route 7: repair sessions, then its detailed route, stopped by DRT-1231 in the first iteration
     - +0.2 ps after the setup session, 0.0 ps after hold (routed extraction)
     - 0
     - FF +5.7 ps after 11 cells; shift met
     - n/a
     - not reached
     - 51 + 11 cells
     - 12_south_spine_and_eco_tile_edges.rst
   * - cts 11, groute 9
     - 71b4953
     - tree with the south spine (62bc08f), global route with setup and hold repair
     - -25.6 ps, 18 endpoints
     - -130.6 ps
     - 606 func and 230 shift cells
     - 0
     - n/a
     - own clock report on the stage's guides: every target met 10 ps inside, clk_core 331.5 ps at SS
     - 12_south_spine_and_eco_tile_edges.rst
   * - eco 4
     - 71b4953
     - ECO on route 7 with the tile-edge nets taken up: first iteration completed, stopped before its end in the second
     - as eco 3
     - as eco 3
     - as eco 3
     - n/a
     - 32,882 after iteration 0
     - as eco 3
     - 12_south_spine_and_eco_tile_edges.rst
   * - route 8
     - 71b4953
     - detailed route from groute 9 (south spine), 30 iterations at most
     - -147.7 ps, 355 endpoints (routed extraction, func)
     - -10,300.1 ps
     - SS +18.7 ps, FF +5.3 ps (func); shift FF +11.8 ps
     - n/a
     - 0 after 7 iterations; 68,782 after iteration 0
     - own clock report on the routed extraction: every target met at SS and FF, clk_core 318.3 ps at SS
     - 12_south_spine_and_eco_tile_edges.rst
   * - eco 5
     - 71b4953
     - ECO on route 8: repair sessions; stopped before its end before its detailed route
     - +0.1 ps after the setup session
     - 0
     - met before repair in every session
     - n/a
     - not reached
     - 51 cells; 615 pins over the slew limit before design repair, 439 after
     - 12_south_spine_and_eco_tile_edges.rst
   * - final 8, signoff 3
     - 71b4953
     - final stage from route 8 without the ECO (supply pins of the kept cells tied), then ``signoff run`` (not recorded)
     - -147.7 ps, 355 endpoints
     - -10.3 ns
     - func met at SS, TT and FF; shift -6.0 ps at FF on one scan input
     - n/a
     - routing and DRC met
     - SIGNOFF FAIL: setup, shift hold, data slew (615 pins at SS), clock pin slew (14 pins), a stale crossing entry and the record; 19 groups passed
     - 12_south_spine_and_eco_tile_edges.rst
   * - cts 12
     - 71b4953
     - scratch tree stage from place 4's database with the leaf groups cut at macros (4 threads, own build folder)
     - +6.7 ps after repair (placement parasitics)
     - 0
     - not repaired in the main session (hold sessions run as in the stage)
     - n/a
     - n/a
     - 301 core and 111 rx leaves; no buffer leaf across a macro
     - 13_flow_timing_views_and_eco_6.rst
   * - eco 6
     - 71b4953
     - ECO on route 8 with the split leaves, repeaters and margins; its detailed route stopped by DRT-1231 at 70% of the first iteration
     - +10.1 ps after the setup session
     - 0
     - shift FF -14.7 ps (2) before repair, +6.6 ps after (4 cells)
     - n/a
     - not reached
     - 722 cells; 615 slew pins before design repair, 180 after, 99 repeaters
     - 13_flow_timing_views_and_eco_6.rst
   * - eco 7
     - 71b4953
     - ECO on route 8 with every wire taken up and the detailed route of the whole layout
     - +10.1 ps after the setup session (estimates)
     - 0
     - FF +5.8 ps (1 cell), shift FF +5.8 ps (4 cells)
     - n/a
     - 0 after its route (58,833 after iteration 0, 1 h 38 min); 722 new nets had no guide and stayed unrouted
     - 722 cells
     - 13_flow_timing_views_and_eco_6.rst
   * - final 9, signoff 4
     - 71b4953
     - final stage from eco 7, then ``signoff run --record``, ended for lack of memory before its verdict (nothing recorded)
     - -71.2 ps, 61 endpoints (722 nets unrouted)
     - -1.18 ns
     - func met at SS, TT and FF; shift -10.3 ps at FF on one scan input
     - n/a
     - DRC met; LVS 722 nets open; routing not reached
     - 30 slew pins at SS, clock pin slew 63.1 ps (1 pin); hand-off views all read back but the scan trace (fixed since)
     - 13_flow_timing_views_and_eco_6.rst
   * - cts 13
     - 71b4953
     - scratch tree stage from place 4's database with leaf groups cut at macros before a merge that keeps sides and the 24-pin limit (4 threads, own build folder)
     - +16.6 ps after repair (placement parasitics)
     - 0
     - not repaired in the main session (hold sessions run as in the stage)
     - n/a
     - n/a
     - 960 leaves of 6 to 24 pins, none across a macro (check-leaves passes; cts 11 fails it on 15 leaves)
     - 13_flow_timing_views_and_eco_6.rst
   * - eco 8
     - 71b4953
     - ECO on route 8 with global_route for the changed nets and check_guides; detailed route stopped before its end in its fourth iteration to end the session
     - +10.1 ps after the setup session (estimates)
     - 0
     - as eco 7
     - 0 at global route
     - 66,326, 13,201 and 9,228 after iterations 0 to 2
     - 722 cells
     - 13_flow_timing_views_and_eco_6.rst
   * - eco 9
     - 71b4953
     - ECO on route 8 with design review R14, R15 and R18 taken; every wire taken up and the whole layout routed again
     - +10.1 ps after the setup session (estimates)
     - 0
     - func FF 1 cell, shift FF 4 cells
     - 0 at global route
     - 0 after 9 iterations (65,822 after iteration 0), 1 h 39 min, peak 43.8 GB
     - 722 cells; 615 pins over the slew limit before design repair, 180 after, 99 repeaters
     - 14_eco_9_and_routed_wire_calibration.rst
   * - final 10, signoff 5
     - 71b4953
     - final stage from eco 9, then ``signoff run --record`` (34 min)
     - -301.1 ps, 451 endpoints (TT -112.2 ps, 5)
     - -12.29 ns
     - -6.0 ps at FF on 2 endpoints in func and shift; SS +18.3 ps
     - n/a
     - routing, DRC and LVS met
     - SIGNOFF FAIL: setup, hold, data slew (302 pins at SS, worst 1.446 ns), clock pin slew (63.3 ps, 1 pin); 23 groups passed, gate-level runs 24 of 24
     - 14_eco_9_and_routed_wire_calibration.rst
   * - g10
     - 71b4953
     - scratch global route of cts 13's tree with design and setup repair on wires scaled by 1.15 (4 threads, own build folder; main session ended for memory after its first hold session and the rest run again outside make)
     - -58.0 ps, 2 endpoints (platform values); -149.4 ps, 93 endpoints (scaled)
     - -62.5 ps
     - SS +28.5 ps; func 454 and shift 103 hold cells
     - 0
     - n/a
     - clock report on the stage's guides: every target met 10 ps inside at SS and FF
     - 14_eco_9_and_routed_wire_calibration.rst
   * - eco 10
     - 71b4953
     - second ECO round (``make eco2``) on eco 9: the changed nets timed on their global routes, setup repaired twice; changed route stopped by DRT-1231 at 90% of its first iteration, then resumed outside make with that pin's net taken up
     - -91.5 ps, 257 endpoints, in the SS hold session (changed nets on their global routes)
     - -9.73 ns
     - FF +5.3 ps func, +8.0 ps shift, after 4 cells
     - 0 at global route (1,010 nets)
     - first try: 18,689 at 80% of iteration 0, then DRT-1231; second try: 23,942 and 1,353 after iterations 0 and 1, then DRT-1231 at 70% of iteration 2 on another pin; stopped there, no routed layout
     - 395 cells; 302 pins over the slew limit before the first design repair, 152 after the second; 222 repeaters
     - 14_eco_9_and_routed_wire_calibration.rst
   * - vt 1, final 11
     - 71b4953
     - threshold-voltage ECO on route 8 (``make final``, 7 sessions, 14 min), then the final stage
     - +10.0 ps (from -147.7 ps, 355 endpoints); 2,385 cells changed flavour
     - 0
     - SS +18.7 ps, FF +5.3 ps func; shift SS +8.1 ps after 4 cells, FF +2.4 ps
     - n/a
     - wires unchanged (route 8)
     - 380 slew pins at SS (615 before); SLVT 6.2%
     - 15_threshold_voltage_eco.rst
   * - signoff 6
     - 71b4953
     - ``signoff run --record`` on final 11 (41 min)
     - every setup item met at SS, TT and FF
     - 0
     - every hold item met
     - n/a
     - routing, DRC and LVS met
     - SIGNOFF FAIL only on two stale pending rows under slack; open: slew (380 pins at SS), clock-pin slew (14 pins, 119.4 ps at TT); 25 groups passed
     - 15_threshold_voltage_eco.rst
   * - route 9
     - 71b4953
     - detailed route of g10 (cts 13 tree, calibrated global route), ``make route`` in g10's folder
     - -141.8 ps, 104 endpoints (routed extraction, before the ECO)
     - -2.72 ns
     - SS +21.5 ps
     - n/a
     - 0 after the router's iterations, 2 h 41 min, peak 42.6 GB
     - 69 slew pins at SS
     - 15_threshold_voltage_eco.rst
   * - vt 2, final 12
     - 71b4953
     - threshold-voltage ECO on route 9, then the final stage (``make final``)
     - +11.0 ps; 634 cells changed flavour
     - 0
     - SS +21.5 ps, FF +6.8 ps func; shift SS +14.7 ps, FF +2.4 ps
     - n/a
     - wires unchanged (route 9)
     - 43 slew pins at SS
     - 15_threshold_voltage_eco.rst
   * - signoff 7
     - 71b4953
     - ``signoff run --record`` on final 12 (48 min)
     - every setup item met at SS, TT and FF (+11.0 ps at SS)
     - 0
     - every hold item met (+2.4 ps at FF in shift)
     - n/a
     - routing, DRC and LVS met
     - SIGNOFF OPEN: 27 groups passed; open: slew, 43 pins at SS on 7 nets, worst 0.715 ns; every own clock target met (clock 12)
     - 15_threshold_voltage_eco.rst
   * - repeat 1, vt 3, final 13
     - 71b4953
     - repeaters on route 9's slow nets (``make repeat``: 23 drivers made SL, 7 repeaters, a route of the 14 changed nets), the threshold-voltage ECO and the final stage (``make final``)
     - +10.5 ps (-82.9 ps on 103 endpoints before the ECO); 602 cells changed flavour
     - 0
     - SS +21.9 ps, FF +7.4 ps func; shift SS +16.2 ps, FF +2.3 ps
     - none on the 14 nets
     - 0 after the router's iterations (second attempt, 43 min 51 s, peak 42.6 GB; the first stopped with DRT-1231)
     - 0 slew pins at SS
     - 16_slew_repeaters.rst
   * - signoff 8
     - 71b4953
     - ``signoff run --record`` on final 13 (56 min)
     - every setup item met at SS, TT and FF (+10.5 ps at SS)
     - 0
     - every hold item met (+2.3 ps at FF in shift)
     - n/a
     - routing, DRC and LVS met
     - SIGNOFF PASS: 28 groups passed; slew worst 318.9 ps at SS and 319.8 ps at FF (limit 320)
     - 16_slew_repeaters.rst
   * - make signoff 13
     - 71b4953
     - ``make signoff`` on final 13 with the earlier databases held (``-o``), 1 h 37 min
     - as signoff 8
     - 0
     - as signoff 8
     - n/a
     - as signoff 8
     - 18 of 19 steps passed; scan-shift failed on a missing chain list (fixed in a515699, then passed on its own); every own clock target met (clock 13)
     - 16_slew_repeaters.rst
   * - bench 3
     - 8573ff7
     - ``make bench`` (lock, design, bench, coverage, mutants), 8 threads
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 17 of 17 bench items, a full beat at every judged clk_tx edge in the drain and line-rate checks; coverage 100%; mutants 26 of 30 and 19 of 20
     - 17_write_yield_and_reset_edges.rst
   * - synth 5
     - 8573ff7
     - synthesis of the RTL with bank writes that yield and edge-aligned resets (the layout run's netlist, byte for byte the same as that of the layout's first RTL copy)
     - n/a (ideal)
     - n/a
     - n/a
     - n/a
     - n/a
     - 94,865 standard cells, 11,850.5 um2; 16,260 flops
     - 17_write_yield_and_reset_edges.rst
   * - place 9, cts 14, groute 11
     - 8573ff7
     - ``make groute THREADS=8`` from synth 5 (placement, tree, global route with repair on wires scaled by 1.15), about 2 h 40 min with synthesis
     - place +18.4 ps; cts +8.9 ps after repair; groute +43.2 ps (-34.5 ps on 8 endpoints with wires scaled)
     - 0
     - SS +26.5 ps; func 432 and shift 147 hold cells at global route
     - 0 (placement's own global route: 1,070)
     - n/a
     - 103,265 instances after global route; 8 slew pins over at SS on global-route parasitics; clock report on the guides: every target met
     - 17_write_yield_and_reset_edges.rst
   * - route 10
     - 8573ff7
     - ``make route THREADS=8`` from groute 11, stopped after the router's first iteration (1 h 8 min, peak 39.7 GB) to end the session; nothing written
     - n/a
     - n/a
     - n/a
     - n/a
     - 72,547 after iteration 0
     - n/a
     - 17_write_yield_and_reset_edges.rst
   * - route 11
     - 8573ff7
     - detailed route from groute 11 in ``make signoff THREADS=8`` (30 iterations at most), stopped when the repeater stage began; 6_route.odb written
     - -15.9 ps (routed extraction, outside make)
     - -32.4 ps
     - SS +25.1 ps (fast corner not timed)
     - n/a
     - 0 after iteration 13 (4 h 58 min, peak 42.6 GB)
     - wire 1,444,906 um, 1,642,594 vias; 33 slew pins over at SS, worst 521.0 ps
     - 18_route_11.rst
   * - repeat 2, vt 4, final 14
     - 8573ff7
     - ``make signoff THREADS=8 SIGNOFF_RECORD=1`` from route 11: repeaters (23 drivers made SL, 6 repeaters, a route of the 12 changed nets, 2 h 2 min), the threshold-voltage ECO (24 min) and the final stage (12 min)
     - +11.9 ps (-15.9 ps on 6 endpoints before the ECO); 57 cells changed flavour
     - 0
     - SS +25.1 ps, FF +6.6 ps func; shift SS +11.0 ps, FF +7.6 ps
     - none on the 12 nets
     - 0 after the router's iterations (one attempt, no DRT-1231; 1 h 40 min, peak 43.8 GB)
     - 0 slew pins at SS; 103,858 standard cells, SLVT 5.3%
     - 19_final_14_signoff_9.rst
   * - signoff 9
     - 8573ff7
     - ``signoff run --record`` on final 14 (1 h 26 min), writes runs/signoff.csv
     - every setup item met at SS, TT and FF (+11.9 ps at SS)
     - 0
     - every hold item met (+6.6 ps at FF in func)
     - n/a
     - routing, DRC and LVS met
     - SIGNOFF PASS: 28 groups passed; slew worst 319.2 ps at SS (limit 320); excepted endpoints 676
     - 19_final_14_signoff_9.rst
   * - make signoff 14
     - 8573ff7
     - the 21 own steps of ``make signoff`` on final 14, run beside signoff 9 in a second make (``SIGNOFF_STEPS``, ``STEPS_DIR``), 1 h 15 min
     - as signoff 9
     - 0
     - as signoff 9
     - n/a
     - as signoff 9
     - 20 of 21 steps passed; bench-faults failed 13 of 16 on expected texts of the RTL before the write yield (fixed in 33d752f, then 16 of 16); every own clock target met (clock 14)
     - 19_final_14_signoff_9.rst
   * - make signoff 15
     - 8573ff7
     - the 21 own steps of ``make signoff`` on final 14 again at 978ad50, in one make (``SIGNOFF_STEPS``, ``STEPS_DIR``), 1 h 8 min
     - as signoff 9
     - 0
     - as signoff 9
     - n/a
     - as signoff 9
     - 21 of 21 steps passed (bench-faults 16 of 16); every own clock target met (clock 14)
     - 19_final_14_signoff_9.rst
