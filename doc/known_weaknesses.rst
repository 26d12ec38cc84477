Known weaknesses
================

These are the weaknesses of the design and the flow that are known and not yet fixed. The figures of the present layout are in the README and runs/README.rst.

- The allocation reserve that the protocol model proves (44 words a bank) leaves a chunk pool of 96, so at most 161 of the 512 bank words are ever credited, and reordering behind a missing head quickly leaves other sources with only their head reserves. The smallest safe reserve lies between about 26 and 44 (Protocol model, Allocation reserve).
- first_byte_cycles is 32 in its worst case, exactly the limit.
- Cells of 65 bytes enter the chunk stream at 32.5 bytes per core cycle against the 32 needed (two chunks of one cell a cycle), a margin of about 1.5%.
- The Protocol model's pipeline is shorter than the RTL's: it checks a one-cycle gap between a yielded last write and the cell's first read, where the RTL has three. That margin rests on rob_bank's simulation check that every read finds its word written. The model lets any write yield and does not model the phase rule.
- The testbench is built at 8 banks only: its chunk pool is the 8-bank value and a bench may not override parameters. The 9-bank build was run only in scratch copies of the bench, where test=errors fails with and without the bank write yield (it assumes 8 banks) and test=resets failed once on its stimulus condition (one of the two tx resets it needs inside a cell landed there).
- The final layout's 117,914 cells include about 19,600 hold buffers after the stock tree. With the new tree, hold repair after it needed 1,752 buffers in func and 304 in shift (cts 6). The planned size is now derived from the synthesis netlist (about 100,000 placed cells, Cells and area), and ``make cell-classes`` counts tree and hold buffers apart from the function's cells.
- Four of the 30 mutants and one of the 20 control mutants survive. None changes an output that the interface specification defines: 11 and 100 rewrite the last descriptor slot with the word it holds, 15 holds a packer clock gate open whose flops keep their own write conditions, 19 drops the reset of an end-byte field that is only read with its marker bit, and 25 moves the round-robin start after reset, where the order across sources is free.
- The check group credit_order_after_drop has not been seen to fail on a bad input.
- ``make bench-faults`` runs in ``make signoff`` only, not in CI (about 10 minutes). Its expected error texts follow the bench's first errors, which move when the RTL's timing of traffic moves; after the bank write yield was merged it failed 13 of 16 until the texts were brought up to date (runs/19_final_14_signoff_9.rst).
- The allocator keeps its free-word bitmap and its free count apart and never compares them. Should they disagree through a logic fault, the lowest-free encoder returns word 0 and a stored chunk is overwritten without any flag.
- In ``shift`` clk_scan skips the divider flop and its buffer, so the rx, tx and ring trees landed 81 to 210 ps before the core tree (design review C1). The tree stage now delays clk_scan into those three muxes until the trees meet at SS within 7 ps (cts 8). The match is measured at SS with placement parasitics only; the own clock report runs in ``func``.
- Until this round, OpenSTA passed no rising edge in ``shift`` through a clock gate whose test enable is 1, so the flow's shift timing and shift hold repair did not see the 7,168 gated registers (design review C2), and signoff 3 found a shift hold miss behind one. The flow now reads the sequential libraries with the gates' enable condition dropped from their CLK to GCLK arcs, as sign-off reads them (flow/liberty.tcl). The clk_scan match at the tree still leaves the gated registers out of its means and has not been measured with them.
- The scan re-stitch after the tree stops if a chain would change its clock root (flow/scan.tcl), but that stop has not been seen to fire on a bad input.
- The packer's beat select (``u_packer.send_beat``) drives the mux of all 1,024 packet data bits and limits the clk_core to clk_tx paths. Placement cannot shorten it; a duplicated select would need an RTL change.
- The scan inputs miss hold by about 77 ps before repair, since each chain now starts at its latest leaf. Hold repair must take them.
- The global-route stage's logs (groute 9, g10) hold 143 warnings of capacity wrapped below zero (GRT-0114) at the start of its global route, which runs after the constraints are read. A global route of the same tree database in a session without the constraints shows none, with or without the channel-mouth zones. Their source, and which edges they wrap, were not found.
- Long lane data nets into the OA222 muxes of the pin channels are routed up to three times their span around the middle band. The detours themselves are not fixed at their cause: with repair at global route on wires scaled to the routed extraction, 23 nets of route 11 were left over the slew limit (33 pins), and the repeater stage (``make repeat``) mends them after the route, by SL drivers on 17 and a repeater on 6. The slew margin of final 14 is thin: the worst pin reads 319.2 ps at SS against 320 ps (signoff 9).
- The repeater stage's route on kept wires stopped with DRT-1231 on ``u_gather.in_data[482]/SE`` in every attempt on route 9 until that pin's net was taken up; why the router finds no access point for that pin on kept wires was not found. The stage's route on route 11 did not stop. The stage's fallback, a whole route along the kept guides, has not run (design review R35). A net whose line from driver to loads lies inside macros gets no repeater (R33), and the divider output nets are typed as signals, so the stage would not keep a repeater off them (R34).
- Clock nets are not held to M5 to M7 at global route (design review R13): the leaf and gate nets run mostly on M2 and M3, and two upper tree nets have length on M2 and M4.
- On route 6 the crossings from the lane registers to the side banks' write registers miss setup by up to 172.4 ps at SS on the routed extraction, 107 ps worse than at global route. The lane registers stand under the middle of the north row, 130 to 150 um from banks 0, 1, 6 and 7. The ECO's setup repair takes them to +0.1 ps with 52 cells and cell swaps, so the margin there rests on the ECO. Three copies of the lane registers near their banks were tried and dropped for their wire (runs/11_tree_net_names_and_eco_6.rst).
- The channel-mouth zones of global route (flow/route_resources.tcl) are a fix at the router, not at the cause: the lane registers seated beside the descriptor RAM send every bank's write data past the two channel mouths. They cost 4.3% more wire and 137 ps of setup at global route before repair (groute 7). Whether a placement of the lane registers along the bank arc would serve both the crossings and the router was not tried.
- The single cuts at the foot of the supply stacks are made by the route stage (flow/thin_stacks.tcl), after placement and global route have seen two-cut blockage on M3. The thinned grid passes sign-off's DRC on the whole routed layout (signoff 9), but placement and global route still plan on the blockage of two cuts.
- Routes 6 and 7 routed the first arms of the old core H 303 and 238 um long for about 95 um between their ends, because M6 through the middle of the core is full of bank data; the clock report's own global route, run without the stage's channel-mouth zones, had not shown it (runs/12_south_spine_and_eco_tile_edges.rst). The new tree keeps its horizontal levels at the south edge; on final 14 it meets every clock target, but how far it moved from its global-route estimate in routing was not measured.
- The router's violation report lists fewer markers than its own count (34,501 against 45,986 on groute 5); the difference was not looked into.
- Design review L1 to L3 (ring clk_scan match at FF, shift hold buffers on fabric inputs, rx taps at the ends of the size steps) are open in the flow. L4, R16 and R17 are fixed in the tree script (cts 13, a scratch tree run: 960 leaves of 6 to 24 pins, none across a macro), and every layout since route 9, final 14 among them, carries that tree; the repeater ECO's leaf split, which is not on the path to the final layout, still makes copies of one to five pins.
- The routed picture's SRAMs are empty outlines: the kit has no layout for them.
- The repeater ECO rounds (``make eco``, ``make eco2``) stay in the flow but are not on the path to the final layout. Their repairs made nets that the route laid two to four times their span around the middle band, so they did not converge (eco 9: +10.1 ps at SS on estimates, -301.1 ps routed), and a route that keeps the other wires stopped with DRT-1231 on pins of untouched nets (eco 2, 3, 6 and 10). The threshold-voltage ECO (``make vt``) needs no route, but it cannot mend a clock leaf or a hold miss on a path whose cells are already RVT or are setup-critical; slew on a long wire is left to the repeater stage before it.
- The threshold-voltage ECO reads the routed extraction at SS and FF in func and shift. It does not time TT, which sign-off times, nor the clock report; both were read on its result afterwards.
