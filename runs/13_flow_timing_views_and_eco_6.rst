The flow's view of clock gates and port delays, leaves across a macro, and the ECO on route 8
===========================================================================================

This record covers why the flow's timing did not see the shift hold miss that signoff 3 found, what design repair could and could not do on route 8's slow nets, the leaves of the clock tree that cross the descriptor RAM, and the ECO round on route 8 (eco 6) with its final layout (final 9) and sign-off run (signoff 4). Every flow run used 8 threads unless stated; scratch sessions used 3 or 4. The netlist is that of 71b4953 throughout.

Why the flow's shift timing missed scan_in[9]
---------------------------------------------

Signoff 3 timed ``scan_in[9]`` into ``u_packer.buffer_group[3].data[223]/SI`` at -6.0 ps at FF, while the ECO's shift session on the same layout (eco 5) read +11.8 ps for its worst endpoint and added nothing. A scratch session on route 8 with the flow's shift constraints at FF, reading the routed extraction, reported the path as unconstrained: its endpoint was "rising edge-triggered flip-flop" with no clock.

The kit's clock gates give their CLK to GCLK arcs the condition ``(ENA) + (!ENA * SE)``. OpenSTA passes no rising edge through such an arc once case analysis holds ENA or SE at 1 (signoff help closing lists this trap), and in shift ``test_mode`` holds every gate's SE at 1. So the flow's shift sessions timed none of the registers behind a clock gate, and repaired none of their hold. Sign-off reads the sequential libraries with that condition dropped from the gates' ten combinational arcs in each library, and keeps it on their pulse-width checks.

The flow now does the same (flow/common.tcl, ``ungated_liberty``): each sequential library is read from a copy in the build folder without that condition on the combinational arcs of the gates. The copy of each of the nine libraries (RVT, LVT and SLVT at SS, TT and FF) was compared byte for byte with the copy that signoff 3 read, and all nine are equal; the comparison is not part of the flow. The step stops with an error if a library has no such arc; it was seen to fail on a library that had already been through it. With these libraries, the scratch session at FF reported the path as sign-off did:

.. code-block:: text

   input delay at u_packer.buffer_group[11].data[57]/CLK    221.1 ps (reference register, early)
   data at u_packer.buffer_group[3].data[223]/SI            272.8 ps
   capture clock at the same flop                           270.0 ps + 8.0 uncertainty + 0.8 hold
   slack                                                    -6.0 ps (signoff 3: -6.0 ps)

The port delays count from the register nearest the mean clock arrival, which the constraints find when they are read (``at_mean_arrival``). Sign-off reads the extraction before the constraints. The flow's sessions read them the other way round, so the reference was chosen on cell delays alone: at FF in shift on route 8, ``u_credit.crd_seq[4]`` with the constraints read first, ``u_gather.window[4][10]`` with the extraction first (before the library change, with the gated registers left out of the mean). The ECO's sessions, the final stage's timing and views, and the typical view now read the extraction first. The hold sessions at the tree and at global route estimate first and then read the constraints; at the tree the estimate is made again after them, since clock nets take their own wire model only once the clocks exist.

The final stage's own timing summary had loaded both corners in one session and read 1,036 hold misses at FF on final 8, where sign-off found none. Each corner is now timed in the session that writes its view; on final 8 the fast corner alone reads hold +5.3 ps (scratch run of the new view session).

Design repair on routed nets
----------------------------

The ECO's design repair took route 8 from 615 pins over the 320 ps slew limit at SS to 439 (eco 5). Its log shows ``EST-0027 no estimated parasitics. Using wire load models.``: the sessions read the routed extraction but had no estimate, so the resizer planned its buffers, and judged the nets that it made, with no wire. Scratch sessions of the setup session's design repair on route 8's database and extraction (pins over the limit at SS, on the extraction for nets it did not touch and on placement estimates for those it made):

.. code-block:: text

   run   estimate first   repair_design options                          cells added   pins over after
   c     no               none (as eco 5)                                51            439
   e     yes              none                                           51            438
   a     no               -slew_margin 20 -cap_margin 20                 611           181
   d     yes              -slew_margin 20 -cap_margin 20                 614           180
   b     no               the same and -max_wire_length 60               6,521         15

The 180 pins left after run d are all on nets that the repair did not touch, 99 of them: nets such as ``net20967`` (a BUFx16f wire buffer into four mux inputs, 84 x 53 um box, 634 ps), whose estimate is short but whose route runs up to 2.7 times its Manhattan length. A wire-length limit buffers every long net in the block, over ten times as many cells. The ECO's setup session now estimates before it reads the extraction, repairs with the global-route stage's 20% margins, and then gives each net still over the limit on the extraction one BUFx6f repeater midway between its driver and the centroid of its loads (flow/eco.tcl, ``repeat_slow_nets``). Whether one repeater is enough on each net is known only after the route.

Leaves across the descriptor RAM
--------------------------------

