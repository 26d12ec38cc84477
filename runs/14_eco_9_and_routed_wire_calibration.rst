Eco 9, its sign-off, and global-route timing calibrated to the routed extraction
================================================================================

This record covers the ECO round on route 8 with the fixes of design review R14, R15 and R18 (eco 9), its final layout (final 10) and the first complete sign-off run on a layout after an ECO (signoff 5), the cause of the gap between global-route and routed timing, a scratch global route with calibrated wires (g10), and the ECO changes that follow. Every flow run used 8 threads unless stated. The netlist is that of 71b4953 throughout.

Eco 9 and final 10
------------------

Eco 9 ran ``make eco`` at 3f233b7 on route 8. Its repair sessions gave the figures of eco 7 again, and its route took up every wire and routed the whole layout:

.. code-block:: text

   setup session (SS)       -147.7 ps (364 endpoints) -> +10.1 ps, 713 cells, 1,745 nets to route again
   design repair            615 pins over the slew limit -> 180, then 99 repeaters (none without a point off the macros)
   hold sessions            func FF 1 cell, shift FF 4 cells, SS none
   global route             1,764 nets, no overflow; every net guided
   detailed route           65,822 / 13,249 / 9,556 / 473 / 44 / 11 / 8 / 8 / 0 violations after iterations 0 to 8,
                            1 h 39 min, peak 43.8 GB

Final 10, made from it (``make final``), reads on its own extraction:

.. code-block:: text

   slow  setup worst   -301.1 ps   total   -12293.9 ps   failing endpoints 451
   slow  hold  worst     18.3 ps
   fast  setup worst     15.9 ps
   fast  hold  worst     -6.0 ps   total      -10.4 ps   failing endpoints 2

The worst path runs from ``u_receive.lane_data[289]`` through ``place12251`` and ``wire22718`` to an OA222 mux in the pin channel of bank 6. ``wire22718`` is a BUFx12f that the setup session's design repair put beside its driver, 88 um from its four mux loads. Its new net ``net22717`` carries 80.4 fF on the extraction (the OA222 input sees 1.45 ns of slew), and its global route has 456 guide boxes whose long sides add up to 683 um. The session had timed that net on a placement estimate. Final 9 had read -71.2 ps at the same place only because 722 such nets were not routed.

Signoff 5
---------

``signoff run signoff/moreen_rob.toml -j 8 --record`` on final 10 ran for 34 minutes, beside the first minutes of the second ECO round and a scratch global route:

.. code-block:: text

   SIGNOFF FAIL moreen_rob (not signed off): 23 passed; failed: lvs, parasitics, slack, record;
   open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

   slack        setup/func/SS -301.1 ps (451), setup/func/TT -112.2 ps (5),
                hold/func/FF and hold/shift/FF -6.0 ps (2: u_descriptors.write_word[44] to write_word[57]/SI)
   electrical   slew: 302 pins over at SS, 258 at TT, 253 at FF, worst 1.446 ns at _102034_/C2
   clocks       slew 63.3 ps at TT at u_receive.stage_row[2][123]/CLK (leaf rx_leaf_59, BUFx3, 7 registers over 29 um)
   lvs, parasitics, record   each failed only because its pending row had nothing left to cover:
                the ECO's nets are all routed and extracted, and the figures were written to runs/signoff.csv

Gate-level runs (24 of 24), equivalence, DRC on the drawn windows, routing, power, IR, mutants and the rest passed. signoff/pending now lists setup, hold, data slew and clock-pin slew with these figures, and its rows for LVS, parasitics and the record are removed.

With the new pending list, ``signoff run --only slack,electrical,clocks,lvs,parasitics`` on final 10 (signoff 5p, 24 minutes) read SIGNOFF PARTIAL: lvs and parasitics pass, and slack, electrical and clocks are open, every miss under its row.

Global-route timing against the routed extraction
-------------------------------------------------

Route 8's extraction read setup at SS 120 ps worse than the global-route estimate of the same layout (-147.7 ps on 355 endpoints against -25.6 ps on 18). Scratch sessions on groute 9's and route 8's databases (one corner, 4 threads, the flow's constraints and read order) split the loss on the 100 worst routed endpoints:

.. code-block:: text

   part of the path            median loss (ps)
   data wire delay             +54.7
   data cell delay             +29.9   (load and slew)
   launch clock latency        -11.6   (the routed clock is faster)
   capture clock latency        +9.5
   slack                       +80.5   (p90 110.8)

