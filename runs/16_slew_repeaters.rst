Repeaters on the slow routed nets (repeat 1, final 13, signoff 8)
=================================================================

After the threshold-voltage ECO, final 12 had one open sign-off group: 43 pins at SS over the 320 ps slew limit, the loads of 7 long nets whose drivers were SL already (runs/15_threshold_voltage_eco.rst). This record covers the stage that splits such nets with one repeater each and routes only the changed nets (``make repeat``, flow/repeat.tcl), its run on route 9 (repeat 1), the threshold-voltage ECO and final stage after it (vt 3, final 13), and the sign-off run on final 13 (signoff 8). Every flow run used 8 threads. The netlist is that of 71b4953.

Cause
-----

The 7 nets are slow because of their wire, not their driver. On final 12's extraction, ``wire23056`` (BUFx16f) reads 15.8 ps at its output and 580.7 ps at its one load 94 um away, and ``wire22991`` 12.9 ps and 450.5 ps at four loads about 90 um away. The QN of ``u_receive.lane_data[319]`` reads 286 ps at the pin, 286 ps at its two loads beside it and 712 to 715 ps at four loads 40 to 60 um away (52 fF). ``place14179`` (BUFx6f) drives 50 loads, of which the 30 in a cluster 28 um away read 317 to 332 ps. A faster or larger driver cannot mend a wire's RC, and splitting the wire in two cuts each half's share to about a quarter.

The stage
---------

``make repeat`` reads route 9 (6_route.odb), extracts it, and reads the extraction at SS in func. It first makes the driver of every net over the limit SL, as the threshold-voltage ECO would (same outline and pins, no wire change), and then gives each net still over the limit one BUFx12f. The repeater drives the loads whose slew exceeds the driver's by at least half of the net's largest excess, which the wire adds, and stands midway between the driver and their centroid, outside the macros. Every other cell is locked while the repeaters are legalized. The split nets lose their wires and are routed globally around the kept wires. The detailed route then keeps every other wire. It can stop with DRT-1231 on a pin of a net that kept its wire; the stage then takes up that pin's net and tries once more, and after a second stop routes the whole layout along the kept guides. The first version of the stage was reviewed by a reviewer who had no part in it (design review R31 to R37): its far-load rule moved loads beside the driver, and it split 23 nets where only 7 needed it.

.. code-block:: text

   repeat 1 (make repeat, 1 h 11 min)
   extraction of route 9                    2 min
   pins over the limit at SS                69 on 23 nets
   drivers made SL                          23; 43 pins on 7 nets still over
   repeaters                                7 (u_receive.lane_data[319] QN, net12473, net14178,
                                            net22990, net23055, net8548, net9034), none left out
   global route of the 14 changed nets      907 um, no overflow
   route attempt 1, kept wires              stopped at half of the first iteration (15 min) with
                                            DRT-1231 on u_gather.in_data[482]/SE, as in the
                                            scratch run of final 12
   route attempt 2, that net taken up       413 / 173 / 132 / 2 / 0 violations, detailed route
                                            43 min 51 s, peak 42.6 GB

