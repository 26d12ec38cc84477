Detailed route, hold ECO, GDS and the first whole sign-off run
==============================================================

Runs: ``make route THREADS=8`` (route 1, 30 router iterations at most), ``make eco THREADS=8`` (eco 1) and ``make final THREADS=8`` (final 1) on the global-routed database of runs/05_clock_tree_global_route.rst, then ``signoff run signoff/moreen_rob.toml -j 8`` (signoff 1) and the project's own checks through ``make signoff``'s steps. Netlist of commit a2a3cc0.

Detailed route
--------------

The router ran 2 h 33 min at 8 threads, with a peak of 42.7 GB. The first three iterations rip up every net and took about 33 minutes each; from the fourth only the tiles with violations are rerouted. Violations at the end of each iteration:

.. code-block:: text

   iteration   0      1      2     3    4    5   6   7   8 ... 30
   violations  49,900 15,467 12,657 971  126  39  9   9   2 ... 2

   Total wire length = 1311308 um.   M2 247197, M3 380174, M4 330284, M5 165060, M6 143439, M7 45151
   Total number of vias = 1524007.
   [INFO DRT-0267] cpu time = 18:51:16, elapsed time = 02:33:27, memory = 36081.97 (MB), peak = 42680.19 (MB)

The two that stayed from the eighth iteration on are the same spacing rule at the same height on either side of the die:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:g_bank\[7\].u_bank.u_sram.u_ram net:g_bank\[6\].u_bank.macro_data\[0\]
     bbox = (271.9040, 106.5600) - (271.9400, 106.6080) on Layer M4
   violation type: Metal Spacing
     srcs: inst:g_bank\[0\].u_bank.u_sram.u_ram net:g_bank\[1\].u_bank.macro_data\[0\]
     bbox = (34.2940, 106.5600) - (34.3300, 106.6080) on Layer M4

Diagnosis: in each bank column the two SRAMs stand with a narrow channel between them, and the wire to ``macro_data[0]`` of the lower bank's SRAM, the pin nearest that channel, runs on M4 within spacing of the upper SRAM's M4 obstruction. The router found no other access in 22 further iterations. Fix written into the ECO stage: the nets named in the router's report lose their wires and are routed again from their guides (``flow/eco.tcl``). The ECO run below was stopped before its router finished, so whether this clears the two is not known.

Hold ECO
--------

Extracted after routing, with only the fast corner loaded (func, the scan enable left free so that scan paths are repaired too):

.. code-block:: text

   routed, extracted
     fast  setup worst    222.3 ps   total        0.0 ps   failing endpoints 0
     fast  hold  worst    -90.2 ps   total    -7399.6 ps   failing endpoints 668
   [INFO RSZ-0046] Found 989 endpoints with hold violations.      (5 ps margin)
       final |       0 |    1642 |            0 |    +0.4% |   5.004 |   0.000 | u_transmit.pkt_data[964]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 1642 hold buffers.
   nets rerouted 8675

The worst misses were scan links into bank 4's write data registers, which sit behind the bank's write clock gate and so are clocked later than the read data registers that feed them in the chain (``g_bank[4].u_bank.read_data[255]`` to ``write_data[6]/SI``, -90.2 ps).

The ECO's detailed route did not converge in the time this run had. Its first iteration, which visits every tile of the die, stood at 16,023 violations at 90% after 21 minutes, at 44.3 GB of the machine's 47, with two more rip-up-all iterations of about 33 minutes each still to come:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 80% with 16023 violations.
       elapsed time = 00:18:13, memory = 43916.14 (MB).
       Completing 90% with 16023 violations.
       elapsed time = 00:21:01, memory = 44298.59 (MB).

It was stopped there, and the final stage read the routed database instead (``FINAL_FROM=route``, now the default). So the layout that was signed off has the two spacing violations and the hold misses above, and no ECO buffers. Diagnosis: 1,642 buffers moved 8,675 nets, about 7% of the design, which is no longer a small patch; the router then treats most tiles as changed. The hold misses should be repaired before detailed routing, at global route with its parasitics and a margin that covers the 58 ps by which the routed FF hold figure (-90.2 ps) came out worse than the placement estimate (-32.4 ps), so that the ECO after routing stays small.

Final stage
-----------

``make final`` read the routed database, wrote the database, DEF and netlist, extracted the SPEF (one rule set serves both corners), streamed the GDS and wrote a Liberty view per corner, each in its own session. Its own timing, both corners loaded:

.. code-block:: text

   final, extracted
     slow  setup worst    -76.3 ps   total    -3183.5 ps   failing endpoints 167
     slow  hold  worst    -91.0 ps   total    -1176.7 ps   failing endpoints 76
     fast  setup worst    208.7 ps   total        0.0 ps   failing endpoints 0
     fast  hold  worst    -90.2 ps   total   -62995.5 ps   failing endpoints 1731