On route 8, four leaf cells drive registers on both sides of the descriptor RAM (8.4 um wide, so within one leaf group's 30 um span); found by a scratch session running the new step's search on route 8's database:

.. code-block:: text

   leaf            cell       clock pins   moved to the far side's copy
   core_leaf_225   BUFx4f     12           5
   rx_leaf_69      BUFx6f     17           1
   rx_leaf_77      BUFx3      12           1
   rx_leaf_75      BUFx3      6            1

Two fixes follow design review L4. On a routed layout, the ECO's first session splits each such leaf at the macro: the registers on the far side from the leaf get a copy of the leaf cell on the same input nets, at their centroid (flow/leaf_split.tcl). In the tree script, each leaf group is cut at any macro it lies on both sides of, after small groups are merged (flow/clock_tree.tcl, ``local_groups``). A scratch tree run with the new script (cts 12, 4 threads, build folder of its own) made 301 core and 111 rx leaves (cts 11: 300 and 108), and the same search found no buffer leaf across a macro in it. Its setup after repair reads +6.7 ps at SS (cts 11: +16.6 ps).

That tree run first stopped at its design repair with ``EST-0104 inconsistent parasitics state``: the supply connection added to the tree stage in the previous round (global_connect before the tree cells are kept from repair) had not yet run in a tree stage, and it leaves the estimate stale. The stage now estimates again after it.

Eco 6
-----

``make eco -o build/flow/6_route.odb`` on route 8 with the changes above (commits a0819c3 and 2b0c97b). The repair sessions (``6_eco_summary.rpt``, copied here before the next run overwrote it):

.. code-block:: text

   session            before                     after                  cells added   nets to route again
   func SS leaves     -147.7 ps (355)            -147.7 ps              4             11
   func SS setup      -147.7 ps (355)            +10.1 ps               713           1,735
                      design repair: 615 pins over the slew limit before, 180 after; 99 repeaters
   func FF hold       +6.2 ps                    (none)                 0             0
   func SS hold       setup read -91.7 ps (181 endpoints) on the same layout
   shift FF hold      -14.7 ps (2 endpoints)     +6.6 ps                4             8
   shift SS hold      +9.9 ps                    (none)                 0             0

The gated registers are now timed in shift: eco 5's shift FF session read +11.8 ps on the same layout. The -91.7 ps that the SS hold session read is the old extraction of the nets that the setup session had changed: each still carried its routed wire to every load it had before a buffer took them. The sessions now read a copy of the extraction without the nets that an earlier session changed (flow/spef_without.awk), which keep their placement estimates.

The detailed route stopped at 70% of its first iteration (14 min 39 s, 40.0 GB) with

.. code-block:: text

   [ERROR DRT-1231] Pin u_packer.buffer_group\[12\].data\[105\]$_DFFE_PP_/SE does not have access point

an SDFHx1 enable again, on ``net16318``, which kept its wire. Its one preferred access point lies 2,997 units into its first-iteration tile (x) and 405 units into its row of tiles (y), so the tile-edge rule did not take it up; its M2 and M1 shapes run from 211 to 1,250 units in the cell, across the tile edge at 267,330 units by 32 units. Since no rule on the pins' places has been shown to cover every case, and the ECO's route already cost a route from scratch, the ECO now takes up the wire of every signal and clock net before its detailed route, and routes the whole layout again on the global routes (flow/eco.tcl, EVERY WIRE TAKEN UP). The ECO is therefore no longer a reroute of what it changed; the first route, which routes every pin from nothing, has never stopped on this error.

Eco 7
-----

``make eco -o build/flow/6_route.odb`` on route 8 again, with every wire taken up and the sessions reading the extraction without the nets changed before them (commit a2bbd83):

.. code-block:: text

   session            before                     after                  cells added   nets to route again
   func SS leaves     -147.7 ps (355)            -147.7 ps              4             11
   func SS setup      -147.7 ps (364)            +10.1 ps               713           1,745
                      design repair: 615 pins over the slew limit before, 180 after; 99 repeaters
   func FF hold       +0.3 ps                    +5.8 ps                1             2
   func SS hold       +19.3 ps; setup +10.1 ps   (none)                 0             0
   shift FF hold      -36.1 ps (2 endpoints)     +5.8 ps                4             8
   shift SS hold      +9.8 ps                    (none)                 0             0

   incremental global route: 1,761 of 1,764 changed nets marked (3 not found by name)
   wires taken up before the detailed route: 103,265 nets

The SS hold session now reads the setup session's +10.1 ps, where eco 6 read -91.7 ps. The detailed route ended with no violation:

.. code-block:: text

   violations after iteration   0        1        2       ...   last
   route 8                      68,782   18,118   14,199        0 after iteration 6 (1 h 58 min)
   eco 7                        58,833   10,828   7,801         0 (1 h 38 min, peak 41.7 GB)

No DRT-1231 was met.

Final 9 and signoff 4
---------------------

``make final -o build/flow/6_route.odb`` on eco 7 (final 9; each corner timed in a session of its own):

.. code-block:: text

   SS   setup -71.2 ps, 61 endpoints, -1,182.1 ps in all     hold +16.5 ps
   FF   setup +255.4 ps                                      hold +3.5 ps

``signoff run signoff/moreen_rob.toml -j 8 --record`` on final 9 (signoff 4) was started beside the next ECO round and did not finish: when that round's detailed route reached about 40 GB, the kernel ended sign-off's main process (23.6 GB) for lack of memory, after 24 of its groups had reported and before the routing, record and verdict. So there is no verdict and nothing was recorded. What it reported:

.. code-block:: text

   lvs          722 of 105,067 nets open (net22848: wire22849/Y does not reach _086948_/A, ...)
   parasitics   the same 722 nets without parasitics at SS, TT and FF
   slack        setup func SS -71.2 ps, 61 endpoints (u_gather.stage_entry[0][167] to
                  u_gather.in_data[391]); hold shift FF -10.3 ps at scan_in[12] to
                  u_packer.buffer_group[4].data[154]/SI, one endpoint; every other item met
   electrical   slew: 30 pins over at SS, 19 at TT, 18 at FF (signoff 3: 615, 284, 312),
                  worst slew_repeater_2/A 616 ps at SS
   clocks       clock pin slew 63.1 ps at TT at u_receive.stage_row[2][123]/CLK, 1 pin over
                  (signoff 3: 119.4 ps, 14 pins)
   passed       lock, size, placement, structure, grid, design, bench, crossings, equiv,
                coverage, macros, corners, power, ir, gatesim (24 of 24), drc, rtl, mutants,
                constrained, exceptions, sdc

The 722 open nets are the nets that the ECO's repairs made, the four split leaves' clock nets among them. The ECO's incremental global route, started in a session that had not routed, gave them no guide, and the detailed router passes over a net with no guide without a message, so eco 7 reported no violation. Its timing figures above are therefore optimistic wherever such a net lies on a path. The ECO now runs ``global_route`` before it takes up the wires, and every detailed route first checks that each net of two pins or more has a guide (``check_guides`` in flow/detail_route.tcl). That check fails on eco 7's database (722 nets) and passes on route 8's.

The repeaters did not hold the slow nets: the first half of each net, from its driver to the repeater, still runs long (slew_repeater_2/A 616 ps at SS). On the gather paths that miss setup, wire dominates (``wire20225``, a BUFx16f, takes 159.7 ps to its load on the worst path).

Hand-off on final 9
-------------------

``make handoff THREADS=4`` on final 9, the standalone constraints now derived one corner a session in sign-off's order: every step passed but the scan trace, which stopped at the ``assign`` statements that join each gated chain end (``scan_out_N_gated``) to its port. The trace now reads such an assign as the port (any other assign still stops it); run by hand on final 9's netlist it traced 32 chains of 297 to 533 flops, 16,167 in all, and the planted swap in chain 3 still failed. The four standalone constraint read-backs each reproduced their 26 slacks within 0.001 ps, and the own clock report met every target at SS and FF (with the four split leaves' nets unrouted).

Leaf sizes: cts 13
------------------

Design review R16 and R17 found that the cut at macros, made after the merge of small groups, left leaves of one register, and that the merge could push a leaf over 24 pins. The tree script now cuts first and merges a small group only into a partner that has room and stays on one side of every macro (flow/clock_tree.tcl, ``merge_small_groups``). A new own check, ``make check-leaves`` (scripts/check_leaves.tcl), fails on a leaf over 24 pins or across a macro and lists leaves under 6 pins. Scratch tree runs from place 4's database (4 threads, build folders of their own):

.. code-block:: text

                         leaves   clock pins a leaf   under 6   over 24   across a macro   SS setup after repair
   cts 11 (route 8)      958      6 to 30             0         11        4                +16.6 ps
   cts 12 (cut after)    962      1 to 30             5         11        0                +6.7 ps
   cts 13 (cut first)    960      6 to 24             0         0         0                +16.6 ps

``check-leaves`` fails on cts 11 (15 leaves) and on a copy of cts 13 with one leaf buffer's pins moved onto its neighbour (``check-leaves-fault``: 48 pins), and passes on cts 13. No global route or routed layout has this tree yet.

Eco 8
-----

``make eco -o build/flow/6_route.odb`` on route 8 with ``global_route`` before the wires were taken up and ``check_guides`` before the detailed route (commit 33b3265, started before design review R14 to R18). Its repair sessions repeated eco 7's figures. ``global_route`` routed the 1,764 nets without a wire, those that the repairs had changed, with no overflow (160,219 um); the others kept their guides, and ``check_guides`` passed. The detailed route was stopped by hand in its fourth iteration, 1 h 32 min in, so that the session could end with nothing running:

.. code-block:: text

   violations after iteration   0        1        2
   eco 7                        58,833   10,828   7,801
   eco 8                        66,326   13,201   9,228

The memory that it took (40 to 42.8 GB) is what ended signoff 4 beside it.

Not run
-------

- A complete ``signoff run`` on a layout after the ECO, and so no verdict and no record this round.
- Eco 8 to its end, and the ECO with the fixes for R14, R15 and R18.
- The global-route stage and a detailed route of the tree of cts 13.
- The clk_scan match at the tree with the gated registers included.
- The whole CI; `make flow-ci THREADS=8` from a clean clone of 83cd082 with an empty HOME passed (synthesis, placement, floorplan check and its planted fault).
