Route 5 and the channel-mouth zones
===================================

This record covers route 5 (single-cut feet of the supply stacks), the measurement that led to the global-route zones at the pin channels of the north row, and the run that followed. Every run used 8 threads in build/flow or in a scratch folder, as stated.

Route 5: single cuts at V2 and V3
---------------------------------

Route 4's report put every M3 marker against a supply net on a column of two-cut stacks, whose M3 pad (from the V2 and V3 arrays) is 132 nm across the layer's direction and blocks about five M3 tracks. Route 3 had single cuts on every level and few M3 markers, but its single-cut pads on M5 to M7 gave the M5 end-of-line and M6 spacing markers. The route stage now replaces the V2 and V3 arrays of the core grid by the kit's single-cut vias VIA23 and VIA34 before the detailed router runs (``flow/thin_stacks.tcl``, 54,842 arrays), and V4 and above keep two cuts.

The grid of place 6 with and without the change was streamed and checked with the flow's KLayout deck in the same four 20 um windows (logic band, the channel between banks 2 and 3, bank 0's edge, the south-west corner). Both show the same stock rules (M8.S.8 595, M8.W.2 2,402, V5.M6.AUX.2 1,310, V7.M8.AUX.2 2,657); the thinned grid no longer has V2.M3.AUX.2 (2,553 on the two-cut grid). No rule that signoff judges fired in either. The rest of the die was not checked.

route 5 ran ``make route`` from groute 6:

.. code-block:: text

   iteration   route 1   route 4   route 5
   0           61,238    105,324   96,493
   1           16,227     46,045   40,102

After iteration 0, M3 shorts fell from 11,747 to 5,681 and M3 spacing from 6,361 to 2,458, but M2 (short 11,614, end-of-line keep-out 20,550) and M4 (end-of-line keep-out 8,055, short 3,400) stayed where route 4 had them, two to four times route 1's. Route 2 had levelled off at about 21,000 from a similar start, so route 5 was stopped after iteration 1.

Why the channels: through traffic at their mouths
-------------------------------------------------

Route 1 had the same floorplan, the same two-cut stacks and nearly the same cells (the new netlist differs mainly by 15,125 fewer BUFx2 hold buffers), and more cells and pins in the channel between banks 2 and 3 (1,693 cells and 4,760 pins between x 100 and 120 um, y 100 and 130 um, against 1,317 and 4,503 on groute 6). Its global route also needed more rounds (17 against 13). What differs is the traffic that passes the channel mouths. Since place 5 the lane registers, which launch every bank's write data, are seated beside the descriptor RAM under the middle of the north row, so all write data pass the mouths. Guides crossing a vertical line at x = 125 um between y 90 and 106 um (below bank 3's west corner), counted on the two global routes:

.. code-block:: text

                        M2    M4    M6
   route 1's groute    227   222   117
   groute 6            273   253   170

273 M2 guides is 78% of the raw M2 tracks in those 16 um (65% in route 1), and 253 M4 guides 76% (67%). Along the channel between banks 2 and 3 the vertical guides at y = 110 um took 731 M3 tracks of about 970 on groute 6. The router's markers gather exactly there (route 4's report: 43% in the two channels), mostly on M2 and M3. The global route at a 15% adjustment showed no overflow there, so it did not see the shortage.

Global-route zones
------------------

``flow/route_resources.tcl``, shared by the global-route and ECO stages, now sets a region adjustment of 0.45 on M2 and 0.40 on M3 and M4 in each channel of the north row and in a band 22 um deep below it that reaches 16 um either side of the channel. A first try drew the zones over the banks' edges: the region adjustment then wrapped the capacity of the blocked edges round (the resource table read -2,290% on M2), so the zones now keep the halo and one more micron from every macro, and the channel and band zones do not overlap. Global route alone on cts 9, without and with the zones:

.. code-block:: text

                                 no zones     zones
   derated M2 resources           980,860   870,741
   overflow                             0         0
   wirelength (um)              1,592,147 1,661,027
   x = 125 um, y 90-106: M2/M4/M6   235/248/142   136/158/152
   y = 110 um, x 85-120: M3/M5/M7   685/505/231   428/542/320

The through traffic moves up to M5 to M7 at 4.3% more wire. groute 7 and route 6 then ran through ``make`` (next section).

groute 7
--------

groute 7 ran ``make route`` (global-route stage, then the route stage) from cts 9 with the zones, at 8 threads:

.. code-block:: text

   after global route           SS setup -345.0 ps (1,546 failing)   FF hold -30.4 ps (272 failing)
   after setup repair           SS setup  -64.4 ps (13 failing)
   hold func  FF, margin 15 ps  -30.0 ps (227 failing) before, +2.3 ps after, 1,252 cells
   hold func  SS, margin  5 ps  +26.6 ps before, nothing added
   hold shift FF, margin 15 ps  -16.3 ps (22 failing) before, +14.5 ps after, 107 cells
   after hold repair            SS setup  -65.0 ps (13 failing), FF hold +0.5 ps
   overflowing edges            0
   wirelength                   1,683,126 um (groute 6: 1,589,445)

