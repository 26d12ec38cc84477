# Moreen-ROB

Moreen-ROB is the egress cell reorder buffer of one 200G fabric port. It takes cells of 64 to 256 bytes from the fabric PCS on a 512-bit bus at clk_rx, stores them in eight 2 KB SRAM banks at clk_core (1.0625 GHz), restores sequence order for each of eight sources, and packs them byte-aligned onto a 1,024-bit valid/ready packet bus at clk_tx. clk_rx and clk_tx are divided by 2 and 4 from clk_core on the block, and the paths between the three clocks are timed as synchronous paths. It is one flat level, `moreen_rob`, in ASAP7 with nine SRAM macros.

![Floorplan of final 14](runs/floorplan.png)

The picture is the floorplan of final 14, drawn from its database by `make floorplan-picture`: the eight data banks and the descriptor register file named, and the cells coloured by the unit that their flip-flops or output cones belong to. The routed layout of the same run is in runs/route_layout.png (`make layout-picture`).

**Status: signed off (SIGNOFF PASS, signoff 9 on final 14).** Final 14 is the layout of the present RTL, with bank writes that yield to chunk reads and domain resets taken in only at an edge of their clock (runs/17_write_yield_and_reset_edges.rst): route 11 (runs/18_route_11.rst), repeaters on its 6 slowest nets, the threshold-voltage ECO and the final stage, built by `make` (runs/19_final_14_signoff_9.rst). `signoff run --record` on it reads SIGNOFF PASS with 28 groups passed, and every own check passes on it (make signoff 15, 21 of 21 steps, after `bench-faults`'s expected errors were brought up to the present RTL in 33d752f). Final 14 was not built in one `make` from a clean checkout: synthesis to global route were built in an earlier session in the same build folder, and the route and the stages after it by two later runs of `make signoff` there.

## RTL freeze

The RTL was frozen at commit a2a3cc0. After the freeze an RTL change needs a reason from a timing or layout report, a review finding or a failing test, given in its commit. Three such changes have been made. 71b4953 masks `crd_init`, `crd_valid` and `pkt_valid` while the dividers hold clk_rx and clk_tx, because every gate-level run and the RTL bench from random starts failed at power-up. 2a3e459 takes each domain reset into its logic only at an edge of its clock, because a reset that fell late in a cycle reached some flops of a register at one edge and the rest at the next. 4695758 lets a bank write yield to a chunk read, because the read stream followed the write sweep and the packet bus missed clk_tx edges while stored cells waited. The RTL now synthesizes to 94,865 standard cells of 11,851 um2 (synth 5), and the die stays 306.2 x 154.4 um (Moreen-ROB specification, Outline).

## Targets and results

Figures come from the runs named in runs/README.rst. "signoff 9" is the whole `signoff run --record` on final 14, which is route 11 (the changed RTL's placement, tree, global route and detailed route) with repeaters on its 6 slowest nets and the threshold-voltage ECO (runs/19_final_14_signoff_9.rst); "clock 14" is the own clock report on final 14's extraction, and "bench" the bench group of signoff 9, whose RTL is that of the commit that carries this README. The SRAM banks and the descriptor RAM are timed from their typical views with a 10% derate at every corner, so every figure that passes through them (setup, hold, data slew, power and IR drop) is an *estimate*. Rows naming signoff 1, signoff 3 or own 1 were not measured again on a later layout.

| target (specification) | limit | measured | run | status |
|---|---|---|---|---|
| clk_core period, setup | no negative slack | met at SS, TT and FF in func and shift; +11.9 ps at SS (*estimate*), from -15.9 ps on 6 endpoints before the threshold-voltage ECO | signoff 9 | met |
| hold, both modes | no negative slack | met at SS, TT and FF in func and shift; +6.6 ps at FF in func and +7.6 ps in shift (*estimate*) | signoff 9 | met |
| output hold, shift | no negative slack | met (signoff 1: -8.7 ps at FF, 21 ports) | signoff 3 | met |
| packet_bytes_per_cycle | at least 32 | 32.00 (workload), 32.00 at 64, 80, 128, 192 and 256 bytes; a full beat at every clk_tx edge in the drain after back-pressure (65, 97 and 225 bytes) and in sixteen line-rate runs of mixed lengths | bench | met |
| first_byte_cycles | at most 32 | 32 (rows 1 to 3, worst phase) | bench | met, no margin |
| fabric bytes per core cycle, arbitrary lengths | no credit wait | 30.55, no wait | bench | met |
| coverage | 90% of lines and branches | 100% and 100% | bench | met |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | signoff 9 | met |
| gate-level runs | every run passes | 24 of 24 on the synthesis and final netlists | signoff 9 | met |
| clock insertion from clk_core | 350 ps clk_core, 420 ps clk_rx and clk_tx | SS: 328.5, 318.9, 312.4 ps max; FF: 220.2, 222.1, 206.1 ps (routed extraction) | clock 14 | met |
| skew within a domain | 80 ps | clk_core 57.4 ps at SS, 38.9 at FF; clk_rx 48.9 and 44.3, clk_tx 24.9 and 18.4 | clock 14 | met |
| crossing skew, clk_core with clk_rx and clk_tx | 80 ps | every pair within -41.2 to +39.0 ps at SS and -35.0 to +32.0 ps at FF | clock 14 | met |
| clock pin slew | 60 ps at TT | 50.1 ps worst, no pin over | signoff 9 | met |
| data slew | Liberty's 320 ps | no pin over; worst 319.2 ps at SS, 301.5 at TT, 293.8 at FF (*estimate*; route 11 before the repeater stage: 33 pins over at SS, worst 521.0 ps) | signoff 9 | met, 0.8 ps of margin at SS |
| SLVT share | at most 28% | 5.3% of 103,858 cells (final 14) | check-vt | met |
| outline, starting utilization | about 2:1, 53% | 306.2 x 154.4 um, 52.9% | own 1 | met |
| placed cells | about 100,000 (Cells and area, derived from the synthesis netlist; the requirements estimated 48,000) | 103,858 standard cells in final 14, taps, fill and decap left out; 94,865 in synth 5 | check-vt, synth 5 | met |
| static IR drop | 3% per rail | 0.91% on VDD and 0.89% on VSS, 6.35 mV worst (static, ideal supplies at the M9 pins); power 108.1 mW with the workload at TT (*estimate*) | signoff 9 | met |
| routing layers | signals M1 to M7, power M8 and M9 | as set; no router violation (route 11 and the repeater route) | signoff 9 | met |
| DRC | clean | no marker on the judged rules (258 rules of the kit's deck) | signoff 9 | met |
| LVS, antennas | clean | LVS 7 of 7, no open among 106,637 nets (metal traced to pins; the kit has no device deck); no antenna rules in the kit | signoff 9 | met |
| scan chains | 32, one domain each, within 10% | 32 chains of 297 to 534 flops, the longest 5.2% over an even share of 16,240 (the clk_ring domain's 297 flops make one short chain); each shifted through on the final netlist | make signoff 15 (hand-off trace, scan-shift) | met for the longest chain; the ring chain is short |

The figures of the new netlist at each stage before the ECO (placement, tree, global route and routes 6 to 8) are in runs/targets_before_eco.md.

![Placement of place 6](runs/place_layout.png)

The placement picture colours the flops by clock tree: the two rx lane blocks stand either side of the descriptor RAM under the north row, and the tx registers among the packer's.

## Checks of our own

`signoff` does not trace scan chains, report clock insertion per domain, count threshold voltages or judge the outline, so these scripts do. Each is run by `make signoff` on the final database, beside a copy of its input damaged on purpose, on which it must fail.

| check | make target | what it judges | planted fault (must fail) |
|---|---|---|---|
| four-state reset | `four-state` | Icarus, four-state: no control output is X or Z after reset | `four-state-fault`: a patch that leaves the reset off `pkt_end` |
| reset synchronization | `check-resets` on the RTL, `check-resets-netlist` on the synthesized netlist, both in CI | Yosys netlist, under 30 s. Every register's clock is traced through the clock gates, muxes and dividers to clk_core, clk_rx, clk_tx or clk_ring in func, and to clk_scan or no clock in shift (the divider flops stop). The check fails on a register whose clock it cannot decide. Every register whose data, synchronous reset or enable cone (clock-gate enables included) reaches a flop with a live asynchronous set or clear, or a reset pin, is a stage of that flop's own synchronizer. A register that reads the clocked last stage of a synchronizer runs on that stage's clock, except the first flop of `u_rx_reset_sync`, which reads `u_rx_reset`. Only `u_rx_held` and `u_tx_held` reach outputs, and only `crd_init`, `crd_valid` and `pkt_valid` | `check-resets-fault`: two patched copies, one with the last stage of each domain reset synchronizer set at once by the reset, and one whose `rob_registers` takes the ring reset on its core side |
| bench reset checks | `bench-faults` | each reset check of the bench fails on the RTL fault it is written for (16 runs on 8 patched copies, about 10 minutes) | the patches themselves, in tests/faults/bench |
| scan shift | `scan-shift` | a pattern shifted through all 32 chains of the netlist written from the database, against the placement's chain list or, after the tree, the tree stage's restitched list; every bit comes out in order | `scan-shift-fault`: two flops of chain 3 swapped |
| clock report | `clock-report-file` | insertion from the clk_core port per clock (350 ps clk_core, 420 ps clk_rx and clk_tx), skew within each domain and at every clk_core to clk_rx and clk_core to clk_tx register pair (80 ps), at SS and FF in func; the hand-off file `build/flow/reports/clock_report.txt` | none planted: it fails on a missed target, as it did on the routed layout's five misses at SS and two at FF (own 1) |
| clock tree leaves | `check-leaves` | every leaf buffer or clock-gate copy drives at most 24 clock pins and reaches registers on one side of each macro only; leaves under 6 pins are listed | `check-leaves-fault`: one leaf buffer takes over its neighbour's pins |
| threshold-voltage ECO | `check-vt-eco` | the ECO's database against the routed one it read: same instances, places, orientations, outlines, pins and wire encodings, masters differing only in the flavour suffix | `check-vt-eco-fault`: one BUFx2 made a BUFx3 and one net's wire taken up |
| SLVT share | `check-vt` | SLVT at most 28% of standard cells (tap, fill and decap cells and macros left out) | `check-vt-fault`: three in ten RVT and LVT cells moved to SLVT |
| outline and utilization | `check-outline` | aspect 2:1 within 5%, starting utilization 53% within 3 points, cells at most 1.5 times the locked planned size | `check-outline-fault`: die and core half as tall again |
| floorplan and scan chains | `check-floorplan` | utilization at the floorplan and after placement, bank and SRAM places and orientations, every macro pin on the M4 tracks, keep-outs, pin edges, each of the 32 chains traced from scan_in to scan_out within one clock domain and within 10% of an even share, routing layer settings | `check-floorplan-fault`: one bank moved 10 um (off the M4 tracks), one turned |
| hand-off views | `handoff` | LEF and DEF read back by OpenROAD, Liberty, SPEF and the standalone SDC by OpenSTA (each standalone SDC must reproduce the sign-off slacks of its mode and corner), GDS by KLayout, the pin order as placed against constraints/pin_order.cfg, the scan chain definition against the netlist, the clock report's targets | `handoff-fault`: each check on a damaged copy of its view |

Not made, with the reason:
- A clock slew script: the SDC sets no slew limit on clock paths (no `set_max_transition`), so there is nothing of our own to hold each clock-tree pin to. The clock-pin slew is judged by `signoff`'s clocks check.
- A flat-timing script: the design is one flat level, so `signoff`'s timing is already flat.

## Known weaknesses

The known weaknesses of the design and the flow, with their figures, are listed in doc/known_weaknesses.rst.

## Tools

The project needs the installed `signoff` command, which is its sign-off (see `signoff help`), together with OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and, for `make model` only, rumur (`apt-get install rumur`).

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: runs each part of `make ci` and prints `ci: N passed, N failed` |
| `make ci` | `make bench`, the four-state check and its planted fault, the reset synchronization check on the RTL and its planted fault, `make flow-ci`, the reset synchronization check on the synthesized netlist, `make early`, the scan shift check and its planted fault |
| `make bench` | `signoff run signoff/moreen_rob.toml --only lock,design,bench,coverage,mutants` |
| `make synth`, `floorplan`, `pdn`, `place` | the flow stages; each writes `build/flow/N_stage.odb` and reruns only when its inputs' content changes |
| `make flow-ci` | synthesis and placement, then the floorplan check (`scripts/check_floorplan.tcl`) and the same check on a damaged copy, which must fail |
| `make early` | `signoff run --early` on the placed database |
| `make four-state`, `make scan-shift` | the Icarus reset check with every control output known after reset, and a pattern through all 32 scan chains of the placed netlist |
| `make cts`, `groute`, `route`, `repeat`, `vt`, `final` | the later stages: clock tree with timing repair, global route with repair on wires scaled to the routed extraction, detailed route (`ROUTE_ITERATIONS`, default 30), a repeater on each routed net that stays over the slew limit with an SL driver (then a route of the changed nets, or of the whole layout along the kept guides), the threshold-voltage ECO on the routed database (cells swapped between R, L and SL flavours for setup, slew and hold, one corner and mode a session, with no cell moved and no wire changed), and the final database, GDS, SPEF and Liberty views in `build/flow/handoff/`; `final` reads the database named by `FINAL_FROM` (default `vt`) |
| `make eco`, `eco2` | the repeater ECO rounds on the routed database (leaves split at macros, setup, slew and hold repair, then a route of the changed nets or of the whole layout); not on the path to the final layout, since their routes did not converge; they were last run in eco 10 (runs/14_eco_9_and_routed_wire_calibration.rst, recorded at e364723), and neither the build nor CI runs them |
| `make handoff` | from the final database: the TT Liberty view, standalone constraints per mode and corner, the scan chain definition (STIL), the pin order as placed, the clock report and a manifest in `build/flow/handoff/`, each view read back by the tool that consumes it (Integration notes, Hand-off views) |
| `make handoff-fault` | each hand-off check on a damaged copy of its input, on which it must fail |
| `make signoff` | the whole flow from a clean checkout to GDS, `signoff run` in full (passes only on SIGNOFF PASS), then each check of our own below; a table of every step is written to `build/signoff/steps/summary.txt`. With `SIGNOFF_RECORD=1` the sign-off run also writes its main figures to runs/signoff.csv (`--record`), as it must after a change that moves them; without it, its record check compares with that file |
| `make clock-report-file` | the hand-off clock report, `build/flow/reports/clock_report.txt` |
| `make layout-picture` | the routed layout picture from the final GDS, copied to `runs/route_layout.png` outside the target |
| `make floorplan-picture` | the floorplan picture from the final database (macros named, cells coloured by unit), copied to `runs/floorplan.png` outside the target |
| `make model` | the Murphi protocol models and their two planted faults (outside CI, about seven minutes) |

`build/` is a link to a folder outside the checkout on the development machine, and a plain folder elsewhere.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| models/ | behavioral models of the SRAM macros and of the kit cells that the RTL instantiates, for simulation only |
| tb/ | the self-checking testbench and its reference model |
| model/ | the Murphi protocol models |
| constraints/ | SDC for `func` and `shift`, and the pin-order file |
| flow/ | synthesis set-up and the floorplan, power grid, scan, placement, clock tree, routing, ECO and final stages |
| scripts/ | the project's own checks (floorplan, threshold voltage share, outline, clock report) and the layout picture |
| tests/ | the four-state and scan shift simulations, and the damaged inputs on which each own check must fail |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface specification, protocol model, design review, integration notes |
| runs/ | the table of runs, a record of each run that decided something, and the targets measured before the ECO |
