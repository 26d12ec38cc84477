Causes of the unrouted layout, and route 4
==========================================

This record covers why routes 2 and 3 did not converge, the three fixes made for it, and the run of the whole layout flow that followed (place 6, cts 9, groute 6, route 4). The diagnosis ran by hand from the committed scripts on groute 5's database at 8 threads; place 6 to route 4 ran through ``make`` at 8 threads in build/flow.

Diagnosis: the router's violation report (route 3 repeated)
-----------------------------------------------------------

The detailed router ran again on groute 5's database with the settings of the route stage, for two iterations (``-droute_end_iter 1``), and wrote its violation report. Its per-layer table after iteration 1 equals route 3's (45,986 violations). The report lists 34,501 markers; the router's table counts 45,986, and the difference was not looked into. Each marker was sorted by place and by the nets it names:

.. list-table:: Markers of the report after iteration 1 on groute 5
   :header-rows: 1

   * - where
     - markers
     - mostly
   * - pin edge of bank 7 (x 271.5 to 273.0 um)
     - 9,590
     - M5 and M4 end-of-line keep-out, V4 cut spacing, M4 and M5 shorts, between neighbouring ``macro_data`` pins
   * - pin edge of bank 0 (x 20 to 40 um, y 60 to 100 um)
     - 4,741
     - the same
   * - against VDD or VSS, elsewhere
     - 8,699
     - 6,647 M6 spacing between a signal and a 54 x 54 nm M6 pad of a via stack, 604 M6 shorts
   * - on the clock trunk and node nets
     - 2,145 rectangle-only (M5 1,536, M4 609)
     - ``rx_trunk``, ``core_node_1``, ``core_trunk``, ``core_node_3``, ``tx_trunk`` and others
   * - the rest
     - about 9,300
     - M2 shorts and end-of-line, densest under the fabric pins in the south-west

Each class has a cause that differs from route 1, which converged to 9 violations:

1. **Banks 0 and 7 off the M4 tracks.** The one-row gap (0.27 um) between the stacked banks of each side column, added in place 5 against route 1's two M4 violations, moved the lower banks by 0.27 um, which is not a whole number of M4 pitches (48 nm). All 521 pins of each lower bank stood 18 nm off the M4 tracks (counted on groute 5 and on route 1's layout, where every pin was on a track), so every wire into a pin was off its track and broke spacing with its neighbours 48 nm away. Fix (cc267d5): the lower bank stands one M4 pitch (48 nm) below the upper one, which still gives ``rd_out[0]`` of the upper bank 96 nm from the lower bank's obstruction (72 nm asked). The floorplan check has a new item, ``macro_pins``, that tests every M4 pin of every macro against the M4 track grid. It fails on place 5 (521 pins of each of banks 0 and 7 off) and on the damaged copy of ``check-floorplan-fault``, and passes on place 4 and place 6.
2. **Single-cut via stacks.** The power grid of place 5 stacked one cut a layer from the M2 rails to M9 (``-max_columns 1``), and pdngen landed those cuts on short stubs: 84 x 24 nm on M4, 54 x 54 nm on M6, 32 x 70 nm on M7, and the bare cut enclosure on M5. Route 1's grid used two cuts a layer, on 138 x 54 nm pads on M5 and 168 x 54 nm on M6 (counted in both databases), and left 324 M6 spacing violations after iteration 1 against 6,965 here. Fix (4f7f112): two cuts a layer again, in the core and the macro grid, with the M8 straps of place 5 unchanged.
3. **Double-width clock trunks.** The trunk and H-tree nets of the own tree were routed at double width and spacing. Each via on such a wire left a notch that breaks the rectangle-only rule of M4 and M5, and the count rose from iteration 0 to 1 (M5: 1,193 to 1,536). The stock tree of route 1 used double spacing at the default width (its CTS_NDR rules, read in its database) and had none. Fix (dc801ba): double spacing at the default width.

