Threshold-voltage ECO on route 8, and a route of the calibrated global route g10
================================================================================

This record covers a new ECO stage that mends timing on the routed layout by swapping cells between threshold-voltage flavours only (``make vt``, flow/vt.tcl), its run on route 8 (vt 1) and final layout (final 11), and the detailed route of g10, the calibrated global route of the cts 13 tree (route 9). Every flow run used 8 threads unless stated. The netlist is that of 71b4953 throughout.

Why no new route
----------------

The ECO rounds that added repeaters and routed them again did not converge: eco 9 read +10.1 ps at SS on estimates and -301.1 ps on the routed extraction, and eco 10's sessions read -171.8 and -91.5 ps after each repair (runs/14_eco_9_and_routed_wire_calibration.rst). The nets that those repairs make are routed two to four times their span around the middle band, and every route of the changed nets either stopped with DRT-1231 or took up every wire of the layout.

Route 8 itself holds 5.2% SLVT cells against the limit of 28%, and 70.4% RVT. In the kit, a cell's R, L and SL flavours have the same outline, pins and obstructions, and differ only in the implant layer (all 212 masters of the three LEF files were compared). A cell swapped to another flavour keeps its place and every wire, so the extraction of the routed layout stays exact and no route is needed. Scratch sessions on final 10 and route 8 first measured what swapping alone can reach, at SS in func, swapping every cell on a failing path one flavour faster and then the drivers of nets over the slew limit:

.. code-block:: text

   layout      before                         after                          cells swapped
   final 10    -301.1 ps (451), 302 slew pins  -103.2 ps (8), 262 slew pins   2,392
   route 8     -147.7 ps (355), 615 slew pins   +10.0 ps (0), 380 slew pins   2,381

The eight endpoints left on final 10 all pass eco 9's detoured repeater nets (``net22717``, routed 390.4 um for a pin box of 98.5 um; 386 nets of eco 9 are routed over twice their pin box plus 30 um, against 208 in route 8). Route 8 without the ECO was therefore taken as the base.

The stage
---------

``make vt`` reads ``6_$(VT_FROM).odb`` (route), extracts it in a session of its own, and runs seven sessions of one corner and one mode each, each on the database of the one before: slow func, slow shift, fast func, fast shift, slow func, fast func, fast shift. A slow session swaps every cell on a path under ``VT_SETUP_MARGIN`` (10 ps) one flavour faster, three passes at most, then the drivers of nets over the slew limit, and lists every cell with a pin under ``VT_KEEP_SETUP`` (30 ps) of setup slack. Every session then swaps the cells on hold paths under ``VT_HOLD_MARGIN`` (5 ps) one flavour slower, except listed cells, and lists the cells it made slower, which later sessions never make faster. Cells of the clock tree, macros and cells that drive a clock net (the clock gates) are never swapped. ``make check-vt-eco`` compares the database that the stage read with the one it wrote (scripts/check_vt_eco.py): the same instances at the same places and orientations, masters of the same outline whose names differ only in the flavour, the same pins on every net and the same wire shapes. Its planted fault (a BUFx2 made a BUFx3 and one net's wire taken up) must fail.

Vt 1 and final 11
-----------------

``make final`` ran the stage on route 8 (vt 1, 14 minutes) and then the final stage (final 11). A second run after design review R24 to R30 wrote a byte-equal database.

.. code-block:: text

   session         before                              after                               swapped
   0 slow func     setup -147.7 ps (355), 615 slew      setup +10.0 ps, 380 slew pins        2,381 (setup 2,129, slew drivers 287)
   1 slow shift    hold -1.4 ps (1)                     hold +8.1 ps                         4 slower
   2 fast func     hold +5.3 ps                         hold +5.3 ps                         0
   3 fast shift    hold +2.4 ps                         hold +2.4 ps                         0 (every cell on the path listed)
   4 slow func     setup +10.0 ps                       setup +10.0 ps                       0
   5, 6 fast       as 2 and 3                                                                0

Final 11 reads on its own extraction:

.. code-block:: text

   slow  setup worst     10.0 ps   failing endpoints 0
   slow  hold  worst     18.7 ps   failing endpoints 0
   fast  setup worst    221.1 ps   failing endpoints 0
   fast  hold  worst      5.3 ps   failing endpoints 0

The SLVT share went from 5.2% to 6.2% of the standard cells (``make check-vt``: 6,267 of 101,566).

Signoff 6
---------

``signoff run signoff/moreen_rob.toml -j 8 --record`` on final 11 (41 minutes) read SIGNOFF FAIL, with 25 groups passed:

.. code-block:: text

   slack        48 of 50 items passed: every setup, hold, recovery, removal, gating and pulse-width item at SS,
                TT and FF in func and shift; the two failed items are the pending rows for setup and hold,
                under which nothing failed any more ("remove the row")
   electrical   slew: 380 pins over at SS, 250 at TT, 299 at FF, worst 0.626 ns at _102721_/A1 (open)
   clocks       clock-pin slew 119.4 ps at TT at u_receive.carry[118]/CLK, 14 of 16,185 pins (open): route 8's tree
   passed       lvs, parasitics, drc, routing, gatesim (24 of 24), power, ir, equiv, crossings, corners, sdc and the rest

The threshold-voltage ECO thus closed setup and hold on route 8 at every corner that sign-off times, with its rows in signoff/pending stale. Slew and clock-pin slew are as on route 8 without the ECO, less the drivers made faster.

Route 9 and final 12
--------------------

Route 9 is the detailed route of g10, the global route with design and setup repair on wires scaled by 1.15, of the cts 13 tree (runs/14_eco_9_and_routed_wire_calibration.rst). It ran as ``make route`` in g10's own build folder from g10's global-route database, which had been made partly outside make (its main session was ended for memory and resumed from its saved databases).

.. code-block:: text

   route 9    violations 59,474 / 18,996 / 14,994 / 2,204 / ... / 23 / 4 / 0, 2 h 41 min, peak 42.6 GB;
              no antenna violation

``make final`` in the same folder then ran the threshold-voltage ECO on it (vt 2) and the final stage (final 12):

.. code-block:: text

   session 0 slow func    setup -141.8 ps (104) -> +11.0 ps; slew pins 69 -> 43; 630 cells faster
   sessions 1 to 6        4 cells slower for hold; nothing else to swap
   final 12               SS setup +11.0 ps, SS hold +21.5 ps, FF setup +288.9 ps, FF hold +6.8 ps (func);
                          shift: SS hold +14.7 ps, FF hold +2.4 ps (under the 5 ps margin, with no cell on the path that may be made slower)
   check-vt-eco           634 cells changed flavour only, 105,639 routed nets compared, no wire changed;
                          its planted fault fails as "1 resized, 1 changed function, 1 wire changed"

The calibrated global route had read -149.4 ps on its scaled wires, and the route came out at -141.8 ps: the calibration held within 8 ps at the worst endpoint, where route 8 had lost 122 ps against its uncalibrated estimate. The calibrated design repair left 69 slew pins after the route, against 615 on route 8. A scratch OpenSTA session at TT alone on final 12's netlist and extraction found no clock pin over 60 ps (worst 58.1 ps at u_transmit.gate.u_gate_12/CLK); its hold figure (-177.6 ps) came from a session that did not read the constraints as sign-off does and is not used.

For sign-off, g10's folder became build/flow (route 8's folder was kept beside it), with the synthesis netlist, floorplan, grid and placement databases copied from route 8's folder, from which cts 13 was built.

