# Targets on the new netlist before the ECO

Figures of the runs on the netlist of 71b4953 (runs/07_clock_structure_and_grid.rst to runs/11_tree_net_names_and_eco_6.rst). Route 6 is routed but has no final database, so none of it is signed off.

| target | limit | measured | run | status |
|---|---|---|---|---|
| clk_core period, setup | no negative slack | +65.8 ps at placement (ideal clocks), +6.1 ps after the tree, -65.0 ps on 13 endpoints after repair at global route, all at SS | place 6, cts 9, groute 7 | missed at global route (crossings into banks 6 and 7, the gather path) |
| hold buffers | about 3,000 planned after the tree | 2,545 func and 448 shift after the tree; 1,546 func and 239 shift more at global route with a 15 ps margin at FF | cts 10, groute 8 | met the plan after the tree; 4,778 in all |
| clock insertion, skew, crossing skew | 350 / 420 ps, 80 ps, 80 ps | at global-route parasitics, tree of cts 10: clk_core 338.8 ps max at SS and 240.6 ps at FF, skew 45.3 and 41.4 ps; clk_rx skew 47.4 and 58.4 ps; clk_tx 26.5 and 20.8 ps; every crossing pair within -43.7 to +35.1 ps at SS and -47.4 to +51.7 ps at FF | cts 10 | met before routing; clk_core insertion 11.2 ps from its limit, and route 6 routed 28 ps above its estimate |
| clock insertion, skew, crossing skew, routed | 350 / 420 ps, 80 ps, 80 ps | routed extraction with the tree nets renamed, func: clk_core 371.5 ps max at SS and 267.3 ps at FF, skew 54.3 and 45.2 ps; clk_rx 328.3 ps max, skew 49.8 ps; clk_tx 315.9 ps max, skew 32.7 ps (SS); crossing pairs -76.6 to +80.0 ps at SS, -75.3 to +79.6 ps at FF. The figures first reported for route 6 (244.2 ps) were timed with no tree wires (runs/11_tree_net_names_and_eco_6.rst) | route 6 | missed at SS: clk_core insertion by 21.5 ps, core-to-tx pairs at the limit; met at FF |
| clock insertion, skew, crossing skew, routed, new tree | 350 / 420 ps, 80 ps, 80 ps | routed extraction, func: clk_core 384.7 ps max at SS and 268.5 ps at FF, skew 56.6 and 39.3 ps; clk_rx 321.7 ps max, skew 49.9 ps; rx-to-core pairs -98.0 to -27.4 ps at SS and -88.8 to -24.1 ps at FF; core-to-tx pairs 18.9 to 76.6 ps at SS | route 7 | missed: clk_core insertion by 34.7 ps at SS, rx-to-core pairs by 18.0 ps at SS and 8.8 ps at FF |
| clock insertion, skew, crossing skew, south spine | 350 / 420 ps, 80 ps, 80 ps | own clock report on the global-route stage's guides: clk_core 331.5 ps max at SS and 225.6 ps at FF, skew 44.6 and 34.3 ps; clk_rx 332.3 and 228.3 ps, skew 47.2 and 45.1 ps; clk_tx 322.8 and 209.5 ps, skew 26.4 and 21.2 ps; rx-to-core pairs -30.1 to +21.3 ps at SS, core-to-tx pairs -23.0 to +32.5 ps at SS and FF | groute 9 | met before routing, 10 ps inside every limit |
| setup and hold at global route, south spine | no negative slack | SS setup -25.6 ps on 18 endpoints after repair; 606 func and 230 shift hold cells (groute 8: 1,546 and 239) | groute 9 | setup missed by 25.6 ps, left to the ECO |
| clock insertion, skew, crossing skew, routed, south spine | 350 / 420 ps, 80 ps, 80 ps | routed extraction, func: clk_core 318.3 ps max at SS and 218.9 ps at FF, skew 48.2 and 38.1 ps; clk_rx 328.0 and 223.9 ps, skew 53.3 and 48.9 ps; clk_tx 321.3 and 207.0 ps, skew 31.8 and 19.8 ps; rx-to-core pairs -25.9 to +26.5 ps at SS, -26.6 to +20.7 ps at FF; core-to-tx pairs -32.3 to +19.6 ps at SS, -13.6 to +23.6 ps at FF | route 8 | met at SS and FF |
| detailed route, south spine | clean | 68,782 after iteration 0, 18,118 after iteration 1, none after iteration 6 (1 h 58 min, peak 42.3 GB); no antenna violation | route 8 | met |
| setup and hold on the routed extraction, south spine | no negative slack | before the ECO: SS setup -147.7 ps (355 endpoints), SS hold +18.7 ps, FF hold +5.3 ps, shift FF hold +11.8 ps; the ECO's setup session takes SS setup to +0.1 ps with 51 cells (its route not run) | route 8, eco 5 | setup missed before the ECO; hold met |
| clk_scan match in shift | trees within half a buffer | rx, tx and ring within 6.8 ps at SS (5, 5 and 14 BUFx2); not measured at FF in cts 9 (cts 8: ring 23.8 ps early at FF) | cts 9 | met at SS only (design review L1) |
| global route overflow | none | 0 edges, with the channel-mouth zones | groute 7, groute 8 | met |
| detailed route | clean | route 6: 78,131 after iteration 0, 22,349 after iteration 1, 3 at the end (30 iterations): two M3 spacing markers under the bottom edges of banks 3 and 4, one M6 spacing against VDD by bank 4 (route 4: 46,045 after iteration 1, stopped) | route 6 | 3 violations left for the ECO round |
| detailed route, new tree | clean | route 7: 78,262 after iteration 0, 23,732 after iteration 1, 8 at the end (30 iterations): four M3 spacing markers under the bottom edges of banks 3 and 4, four M2, M4 and M6 markers beside bank 3's south-west corner | route 7 | 8 violations left for the ECO round |
| setup and hold on the routed extraction, func | no negative slack | before the ECO, tree nets renamed: SS setup -172.4 ps (584 endpoints, lane registers to the write registers of banks 7, 6 and 5), SS hold +27.2 ps, FF hold -6.3 ps (5); after the ECO's repair sessions, before its route: SS setup -7.3 ps (4), FF hold +6.3 ps | route 6, eco 2 | missed before the ECO's route |
| setup and hold on the routed extraction, func, new tree | no negative slack | SS setup -123.3 ps (338 endpoints), SS hold +29.1 ps, FF hold +8.6 ps, before any ECO | route 7 | setup missed, hold met |
| gate-level runs, synthesized netlist | every run passes | 12 of 12 items pass (three random starts and all ones); the final netlist does not exist yet | gatesim on synth 4 | met on the synthesized netlist |
| power grid DRC | clean | 0 markers on every judged rule, grid alone, whole die, with one cut (pdn drc 1) and two cuts a layer (pdn drc 2) | pdn drc 2 | met before routing |
| RTL bench from random starts | every run passes | 12 of 12 (frozen RTL: 0 of 12) | bench 2 | met |
| early sign-off (`signoff run --early`) | pass | 5 passed, the rest not run at this stage | place 4 | met |
| hand-off views | built and read back | 17 of 17 files read back on final 1; standalone constraints reproduce the sign-off slacks within 0.001 ps | handoff on final 1 | met on the old layout; not yet built from a signed-off one |

