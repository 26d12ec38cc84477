Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and had only the requirements and the plan. They worked concrete cases through it step by step and reported only faults they could show, each with its failing case (O1 to O5, L1 to L5, B1 to B4). A second review of the fixed plan added six cases (S1 to S6). Every fix is in the Moreen-ROB specification. Each case names the testbench run, Protocol model or flow run that covers it, or says plainly that its cover is planned or open.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
   * - O1
     - With 256-byte cells at line rate, a two-beat packer buffer frees a beat only after the taken flag comes back from clk_tx, so the refill misses the next clk_tx edge and the packet bus falls to 21.3 bytes per core cycle.
     - high
     - Three 128-byte beats (four since D1), space freed as soon as the taken flag arrives, and packer space held by the gather for every chunk in flight.
     - * test=fixed (256 bytes)
       * test=workload
   * - O2
     - A 65-byte cell leaves one byte at offset 64, and the 32-byte enable of the next cell's first write overwrites it with padding, at about 31 of every 32 cell boundaries.
     - high
     - Byte enables on the packer buffer.
     - test=arbitrary
   * - O3
     - With one descriptor prefetched, selection and descriptor read took three cycles a cell, so 64-byte cells left at 21.3 bytes per core cycle.
     - high
     - Selection and descriptor read pipelined for one cell per core cycle, with three descriptors in flight and the expected number advanced at selection.
     - test=fixed (64 bytes)
   * - O4
     - The root-clocked divider flop served as the core's phase, about 270 ps ahead of the core leaves, so the path failed hold by about 100 ps at FF and put core logic one cycle out of phase.
     - medium
     - A phase counter on the core tree, reset from the same captured ``div_rst_n``. Core logic never reads the divider flops.
     - * test=resets (phase after a divider reset)
       * planned: placement timing report (no divider-to-core path)
   * - O5
     - Counting fabric bus bytes with random lengths needs only 26.8 bytes per core cycle, so a read side limited to 27 would still have printed 32.
     - medium
     - The figure counts payload bytes per core cycle at the packet port with lengths in multiples of 16, and fixed-length runs are added.
     - * test=workload
       * test=fixed
   * - L1
     - After an rx reset alone with 15 cells of 256 bytes stored for source 0, the fabric reloaded all its credits while the core still held the cells, leaving it 15 cell credits and 120 chunks over for good.
     - high
     - A core, rx or divider reset flushes every stored cell and the credit queue, and ``crd_init`` stays high until the flush is done.
     - test=resets (each reset alone with a full buffer, credit balance)
   * - L2
     - Five sources with 15 waiting cells of 256 bytes need 600 chunks, more than the 512 words, so no head could be credited and the port stalled until the timeout skipped heads that were still in the fabric. Long ``pkt_ready`` back-pressure did the same.
     - high
     - One word per source in every bank is reserved for that source's head, and each credit message names the head.
     - * Protocol model, messages (deadlock)
       * test=reserve
   * - L3
     - A cell lost on the link was skipped by the timeout without returning its credits, so a source stopped after 16 losses and the pool was empty after about 60 lost 256-byte cells.
     - high
     - A skipped cell returns its cell credit with ``crd_lost``, and the fabric restores its chunk credits from its own record.
     - * test=errors (lost cells, credit balance)
       * Protocol model, messages
   * - L4
     - The timeout fired between a head's window check and its valid mark, the expected number moved on, and the cell was later delivered as e+16 while the real e+16 was dropped as a duplicate.
     - medium
     - A cell is marked PENDING at the window check, and the timeout never skips a PENDING slot. A start beat that carries the expected number also holds off its source's timeout in that cycle.
     - * Protocol model, pipeline
       * test=errors (expiry in each cycle of a head's reception)
   * - L5
     - After a core reset alone the expected numbers went back to 0 while the line cards kept counting, so cells 200 to 255 of a source fell outside the window and were dropped.
     - medium
     - The fabric restarts every source's sequence numbers at 0 when ``crd_init`` falls.
     - test=resets (core reset in mid-traffic, restart at 0)
   * - B1
     - With every cell starting at lane 0 of a beat, a 65-byte cell took two beats (16.25 bytes per core cycle) and random lengths gave 26.8.
     - high
     - A cell may start on any 16-byte row, with up to three chunk writes per clk_rx cycle. The worst case is then 65 bytes in 80 (26 bytes per core cycle), the bus format's own limit, and the block never throttles it.
     - * test=workload
       * test=arbitrary
   * - B2
     - The cell count left out hold buffers at the SRAM inputs, where 50 ps of hold against about 50 ps of flop clock-to-output at FF could need up to five buffers on each of some 2,250 inputs.
     - medium
     - Each bank is clocked about 40 ps ahead of its slice registers, and the cell and channel budgets count the buffers that remain.
     - planned: clock tree report (SS and FF), with the hold-buffer count and channel widths
   * - B3
     - The root mux, divider flop and rx mux put about 170 ps ahead of the first rx tree buffer, so a three-level tree lands at 315 to 365 ps and cannot meet a 300 ps common arrival.
     - medium
     - No common arrival. Core leaves aim at 300 to 340 ps, divided leaves may arrive up to about 60 ps later and under 420 ps, and crossing pairs are held within 80 ps at SS and FF.
     - planned: clock tree report (SS and FF)
   * - B4
     - Power straps on M5 over every bank broke the layer plan, which keeps M1 to M7 for signals and M8 and M9 for power.
     - low
     - Straps only on M8 and M9, with via stacks to the M1 and M2 rails and to the banks' M4 supply stripes.
     - planned: floorplan check (CI), routing layers
   * - S1
     - A burst that uses all 16 credits of a source and is lost entirely leaves no later cell in the window, so the timeout never starts and the source hangs without credits.
     - high
     - The fabric sends its sent number on ``fab_sent_*``, and the head also times out when the sent number is past it.
     - * test=errors (lost 16-cell burst)
       * Protocol model, messages
   * - S2
     - A cell dropped for an error while its head was delayed returned its credits at the drop, and its EMPTY slot was later skipped at the head and returned them again.
     - high
     - The slot becomes DROPPED with its chunk count and is released once, at the head. A cell outside the window or after its skip gets no credit.
     - * test=errors (errored cell behind a delayed head)
       * Protocol model, messages
   * - S3
     - With 80-byte cells at line rate, reading each cell on its own gave about 1.2 reads per core cycle after bank conflicts, exactly the need, with no margin.
     - medium
     - The gather reads one chunk stream across cell boundaries, two reads a cycle, which gives about 1.5 reads per core cycle.
     - test=fixed (80 bytes)
   * - S4
     - In a beat holding the end of one cell and the start of the next, ``fab_err`` did not say which cell it covered, so a damaged cell could be delivered as good.
     - high
     - ``fab_err`` is read only on the beat holding a cell's last byte and covers that cell.
     - test=errors (``fab_err`` on a beat with two cells)
   * - S5
     - A tx reset that dropped the beat holding one cell's end and the next cell's start let the receiver join the head of the first cell and the tail of the second into one cell of plausible length.
     - medium
     - The first end marker after a dropped beat carries ``pkt_end_err`` when the next beat begins with a continuation, and a start inside an open cell is an error of the open cell.
     - test=resets (tx reset between two cells' parts)
   * - S6
     - The credit message named the next expected number, which advances at selection, so the fabric could send the next head on the reserve while the previous head, also on the reserve, still had chunks unread.
     - high
     - ``crd_seq`` is the released number + 1, and a delivered cell is released when its last chunk read is issued.
     - * test=reserve
       * Protocol model, pipeline
   * - D1
     - With lengths in multiples of 16 mixed at line rate, a chunk read delayed one cycle by a bank write claim made the packer miss a clk_tx edge, which three beats could never make up: the packet bus reached 31.3 to 31.6 bytes per core cycle.
     - high
     - A fourth 128-byte beat, a flush only when no full beat waits, and a gather headroom register fed by ``space_bytes`` and ``space_freed``.
     - test=workload (32.00)
   * - D2
     - After D1, a beat completed by the last write reached the waiting set one cycle late, so the packer could flush the next, partly filled beat in that cycle (10 of 41 flushes in the random run) and lose packet-bus time.
     - medium
     - The waiting test counts the beat filled in the last cycle.
     - test=arbitrary (30.51 to 30.55 bytes per core cycle); no port-level check counts early flushes (open)
   * - D3
     - A cell that starts on row 1 to 3 with its start beat in the core cycle just after a clk_tx edge reads a first-byte latency of exactly 32 core cycles, with no margin, and the latency run started every cell on row 0, so it showed 30.
     - medium
     - None in the design: 32 meets the limit. The latency run now sweeps start rows 0 to 3 in both rx phases and fails above 32.
     - test=latency (worst case 32)

The architecture change D1 was reviewed in the same way as the plan, by working concrete cases through the changed packer and gather (occupancy at line rate with 64-, 80- and 256-byte cells, a flush followed by a new cell, a tx reset mid-beat, back-pressure and release, first-byte latency). D2 and D3 are its findings.


Review of the clock distribution, crossing placement and reset masks
--------------------------------------------------------------------

The hand-built clock distribution, the crossing placement, the masks on ``crd_init``, ``crd_valid`` and ``pkt_valid`` while the dividers are held, and the new M8 straps changed the architecture after RTL freeze. The changed plan (specification sections Tree roots, Resets, crd_init, Crossing placement, Layers and power, Clock tree targets and Clock distribution, and the Interface specification's Outputs during reset) was given with the requirements to a reviewer who had no part in it. The reviewer worked cases through it with Liberty lookups, small OpenSTA netlists of kit cells and the DRC deck on a drawn strap, and reported four faults (C1 to C4). Divider release in each phase, the hold synchronizers' release order, power-up from a random state, the ICGx5 against BUFx4f delay match, leaf slew, the crossing placement's wire budgets and the M8 strap clearances were worked through with no fault found.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - In ``shift`` the four trees form one clk_scan domain, but clk_scan skips the divider flop and its buffer into the rx and tx muxes (about 82 ps at SS, 50 ps at FF early) and reaches the ring mux beside its pin through a tree two stages shorter (about 130 ps at SS early). Skew within clk_scan can exceed 80 ps, and short functional crossing paths then need hold buffers in shift (``timeout_request`` into its core synchronizer by about 60 ps at FF).
     - medium
     - Fixed for rx and tx, partly for ring. The tree stage puts BUFx2 cells in series at the clk_scan input of the rx, tx and ring muxes until each tree's mean arrival meets the core's at SS in ``shift`` (Moreen-ROB specification, Clock distribution). cts 8: rx 5, tx 6, ring 13 buffers, from 81.0, 87.6 and 210.1 ps early to within 7 ps at SS. At FF the ring tree stays 23.8 ps early (L1 below).
     - cts 8 scan match report (SS, placement parasitics); review measurement at FF (L1); sign-off slack hold/shift at SS and FF.
   * - C2
     - In ``shift`` ``test_mode`` is 1 at the test enable of every clock gate and copy, and OpenSTA then passes no rising edge through an ICG, so the 7,168 gated registers have no clock in the flow's own shift timing and the shift hold repair cannot see them. Their scan links are still timed in ``func``, where the SI hold check stays active with ``scan_enable`` at 0, and each chain stays inside one tree.
     - medium
     - Fixed in the flow after signoff 3 found a shift hold miss at ``scan_in[9]`` (-6.0 ps at FF) behind a gate that the flow did not time. Every stage reads the sequential libraries from copies without the gates' enable condition on their CLK to GCLK arcs, as sign-off reads them (flow/common.tcl, runs/13_flow_timing_views_and_eco_6.rst); a scratch session on route 8 then timed that path at -6.0 ps, as sign-off did.
     - the ECO's shift sessions (eco 6: -14.7 ps on 2 endpoints at FF before repair, where eco 5 read +11.8 ps); sign-off slack hold/shift and setup/shift
   * - C3
     - The documents said the divided clocks stop at the edge that samples ``div_rst_n`` low and that the outputs change with no divided edge. The divider flops still step at that edge, so a divided clock can have a last high phase of one core period, and a message launched at that edge shows for about 65 ps before the mask.
     - low
     - Interface specification (Clocks, Outputs during reset) and specification (Effect of each reset, crd_init) corrected. The RTL is unchanged.
     - test=crossings (divider reset in each phase); the short last phase is not checked at the ports
   * - C4
     - The bank timing lines still budgeted a 40 ps early SRAM clock, while the built lead is a branch and a leaf stage (46 to 54 ps at SS, 27 to 33 ps at FF in the clock trial). The write budget is about 10 ps smaller and SRAM input hold at FF is thin (about +9 ps behind SLVT flops).
     - low
     - Bank timing re-derived with 50 ps at SS.
     - own clock report (SRAM lead at SS and FF); sign-off slack hold at FF


Review of the rx taps, the clk_scan match and the bank stack gap
----------------------------------------------------------------

Three changes followed that review: the rx tree's taps placed on clusters of its registers and cut at macros, the chains of BUFx2 that delay clk_scan into the rx, tx and ring trees (the fix for C1), and one row between the stacked banks of each side column. The changed sections (Clock distribution, Clock tree targets, Tree roots, Macros and Crossing placement) and the run record of cts 8 were given with the requirements to a second reviewer who had no part in them. The reviewer measured on the cts 8 databases with placement parasitics, one corner a session, and reported five faults, all low (L1 to L5). Chains were traced on cts 8 and none crosses clock roots, leaving gated registers out of the match mean changes it by at most 5.5 ps, the chains have no effect in ``func`` (case analysis blocks them), no rx or tx to core path misses hold in ``shift`` at FF after the match, and the gap keeps ``rd_out[0]`` 318 nm from the lower bank's obstruction with no rail, strap or side pin affected. Nothing here was judged at global-route or routed parasitics.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
   * - L1
     - The clk_scan match holds at SS but not at FF for ring. The 13 BUFx2 of the ring chain take 213.9 ps at SS and 127.7 ps at FF, while the core, rx and tx paths share the 150 um wire to the clk_scan repeater, which hardly scales. Mean arrival against the core in ``shift``: rx -0.5 and -1.3 ps, tx +9.2 and +1.7 ps, ring +2.3 and -23.8 ps (SS and FF). ``u_registers.snapshot_ack`` to ``u_snapshot_ack_sync.meta/D`` reads +38.2 ps hold at SS and -15.4 ps at FF before repair. The specification also called BUFx2 the trees' own kind, which it is not.
     - low
     - Open in the flow (cts 8 is the routed tree). Size the chain with both corners in view, or take the ring chain off after a wire like the repeater's. Specification corrected.
     - scan match report at SS and FF, every tree within half a buffer; sign-off slack hold/shift at FF
   * - L2
     - After the match, the shift hold repair buffers functional inputs rather than scan inputs: of 755 shift buffers in cts 8, 711 hang on ``fab_*``, ``ring_in_*`` and ``pkt_ready`` paths, 29 on ``scan_in`` and 15 between registers. The rx input registers hang on late taps (46 to 53 ps after the shift port reference), so ``fab_seq[2]`` to ``u_receive.header_sequence[2]/D`` reads -7.0 ps at FF and ``scan_in[25]`` to ``u_receive.beat_data[10]/SI`` -55.3 ps. The tree stage's comment says the shift repair touches only scan inputs.
     - low
     - Open. The cost is area only (the fabric inputs keep +707.6 ps of setup slack at SS). Correct the comment and count the shift buffers by path class, with the next tree run.
     - buffer count by path class in the shift hold log
   * - L3
     - The rx tap level is at the ends of the size steps. One net from the trunk end feeds ten taps 4 to 119 um away with 60.5 to 89.0 ps of slew at SS, over the tree's 55 ps rule, since the trunk end is in no balanced level. The four south-west taps are BUFx24 and still 8 to 21 ps late, and ``rx_node_8`` is a one-leaf tap (a 13-leaf cluster cut 12 + 1 at the descriptor RAM) at BUFx3 that still lands early. Tap means span 45 ps at SS, most of the rx skew (47.6 ps at global route, within the 80 ps target).
     - low
     - Open. Merge a small piece of a cut cluster into the nearest cluster on its side, feed the two register blocks through buffered arms of equal length, and put the trunk end in the slew round.
     - tree report with every tap inside the size steps and within tolerance of the median, tap input slew under 55 ps at SS
   * - L4
     - The cut at macros reaches the taps but not the leaves: ``rx_leaf_75`` drives 27 pins on both sides of the descriptor RAM. 7 rx and 3 core leaves exceed the 24 pins that the specification gives, because small groups are merged after the span check. The RAM obstructs M1 to M4 only, and clocks route on M5 to M7, so the explanation in the run record of the 75 ps seen in cts 7 is not shown.
     - low
     - Partly taken. Signoff 3 found 14 clock pins over the slew limit at TT on four such leaves of route 8 (``rx_leaf_69``: 17 pins over 153 um). The tree script now cuts each leaf group at any macro it lies on both sides of, after merging (scratch tree run cts 12: no buffer leaf across a macro), and the ECO splits such leaves on a routed layout (flow/leaf_split.tcl, four on route 8). Leaves over 24 pins are not checked.
     - the ECO summary's list of split leaves; a search of the tree stage's database for leaves across a macro (runs/13_flow_timing_views_and_eco_6.rst); sign-off clocks slew
   * - L5
     - The Macros section still gave the stack as 93.6 um of a 135 um height and four channels of 17.6 um in 70.5 um.
     - low
     - Corrected from the floorplan summary of place 5 (93.87 um of 152.28 um, channels 17.4, 34.9, 34.9 and 17.4 um).
     - floorplan summary

Review of the lane copies and the tree changes
----------------------------------------------

Four changes followed route 6: three copies of the receive lane registers, each held beside its bank group (an RTL change, with the synthesis script keeping the copies apart), an H-tree arm of more than 50 um split by a repeater, 12 rx taps each fed through a repeater halfway from the trunk's end, and the repair of ``test_mode`` with its case analysis lifted after the tree. The tree nets were also given names apart from their buffers. The changed sections (Receive, Crossing placement, Clock distribution) and the placed database of the first run were given with the requirements to a reviewer who had no part in them. The reviewer worked cases on copies of that database at placement parasitics and reported seven faults (R1 to R7). The copies' contents in every cycle, the bank-to-copy mapping for NUM_BANKS 6 to 9 against the floorplan's bank order, the keep attribute through synthesis and scan insertion (2,304 lane flops, all swapped, longest chain 582 flops), the blocks' positions, the clk_rx paths into the copies (+747.8 ps of setup slack at SS over 193.8 um), lane-to-bank setup (+369.5 ps worst) and hold (+8.6 ps worst at FF), the effect of lifting ``test_mode``'s case analysis on ``shift`` and the renaming were worked through with no fault found. Routed timing, equivalence, gate-level runs, power and the clk_scan match with the new stages were not judged. After R3 was measured on the second placement the copies were dropped, and the rx tree went back to its clusters, so R3 and R5 now describe that trial.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - The tree stage stops at the new repair of ``test_mode`` (RSZ-3006): the net reaches the select pins of the four clock muxes, which are kept from repair, so it cannot be buffered ahead of them.
     - high
     - Fixed. The repair frees the muxes while it runs, sets them back and fails if one was resized.
     - the tree stage completes; its electrical report
   * - R2
     - The floorplan sized the core from the cell area at 53%, so the copies' 481.6 um2 grew the die to 309.2 x 155.8 um (48,170.9 um2), over the locked goal of 47,500 um2.
     - high
     - Fixed. The floorplan keeps the outline declared at RTL freeze whatever the netlist.
     - floorplan summary (306.234 x 154.440 um); sign-off goals
   * - R3
     - Synthesis shares the input mux of the three copies, so each of the 768 mux outputs is one net reaching the west, middle and east blocks. The lane D-side wire at placement rose from 33,522 to 174,750 um while the Q side fell from 144,992 to 115,876 um, placement's global route grew by 14.6%, and its overflow rose from 1,143 to 3,732 (M2, M4 and M6).
     - medium
     - The copies were dropped. On the second placement, with the frozen outline, demand rose by 29% and overflow to 7,446.
     - placement congestion report of place 8 against place 6
   * - R4
     - ``test_mode`` was repaired once, on placement estimates, with 3% slew margin at the worst clock-gate test enable, and the repairs at global route and in the ECO still ran with it held, as on groute 6 (506 test enables up to 6.8 ns, mux selects at 3.4 ns).
     - medium
     - Fixed. Every design repair from placement to the ECO lifts the case analysis of ``test_mode`` and ``scan_enable`` while it runs.
     - no ``test_mode`` pin in the electrical reports at global route and after the ECO
   * - R5
     - The trunk's end drove all 13 rx arm repeaters on one net with 70.7 to 95.5 ps of input slew, and seven of the 13 taps sat at the top of their size steps, so design review L3 was not closed.
     - low
     - Superseded with the copies. The rx tree keeps its eight cluster taps, so L3 stays open.
     - as L3
   * - R6
     - The ECO looked up the nets that the router reported with the escapes of bus indices removed, so ``g_bank[4].u_bank.macro_data[7]`` of route 6's report was skipped.
     - low
     - Fixed. The lookup tries the name as reported and escaped, each with and without the ``_net`` suffix.
     - the ECO summary's count of nets routed again
   * - R7
     - The specification and README still gave the old die and flop counts, the Clock distribution section four rx blocks, and the cell classes missed the new repeater names. Whether the tx tree gets an arm repeater depends on its box width (60.3 um here, 53.8 um on route 6) against the 50 um rule, which can drop a stage from tx alone.
     - low
     - Texts and classes corrected. The stage rule is open.
     - cell classes with no unrecognized tree cell; the tree report's stage counts

Review of the south spine and three flow changes
------------------------------------------------

After route 7 the two horizontal levels of the core H were moved from the middle of the core to 8 um above its south edge, driven straight from the trunk buffer beside the core mux, with a riser per column up to its middle (Moreen-ROB specification, Clock distribution). The global-route stage was given a gate on the length of the upper tree nets, the clock report's global-route estimate was given the stage's routing resources, and the ECO takes up, before its detailed route, the wires of every net with a pin at an edge of the router's first-iteration tiles (the workaround for DRT-1231, runs/12_south_spine_and_eco_tile_edges.rst). These changes, the tree of cts 11 and the global route of groute 9 were given with the requirements to a reviewer who had no part in them. The reviewer worked cases in read-only sessions on these databases and on those of groute 8 and route 7, and reported six faults (R8 to R13). The stage count (nine) and the wire from the core mux to every tap (about 253 um), the SRAM clock lead (45 to 56 ps at SS), the spine's global routes (no net longer than its box by more than 1.2 um), the slew on the stage's guides at SS (at most 37 ps on the spine and risers, 154 ps on the old tree's repeater inputs), the balance of the four columns (means 325.7 to 334.2 ps) and of the two halves of each (within 8 ps), the cells beside the spine at the south edge (moved 0.54 um at most) and M6 there (3 of 8.9 tracks), the risers' paths past the macros, the old cell names, the gate on routes 6 and 7 (it catches both detours and passes every other upper net) and the ECO rule on R0 and MX cells (both failing pins caught) were worked through with no fault found. Not judged: whether the ECO rule prevents DRT-1231, pins at horizontal tile edges, the routed spine, and shift.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R8
     - The length gate (1.5 times the pin box plus 10 um) passes a riser routed 112 um for its 68 um box. Modelled on the guides of groute 9 at SS, that riser puts clk_core insertion at 345.9 ps (329.8 ps as routed), skew at 59.0 ps and the riser's input slew at 65.0 ps. A flat ratio cannot separate this from sound nets, which reach 1.33 times their box (``tx_node_1_x_net``, 110.0 um for 82.4 um).
     - medium
     - Fixed in the flow. The global-route stage now also runs the own clock report at SS and FF on its own guides, with every limit 10 ps inside the requirement's, and is rejected on a miss.
     - the stage's clock reports (``6_groute_clock_slow.txt``, ``_fast.txt``); the report on groute 9 with the insertion limit at 300 ps must fail
   * - R9
     - The ECO's tile-edge rule takes up clock nets too: on route 7's repaired database it selects 3,011 nets, 138 of them clock nets (a core tap, two rx taps, the ring tap, 9 branch, 61 leaf and 63 gate-copy nets, the SRAM clock of bank 2). They are routed again after the last timed session, and the ECO writes its database without timing it.
     - medium
     - Partly taken. Leaving the clock nets routed would leave their edge pins to the same router stop, so they are still taken up; the summary counts them, and the final stage's extraction and timing (``6_final_summary.rpt``, the own clock report) are the first to time them again. That the ECO does not time its own route stays open.
     - the ECO summary's count of clock nets taken up; the final stage's timing summary
   * - R10
     - The tile-edge rule reflected the access point's x for cells placed MY or R180, but preferred access points are held in the placed orientation: on a scratch test of SDFHx1 in four orientations, 9 of 10 points fell outside their pin for MY and R180 cells. Routes 6 and 7 have only R0 and MX cells.
     - low
     - Fixed. The x is the cell's left edge plus the point's offset in every orientation.
     - unchanged count on route 7 (R0 and MX only)
   * - R11
     - The clock report at global route routed again from the tree's database, so its figures were not those of the guides that the detailed router follows: on the tree of cts 11, clk_core 335.3 ps and rx-to-core pairs down to -43.5 ps from its own route, 331.5 ps and -30.1 ps from the stage's guides.
     - low
     - Fixed. A database that holds global routes is estimated on them; the report routes only a database without.
     - the report on groute 9 against the reviewer's figures from the stage's guides
   * - R12
     - Route 7's record gave the first H level as 119 um at global route, which came from the clock report's own route; the stage's guides held 239.4 um. The README, the tree script's heading comment and the tree report still described the trunk rising to the middle.
     - low
     - Fixed in runs/11, the script and its report; the README is rewritten with this round's results.
     - reading
   * - R13
     - Clock nets are not held to M5 to M7 at global route: on groute 9 the clock guides run 12.8 mm on M2, 13.0 mm on M3 and 1.7 mm on M4 against 4.4 mm on M5 and 4.8 mm on M6, and two upper tree nets have length on M2 and M4 (``rx_trunk_2_net`` 89.5 um on M4). The specification and the routing-resources script say that clocks route on M5 to M7. Groute 8 shows the same.
     - low
     - Open. The global router applies the clock layer range only to clock nets that reach no register clock pin, so leaf and gate-copy nets route on the signal layers by the router's design; that explains most of the length, and the documents now overstate the rule for those nets. It does not explain the two upper nets, which drive only buffers (``rx_trunk_2_net`` feeds the nine rx taps); why they have M2 and M4 length was not found.
     - a count of clock guides by layer at global route

Review of the flow's timing views, the ECO's repairs and the leaf cut at macros
-------------------------------------------------------------------------------

After signoff 3, the flow was changed to read the sequential libraries as sign-off does (the clock gates' enable condition dropped from their CLK to GCLK arcs), to read parasitics before constraints in every timing session and in the hand-off, and to time each corner alone in the final stage. The ECO was given leaf splitting at macros, an estimate before the routed extraction, an extraction without the nets changed by earlier sessions, design repair with margins and midpoint repeaters, a setup margin, and a global and detailed route of the whole layout; the tree script cuts leaf groups at macros (runs/13_flow_timing_views_and_eco_6.rst). These changes were given with the requirements to a reviewer who had no part in them. The reviewer worked cases in read-only sessions on route 8, the repair sessions of eco 7 (``6_eco_0`` to ``6_eco_6``) and the scratch tree of cts 12, and reported five faults (R14 to R18). The library conversion (one condition on each gate's CLK to GCLK delay arc, ten a library, nothing else; in func no arc is disabled by it, and unclocked registers are the same with the kit's libraries and the copies), the read order (the hand-off SPEF equals sign-off's at every corner), the SPEF filter (1,042 of 1,764 changed nets in the extraction, equal to the count it dropped, no clash once escapes are removed), the leaf split (every moved pin on the far side, copies outside macros, tied and kept, arrivals within 1 to 7 ps of their leaves), the repeaters (none on a port, clock, scan-enable or kept net), the ECO's global route (no overflow, every net guided, no upper tree net over the stage's length gate) and the tree cut (no leaf across a macro in cts 12, four in cts 11) were worked through with no fault found. Not judged: eco 8's route, the reference registers that sign-off picks against the flow's on one layout, a split of a clock-gate leaf, crossing skew after the split on routed parasitics, and the clk_scan match with gated registers.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R14
     - The ECO's list of changed nets counts only cells that are new, moved or resized, while its setup repair may also remove buffers and swap pins. On a scratch copy of ``6_eco_0.odb``, ``remove_buffers`` on ``place10512`` left net ``_016071_`` (3 pins) with its routed wire, and the list had no net. Later sessions would read that net's old extraction, and a round whose only changes are removals or swaps would keep the routed database. Eco 7 removed and swapped nothing.
     - medium
     - Fixed in the flow after eco 8: the ECO's setup repair runs with ``-skip_buffer_removal -skip_pin_swap``.
     - the setup session's log (no UnbufferMove or SwapPinsMove); a scratch removal must show in the list
   * - R15
     - 31 of the 99 repeater midpoints of eco 7 fall inside a macro (4 in bank 2, 9 in bank 3, 10 in bank 4, 8 in the descriptor RAM), and legalization moved them 3.0 to 17.1 um to the macro's edge. ``slew_repeater_80`` on ``_046726_`` was placed 10.6 um from its driver and at least 40 um from its load, so the long half stays unbuffered.
     - medium
     - Partly taken after eco 8: the repeater takes the point of the driver-to-loads line nearest its middle that lies 2 um or more outside every macro, and the summary counts nets with no such point. Where a macro covers the middle of the line one half still runs over it: for ``slew_repeater_80`` the point is a fifth of the way, 10 um from the driver (scratch session on ``6_eco_6.odb``). A repeater each side of the macro was not tried.
     - count of repeater points inside a macro, zero; slew of the repeated nets on the final extraction
   * - R16
     - The macro cut after merging leaves leaves of one register: in cts 12 ``rx_leaf_75``, ``rx_leaf_76`` and ``rx_leaf_80`` drive one register each (``u_receive.carry[3]``, ``[15]`` and ``[118]``), and two more drive 5, under the merge threshold of 6; 11 single-load tree drivers against 8 in cts 11. Three of the ECO's four splits make one-pin copies of the same registers, although an existing rx leaf stands 6 to 11 um away on their side. Skew is not broken on estimates.
     - low
     - Fixed in the tree script: groups are cut at macros first, and a small group then joins only a partner that stays on one side of every macro (scratch tree cts 13: no leaf under 6 pins). Open in the ECO: a copy keeps the leaf's input and so its arrival, where moving a pin to another leaf changes its arrival by the difference between the two leaves, so the copy was kept.
     - ``make check-leaves`` (scripts/check_leaves.tcl) lists leaves under 6 pins; on cts 13 none
   * - R17
     - Leaves over 24 pins remain, as in cts 11: ``rx_leaf_8`` 29 pins, ``core_leaf_260`` 27, ``rx_leaf_45`` 26 and three of 25 in cts 12, against the tree settings' 24. ``merge_small_groups`` merges without checking the partner's size.
     - low
     - Fixed in the tree script: a small group joins only a partner with room left, and stays alone otherwise (cts 13: 960 leaves of 6 to 24 pins).
     - ``make check-leaves`` fails on a leaf over 24 pins or across a macro: it fails on cts 11 (11 leaves over 24, 4 across the descriptor RAM) and on a copy with one leaf's pins moved onto its neighbour (``check-leaves-fault``), and passes on cts 13
   * - R18
     - The ECO's sessions estimate parasitics once, before the constraints, so the nets of the split leaves, which the filtered extraction leaves out, are estimated with the signal wire model rather than the clock model, against the rule that the tree stage's hold sessions follow.
     - low
     - Fixed in the flow after eco 8: the sessions estimate again after the constraints and read the filtered extraction again.
     - arrivals at the registers of the split leaves in the sessions' timing

Review of the wire calibration, the ECO rounds and the ECO's timing of changed nets
-----------------------------------------------------------------------------------

After eco 9 and final 10, the global-route stage's design and setup repair were moved to wires scaled to the routed extraction (flow/wire_calibration.tcl), the ECO was given a second round that routes only the nets it changes, and the ECO's setup and hold sessions were made to route the nets changed by earlier sessions globally and time them on those routes (runs/14_eco_9_and_routed_wire_calibration.rst). These changes were given with the requirements to a reviewer who had no part in them. The reviewer worked cases in read-only sessions on route 8, eco 9's repair databases, the first start of the second round and the scratch global route g10, and reported five faults (R19 to R23). The scaling (the restore to the platform's values gives a byte-equal estimate, a second call does not compound, M1, vias, M8, M9 and the clock wire model are untouched, both values are always set), the platform values of the stage's hold sessions, gate and clock report, escaped names across the database, the extraction and the estimate, an empty list of changed nets, the guides of the changed route mode (every wired net guided, the 1,764 unwired nets routed once), its fallback (it reads the last repair database, and the changed session writes its output only on success) and the file stems were worked through with no fault found. Not judged: the detailed router on kept wires, how g10 moves once routed, whether design repair on scaled wires with 20% margins buffers twice over, and whether hold repair on platform values eats setup slack that only the scaled view shows.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R19
     - The repeaters were named from a count that starts at 0 in every session, and 6_eco.odb already holds eco 9's 99 ``slew_repeater_N_net`` names: the second round stopped in its first setup session with ODB-0440 after disconnecting a load. A second setup session in one round would stop the same way.
     - high
     - Fixed: names run on past every cell and net name already in the database.
     - the second round's setup sessions complete and give their repeater counts (``6_eco2_summary.rpt``)
   * - R20
     - The SPEF that ``estimate_parasitics -spef_file`` writes has no name map, and the filter matched only through the map, so ``-v keep=1`` kept no net and every session still timed the changed nets on placement estimates; its count went to /dev/null. With a working filter the estimate holds exactly eco 9's 1,764 changed nets, ``net22717`` at 72.9 fF (83.8 fF scaled) against 80.4 fF extracted.
     - high
     - Fixed: the filter matches by name where there is no map, reports its kept count, and the session stops when a non-empty list keeps nothing; the summary gives the count.
     - the filter keeps 1,764 nets of the estimate of eco 9's repair and drops 1,042 of route 8's extraction, as before; the sessions' summary lines
   * - R21
     - On a layout that keeps its wires, the channel-mouth zones' adjustment wraps the capacity that the wires had taken to zero (GRT-0113 and GRT-0114, to about 65,530 tracks): derated M2 reads 1,959,446 against 499,779 original. Eco 9's route session routed its 1,764 new nets that way, ``net22717`` among them; without the zones there is no underflow and the same nets route with no overflow in 160,846 um.
     - medium
     - Fixed: sessions that keep wires (the repair sessions and the changed route mode) set the layer adjustment alone; the whole mode takes up the wires first and then routes every net globally with the zones, as the global-route stage does.
     - no GRT-0113 or GRT-0114 in the ECO's logs; derated resources at or under the original on every layer. The logs are not yet checked for them by the flow.
   * - R22
     - ``global_route`` runs before the constraints in the repair and route sessions and finds no clock net (GRT-0019), so the split leaves' nets are routed as signals on M2 to M7 and get the setup scaling.
     - low
     - Open.
     - GRT-0019 counts the leaf nets, and their guides lie on M5 to M7
   * - R23
     - The test for nothing to repair counted 0 violations in a missing report, and round 1 wrote no report of its own when it kept its layout.
     - low
     - Fixed: a missing report stops the ECO, and a kept layout's report is copied under the round's stem.
     - a run with the report removed stops

