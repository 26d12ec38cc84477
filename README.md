# Moreen-ROB

Moreen-ROB is the egress cell reorder buffer of one 200G fabric port. It takes cells of 64 to 256 bytes from the fabric PCS on a 512-bit bus at clk_rx, stores them in eight 2 KB SRAM banks at clk_core (1.0625 GHz), restores sequence order for each of eight sources, and packs them byte-aligned onto a 1,024-bit valid/ready packet bus at clk_tx. clk_rx and clk_tx are divided by 2 and 4 from clk_core on the block, and the paths between the three clocks are timed as synchronous paths. It is one flat level, `moreen_rob`, in ASAP7 with nine SRAM macros.

![Placed layout](runs/place_layout.png)

The picture is the placed database of the run in runs/03_placement.rst (flops coloured by clock root, the eight banks in a U along the north, the descriptor RAM below the middle pair).

**Status: not signed off.** The current netlist has been taken through placement, where it meets setup at SS on ideal clocks. The clock tree and global route were tried once on an earlier netlist (runs/04_clock_tree_route_trial.rst): insertion missed its target at SS and global routing overflowed, so there is no routed database, GDS, extraction or whole `signoff run` yet. Every open item stands in `signoff/pending`. The placement and synthesis figures come from the netlist of commit a2a3cc0; the RTL, constraints and synthesis set-up have not changed since. The bench figures come from the bench at the commit that carries this README.

## Targets and results

Figures come from the runs named; "place 3" is the placement of the netlist of commit a2a3cc0 (runs/03_placement.rst) and "bench" the sign-off bench run at the commit that carries this README. Timing at placement uses ideal clocks at SS with 5% derates and the specification's uncertainties; no clock tree has been built.

| target (specification) | limit | measured | run | status |
|---|---|---|---|---|
| clk_core period | 941 ps | WNS +16.3 ps, TNS 0 (SS, ideal clocks) | place 3 | met at placement |
| clk_rx, clk_tx | 1,882 ps, 3,764 ps | WNS +684.9 ps, +65.0 ps | place 3 | met at placement |
| packet_bytes_per_cycle | at least 32 | 32.00 (workload), 32.00 at 64, 80, 128, 192 and 256 bytes | bench | met |
| first_byte_cycles | at most 32 | 32 (rows 1 to 3, worst phase) | bench | met, no margin |
| fabric bytes per core cycle, arbitrary lengths | no credit wait | 30.54, no wait | bench | met |
| SLVT share | at most 28% | 3.9% | place 3 | met |
| outline, starting utilization | about 2:1, 53% | 306.2 x 154.4 um, 52.9% | place 3 | met |
| placed cells | about 48,000 | 95,147 | place 3 | missed (signoff/pending) |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | bench | met |
| setup and hold at SS and FF, both modes | no negative slack | not run after a clock tree | | open |
| insertion, skew, crossing skew | 350 / 420 ps, 80 ps | not run on this netlist; an earlier one read 449 / 481 ps and -87.6 ps at SS | clock tree trial (runs/04) | open |
| static IR drop | 3% per rail | not run | | open |
| routing layers | signals M1 to M7, power M8 and M9 | settings held by the floorplan check | place 3 | met in settings; not routed |
| DRC, LVS, antennas | clean | not run | | open |

## Known weaknesses

- The allocation reserve that the protocol model proves (44 words a bank) leaves a chunk pool of 96, so at most 161 of the 512 bank words are ever credited, and reordering behind a missing head quickly leaves other sources with only their head reserves. The smallest safe reserve lies between about 26 and 44 (doc/protocol_model.rst).
- first_byte_cycles is 32 in its worst case, exactly the limit.
- At exact line rate the packet bus has no spare rate. Two workload seeds of forty in a scratch sweep read 31.95 (one missed clk_tx edge each); the bench's own seed reads 32.00.
- 95,147 placed cells against the specification's estimate of about 48,000.
- Four of the 30 mutants and one of the 20 control mutants survive. None changes an output that the interface specification defines: 11 and 100 rewrite the last descriptor slot with the word it holds, 15 holds a packer clock gate open whose flops keep their own write conditions, 19 drops the reset of an end-byte field that is only read with its marker bit, and 25 moves the round-robin start after reset, where the order across sources is free.
- The check group credit_order_after_drop has not been seen to fail on a bad input.
- The allocator keeps its free-word bitmap and its free count apart and never compares them. Should they disagree through a logic fault, the lowest-free encoder returns word 0 and a stored chunk is overwritten without any flag.
- Under a send-rule fault, heads are dropped for space like any other cell, since the one-word head reservation exists only in the credit accounting.
- The clock tree trial missed insertion at SS by about 100 ps, and no SRAM is clocked 40 ps ahead of its slice registers as the plan intends; global routing has not closed.

## Tools

The project needs the installed `signoff` command, which is its sign-off (see `signoff help`), together with OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and, for `make model` only, rumur (`apt-get install rumur`).

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: runs each part of `make ci` and prints `ci: N passed, N failed` |
| `make ci` | `make bench`, the four-state check and its planted fault, `make flow-ci`, `make early`, the scan shift check and its planted fault |
| `make bench` | `signoff run signoff/moreen_rob.toml --only lock,design,bench,mutants` |
| `make synth`, `floorplan`, `pdn`, `place` | the flow stages; each writes `build/flow/N_stage.odb` and reruns only when its inputs' content changes |
| `make flow-ci` | synthesis and placement, then the floorplan check (`scripts/check_floorplan.tcl`) and the same check on a damaged copy, which must fail |
| `make early` | `signoff run --early` on the placed database |
| `make four-state`, `make scan-shift` | the Icarus reset check with every control output known after reset, and a pattern through all 32 scan chains of the placed netlist |
| `make cts`, `route`, `final`, `clock-report` | the later stages and our own clock report; tried once, not yet passing (runs/04_clock_tree_route_trial.rst) |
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
| flow/ | synthesis set-up and the floorplan, power grid, scan and placement stages |
| scripts/ | the floorplan check |
| tests/ | the project's own check inputs |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface specification, protocol model, design review, integration notes |
| runs/ | the table of runs and a record of each run that decided something |