The two layouts have the same netlist, placement and guides. The detailed router does not detour: 0.2% of the signal nets route more than 1.2 times their guide length, and the layers follow the guides. The routed wires carry 1.13 to 1.18 times the estimate's capacitance (62% of it coupling) and 1.10 to 1.20 times its driver-to-load resistance, because the router lays about 2.4 times the guides' vias. The platform's per-layer resistance is at or above the extraction rules' sheet values. Scaling the resistance and capacitance of M2 to M7 together gave, on the 100 paths (estimate minus routed slack):

.. code-block:: text

   scaling                 worst    median error   p10 / p90        within 20 ps
   none (platform)        -25.6     80.5           62.3 / 110.8     0
   C x1.18                -99.3     20.7            7.4 / 44.7      48
   R and C x1.15         -120.1     -2.6          -17.7 / 27.4      72
   R x1.20, C x1.18      -144.2    -24.4          -40.3 / 5.9       42

All 21 paths left more than 20 ps optimistic at x1.15 end at ``u_gather.in_data`` and pass the 116-pin bank select net. Note that ``set_layer_rc -capacitance`` given alone sets the layer's resistance to zero. The routed clock runs 10 to 15 ps faster than its estimate, and the scaling would put the clock estimate 25 to 32 ps above the routed latency and flatter slow hold (30.3 ps against 18.7 routed), so only setup uses it.

flow/wire_calibration.tcl scales the platform's M2 to M7 and signal wire values by a factor read from its own values, and stops if it does not find all seven. The global-route stage runs its design and setup repair on the scaled values, reports the scaled and the stock timing, and goes back to the stock values for hold, the stage's gate and the clock report. The ECO's setup sessions use the scaled values too.

G10: a calibrated global route of the cts 13 tree
-------------------------------------------------

The global-route stage with the calibration was run in a build folder of its own (4 threads) from the tree of cts 13, the committed tree script's. Its main session was ended for lack of memory beside eco 9's detailed route after the first hold session (its OOM score was raised for that), and the three other hold sessions, the check session and the clock reports were run again outside make from its saved databases with the same scripts:

.. code-block:: text

   after global route                           SS setup -269.4 ps (1,411)
   the same, wires scaled                       SS setup -426.9 ps (2,256)
   repair_timing's own last figure (scaled)     +20.2 ps, 302 cells resized (269 Vt swaps), 4 buffers; design repair 3,516 buffers
   after setup repair, wires scaled             SS setup -149.4 ps (93)
   after setup repair, platform values          SS setup  -58.0 ps (2)
   hold cells                                   func 454, shift 103 (groute 9: 606 and 230)
   after hold repair                            SS setup -58.0 ps (2), SS hold +28.5 ps; overflow 0
   clock report on the stage's guides           every target met 10 ps inside, at SS and FF

The repair met its margin in its own view, and lost 170 ps once the nets it had changed were routed and the second design repair had run. That is the same failure as eco 9's: the repairs time the nets they make on estimates that do not follow the routes those nets later get through the busy channel mouths. The worst path at global route is the gather's bank select again (``u_gather.stage_entry[0][167]`` to ``u_gather.in_data[469]``, a BUFx10 to 115 mux loads, then three mux levels), which placement and repair cannot shorten.

ECO changes
-----------

- ECO rounds (``make eco2``): a second round repairs the first round's layout from its own extraction, and routes only the nets it changed, keeping every other wire, so that the layout keeps the extraction that its sessions timed. It routes the whole layout again only if that route stops (DRT-1231) or leaves a violation.
- The nets that earlier sessions changed are routed globally in each setup and hold session, around the wires of every other net as the route session will route them, and are timed on those routes (written as a SPEF and read over the extraction). The first try repaired inside an incremental global route, and the resizer stopped at a net with a wire and no global route (RSZ-0074); so the nets that a session changes are still timed on placement estimates while it repairs, and setup is repaired in two sessions, the second seeing the first one's nets on their routes.

Eco 10: the second round on eco 9
---------------------------------