Review of the threshold-voltage ECO
-----------------------------------

The ECO on the routed layout was replaced by one that swaps cells between threshold-voltage flavours only (flow/vt.tcl), with a check that nothing else changed (scripts/check_vt_eco.py), because the repeater ECO's routes did not converge (runs/15_threshold_voltage_eco.rst). The change was given with the requirements to a reviewer who had no part in it. The reviewer worked cases in read-only sessions on route 8, the stage's session databases and scratch copies, and reported seven faults (R24 to R30). Found without fault: every master is equal across the three flavours but for the implant layers, and the Liberty views of each corner hold the same pins, directions and functions; the path cells start at the launch register and hold no tree cell, port or macro; one extraction read before the swaps gives the same slack as a fresh read after 13,942 swaps; an unparsed line of the slew report stops the session; a missing database fails the check. At TT the stage's database read +151.4 ps setup and +10.9 ps hold in func and +834.6 and +9.8 ps in shift. Not judged: the clock report on the swapped layout, clock-pin slew, pulse width and IR drop with the added SLVT leakage.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R24
     - The list of setup-critical cells was written with the database names, whose brackets carry backslashes, and read back through Tcl list parsing, which drops them: 58 of 272 listed cells, all registers, were never found, so hold repair could make them slower.
     - high
     - Fixed: the list is written as Tcl lists and read the same way, and a listed name that is not in the database stops the session.
     - the stop; vt 1's second run wrote a byte-equal database
   * - R25
     - The list took only the worst path to each endpoint, so 12 cells with 11.0 to 29.1 ps of setup slack on other paths were missing from it.
     - medium
     - Fixed: the list holds every cell with a pin under the limit, read from the pin slack, which covers every path through the cell.
     - the session's count of listed cells
   * - R26
     - The last slow session could make faster the cells that earlier sessions had made slower for hold, and no hold session ran after it.
     - medium
     - Fixed: cells made slower are listed and never made faster again, and both fast sessions run again after the last slow one.
     - the stage's figures are those of the last session of each corner and mode
   * - R27
     - The check's wire signature kept no coordinates of patch rectangles and no wire rule, so a moved patch passed.
     - low
     - Fixed: the signature is the list of wire shapes (layer or via, and box) from the shape iterator.
     - the planted fault takes up one net's wire and must fail as ``wire changed``
   * - R28
     - The planted fault reached only the ``resized`` branch, and the check passed when neither database had a routed net.
     - low
     - Fixed: the fault also takes up one wire, and a comparison of no routed net fails.
     - ``make check-vt-eco-fault``
   * - R29
     - The clock gates are neither tree cells nor marked dont-touch, so a hold path ending at a gate's enable could make the gate slower and move its branch of the tree, which the stage does not time.
     - low
     - Fixed: a cell that drives a clock net is never swapped.
     - none triggered on route 8
   * - R30
     - The stage ends without a word on what it leaves: fast shift ends at +2.4 ps under its 5 ps margin with nothing swapped, and 380 pins at SS stay over the slew limit.
     - low
     - Fixed: the stage prints the figures of the last session of each corner and mode. The slew misses stay in signoff/pending.
     - the stage's log