The hold buffers under the fabric pins (route 2's suspect) are part of the rest, and were left as they are.

Power grid DRC with two cuts (pdn drc 2)
----------------------------------------

The grid of place 6 alone was streamed and checked with the flow's KLayout deck over the whole die in 128 windows, as in pdn drc 1. Against the rules that signoff judges, it gives the same result as pdn drc 1: no marker apart from two ACTIVE.LUP.1 markers at the clock input buffers by the south edge (the stream holds only the grid and the cells placed by the floorplan, no taps or fill; pdn drc 1 had the same two). The counts of the rules that stock blocks break too (V2.M3.AUX.2 55,124, V7.M8.AUX.2 69,891, M8.W.2 63,422, M8.S.8 12,324, among others) changed with the cut count and are not judged.

place 6, cts 9
--------------

place 6 (floorplan with the 48 nm stack gap, two-cut grid) passes every floorplan check item, ``macro_pins`` included, and reaches +65.8 ps at SS with ideal clocks, 94,634 standard cells, 56.3%. cts 9 builds the same structure as cts 8 (core: 32 taps, 112 branches, 300 leaves, 475 gate copies; rx: 9 taps, 108 leaves) and ends at +6.1 ps at SS after setup repair. Its scan match put 5, 5 and 14 BUFx2 on the rx, tx and ring muxes, within 6.8 ps of the core registers at SS.

groute 6
--------

The first groute 6 stopped in legalization after setup repair: two wire buffers could not be placed within the default limit of 500 sites and 100 rows (DPL-0036); where repair had put them was not recorded. The limit is now 1,000 sites and 200 rows in the global-route and ECO stages (enough to leave any macro), and groute 6 ran again:

.. code-block:: text

   after global route           SS setup -208.1 ps (847 failing)   FF hold -36.6 ps (556 failing)
   after setup repair           SS setup  -72.9 ps (1 failing)
   hold func  FF, margin 15 ps  -34.8 ps (482 failing) before, -4.7 ps (1 failing) after, 1,742 cells
   hold func  SS, margin  5 ps  +26.7 ps before, nothing added
   hold shift FF, margin 15 ps  -18.2 ps (22 failing) before, +14.4 ps after, 127 cells
   hold shift SS, margin  5 ps  +23.4 ps before, nothing added
   overflowing edges            0

The one setup miss is the gather path of groute 4 again, ``u_gather.stage_entry[0][167]`` to ``u_gather.in_data[394]``, where a BUFx16f drives a 33 fF wire into an OA21x2 (200.5 ps). It is left to the ECO round on the routed extraction.

Hold at FF before repair is 39 ps worse than groute 4 (+4.0 ps), and 1,869 hold cells went in against 470 in groute 5. The own clock report at global-route parasitics still meets every target, but clk_core's insertion rose by 25 ps, which we take to be the trunks' resistance at the default width (not separated from the other changes of this run):

.. list-table:: Own clock report at global-route parasitics (CLOCK_REPORT_GROUTE), ps
   :header-rows: 1

   * - figure
     - cts 8, groute 4 (double-width trunks)
     - cts 9, groute 6 (default width)
     - limit
   * - clk_core insertion max SS / FF
     - 318.5 / n/a
     - 343.4 / 238.3
     - 350
   * - clk_core skew SS / FF
     - 40.7 / 36.8
     - 44.9 / 37.4
     - 80
   * - clk_rx skew SS / FF
     - 47.6 / 39.6
     - 32.7 / 32.7
     - 80
   * - clk_tx skew SS / FF
     - n/a
     - 26.5 / 20.9
     - 80
   * - crossing pairs SS
     - -43.1 to +35.1
     - -51.9 to +52.2
     - within 80
   * - crossing pairs FF
     - n/a
     - -47.2 to +53.3
     - within 80

clk_core's insertion keeps only 6.6 ps to its limit at SS, less than route 1's gap between global route and the routed extraction. If the routed layout misses it, the trunk width is the first thing to weigh against the rectangle-only markers (for example double width on M6 and M7 only, where no rectangle-only marker was found).

route 4
-------

route 4 ran ``make route`` from groute 6 at 8 threads and was stopped after iteration 1.

.. list-table:: Detailed-router violations
   :header-rows: 1

   * - iteration
     - route 1 (place 3, stock tree)
     - route 3 (groute 5)
     - route 4 (groute 6)
   * - 0
     - 61,238
     - 99,868
     - 105,324
   * - 1
     - 16,227
     - 45,986
     - 46,045

.. list-table:: The router's table after iteration 1, selected rows
   :header-rows: 1

   * - layer and rule
     - route 1
     - route 3
     - route 4
   * - M5 end-of-line keep-out
     - 174
     - 8,869
     - 1,452
   * - M5 rectangle-only
     - 0
     - 1,536
     - 0
   * - M6 metal spacing
     - 324
     - 6,965
     - 1,009
   * - V4 cut spacing
     - 139
     - 1,884
     - 727
   * - M3 short
     - 3,304
     - 781
     - 7,969
   * - M3 metal spacing
     - 2,078
     - 677
     - 4,104
   * - M2 short
     - 822
     - 1,688
     - 3,539
   * - M4 end-of-line keep-out
     - 1,213
     - 5,822
     - 4,858

The markers of the three causes went away or fell to a third or less, but M2 and M3 shorts and spacing rose by about as much, and the total stayed where route 3 left it. The two-cut stacks block about three times as many M3 tracks as single cuts (runs/07_clock_structure_and_grid.rst), and global route at placement shows 5.2% fewer M3 resources with them (1,548,984 against 1,633,549 on place 4), but route 1 had the same stacks and converged. Since route 2 had levelled off at about 21,000 from a start like this, route 4 was stopped so that the router's report of the same two iterations could be read (next section).


Route 4's report (route 4 repeated)
-----------------------------------

The detailed router ran again on groute 6 for the same two iterations, by hand, with its violation report; its table equals route 4's (46,045). The report lists 34,601 markers. They now gather in the two pin channels of the north row, between banks 2 and 3 (x 85 to 120 um) and between banks 4 and 5 (x 186 to 221 um), above y 100 um: 14,758 markers there, 43% of all, against a few hundred a 20 um bin in the same places on groute 5. The largest classes over the die:

.. code-block:: text

   M2  end-of-line keep-out, signal        4,119
   M3  short against VDD or VSS            4,019
   M3  spacing against VDD or VSS          3,138
   M2  short, signal                       2,489
   M4  end-of-line keep-out, signal        2,370

All 7,385 M3 markers against a supply net lie within the 0.4 um width of an M9 strap (VDD straps at x 189.8 um plus multiples of 4.32 um, VSS straps 2.16 um on), where the two-cut stacks stand. The pin channels hold the bank slices' logic and the clock taps, and every bank pin enters them on M4 from the macro edge, so their M3 demand is the die's highest. With two cuts a layer each stack column blocks about three times the M3 tracks of a single cut, and there the router runs out of them. Single cuts gave the M6 spacing markers above instead. Neither grid serves as it is: the next grid keeps single-cut M3 access and lands the upper cuts on pads that the router can pass (or leaves fewer stack columns in the pin channels), and it is judged by two router iterations before a full route. Route 1 had the same two-cut stacks and converged, with fewer markers in the channels; why the new placement puts more M3 demand there has not been measured.