The pin ``u_gather.in_data[482]/SE`` stopped all three routes on kept wires of route 9 (the scratch run, the stage's first version and attempt 1), whatever repeaters they held. Taking up its one net was enough. Why the router finds no access point for it on kept wires was not found.

Vt 3 and final 13
-----------------

``make final`` then ran the threshold-voltage ECO on 6_repeat.odb (vt 3, 15 minutes) and the final stage (final 13, 7 minutes).

.. code-block:: text

   session 0 slow func    setup -82.9 ps (103) -> +10.5 ps, 598 cells faster; slew pins 0 before and after
   session 3 fast shift   hold +1.2 -> +2.3 ps, 4 cells slower
   other sessions         nothing to swap; slew pins 0 in each
   final 13               SS setup +10.5 ps, SS hold +21.9 ps, FF setup +288.1 ps, FF hold +7.4 ps (func);
                          shift: SS hold +16.2 ps, FF hold +2.3 ps

Before the ECO, setup read -82.9 ps against route 9's -141.8 ps, since the 23 SL drivers sped up their paths too.

Signoff 8
---------

With signoff/pending removed (its one row, slew, had nothing left under it), ``signoff run signoff/moreen_rob.toml -j 8 --record --out build/signoff/s8`` on final 13 ran for 56 minutes and read:

.. code-block:: text

   SIGNOFF PASS moreen_rob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   slack        48 of 48: setup +10.5 ps at SS (u_clocks.core_phase[0] to g_bank[0].u_bank.write_data[172]),
                +196.5 ps at TT, +288.1 ps at FF; hold +21.9 / +13.6 / +7.4 ps at SS / TT / FF in func,
                +2.3 ps at FF in shift (fab_data[308] to u_receive.beat_data[308])
   electrical   13 of 13: no pin over the 320 ps slew limit; worst 318.9 ps at SS (_138037_/B),
                305.1 ps at TT, 319.8 ps at FF (_092355_/A1)
   clocks       19 of 19: clock-pin slew 53.1 ps at TT (limit 60)
   lvs          7 of 7, 0 of 105,684 nets open;  routing 0 violations, 0 opens, 0 shorts;  drc 258 rules
   ir           0.83% (VDD) and 0.89% (VSS), 6.24 mV;  power 108.6 mW (workload, TT)
   gatesim      24 of 24;  bench, coverage, mutants, equiv, crossings, sdc and the rest passed

runs/signoff.csv was written by this run. The worst slew pins are now on other nets, within 1.2 ps of the limit at SS and 0.2 ps at FF, so the slew margin is thin.

Own checks (make signoff 13)
----------------------------

``make signoff`` then ran on final 13 in the same build folder (1 h 37 min), with ``-o`` on the databases of synthesis to the tree and on route 9, since this folder holds no stamps for the stages that were copied into it (runs/15_threshold_voltage_eco.rst). Its ``signoff run`` step read SIGNOFF PASS again (29 groups passed, the record check within 2% of signoff 8), and 18 of its 19 steps passed:

.. code-block:: text

   four-state, bench-faults (13 of 13 runs failed on 7 patches), clock-report-file (every target met),
   check-vt (SLVT 5.4% of 102,905 cells), check-vt-eco (602 cells changed flavour only, no wire changed),
   check-outline, check-leaves, check-floorplan, handoff (14 steps, each standalone SDC within 0.001 ps
   of the sign-off session), and the planted fault of each: PASS
   scan-shift: FAIL, "missing build/flow/reports/scan_chains.txt"

The scan shift check read the placement's chain list, which this folder lacked, and after the tree the chains are restitched by leaf, so that list would not have held the final order anyway. Its fault step passed only because it found the log of an earlier run: the script stopped on the missing input before clearing its work folder. Both are fixed in a515699 (the tree stage's list, ``5_cts_scan_restitch.rpt``, for any database after placement; the work folder cleared first), and the fault step was seen to fail with the list missing. With cts 13's list copied into the folder, ``make scan-shift`` and ``make scan-shift-fault`` on final 13 then passed on their own (SCAN PASS 32 chains, 597 shift cycles; the planted swap fails on chain 3). The clock report of final 13 reads clk_core 316.0, clk_rx 321.2 and clk_tx 321.0 ps of insertion at SS and 217.6, 222.8 and 206.4 ps at FF, skews within 47.8 ps, and crossing pairs within -33.9 to +32.9 ps.

Not done or not checked
-----------------------

- Final 13 was not built in one ``make`` from a clean checkout: route 9's global route was resumed outside make, and synthesis to the tree were copied into the folder (runs/15_threshold_voltage_eco.rst). The release run from a clean clone (``make signoff THREADS=8``, in a build folder that began empty) was started at fa2e806 and stopped after 52 minutes, at the start of its global route, with synthesis, floorplan, grid, placement and the tree done. Its clone was then brought to a26328c, whose flow scripts are the same. It is not a result.

- The whole-layout fallback of the stage did not run here, so its result (route 9's guides for the kept nets with the new nets' guides beside them, design review R35) is untested.
- A net whose straight line from driver to loads lies inside macros at every point tried gets no repeater (R33), and a repeater could go into a divider's output net, which the database types as a signal (R34). Neither case arose on route 9.
- The stage times SS in func only. The slew limit is the same at every corner, and wire slew is worst at SS; sign-off times the rest.