Review of the repeater stage
----------------------------

A stage that splits the routed nets still over the slew limit with one repeater each was put between the route and the threshold-voltage ECO (flow/repeat.tcl, ``make repeat``), because the ECO had made every driver of the last 43 slew pins SL and could do no more (runs/16_slew_repeaters.rst). Its first version was given with the requirements to a reviewer who had no part in it. The reviewer worked cases in read-only sessions on route 9 and the stage's global-route database, and reported seven faults (R31 to R37). Found without fault: the slew report's parser (long names, brackets and ``$`` in pin names, ps units, an unparsed line stops the session); on route 9's 23 nets every driver has one output, no net has a port, a clock pin or a tie, and no far load sits on the driver's cell; legalization moved no repeater more than 3.1 um, none into a soft blockage or outside the core; the global route routed exactly the 44 nets without a wire, covered each of their pins and touched no clock net; the extraction is read before and after the constraints (R18); the slew limit is 320 ps at SS, TT and FF, and wire slew is worst at SS; the constraints set no fanout limit. Not judged by the reviewer: the routed result, TT and FF pin by pin, and shift-mode slew as a measurement.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R31
     - Far loads were those at 0.8 of the limit or more, so when the driver itself was over that, every load was moved: the repeater of ``u_receive.lane_data[319]``'s QN drove all six loads, among them ``lane_data[324]/SI`` 0.3 um from the driver, and its net spanned the old net's 68.4 um box.
     - medium
     - Fixed: a load is far when its slew exceeds the driver's by half the net's largest excess or more (``REPEAT_FAR_SHARE``), so that the loads beside the driver stay on it. The same net's repeater now drives its four far loads from (117.4, 109.4) um.
     - the stage's summary; the extraction of the final layout
   * - R32
     - The stage reads the layout before the threshold-voltage ECO, so it split 23 nets where only 7 stay over the limit once their drivers are SL, and routed 30 nets more than needed.
     - medium
     - Fixed: the drivers of nets over the limit are made SL first, and only nets still over it get a repeater (23 drivers made SL, 7 repeaters on route 9).
     - the stage's summary
   * - R33
     - A net whose straight line from driver to loads lies inside macros at every share tried is left without a repeater (``net11837`` on route 9, across banks 3 and 4), though a point off the line would serve.
     - low
     - Open. Such a net is named in the summary and stays for the threshold-voltage ECO and sign-off; on route 9 the SL driver mends it.
     - the summary's ``left:`` lines
   * - R34
     - The skip of clock nets trusts the database's signal type, and the two divider output nets (``u_clocks.rx_divider_clock``, ``tx_divider_clock``) are typed SIGNAL, so a slew miss there would put a repeater into a divided clock. The threshold-voltage ECO's test is the same.
     - low
     - Open. Neither net is near its limit on route 9.
     - none
   * - R35
     - The whole route mode routes route 9's guides, made with the channel-mouth zones, together with the new nets' guides, made without them around the kept wires; some new guides run on M2 to M4 inside the zones.
     - low
     - Taken: the whole mode keeps route 9's guides so that the layout stays close to the one the repeaters were planned on. Its router violations and timing are judged by the stages after it.
     - the stage's summary
   * - R36
     - With nets over the limit but every one skipped, the stage removed the fillers and routed the whole layout for nothing.
     - low
     - Fixed: with no repeater, the database is written without a route.
     - none triggered
   * - R37
     - ``slew_repeater_N`` cells were counted as unrecognized by the cell classes; the documents still gave the old stage order; files of an earlier run (changed-net list, DRC report, route logs) were not removed.
     - low
     - Fixed: the design-repair class takes them, the README and the threshold-voltage stage's comment name the new stage, and the stage removes its earlier files first.
     - ``make cell-classes``

