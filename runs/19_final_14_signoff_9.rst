Repeaters, threshold-voltage ECO and sign-off of the changed RTL (repeat 2, final 14, signoff 9)
==============================================================================================

Route 11 is the detailed route of the RTL with bank writes that yield to chunk reads and domain resets taken in only at an edge of their clock (runs/18_route_11.rst). This record covers the stages after it, built by ``make signoff THREADS=8 SIGNOFF_RECORD=1`` at 178e064 in the build folder that holds synthesis to route 11: the repeater stage (repeat 2), the threshold-voltage ECO (vt 4), the final stage (final 14), the sign-off run with ``--record`` (signoff 9) and the own checks (make signoff 14). The netlist is that of synth 5 (RTL 8573ff7). Every flow stage used 8 threads.

How the run was made
--------------------

``make`` found synthesis to route up to date (content stamps) and began with the repeater stage at 14:49. When the sign-off run had started (17:27), the own checks were started beside it in a second make of the same folder, ``make signoff THREADS=4 SIGNOFF_STEPS="<every step but signoff-run>" STEPS_DIR=build/signoff/own_steps``, so that both finished within the session. Its ``final`` prerequisite was up to date, so it built nothing. When the first make had written the sign-off step's result, it was stopped by its process group, so that it would not run the own checks a second time. The two step lists together are the 22 steps of ``make signoff``; the table of the first make (``build/signoff/steps/summary.txt``) holds only ``signoff-run``, the second's (``build/signoff/own_steps/summary.txt``) the other 21.

Two commits landed while the run went on, neither read by a flow stage or by ``signoff run``: 1e82a45 (documents) and 33d752f (bench-faults, below).

Repeat 2
--------

.. code-block:: text

   repeat 2 (make repeat, 14:49 to 16:51, 2 h 2 min)
   extraction of route 11                   3 min
   pins over the limit at SS                33 on 23 nets
   drivers made SL                          23; 9 pins on 6 nets still over
   repeaters                                6 (net11943, net12407, net12678, net23209, net8376,
                                            net8623), none left out; legalization moved none more
                                            than 1.1 um
   global route of the 12 changed nets      587 um, no overflow
   route, kept wires                        one attempt, no DRT-1231; 324 / 136 / 116 / 3 / 0
                                            violations, detailed route 1 h 40 min, peak 43.8 GB

Route 9's repeater route had stopped on DRT-1231 at ``u_gather.in_data[482]/SE`` in its first attempt (runs/16_slew_repeaters.rst); this layout's did not, and the stage's retry and whole-route fallback were not used.

Vt 4 and final 14
-----------------

The threshold-voltage ECO (16:51 to 17:15, 24 min, seven sessions) read the repeater stage's database:

.. code-block:: text

   session        before                              after                      cells
   slow func      setup -15.9 ps (6 endpoints,        +11.9 ps                   55 faster
                  TNS -22.3 ps), hold +25.1 ps
   slow shift     hold -8.1 ps (1 endpoint)           +11.0 ps                   2 slower
   fast func      setup +292.3 ps, hold +6.6 ps       unchanged                  0
   fast shift     setup +877.1 ps, hold +7.6 ps       unchanged                  0
   sessions 4-6   no change                                                      0
   slew           0 pins over in every session (repeat 2 had mended the 33)

``check-vt-eco``: 57 cells changed flavour only, no cell moved or resized, no wire changed. SLVT is 5.3% of 103,858 standard cells (``check-vt``). The final stage (17:15 to 17:27) wrote 6_final.odb, the GDS, SPEF and the Liberty views; its timing sessions read the same slacks.

Signoff 9
---------

``signoff run signoff/moreen_rob.toml -j 8 --record`` (signoff 1.6d) on final 14, 17:27 to 18:53 (1 h 26 min): **SIGNOFF PASS**, 28 groups passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (written, not compared). runs/signoff.csv is its record.