The second round (``make eco2``) was started from eco 9's routed database. Its first three starts stopped, and each stop was fixed before the next: repairing inside an incremental global route stopped at a net with a wire and no global route (RSZ-0074); an empty list of changed nets gave an empty SPEF that OpenSTA refused; and the first setup session's repeaters took the names of eco 9's (ODB-0440, design review R19). The review of these changes then showed that the filter had kept none of the global-route estimates (R20) and that the channel-mouth zones wrapped the capacity of edges that kept wires already filled (R21), and the fourth start ran with both fixed (5170fc9). Its repair sessions, with the nets changed by earlier sessions timed on their global routes:

.. code-block:: text

   session           changed nets on     SS setup before     repair                                              after
                     global routes
   setup 1           none                -301.1 ps (451)     302 -> 283 slew pins, 149 repeaters, 309 cells     +10.4 ps (estimates)
   setup 2           873                 -171.8 ps (478)     166 -> 152 slew pins, 73 repeaters, 82 cells       +12.1 ps (estimates)
   func FF hold      1,004 of 1,104      FF hold -6.0 ps     2 cells                                             +5.3 ps
   func SS hold      1,008 of 1,108      SS setup -91.5 ps (257), platform wires
   shift FF hold     1,008 of 1,108      FF hold +2.6 ps     2 cells                                             +8.0 ps
   shift SS hold     1,010 of 1,112      no miss

The second setup session saw what the first one's nets cost once routed (-171.8 ps), and repaired to +12.1 ps on placement estimates again; the next session, with the second one's nets on their global routes, read -91.5 ps. So the repairs do not yet converge on the routes that they cause. The global routes of these sessions showed no capacity warning.

The changed route (1,010 nets globally routed, no overflow, 104,307 um) kept every other wire. Its detailed router reported 18,689 violations at 80% of its first iteration and stopped at 90% (18 minutes, 42.7 GB) with DRT-1231 on ``u_packer.buffer_group[2].data[226]/SE``, whose scan-enable net kept its wire, as in eco 2, 3 and 6. The ECO now takes up such a pin's net and tries the changed route again, twice at most, before it routes the whole layout. Eco 10's route was resumed that way outside make from the last repair database (``6_eco2_7.odb``), with ``net16346`` taken up.

.. code-block:: text

   second try (net16346 taken up)    23,942 violations after iteration 0, 1,353 after iteration 1 (21 min, peak 43.8 GB)
                                     DRT-1231 at 70% of iteration 2 on g_bank[4].u_bank.write_data[100]/SI

The second try stopped on another pin whose net kept its wire, in the third iteration, whose tiles are shifted against the first's. A third try would have started again from the repair database, and was not run, to land the session with nothing running. So eco 10 has no routed layout, and its final stage and sign-off were not run. The retry does not make the changed route dependable: each stop costs 20 to 60 minutes, and the pins differ from try to try.

Other observations
------------------

- The global-route stage's logs (groute 9, g10) hold 143 GRT-0114 warnings of capacity wrapped below zero at the start of its global route, after the constraints are read. A global route of the same tree database in a session without the constraints shows none, with or without the channel-mouth zones. Their source was not found.
- A prepared RTL change is on the branch ``gather-select`` (fb083fe): the bank select of each read lane registered as eight copies, each driving one 32-bit slice of ``in_data``, kept apart in synthesis. The RTL checks pass on it (``signoff run --only lock,design,bench,coverage,mutants``: bench 17 of 17, coverage 100% of lines and branches, the same mutant survivors) and the worst placed path into ``in_data`` goes from +112.0 to +144.5 ps (a scratch placement of each). A one-hot select with an AND-OR mux placed that path at +211.3 ps but pulled the bank read registers off their SRAMs (overflow 1,143 to 3,519) and was dropped. A formal equivalence of the old and new gather left 68 of 4,289 points unproven (an internal memory read register paired by name). It has not been taken through the tree, routing or gate-level runs, and main does not carry it.

Not done or not checked
-----------------------

- No layout has yet been built with the calibrated global route and then routed; how its -58.0 ps moves in routing is not known.
- The calibration was fitted on route 8 alone, at SS, in func.
- G10's stage did not run as one make target to its end: its main session was ended for memory and resumed outside make.
- The hold miss of final 10 lies on a scan link that the ECO's fast hold session did not see before its route laid every wire again.
- Eco 10 has no routed layout: its changed route stopped twice with DRT-1231 and was not run a third time.
- The flow does not yet fail a session on GRT-0113 or GRT-0114 warnings (design review R21's cover).