(The fast hold count is overstated with both corners loaded, as runs/05 explains; sign-off, one corner at a time, counts 668.) Setup came out 68 ps worse than at global route (-8.5 ps). The worst path runs from a receive lane register to bank 7's write data, across the die from the south edge to the north-east bank.

Whole sign-off run
------------------

``signoff run signoff/moreen_rob.toml -j 8 --record`` (signoff 1), on the final layout above. Per check, with the tool's own lines for each failure:

.. code-block:: text

   PASS  lock, size, placement, design, grid, bench, equiv, coverage, lvs, macros, parasitics,
         corners, mutants, rtl, constrained, exceptions, sdc
   N/A   frozen, rebuilt, antenna (the kit has no antenna rules)
   FAIL  structure    fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": pkt_end_err[1]
   FAIL  crossings    fail unlisted/func: 361 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_core_reset.g_stage[2].g_set.u_flop (clk_core), ...
   ERROR power, ir    error run: the workload test=workload fails on the final netlist: BENCH FAIL, after: ERROR 132.480 ns core cycle 141: check power_up not met
   FAIL  electrical   fail slew/func/SS: 845 pins over; worst _101666_/B2 0.494 ns (at most 0.32)   (TT 364, FF 280; the same in shift)
                      fail port_buffers: 2 ports meet logic with no buffer or pad between: clk_core, clk_scan
   FAIL  slack        fail setup/func/SS: -0.076316 ns, u_receive.lane_data[680]$_DFF_P_/QN to g_bank[7].u_bank.write_data[168]$_DFF_P_/D; 150 of 34558 endpoints miss, by 2.775 ns in all
                      fail hold/func/SS: -0.091001 ns, g_bank[4].u_bank.read_data[255]$_DFF_P_/QN to g_bank[4].u_bank.write_data[6]$_DFF_P_/SI; 76 of 34526 endpoints miss
                      fail hold/func/TT: -0.090309 ns; 163 endpoints      fail hold/func/FF: -0.09018 ns; 668 endpoints
                      fail hold/shift/SS: -0.091001 ns; 150 endpoints     fail hold/shift/TT: 500     fail hold/shift/FF: 1210
                      fail output_hold/shift/FF: -0.008703 ns, u_credit.crd_src[1]$_DFF_P_/QN to crd_src[1]; 21 of 1179 endpoints miss
   FAIL  gatesim      0 of 24 items passed: fails from seed2, ones: BENCH FAIL, after: ERROR 20.211 ns core cycle 21: crd_valid high while crd_init is high
   FAIL  drc          fail rule/M8.S.1: 692 of 'Min. spacing between two M8' ...; fail rule/M8.S.5: 1; fail rule/V8.S.1-2: 368 of 'Min. spacing between V8 : 57.nm'
                      note: the deck ran on 100 of the die's 496 windows
   FAIL  routing      fail rules/Metal_Spacing/M4: 2 in routing/violations.txt: g_bank[1].u_bank.macro_data[0] and inst:g_bank[0].u_bank.u_sram.u_ram at 34.312 106.584 um,
                      g_bank[6].u_bank.macro_data[0] and inst:g_bank[7].u_bank.u_sram.u_ram at 271.922 106.584 um
   FAIL  clocks       fail tree/func: clk_core: drives 2 registers with no tree between
                      fail slew/func/TT: 69.07 ps (at most 60), g_bank[2].u_bank.read_data[253]$_DFF_P_/CLK; 30 of 16181 pins over   (the same in shift)

   PASS  goals        2 of 2 items passed
   N/A   levels (no hardened block), faults (no [[fault]] listed), record (23 figures written to runs/signoff.csv, not compared)
   SIGNOFF FAIL moreen_rob (not signed off): 18 passed; failed: gatesim, structure, crossings, routing, power, ir, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 46 minutes at ``-j 8``; the routing check alone took 2,748 s, most of it in the tile-by-tile rule check.

Diagnosis and what follows from each:

- structure, crossings: the configuration had no ``[[allow]]`` or ``[[crossing]]`` entries yet, since no earlier run reached the final netlist. Both are now listed in ``signoff/moreen_rob.toml`` with their reasons (pkt_end_err[1] is 0 by the tx reset rule; four reset synchronizers, the two register handshakes with their held data, the static ``ring_node_id``, and ``scan_out`` in func). A run of ``--only structure,crossings`` on the same layout then passed both (7 of 7 and 2 of 2 items; the static and other entries are printed as not verified).
- power, ir: the final netlist's workload stops on "scan_out not 0 in functional mode". The scan stitching drives ``scan_out`` from the chains' last flops, while the Interface specification (Ports) makes it 0 in functional mode: the chain ends need a gate with ``test_mode``. This is a layout change, left open.
- gatesim: see the README's weaknesses; from zeros and in the RTL the runs pass.
- slack and electrical: nothing was repaired after routing. The slew misses are on pins with long routed wires (the worst, 494 ps, on two B2 pins of the same shape); the ECO stage repairs hold only.
- drc: every marker is on M8 or V8, in the power grid. The M8.S.1 markers (drc/violations.txt) are pairs of 188 nm edges 35 nm apart, e.g. ``M8.S.1 153.186 62.66 153.374 62.66`` and ``153.186 62.695 153.374 62.695``, repeating every 4.32 um in x, the pitch of the M9 stripes: M8 landing shapes of the via stacks under the M9 stripes stand too close, rather than the M8 straps themselves. Which connection places them (M2 to M9 or M8 to M9, both at a cut pitch of 114 nm) has not been read yet.
- clocks: the divider flops on the clk_core port net with no buffer, as the plan draws them, and 30 leaf pins at 69 ps of slew at TT.

Own checks
----------

``make signoff``'s steps on the same layout (own 1), run with ``SIGNOFF_STEPS`` leaving out ``signoff-run``, since signoff 1 had been started by hand with ``--record``. build/signoff/steps/summary.txt:

.. code-block:: text

   step                   result result lines
   four-state             PASS   FOUR-STATE PASS
   four-state-fault       PASS   the check failed on its damaged input, as it must
   scan-shift             PASS   SCAN PASS 32 chains, 597 shift cycles
   scan-shift-fault       PASS   the check failed on its damaged input, as it must
   clock-report-file      FAIL   5 targets missed; 2 targets missed
   check-vt               PASS   VT PASS SLVT 4.6 % of 117914 cells (at most 28 %)
   check-vt-fault         PASS   the check failed on its damaged input, as it must (second run, see below)
   check-outline          PASS   OUTLINE PASS
   check-outline-fault    PASS   the check failed on its damaged input, as it must
   check-floorplan        PASS   floorplan check: all items passed
   check-floorplan-fault  PASS   the check failed on its damaged input, as it must

check-vt-fault failed at first because its damage script stopped on the clock muxes (``[ERROR ODB-0368] Attempt to change master of dont_touch instance u_clocks.u_core_mux.u_mux``), which the placed database had not marked. The script now passes over dont_touch cells; run again alone, it swapped 33,755 of 112,516 RVT and LVT cells and the check failed on the copy as it must (``VT FAIL SLVT is 33.2 % of cells, over 28 %``).

The clock report (build/flow/reports/clock_report.txt, func, extracted):

.. code-block:: text

   slow corner   registers  minimum     mean  maximum     skew
   clk_core          12792    313.5    380.2    483.7    170.3
   clk_ring            300    142.9    148.1    157.5     14.6
   clk_rx             2017    368.2    377.0    385.5     17.2
   clk_tx             1070    416.7    432.3    448.1     31.4
   FAIL clk_core insertion 483.7 ps, limit 350.0 ps
   FAIL clk_core skew 170.3 ps, limit 80.0 ps
   FAIL clk_tx insertion 448.1 ps, limit 420.0 ps
   FAIL clk_rx to clk_core crossing skew 112.4 ps, limit 80.0 ps
   FAIL clk_core to clk_tx crossing skew 102.1 ps, limit 80.0 ps

   fast corner   registers  minimum     mean  maximum     skew
   clk_core          12792    186.3    243.4    327.0    140.7
   clk_rx             2017    205.2    213.1    220.2     15.0
   clk_tx             1070    228.8    244.0    262.2     33.4
   FAIL clk_core skew 140.7 ps, limit 80.0 ps
   FAIL clk_rx to clk_core crossing skew 120.2 ps, limit 80.0 ps

The latest clk_core leaves are bank 4's write data registers behind its write clock gate (slice mean 432.5 ps against its SRAM's 342.3 ps at SS), and they also set the worst rx to core crossing pairs (``u_receive.lane_data[22]`` to ``g_bank[4].u_bank.write_data[22]``, -112.4 ps). The same registers carry the worst hold misses above.

Second whole run, with the pending list
---------------------------------------

``signoff run signoff/moreen_rob.toml -j 8 --out build/signoff/moreen_rob_2`` (signoff 2), on the same layout, after the ``[[allow]]`` and ``[[crossing]]`` entries and the pending rows were added:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    11 of 11 items passed      (static/ring_node_id and other/u_ring_node.message[63] printed as not verified)
   PASS  record       25 of 25 items passed
   SIGNOFF OPEN moreen_rob (not signed off): 21 passed; open: gatesim, routing, power, ir, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every check that fails is on the pending list; nothing is signed off.