Setup after global route is 137 ps worse than groute 6 (-208.1 ps), since the write-data nets now go round the zones or up; repair brings it to -65.0 ps on 13 endpoints, against -72.9 ps on one in groute 6. The worst are crossings from the lane registers to the write registers of the side banks 6 and 7 (``u_receive.lane_data[167]`` to ``g_bank[7].u_bank.write_data[167]``, -65.0 ps) and the gather path of groute 6 (-16.7 ps). They are left to the ECO on the routed extraction. The own clock report was not run on groute 7: the tree is cts 9's and the zones touch no clock layer, but its clock wires were routed again, so its figures at global-route parasitics are those of groute 6 only by expectation.

route 6
-------

route 6 is the route stage of the same ``make route``, from groute 7, with the single-cut stack feet of route 5:

.. code-block:: text

   iteration   route 1   route 2   route 5   route 6
   0           61,238    105,596   96,493    78,131
   1           16,227     51,576   40,102    22,349

.. code-block:: text

   route 6 after iteration 1 (the router's table)
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    517      0    432      0     50      0     29      0
   EOL                  0   1218      0    456      0    658      0    143      0     22      0      9
   Metal Spacing       62    486      0    707      0    460      0    296      0    917      0     43
   Recheck              9    535      0    372      0     46      0      1      0      0      0      0
   Short                0   1819     84   1003     22    955     21    249      3    143      5     25
   eolKeepOut           0   4758      0   1525      0   3260      0    828      0    153      0     26

The later iterations converged as route 1's did after its third: 18,492 after iteration 2, 3,985 after iteration 3, then 2,127, 1,531, 1,153, 940, 774, 575, 255, 102, 34, 34, 9, and 3 after iteration 29. The ``make route`` run took 3 h 04 min: 43 min for the global-route stage with its repair sessions (18:30 to 19:13) and 2 h 21 min for the route stage (to 21:34). Detailed routing peaked at 42.6 GB. The three markers left:

.. code-block:: text

   M3 metal spacing  g_bank[4].u_bank.macro_data[7] against bank 4's SRAM   (182.988, 106.547) under the bank's bottom edge
   M3 metal spacing  _014936_ against bank 3's SRAM                        (124.236, 106.547) under the bank's bottom edge
   M6 metal spacing  _014475_ against VDD                                  (185.764, 106.912) beside bank 4's corner

The ECO stage routes the nets of this report again. It has not run yet.

Timing on the routed extraction
-------------------------------

The ECO stage's extraction session ran by hand on route 6 (``ECO_EXTRACT_SESSION=1``, writing ``6_route.spef``). A timing session for each corner, in ``func`` only, read the routed database and that SPEF. The script was a scratch one, like the ECO's repair sessions but without repair:

.. code-block:: text

   SS  setup  -224.9 ps, 290 failing endpoints, total -8,217.3 ps
   SS  hold     -0.4 ps, 1 failing endpoint
   FF  setup   +93.1 ps
   FF  hold     -7.2 ps, 45 failing endpoints (u_credit.crd_chunks[2] on clk_rx, u_transmit.pkt_data on clk_tx)

The worst setup paths are the crossings from the lane registers to the write registers of the side banks: ``g_bank[7].u_bank.write_data[167]`` -224.9 ps, ``g_bank[6]`` -184.2 ps, ``g_bank[1]`` -120.4 ps. Global route had them at -65.0 ps, so the routed wires came out about 160 ps slower on these paths, which now detour round the channel-mouth zones or run on M5 to M7. That is more than the ECO's setup repair can be expected to take at one core period of 941 ps. The crossings to the side banks need the lane registers (or a copy of their data on clk_rx) nearer those banks. The crossing-placement plan put every lane register under the middle of the row, and that same placement also sent the write data through the channel mouths. Shift mode and TT were not timed on route 6.

Clock report on route 6
-----------------------

``make -o build/flow/6_route.odb clock-report-file CLOCK_REPORT_DB=build/flow/6_route.odb CLOCK_REPORT_SPEF=build/flow/6_route.spef`` ran the own clock report on the routed database with the extraction above, in ``func``, one corner a session. Every target is met at both corners:

.. code-block:: text

   corner  clock     max latency  skew    crossing pairs
   SS      clk_core  244.2 ps     40.6    rx to core -10.6 to +26.8, core to rx -22.1 to -12.8
   SS      clk_rx    234.0        14.9    core to tx -39.4 to +8.8, tx to core +17.8 to +21.2
   SS      clk_tx    252.0        21.6
   FF      clk_core  157.6        28.4    rx to core -11.6 to +14.6, core to tx -22.2 to +12.5
   SRAM clock pins at SS: 40.7 to 43.5 ps before their slice registers

clk_core's insertion at global route was 343.4 ps at SS (groute 6), about 100 ps above this extraction. The cause of that gap was not looked into. The report is of the routed database before the ECO, not of a final layout.
