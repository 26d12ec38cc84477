# Moreen-ROB

Moreen-ROB is the egress cell reorder buffer of one 200G fabric port. It takes cells of 64 to 256 bytes from the fabric PCS on a 512-bit bus at clk_rx, stores them in eight 2 KB SRAM banks at clk_core (1.0625 GHz), restores sequence order for each of eight sources, and packs them byte-aligned onto a 1,024-bit valid/ready packet bus at clk_tx. clk_rx and clk_tx are divided by 2 and 4 from clk_core on the block, and the paths between the three clocks are timed as synchronous paths. It is one flat level, `moreen_rob`, in ASAP7 with nine SRAM macros.

![Routed layout](runs/route_layout.png)

The picture is the routed layout of route 8 (final 8, runs/12_south_spine_and_eco_tile_edges.rst; signal metals M1 to M7 of the final GDS, made by `make layout-picture`; the SRAMs have no layout in the kit and show empty).

**Status: not signed off.** The new netlist (71b4953) routes cleanly with the south-spine core tree (route 8), and on its routed extraction every clock target is met at SS and FF. The first complete sign-off run on a layout after the ECO (signoff 5, on final 10 from eco 9) reads SIGNOFF FAIL: setup at -301.1 ps on 451 endpoints at SS, hold at -6.0 ps on 2 endpoints at FF, 302 slew pins at SS and one clock pin at 63.3 ps; LVS, parasitics, routing, DRC, gate-level runs, power and IR pass (runs/14_eco_9_and_routed_wire_calibration.rst). The worst setup paths run through nets that the ECO's repairs made and timed on placement estimates, which the route then laid through the busy channel mouths (80.4 fF for an 88 um span). Two causes were measured and changed in the flow: the global-route estimate reads 80 ps optimistic against the routed extraction (the router's coupling and vias), so design and setup repair at global route now run on wires scaled by 1.15; and the ECO now times the nets changed by earlier sessions on their global routes and repairs setup twice, with a second round (`make eco2`) that routes only the nets it changes. Neither has yet reached a routed layout: the second round on eco 9 (eco 10) read -91.5 ps at SS after its repairs on the changed nets' global routes, and its route stopped twice on DRT-1231. `signoff/pending` lists each open item with its figure.

## RTL freeze

The RTL was frozen at commit a2a3cc0. After the freeze an RTL change needs a reason from a timing or layout report, a review finding or a failing test, given in its commit. One such change has been made: 71b4953 masks `crd_init`, `crd_valid` and `pkt_valid` while the dividers hold clk_rx and clk_tx, because every gate-level run and the RTL bench from random starts failed at power-up. It synthesizes to 94,177 standard cells of 11,771 um2, and the die stays 306.2 x 154.4 um (Moreen-ROB specification, Outline).

## Targets and results

Figures come from the runs named in runs/README.rst: "place 3" is the placement of the frozen netlist, "cts 5" and "groute 1" its clock tree and global route, "signoff 1" the whole `signoff run` on the routed layout (final 1, from route 1 with no ECO), "own 1" the project's own checks of `make signoff` on the same layout (its steps run with `SIGNOFF_STEPS` leaving out `signoff-run`, since signoff 1 was started on its own with `--record`), and "bench" the sign-off bench run at the commit that carries this README. "route 8" is the detailed route of the new netlist with the south spine, timed on its routed extraction by the own clock report, and "signoff 3" the whole `signoff run` on final 8, which was made from route 8 without the ECO round (runs/12_south_spine_and_eco_tile_edges.rst); the rows still naming signoff 1 or own 1 were not measured again on a later layout. "signoff 5" is the whole `signoff run --record` on final 10, made after the ECO on route 8 (eco 9, runs/14_eco_9_and_routed_wire_calibration.rst).

