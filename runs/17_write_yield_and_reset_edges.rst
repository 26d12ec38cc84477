Bank writes that yield to reads, and domain resets at a clock edge (bench 3, synth 5, place 9, cts 14, groute 11)
=================================================================================================================

Two design faults were found against the signed-off final 13. The packet bus missed clk_tx edges while stored cells drained at line rate, and a domain reset could reach the synchronously reset flops of its domain between clock edges. Both were mended in the RTL, the constraints and the documents, and a new layout run was started from the changed RTL. This record covers the causes, the fixes, the checks that show each fault and the runs that followed.

Reads behind the write sweep
----------------------------

The gather issued a chunk only when no write claimed its bank in that cycle. The allocator plans the writes of the cell in progress in the even-phase core cycle of each clk_rx cycle, two consecutive banks for each full beat, and those of a new cell in the odd-phase cycle. The writes therefore sweep the banks at about one bank per core cycle in the direction of the chunk stream, and the start-bank rule tends to start a new cell on the banks that the reads have just freed. The read stream, which can take two chunks a cycle, caught up with the write position and then followed it at the write rate: blocked in one cycle, a pair in the next. The bank estimate in the specification had taken reads and writes to meet at random.

A planned write now yields when its bank has no write planned in the next core cycle. The read takes the macro first, and the write follows a cycle later from the write data register it has already loaded, at an address kept in the bank slice. Writes of a new cell yield too, from the odd-phase cycle into the even-phase cycle of the next clk_rx cycle, because with old-cell writes alone yielding the 65-byte drain still lost 4 of 343 edges, 135 of its 166 blocked cycles on new-cell writes. The allocator registers a yield flag and a read claim for each bank a cycle ahead, so that no read decision reaches a claim in its own cycle. No stage was added between capture and the packet port, and first_byte_cycles stays at 32.

Edges without a beat, counted by a monitor in a scratch copy of the testbench (not committed). An edge counts while at least 640 bytes of cells received 20 or more core cycles earlier wait.

.. list-table::
   :header-rows: 1

   * - case
     - 8 banks, write first
     - 8 banks, yields
     - 9 banks, write first
     - 9 banks, yields
   * - drain after back-pressure, 225 bytes
     - 129 of 2,400
     - 0 of 1,202
     - 0 of 1,024
     - 0 of 1,024
   * - drain, 65 bytes
     - 18 of 415
     - 0 of 319
     - 1 of 294
     - 0 of 289
   * - line rate, 64 to 256 bytes in steps of 16 (8 runs of 40,000 edges)
     - 2
     - 0
     - 2
     - 0

With every write first the first chunk of the stream was on a claimed bank in 37% of the cycles of the 225-byte drain (30.3 bytes per core cycle while cells waited). With yields it is 0%.

The testbench now checks this itself. ``test=reserve`` ends with a drain of 65-, 97- and 225-byte cells at line rate, six stalls of 800 to 1,500 core cycles each followed by 400 clk_tx edges, and requires a full beat at every edge while at least 640 bytes of fully received cells wait, of which at least 128 bytes arrived 24 or more core cycles earlier (the first edge after ``pkt_ready`` rises excepted). Each ``test=random`` run ends with eight line-rate runs of 1,000 cells of mixed lengths and requires a full beat at every edge after 64 edges. On the RTL before the change:

.. code-block:: text

   test=reserve        65-byte drain    10 of 454 judged edges without a full beat
                       97-byte drain     0 of 616
                       225-byte drain  128 of 2,394
   test=random seed 1  line rate         3 of 9,408, in 3 of 8 runs
   test=random seed 2  line rate         4 of 9,448, in 4 of 8 runs

With yields every one of these is 0 (0 of 402, 616 and 1,485 in the drains, 0 of about 9,400 in each random run).

The age condition was added because the bare 640-byte rule also flags edges that no block can fill: once the stored 97-byte cells have left, they arrive at only 27.7 bytes per core cycle, and 6 of the 232 empty edges of that drain still had 546 to 644 bytes in the pipeline.

Resets between clock edges
--------------------------

``rob_reset_sync`` set or cleared all three of its flops from the reset pin and drove ``rst`` from the last one, so ``rst`` rose as soon as the pin fell, anywhere in the period. Every flop behind it reads ``rst`` at its D pin, as a synchronous reset or inside an enable, with no flop between. A reset that fell late in a cycle could reach some bits of a register at one edge and others at the next: the ring node could forward a half-cleared message with ``ring_out_valid`` high, the transmit register could take a beat and offer it again, and the enable of the ``pkt_data`` clock gate could change inside the gate's latch window. The constraints excepted every path from the four reset pins, and a zero-delay simulation applies the reset to every flop at once, so neither timing nor simulation showed it.