Signoff 7
---------

With g10's folder as build/flow and signoff/pending holding only the slew row, ``signoff run signoff/moreen_rob.toml -j 8 --record`` on final 12 ran for 48 minutes and read:

.. code-block:: text

   SIGNOFF OPEN moreen_rob (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

   slack        48 of 48 items passed (setup_slack_ns 0.010972, hold_slack_ns 0.002391)
   clocks       19 of 19 items passed (no clock pin over 60 ps at TT)
   electrical   slew: 43 pins over at SS, 34 at TT, 43 at FF, worst 0.715 ns at _102820_/C2 (open)
   lvs          7 of 7, 0 of 105,677 nets open;  ir  0.82% and 0.88%;  power 108.6 mW;  gatesim 24 of 24
   routing, drc, equiv, crossings, corners, sdc, constrained, exceptions, bench, coverage, mutants: passed

runs/signoff.csv was written by this run. The own clock report on final 12 meets every target (SS: clk_core 315.2 ps, clk_rx 320.4, clk_tx 321.0, skews 43.7, 47.0 and 30.9 ps, crossing pairs -32.2 to +33.0 ps; FF: 216.9, 222.0, 206.4 ps).

The 43 slew pins are the loads of 7 nets: the QN of ``u_receive.lane_data[319]`` into its six loads (52.3 fF, 0.715 ns; the worst pin at global route in g10, 0.726 ns, was left there by design repair), the repeaters ``wire23056`` and ``wire22991`` (BUFx16f) on lane data, ``place12474``, ``place9035`` and ``place8549`` (BUFx2 and BUFx3) on single long nets, and ``place14179`` (BUFx6f, 50 loads). Every driver is already SL. Each needs a repeater or a larger driver, and so a route of its nets.

A scratch run then tried the smallest such repair on vt 2's database: a BUFx12f midway between the driver and its loads on each of the 7 nets (every other cell locked for the legalisation), the 7 wires taken up, a global route of the 14 nets around the kept wires (no overflow) and the detailed router. Its first iteration reported 169 violations at 40% and stopped at 50% after 11.5 minutes (41.8 GB) with DRT-1231 on ``u_gather.in_data[482]/SE``, a scan-enable pin of a net that kept its wire, as every route on kept wires since eco 2 has. So even 14 changed nets cannot yet be routed without routing the whole layout again.

Not done or not checked
-----------------------

- Data slew stays open on 7 nets. A targeted repair needs a route of the changed nets, which the flow has only as the repeater ECO's route (DRT-1231 on kept wires, or a route of the whole layout).
- Final 12 was not built in one ``make`` from a clean checkout: g10's global route was resumed outside make, and its folder was made build/flow by renaming, with the earlier stages' databases copied from route 8's folder. The floorplan stage's stamp in route 8's folder was rewritten by a ``make`` run that was stopped before it wrote a database, so that folder would now rebuild from the floorplan.
- ``make signoff`` (the own checks after ``signoff run``) was not run as one target on final 12. The threshold-voltage check and its planted fault, the SLVT share and the clock report were run on their own, as listed above.
- The threshold-voltage ECO does not time TT; sign-off did, and met it.
- The duplicate finder reports two loops of flow/vt.tcl of the same shape (faster swaps for setup and for slew), kept apart since they select their cells differently.