.. code-block:: text

   slack        48 of 48; setup +11.9 ps SS, +193.2 ps TT, +292.3 ps FF (func);
                hold +25.1 ps SS, +13.9 ps TT, +6.6 ps FF (func); shift hold +11.0 / +11.8 / +7.6 ps;
                removal +31.0 ps FF, recovery +525.0 ps SS
   electrical   13 of 13; slew worst 319.2 ps SS, 301.5 ps TT, 293.8 ps FF (limit 320 ps);
                capacitance worst 14.2 fF (limit 23.04 fF)
   clocks       19 of 19; clock-pin slew 50.1 ps at TT (limit 60); port skews within their limits
   lvs          7 of 7; 0 of 106,637 nets open, 0 shorts
   routing      6 of 6; 0 violations, 0 of 106,635 signal nets open
   drc          3 of 3; 258 rules on 100 of 496 windows
   ir           VDD 0.91%, VSS 0.89% (6.35 mV worst), limit 3%
   power        108.1 mW on test=workload at TT
   gatesim      24 of 24; bench 17 of 17; equiv 6 of 6; crossings 10 of 10; mutants 2 of 2
   figures      timed endpoints 72,761; exceptions 20 on 676 endpoints (692 on final 13);
                wire 1,444,420 um; cell area 14,688.8 um2; first_byte_cycles 32;
                packet_bytes_per_cycle 32

The excepted endpoints fell from 692 to 676 because the reset exceptions now name only the synchronizer flops' asynchronous pins.

Own checks (make signoff 14)
----------------------------

20 of the 21 own steps passed in the second make (17:28 to 18:43): the four-state check, the reset synchronization check on the RTL and on the synthesized netlist, scan shift (32 chains, 598 shift cycles), the clock report, ``check-vt``, ``check-vt-eco``, outline, leaves, floorplan, the hand-off, and the planted fault of each.

``bench-faults`` failed, 13 of 16 runs failing as expected. It had last passed on the reset branch before the bank write yield was merged, and had not been run since:

- ``phase_frozen``, both runs: the frozen core phase now makes a chunk read meet a word not written since the last read, and rob_bank's own simulation check stops the run before the bench's checks report. The patch now also takes those bank checks out, so that the bench's reset checks are the ones exercised.
- ``receive_not_held``, crossings run: the same credit count check fails first on another source (source 2, expected 0 and 4, where it was source 3, 0 and 8); the crossings run of ``phase_frozen`` fails on an unknown tag of another cell.

With those expected texts (33d752f), ``tests/bench_faults/run.sh`` caught 16 of 16 runs on 8 patches (18:02), and ``make bench-faults`` again at 33d752f after the sign-off. The check reads only the RTL and the bench, not the layout.

Make signoff 15
---------------

The 21 own steps were then run once more at 978ad50, in one make on final 14 (``make signoff THREADS=8 SIGNOFF_STEPS="<every step but signoff-run>" STEPS_DIR=build/signoff/own_steps_2``, 19:06 to 20:14, 1 h 8 min): ``make signoff: every step passed``, 21 of 21, among them ``bench-faults`` (16 of 16 runs failed as expected on 8 patches), the clock report (every target met) and the hand-off. With signoff 9's ``signoff-run`` step, every step of ``make signoff`` has passed on final 14, in two makes.

Clock 14 (own clock report on final 14, func)
---------------------------------------------

.. code-block:: text

   insertion from the clk_core port, maximum   SS: clk_core 328.5, clk_rx 318.9, clk_tx 312.4 ps
                                               FF: 220.2, 222.1, 206.1 ps   (limits 350, 420, 420)
   skew within a domain                        SS: 57.4, 48.9, 24.9 ps; FF: 38.9, 44.3, 18.4 ps (limit 80)
   crossing pairs                              SS: -41.2 to +39.0 ps; FF: -35.0 to +32.0 ps (limit 80)
   clk_ring from its pin                       SS 131.1 ps mean, skew 9.0 ps

Every target is met at both corners. clk_core's skew at SS is larger than final 13's (43.6 ps).

Hand-off
--------

``make handoff`` on final 14: every step passed. Each standalone SDC reproduces the 26 slacks of its mode and corner within 0.001 ps (func SS setup +11.9 ps, hold +25.1 ps; func FF +292.3 ps, +6.6 ps; shift SS +818.9 ps, +11.0 ps; shift FF +877.1 ps, +7.6 ps). The scan trace finds 32 chains of 297 to 534 flops, 16,240 scan flops, one clock domain each; the LEF carries 70 VDD and 71 VSS shapes on M9; 1,845 pins are placed in the stated order.

Pictures
--------

``make layout-picture`` and ``make floorplan-picture`` were run on final 14 and copied to runs/route_layout.png and runs/floorplan.png.

Not done
--------

- final 14 was not built in one ``make`` from a clean checkout: synthesis to global route were built by ``make`` in an earlier session in this folder, route 11 by the ``make signoff`` started at e8c6b59, and the stages from the repeaters on by this one.
- The data slew margin stays thin: 0.8 ps at SS.