The last stage of each domain synchronizer now has its set and clear tied off, so ``rst`` changes only just after an edge of its own clock, and the domain takes the reset at the second edge after the pin falls. Release is unchanged. ``u_rx_held`` and ``u_tx_held`` keep asynchronous assertion for the output masks and grow to three stages, and a one-cycle-delayed ``div_held`` joins ``rst_rx`` at the core's synchronizer, since after a divider reset alone ``rst_rx`` now rises one core cycle after ``div_held`` falls and the flush had dropped for three cycles (an Icarus run). The reset exceptions of both SDC files now cover only the paths through the set and clear pins of the first two stages (8 recovery paths per mode, bound by the 941 ps maximum delay).

``scripts/check_resets.py`` (``make check-resets`` on the RTL, ``check-resets-netlist`` on the synthesized netlist, both in CI) traces every register's data, synchronous reset and enable cone and its clock:

.. code-block:: text

   RTL before the fix           RESETS FAIL 47 (ring node, registers, credit, receive, transmit
                                and its clock gate, flush)
   netlist before the fix       RESETS FAIL 364 flops
   RTL after                    RESETS PASS 427 register cells: clk_core 339, clk_ring 21,
                                clk_rx 46, clk_tx 21
   netlist after                RESETS PASS 16,294 register cells
   core registers on rst_ring   RESETS FAIL, 19 clk_core registers of u_registers read
   (planted, design review R42) u_ring_reset's last stage on clk_ring

The bench's reset checks were moved to the second edge, and ``make bench-faults`` catches 16 of 16 runs on 8 patched copies, among them a copy of the old synchronizer.

Review and model
----------------

Both changes were reviewed as the plan was (design review R38 to R42). Two faults were in the change itself: the new bank checks fired on the power-up state before the first reset (R38), and the reset check ignored clocks (R42); both are fixed. The documents (R39) and the bench (R41) were brought to the new behaviour. The Protocol model's pipeline model now has writes that yield (R40): 1,050,012 states, no error, and two planted faults (a yielded write done a cycle late, a yielded bank not claimed) fail it. Its pipeline is shorter than the RTL's, so the three-cycle margin between a yielded last write and the cell's first read rests on the bank's simulation check that every read finds its word written.

Bench 3
-------

``make bench`` (``signoff run --only lock,design,bench,coverage,mutants``, 8 threads) at 8573ff7: lock, design, bench 17 of 17, coverage and mutants pass. packet_bytes_per_cycle 32.00, first_byte_cycles 32, fabric 30.55 bytes per core cycle with arbitrary lengths, lines and branches 100%, mutants 26 of 30 and 19 of 20 with the survivors of earlier runs (11, 15, 19, 25, 100). ``signoff run --only gatesim`` on the synthesized netlist passed its 12 runs from every start (292 s); the final netlist did not exist yet. ``bash .ci/run`` in a clean clone at dc50ea5 with an empty HOME printed ``ci: 10 passed, 0 failed`` (bench, four-state and its fault, the reset check on the RTL and its two faults, flow-ci, the reset check on the synthesized netlist, early, scan shift and its fault).

Layout run
----------

``make groute THREADS=8`` ran the changed RTL from synthesis to global route (synth 5, place 9, cts 14, groute 11), about 2 h 40 min in all. It started from a copy of the RTL whose bank checks and comments were finished later. The synthesized netlist of the final RTL is byte for byte the same, so the stages after synthesis stand for it, and ``make`` reran only synthesis.

.. code-block:: text

   place 9     clk_core +18.4 ps, clk_tx +44.3 ps at SS (placement parasitics), 95,493 cells,
               utilization 56.5%
   cts 14      after the tree -479.0 ps (88 endpoints); after repair +8.9 ps at SS
   groute 11   global route 0 overflow, 1,651,621 um, 24 min 57 s
               after global route                  -165.0 ps (433 endpoints)
               signal wires scaled by 1.15         -287.4 ps (1,888) -> -34.5 ps (8) after repair
               platform wire values after repair   +43.2 ps, SS hold +26.5 ps
               hold cells at global route          func 432, shift 147
               clock report on the guides          every target met (SS clk_core 287.9 to 328.9 ps,
                                                   skew 41.0 ps; clk_rx skew 52.1; clk_tx 31.6)
               slew                                8 pins over at SS on global-route parasitics

For comparison, g10, the global route of final 13's tree, read -149.4 ps on 93 endpoints with wires scaled and -58.0 ps on platform values (runs/14_eco_9_and_routed_wire_calibration.rst).

``make route THREADS=8`` from groute 11 (route 10) was started to see how the router begins on the new global route, and was stopped after its first iteration so that the session could end with nothing running. Nothing was written.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 72547.
   [INFO DRT-0267] cpu time = 08:42:15, elapsed time = 01:07:49, memory = 37926.20 (MB), peak = 39681.29 (MB)

Route 6 had 78,131 violations after its first iteration. This one took twice the 33 minutes of route 1's first iterations; for its first half it ran beside a CI run. The detailed route, the repeater and threshold-voltage stages, the final stage and sign-off of the changed RTL are still to run.