| target (specification) | limit | measured | run | status |
|---|---|---|---|---|
| clk_core period, setup | no negative slack | -301.1 ps on 451 endpoints at SS and -112.2 ps on 5 at TT after the ECO (eco 9); signoff 3 on route 8 without the ECO: -147.7 ps on 355 | signoff 5 | missed |
| hold, both modes | no negative slack | -6.0 ps at FF on 2 endpoints in func and shift (one scan link in the descriptor RAM's write registers), met at SS and TT (signoff 1: -91.0 ps, 1,878 endpoints) | signoff 5 | missed by 6.0 ps |
| output hold, shift | no negative slack | met (signoff 1: -8.7 ps at FF, 21 ports) | signoff 3 | met |
| packet_bytes_per_cycle | at least 32 | 32.00 (workload), 32.00 at 64, 80, 128, 192 and 256 bytes | bench | met |
| first_byte_cycles | at most 32 | 32 (rows 1 to 3, worst phase) | bench | met, no margin |
| fabric bytes per core cycle, arbitrary lengths | no credit wait | 30.54, no wait | bench | met |
| coverage | 90% of lines and branches | 100% and 100% | bench | met |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | signoff 1 | met |
| gate-level runs | every run passes | 24 of 24 on the final netlist (signoff 1: 0 of 24) | signoff 5 | met |
| clock insertion from clk_core | 350 ps clk_core, 420 ps clk_rx and clk_tx | SS: 318.3, 328.0, 321.3 ps max; FF: 218.9, 223.9, 207.0 ps (routed extraction) | route 8 | met |
| skew within a domain | 80 ps | clk_core 48.2 ps at SS, 38.1 at FF; clk_rx 53.3 and 48.9, clk_tx 31.8 and 19.8 | route 8 | met |
| crossing skew, clk_core with clk_rx and clk_tx | 80 ps | every pair within -32.3 to +26.5 ps at SS and -26.6 to +23.6 ps at FF | route 8 | met |
| clock pin slew | 60 ps at TT | 63.3 ps at u_receive.stage_row[2][123]/CLK, 1 of 16,185 pins over (signoff 3: 119.4 ps, 14 pins) | signoff 5 | missed |
| data slew | Liberty's 320 ps | 302 pins over at SS, 258 at TT, 253 at FF, worst 1.446 ns, after the ECO (signoff 3 without it: 615, 284 and 312) | signoff 5 | missed |
| SLVT share | at most 28% | 4.6% of 117,914 cells | own 1 | met |
| outline, starting utilization | about 2:1, 53% | 306.2 x 154.4 um, 52.9% | own 1 | met |
| placed cells | about 100,000 (Cells and area, derived from the synthesis netlist; the requirements estimated 48,000) | 117,914 in the final layout; 94,752 at place 4 | own 1, place 4 | final 1 over by its hold buffers |
| static IR drop | 3% per rail | VDD 6.0 mV, 0.86%; VSS 5.0 mV, 0.72% (static, ideal supplies at the M9 pins); power 108.1 mW with the workload at TT | signoff 5 | met |
| routing layers | signals M1 to M7, power M8 and M9 | as set; no router violation | eco 9, signoff 5 | met |
| DRC | clean | no marker on the judged rules in the 100 windows drawn | signoff 5 | met |
| LVS, antennas | clean | LVS 7 of 7, no open among 105,067 nets (metal traced to pins; the kit has no device deck); no antenna rules in the kit | signoff 5 | met |
| scan chains | 32, one domain each, within 10% | 32 chains of 297 to 533 flops, the longest 5.5% over an even share of 16,170 (the clk_ring domain's 297 flops make one short chain); each shifted through on the routed netlist | own 1 | met for the longest chain; the ring chain is short |

The figures of the new netlist at each stage before the ECO (placement, tree, global route and routes 6 to 8) are in runs/targets_before_eco.md.

![Placement of place 6](runs/place_layout.png)

The placement picture colours the flops by clock tree: the two rx lane blocks stand either side of the descriptor RAM under the north row, and the tx registers among the packer's.

## Checks of our own

`signoff` does not trace scan chains, report clock insertion per domain, count threshold voltages or judge the outline, so these scripts do. Each is run by `make signoff` on the final database, beside a copy of its input damaged on purpose, on which it must fail.

| check | make target | what it judges | planted fault (must fail) |
|---|---|---|---|
| four-state reset | `four-state` | Icarus, four-state: no control output is X or Z after reset | `four-state-fault`: a patch that leaves the reset off `pkt_end` |
| bench reset checks | `bench-faults` | each reset check of the bench fails on the RTL fault it is written for (13 runs on 7 patched copies, about 7 minutes) | the patches themselves, in tests/faults/bench |
| scan shift | `scan-shift` | a pattern shifted through all 32 chains of the netlist written from the database; every bit comes out in order | `scan-shift-fault`: two flops of chain 3 swapped |
| clock report | `clock-report-file` | insertion from the clk_core port per clock (350 ps clk_core, 420 ps clk_rx and clk_tx), skew within each domain and at every clk_core to clk_rx and clk_core to clk_tx register pair (80 ps), at SS and FF in func; the hand-off file `build/flow/reports/clock_report.txt` | none planted: it fails on a missed target, as it did on the routed layout's five misses at SS and two at FF (own 1) |
| clock tree leaves | `check-leaves` | every leaf buffer or clock-gate copy drives at most 24 clock pins and reaches registers on one side of each macro only; leaves under 6 pins are listed | `check-leaves-fault`: one leaf buffer takes over its neighbour's pins |
| SLVT share | `check-vt` | SLVT at most 28% of standard cells (tap, fill and decap cells and macros left out) | `check-vt-fault`: three in ten RVT and LVT cells moved to SLVT |
| outline and utilization | `check-outline` | aspect 2:1 within 5%, starting utilization 53% within 3 points, cells at most 1.5 times the locked planned size | `check-outline-fault`: die and core half as tall again |
| floorplan and scan chains | `check-floorplan` | utilization at the floorplan and after placement, bank and SRAM places and orientations, every macro pin on the M4 tracks, keep-outs, pin edges, each of the 32 chains traced from scan_in to scan_out within one clock domain and within 10% of an even share, routing layer settings | `check-floorplan-fault`: one bank moved 10 um (off the M4 tracks), one turned |
| hand-off views | `handoff` | LEF and DEF read back by OpenROAD, Liberty, SPEF and the standalone SDC by OpenSTA (each standalone SDC must reproduce the sign-off slacks of its mode and corner), GDS by KLayout, the pin order as placed against constraints/pin_order.cfg, the scan chain definition against the netlist, the clock report's targets | `handoff-fault`: each check on a damaged copy of its view |

Not made, with the reason:
- A clock slew script: the SDC sets no slew limit on clock paths (no `set_max_transition`), so there is nothing of our own to hold each clock-tree pin to. The clock-pin slew is judged by `signoff`'s clocks check.
- A flat-timing script: the design is one flat level, so `signoff`'s timing is already flat.

## Known weaknesses

- The allocation reserve that the protocol model proves (44 words a bank) leaves a chunk pool of 96, so at most 161 of the 512 bank words are ever credited, and reordering behind a missing head quickly leaves other sources with only their head reserves. The smallest safe reserve lies between about 26 and 44 (Protocol model, Allocation reserve).
- first_byte_cycles is 32 in its worst case, exactly the limit.
- At exact line rate the packet bus has no spare rate. Two workload seeds of forty in a scratch sweep read 31.95 (one missed clk_tx edge each); the bench's own seed reads 32.00.
- The final layout's 117,914 cells include about 19,600 hold buffers after the stock tree. With the new tree, hold repair after it needed 1,752 buffers in func and 304 in shift (cts 6). The planned size is now derived from the synthesis netlist (about 100,000 placed cells, Cells and area), and `make cell-classes` counts tree and hold buffers apart from the function's cells.
- Four of the 30 mutants and one of the 20 control mutants survive. None changes an output that the interface specification defines: 11 and 100 rewrite the last descriptor slot with the word it holds, 15 holds a packer clock gate open whose flops keep their own write conditions, 19 drops the reset of an end-byte field that is only read with its marker bit, and 25 moves the round-robin start after reset, where the order across sources is free.
- The check group credit_order_after_drop has not been seen to fail on a bad input.
- The allocator keeps its free-word bitmap and its free count apart and never compares them. Should they disagree through a logic fault, the lowest-free encoder returns word 0 and a stored chunk is overwritten without any flag.
- Under a send-rule fault, heads are dropped for space like any other cell, since the one-word head reservation exists only in the credit accounting.
- The weaknesses of the last routed layout (final 1) are fixed in the flow but not yet in a routed layout: the stock tree's 170 ps of skew and late gated leaves, hold left unrepaired after routing, `scan_out` driven from the chains in functional mode, the gate-level power-up failure, the M8 strap spacing, and the missing clock input buffers. Each is in `signoff/pending` with its figure until a routed layout shows it gone.
- In `shift` clk_scan skips the divider flop and its buffer, so the rx, tx and ring trees landed 81 to 210 ps before the core tree (design review C1). The tree stage now delays clk_scan into those three muxes until the trees meet at SS within 7 ps (cts 8). The match is measured at SS with placement parasitics only; the own clock report runs in `func`.
- Until this round, OpenSTA passed no rising edge in `shift` through a clock gate whose test enable is 1, so the flow's shift timing and shift hold repair did not see the 7,168 gated registers (design review C2), and signoff 3 found a shift hold miss behind one. The flow now reads the sequential libraries with the gates' enable condition dropped from their CLK to GCLK arcs, as sign-off reads them (flow/liberty.tcl). The clk_scan match at the tree still leaves the gated registers out of its means and has not been measured with them.
- The scan re-stitch after the tree stops if a chain would change its clock root (flow/scan.tcl), but that stop has not been seen to fire on a bad input.
- The packer's beat select (`u_packer.send_beat`) drives the mux of all 1,024 packet data bits and limits the clk_core to clk_tx paths. Placement cannot shorten it; a duplicated select would need an RTL change.
- The scan inputs miss hold by about 77 ps before repair, since each chain now starts at its latest leaf. Hold repair must take them.
- The ECO's repairs make nets that the route then lays far longer than the repairs assumed. Eco 9's design repair put a BUFx12f 88 um from its four mux loads, the route laid its net with 80.4 fF through the pin channel's traffic, and final 10 read -301.1 ps at SS where the repair session had read +10.1 ps. The ECO now times the nets changed by earlier sessions on their global routes, but a session still repairs on placement estimates (repairing inside an incremental global route stopped at RSZ-0074), so it repairs setup twice: in eco 10 the second setup session found the first one's nets at -171.8 ps on their global routes and repaired to +12.1 ps, and the next session read -91.5 ps again with the second one's nets routed. The repairs do not converge on the routes they cause.
- The ECO's route stops with DRT-1231 on a scan-enable pin whose net kept its wire (eco 2, 3 and 6 in the earlier partial routes, eco 10's changed route at 90% of its first iteration on u_packer.buffer_group[2].data[226]/SE). The changed route now takes up that pin's net and tries again, twice at most, and otherwise routes the whole layout again, which costs a detailed route from scratch (about 1 h 40 min). In eco 10 the second try stopped again, at 70% of its third iteration on another pin (g_bank[4].u_bank.write_data[100]/SI), so the retry is not dependable, and eco 10 has no routed layout. Nothing times the ECO's own route before the final stage.
- The global-route stage's logs (groute 9, g10) hold 143 warnings of capacity wrapped below zero (GRT-0114) at the start of its global route, which runs after the constraints are read. A global route of the same tree database in a session without the constraints shows none, with or without the channel-mouth zones. Their source, and which edges they wrap, were not found.
- The lane data nets into the OA222 muxes of the pin channels are routed up to 2.7 times their Manhattan length past the channel-mouth zones (net12513: 234 um for about 86 um, behind a BUFx2), so their slew on the routed extraction runs far past the estimate that design repair works from. The ECO's design repair with 20% margins and one midpoint repeater a net took signoff 3's 615 pins at SS to 30 in signoff 4, but the worst repeater input still sees 616 ps. The detours themselves, and the same long wires on the gather paths that miss setup, are not yet fixed at their cause.
- Clock nets are not held to M5 to M7 at global route (design review R13): the leaf and gate nets run mostly on M2 and M3, and two upper tree nets have length on M2 and M4.
- Two M4 spacing violations at the SRAM edges of banks 0 and 7 stayed through 22 router iterations in route 1. Their cause (abutting banks) is fixed in the floorplan by a gap of one M4 pitch, but no routed layout shows it yet. The first fix, a gap of one row, put the lower banks' pins off the M4 tracks and was one of the causes of routes 2 and 3 failing; the floorplan check now tests every macro pin against the tracks.
- On route 6 the crossings from the lane registers to the side banks' write registers miss setup by up to 172.4 ps at SS on the routed extraction, 107 ps worse than at global route. The lane registers stand under the middle of the north row, 130 to 150 um from banks 0, 1, 6 and 7. The ECO's setup repair takes them to +0.1 ps with 52 cells and cell swaps, so the margin there rests on the ECO. Three copies of the lane registers near their banks were tried and dropped for their wire (runs/11_tree_net_names_and_eco_6.rst).
- The channel-mouth zones of global route (flow/route_resources.tcl) are a fix at the router, not at the cause: the lane registers seated beside the descriptor RAM send every bank's write data past the two channel mouths. They cost 4.3% more wire and 137 ps of setup at global route before repair (groute 7). Whether a placement of the lane registers along the bank arc would serve both the crossings and the router was not tried.
- The single cuts at the foot of the supply stacks are made by the route stage (flow/thin_stacks.tcl), after placement and global route have seen two-cut blockage on M3. The thinned grid was checked with the kit's deck in four 20 um windows only, before `signoff run` checks the whole routed layout.
- Routes 6 and 7 routed the first arms of the old core H 303 and 238 um long for about 95 um between their ends, because M6 through the middle of the core is full of bank data; the clock report's own global route, run without the stage's channel-mouth zones, had not shown it (runs/12_south_spine_and_eco_tile_edges.rst). The new tree keeps its horizontal levels at the south edge, but no routed layout of it has been timed yet, and how far a tree without a detour moves from its global-route estimate in routing is not known.
- The router's violation report lists fewer markers than its own count (34,501 against 45,986 on groute 5); the difference was not looked into.
- Design review L1 to L3 (ring clk_scan match at FF, shift hold buffers on fabric inputs, rx taps at the ends of the size steps) are open in the flow. L4, R16 and R17 are fixed in the tree script (cts 13, a scratch tree run: 960 leaves of 6 to 24 pins, none across a macro), but no routed layout has that tree yet; the ECO's leaf split still makes copies of one to five pins.
- The routed picture's SRAMs are empty outlines: the kit has no layout for them.

## Tools

The project needs the installed `signoff` command, which is its sign-off (see `signoff help`), together with OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and, for `make model` only, rumur (`apt-get install rumur`).

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: runs each part of `make ci` and prints `ci: N passed, N failed` |
| `make ci` | `make bench`, the four-state check and its planted fault, `make flow-ci`, `make early`, the scan shift check and its planted fault |
| `make bench` | `signoff run signoff/moreen_rob.toml --only lock,design,bench,coverage,mutants` |
| `make synth`, `floorplan`, `pdn`, `place` | the flow stages; each writes `build/flow/N_stage.odb` and reruns only when its inputs' content changes |
| `make flow-ci` | synthesis and placement, then the floorplan check (`scripts/check_floorplan.tcl`) and the same check on a damaged copy, which must fail |
| `make early` | `signoff run --early` on the placed database |
| `make four-state`, `make scan-shift` | the Icarus reset check with every control output known after reset, and a pattern through all 32 scan chains of the placed netlist |
| `make cts`, `groute`, `route`, `eco`, `eco2`, `final` | the later stages: clock tree with timing repair, global route with repair, detailed route (`ROUTE_ITERATIONS`, default 30), the first ECO round on the routed database (leaves split at macros, setup, then hold in each mode and corner, then a global route of the changed nets and a detailed route of the whole layout), a second ECO round on the first one's layout that routes only the nets it changes and routes the whole layout again only if that route stops or leaves a violation, and the final database, GDS, SPEF and Liberty views in `build/flow/handoff/`; `final` reads the database named by `FINAL_FROM` (`eco`, `eco2` or `route`) |
| `make handoff` | from the final database: the TT Liberty view, standalone constraints per mode and corner, the scan chain definition (STIL), the pin order as placed, the clock report and a manifest in `build/flow/handoff/`, each view read back by the tool that consumes it (Integration notes, Hand-off views) |
| `make handoff-fault` | each hand-off check on a damaged copy of its input, on which it must fail |
| `make signoff` | the whole flow from a clean checkout to GDS, `signoff run` in full (passes only on SIGNOFF PASS), then each check of our own below; a table of every step is written to `build/signoff/steps/summary.txt` |
| `make clock-report-file` | the hand-off clock report, `build/flow/reports/clock_report.txt` |
| `make layout-picture` | the routed layout picture from the final GDS, copied to `runs/route_layout.png` outside the target |
| `make model` | the Murphi protocol models (outside CI, about five minutes) |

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