Review of the bank write yield and the edge-aligned domain resets
-----------------------------------------------------------------

Two changes were given with the requirements to a reviewer who had no part in them. In the first, a bank write gives way to a chunk read when its bank has no write in the next core cycle, and is then done in that cycle from the write data register and a registered address. Writes of the cell in progress yield in the even-phase cycle and writes of the new cell in the odd-phase cycle, and the read claims that the gather sees are registered a cycle ahead (rob_allocator YIELDS AND READ CLAIMS, rob_bank REQUEST REGISTERS and CHECKS). In the second, the last stage of each domain reset synchronizer takes the reset only at a clock edge, and the hold masks, the flush, the reset exceptions and scripts/check_resets.py were changed to match. The reviewer traced cases cycle by cycle, ran the testbench's twelve runs on the RTL with and without the first change and on scratch copies, timed the synthesized netlist in OpenSTA in both modes, planted faults for the reset check, and reported five faults (R38 to R42). Found without fault in the first change: no bank takes two accesses in a cycle, and no write is lost, repeated, misaddressed or given other data, because a write yields only to a free next cycle and lane control, contexts and plans stay fixed across a clk_rx cycle. A deferred last chunk reaches the macro at most four cycles after its STORED mark, while its earliest read reaches the macro at the seventh, and freed words are written again only after their read. A flush, an rx or divider reset and the first cycle after a reset find every new register cleared at one edge. At NUM_BANKS 9 the drain and line-rate checks pass. The new paths into the bank registers (581 ps at synthesis with ideal clocks, against 569 ps to ``enable``) leave the Bank timing lines and the write clock gate's enable unchanged. Synthesis removes ``written`` and adds 72 flops, and since mutants are drawn without assertions, a mutant of ``written`` changes no output and is replaced. The drain checks of test=reserve went from 10 of 454 and 128 of 2,394 clk_tx edges without a full beat to none, and the line-rate checks of test=random from 3 and 4 to none, with 221 deferred writes in test=workload. Found without fault in the second change: the narrowed exceptions match exactly the eight recovery paths of each mode and bound them at 941 ps, and no removal check and no unconstrained path from the reset pins is left, also with preset and clear arcs enabled. Each last stage feeds only flops of its own clock and the core's synchronizer of the rx reset, so a metastable stage has a period less the path to settle (at least 745 ps at synthesis on the core readers). The divider reset sequence agrees with the trace and with the divider checks in all four phases, and a planted fault that resets rob_receive from the second stage of ``u_rx_reset`` fails the check with 11 registers. Not judged: routed timing, coverage, mutants, gate-level runs, equivalence, the Protocol model, sign-off's crossing check on the fault of R42, and the packet port after a tx reset with a corrected testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R38
     - The new checks in rob_bank are held off only by ``rst``, the flush register, which takes the reset at the second clk_core edge, so at the first two edges the checks read the power-up state. From the random start of test=crossings (``+verilator+seed+3``) the run stops at time 0 on the check that a deferred write meets no request, so the testbench fails. Five of 16 seeds of that run stop at time 0 on one of three checks, and at NUM_BANKS 9 the same seed stops at 1 ns.
     - medium
     - Fixed: the checks wait for a flag that starts at 0 and is set by ``rst``, so they start after the flush has acted once.
     - test=crossings and its other seeds
   * - R39
     - The documents still describe writes that never wait. The Interface specification (Requests that meet) gives a bank read and a bank write in one cycle as "the write goes first and the read waits", while the read now goes first and the write follows a cycle later (221 times in test=workload). The specification keeps write priority over read (Units), "Writes never wait" and a claim in the cycle that a read would use the macro port (Storage), and a write claiming its bank in about 15% of cycles, with reads limited by reads meeting writes (Throughput). The yield of new-cell writes in the odd-phase cycle is described only in the RTL.
     - medium
     - Fixed: Requests that meet gives the read first and the write a cycle later; Units, Storage, Bank timing and Throughput state the yield, the registered claims and the measured rates with and without yields.
     - reading; the drain and line-rate checks of test=reserve and test=random
   * - R40
     - The pipeline model of the Protocol model writes a chunk in the cycle that claims its bank, and has no write that gives way. Its checks that a word is read only after its write and written only by its owner therefore never meet a write that reaches the macro a cycle late, and the margin for the last chunk of a cell (macro at the fourth cycle after the STORED mark, earliest read at the seventh) rests on a trace alone.
     - medium
     - Fixed: in the pipeline model any write may yield to a read of its bank and is then done in the next cycle, which is claimed, and every bank takes at most one access per cycle. The model passes with 1,050,012 states, and a yielded write done a cycle late or left unclaimed makes it fail on two accesses to one bank. It checks the last chunk with a margin of one cycle, and the RTL's three cycles rest on the bank's simulation check.
     - Protocol model: pipeline, yield_late and yield_read_claimed (``make model``)
   * - R41
     - The testbench still expects the tx logic in reset from the first clk_tx edge after ``tx_rst_n`` falls, while the Interface specification (tx reset alone) lets the packet bus run up to the second. With and without the bank write yield, test=resets reports "pkt_valid high during a tx reset" after its tx resets and fails tx_reset_damaged_cell and tx_reset_first_cycle, and test=crossings fails tx_reset_phase_0 to 3. No row of tb/pending covers these runs, so the bench check fails, and the second-edge rule is checked by no passing run.
     - medium
     - Fixed: the bench's tx, rx and ring reset checks count from the second edge after the fall, and a planted copy of the old synchronizer (tests/faults/bench/reset_first_edge.patch) makes each of the three early-edge checks fail.
     - test=resets and test=crossings
   * - R42
     - scripts/check_resets.py follows cones from asynchronously set or cleared flops and reset pins but ignores clocks. A scratch copy whose rob_registers takes ``rst_ring`` instead of the flush on its core side passes (RESETS PASS, 419 register cells), although ``rst_ring`` changes after clk_ring edges and reaches clk_core registers anywhere in their cycle, which is the fault that the change removes.
     - low
     - Fixed: the check traces every register's clock pin through the clock gates, muxes and dividers to clk_core, clk_rx, clk_tx or clk_ring in func, and fails on a register whose clock it cannot decide. A register that reads a synchronizer's clocked last stage must run on that stage's clock, unless it is the first flop of ``u_rx_reset_sync`` reading ``u_rx_reset``. The scratch copy of this case fails with 19 clk_core registers of rob_registers reading the last stage of ``u_ring_reset`` on clk_ring.
     - ``make check-resets-fault``, whose second patched copy is this case, and ``make check-resets`` and ``make check-resets-netlist``, which pass with 46 and 363 readers of clocked stages on their own clock
