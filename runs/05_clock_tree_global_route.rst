Clock tree and global route of the frozen netlist
=================================================

Runs: ``make cts groute THREADS=8`` on the placed database of runs/03_placement.rst (cts 5, groute 1). The clock tree took 8 minutes, global routing with its repair 21 minutes.

Clock tree
----------

The tree is built from SLVT BUFx12f buffers under a BUFx24 root, with the divider flops and the SRAM clock pins taken off their nets while it is built. The tree builder balances the 25 gated branches (bank write gates, packer buffer groups) against the free registers by putting three delay buffers (about 90 ps at SS) on the free branch. This sets the insertion delay.

.. code-block:: text

   Total number of Buffers Inserted: 1178.
   Total number of Sinks: 16204.
     BUFx12f_ASAP7_75t_SL: 1122
     BUFx24_ASAP7_75t_SL: 76

Arrival at the register clock pins, SS, placement parasitics, before timing repair (tree only):

.. list-table::
   :header-rows: 1

   * - variant
     - clk_core mean / max
     - clk_rx mean / max
     - clk_tx mean / max
   * - kept: one buffer size, no root buffer
     - 405 / 440 ps
     - 439 / 446 ps
     - 477 / 492 ps
   * - BUFx24 beside each clock mux
     - 449 / 487 ps
     - 381 / 388 ps
     - 624 / 640 ps
   * - the same with ``-delay_buffer_derate 0``
     - 449 / 487 ps
     - 381 / 388 ps
     - 624 / 640 ps

The clock mux (AO22x2) drives 17.5 fF at 144 ps slew and takes 79 ps, but a strong buffer at its output made the tree builder's balancing worse for clk_core and clk_tx, so it was dropped. The insertion delay misses the plan's 350 ps for clk_core and 420 ps for clk_rx and clk_tx; clk_tx leaves come about 70 ps after clk_core, against the plan's 60.

SRAM clocks. Each SRAM clock pin gets its own buffer, and the tap is chosen by measured arrival among the leaf net that clocks most of the slice and the three nets above it. At SS the banks come 26 to 38 ps ahead of their slice registers and the descriptor RAM 50 ps. A first version also searched the trunk above those nets, where eight tap wires slowed every register by about 70 ps (slice arrival 480 to 517 ps).

.. code-block:: text

   SRAM                               SRAM ps  slice ps    lead  fed from
   g_bank[0].u_bank.u_sram.u_ram        408.2     434.3    26.0  clknet_2_1_0_clk_core_tree_regs
   g_bank[4].u_bank.u_sram.u_ram        372.2     407.3    35.0  clknet_2_2_0_clk_core_tree_regs
   g_bank[7].u_bank.u_sram.u_ram        394.5     432.4    37.9  clknet_2_3_0_clk_core_tree_regs
   u_descriptors.u_regfile wclk         370.4     420.8    50.5  clknet_2_2_0_clk_core_tree_regs

The lead does not carry over to FF. The bank's write data come from registers behind the bank's write gate, which arrive at 180 ps at FF, while the tap wire from the upper tree net does not speed up with the cells (75 ps for the tap buffer and its wire at FF). The SRAM is then 77 ps after its write data registers, and ``wd_in`` needs hold buffers on almost every bit:

.. code-block:: text

   Startpoint: g_bank[2].u_bank.write_data[100]$_DFF_P_
   Endpoint: g_bank[2].u_bank.u_sram.u_ram
   179.80 ^ g_bank[2].u_bank.write_data[100]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   254.37 ^ g_bank_2_u_bank_u_sram_u_ram_clk_clock_buffer/Y (BUFx8_ASAP7_75t_SL)
   50.00  310.51   library hold time
   -75.37   slack (VIOLATED)

Timing repair. Setup is repaired with both corners loaded, hold in a session with only the fast corner (func mode, then shift mode), since with both loaded a divided clock keeps slow delays up to its divider.

.. code-block:: text

   after the tree         SS setup  -35.4 ps (35 endpoints)
   after setup repair     SS setup   +5.5 ps
   hold, func, FF alone   7,185 endpoints, 18,707 hold buffers (RSZ-0064: some left)
   hold, shift, FF alone    249 endpoints,    862 hold buffers

Of the func hold endpoints before repair, 3,596 are between clk_core registers (mean -4.8 ps), 2,045 are SRAM ``wd_in`` pins (mean -39.7 ps), 578 inside clk_rx and 803 from clk_core to clk_tx.

Global route
------------

On the placed database with no tree, a layer adjustment of 25% left 182 overflowing edges after 25 rounds (23 minutes), every one within 80 to 130 um east and 100 to 120 um north, at the mouth of the channel between banks 2 and 3. With 15% the design with its tree and hold buffers routed with no overflow after 17 rounds.

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        981390   522723     53.26%         0
   M3       1262023   648687     51.40%         0
   M4       1017346   487994     47.97%         0
   M5       1122768   281507     25.07%         0
   M6        963183   243543     25.29%         0
   M7        923266    62476      6.77%         0

.. list-table:: Timing at global route (both corners loaded)
   :header-rows: 1

   * - 
     - SS setup
     - SS hold
     - FF hold
   * - after global route
     - -196.5 ps, 396 endpoints
     - -61.1 ps, 26 endpoints
     - -72.6 ps, 1,621 endpoints
   * - after repair
     - -8.5 ps, 1 endpoint
     - -61.1 ps, 26 endpoints
     - -73.2 ps, 1,675 endpoints

The FF hold figure of the two-corner session is overstated on the divided clocks. With only the fast corner loaded (placement parasitics) 265 endpoints miss hold, worst -32.4 ps (207 SRAM ``wd_in`` pins, 58 register pins). These are left to the hold ECO after detailed routing.

Not checked here: extracted timing, the shift mode's setup, IR drop.
