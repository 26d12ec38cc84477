Moreen-ROB specification
========================

Moreen-ROB is the egress cell reorder buffer of one 200G fabric port. It takes cells of 64 to 256 bytes from the fabric PCS on a 512-bit bus, stores them in eight single-port SRAM banks, restores sequence order for each of eight sources and packs the cells byte-aligned onto a 1,024-bit valid/ready packet bus. Credits tell the fabric what it may send. Configuration and status travel on the chip's register ring.

The block is one flat level, ``moreen_rob``, in ASAP7 with nine SRAM macros and about 100,000 placed cells (the requirements estimated 48,000, and the synthesis netlist sets the count, see Cells and area). We keep it flat because the crossing skew between clk_core and its divided clocks is far easier to hold inside one clock tree than across a partition boundary.

What is seen at every port and register is given in the Interface specification. The ordering rules were model-checked before the RTL was written, as described in the Protocol model. The models set the allocation reserve and added four rules: sent(s) follows expected(s), a start beat holds off its source's timeout, selection reserves a credit queue entry, and drop and skip releases travel in the chunk stream. Each rule is stated below where it applies. Figures marked *estimate* rest on the SRAM views, which exist only at the typical corner (0.7 V, 25 C) for both ``fakeram7_64x256`` and ``fakeregfile_128x64``.

Units
-----

Every unit is one module under ``rtl/``, named ``rob_*`` below the top.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Unit
     - Clock
     - Function
   * - rob_receive
     - clk_rx
     - input registers, lane unstriping, header and sent-number capture, realignment of 16-byte rows into 32-byte chunks, length and error checks
   * - rob_allocator
     - clk_core
     - window request, start bank by occupancy, free-word bitmaps, word allocation, write scheduling, write yields and read claims, descriptor build and write, drop counts
   * - rob_bank (one per bank)
     - clk_core
     - write data, address and control registers, the SRAM, the read data register, the deferral of a write that yields to a read
   * - rob_descriptor_ram
     - clk_core
     - the 128 x 64 two-port descriptor RAM
   * - rob_reorder
     - clk_core
     - expected number, slot states and sent number per source, reorder timeout, round-robin selection
   * - rob_gather
     - clk_core
     - descriptor read, chunk stream of up to two reads a cycle, word free, packer space, release messages
   * - rob_packer
     - clk_core
     - byte-aligned packing into 128-byte beats, start and end markers
   * - rob_transmit
     - clk_tx
     - packet output register, valid/ready handshake, damaged-cell marking after a tx reset
   * - rob_credit
     - clk_core, clk_rx
     - release queue and the credit outputs, crd_init
   * - rob_ring_node, rob_registers
     - clk_ring, clk_core
     - ring node, configuration and status registers, handshakes to clk_core
   * - rob_clocks, rob_reset_sync
     - all
     - dividers, clock muxes, phase counter, reset synchronizers

SRAMs, clock gates, clock muxes and synchronizers sit behind wrappers (``rob_sram_bank``, ``rob_clock_gate``, ``rob_clock_mux``, ``rob_sync``). The top parameter ``NUM_BANKS`` is 8, and every size below is derived from it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - SDC period
     - Setup / hold uncertainty
   * - clk_core
     - port, middle of the south edge
     - 1.0625 GHz
     - 941 ps
     - 28 / 8 ps
   * - clk_rx
     - divide by 2 of clk_core, on the block
     - 531.25 MHz
     - 1,882 ps
     - 56 / 8 ps
   * - clk_tx
     - divide by 4 of clk_core, on the block
     - 265.625 MHz
     - 3,764 ps
     - 113 / 8 ps
   * - clk_ring
     - port, west edge, asynchronous
     - 156.25 MHz
     - 6,400 ps
     - 192 / 8 ps
   * - clk_scan
     - port, west edge, shift mode only
     - 100 MHz
     - 10,000 ps
     - 300 / 8 ps

The SDC period of 941 ps is the 941.18 ps of 1.0625 GHz rounded down. There are two modes, ``func`` and ``shift``, with one SDC each.

Tree roots
~~~~~~~~~~

``rob_clocks`` makes the four tree roots, each through a clock mux that selects clk_scan when ``test_mode`` is high:

- core tree: clk_core
- rx tree: the rx divider
- tx tree: the tx divider
- ring tree: clk_ring

The dividers are two flops clocked from the clk_core root net, ahead of the core tree, and placed beside the clk_core pin. They drive only the clock muxes. clk_rx and clk_tx are generated clocks created on the cell output after each divider flop.

Divider alignment
~~~~~~~~~~~~~~~~~

``div_rst_n`` is a timed clk_core input. A register on the core tree captures it, and while the captured value is 0 the divider flops are held at 0 and the phase counter is held. ``test_mode`` holds the divider flops as well. Let E0 be the clk_core rising edge at which that register first samples ``div_rst_n`` high. The first rising edges of clk_rx and clk_tx are at E0+1, the next core edge. After that clk_rx rises at E0+1+2n and clk_tx at E0+1+4n.

The PCS and the packet processor divide the same root, so the chip releases ``div_rst_n`` in a fixed root cycle to keep our clk_rx and clk_tx in phase with theirs. The Integration notes give the cycle.

Phase rule
~~~~~~~~~~

``core_phase[1:0]`` is a clk_core register. It is 0 in the core cycle that begins at a clk_tx rising edge and then counts 1, 2 and 3, so clk_rx rising edges begin the cycles of phase 0 and 2. While the dividers are held it stays at 3, so the first released cycle is phase 0.

Paths between clk_core, clk_rx and clk_tx are timed as synchronous paths of one core period in each direction. There is no false path, multicycle path or clock group among these three clocks. Core logic keeps to these rules:

- An rx flop takes a core register's value at the end of a core cycle of odd phase, and a tx flop at the end of phase 3.
- A core register takes an rx flop's value at the end of a cycle of even phase, and a tx flop's at the end of phase 0. Both are one core period after launch.
- Core logic never reads the divider flops. They clock about 250 ps ahead of the core leaves and would fail hold at FF.

Crossings to and from clk_ring use a two-flop synchronizer or a request/acknowledge handshake. Each is bounded by ``set_max_delay -ignore_clock_latency`` of at most 941 ps, with the hold check removed.

Modes
~~~~~

In ``func``, ``test_mode`` and ``scan_enable`` are 0. In ``shift`` both are 1 by case analysis, clk_scan drives all four roots, the dividers are held and clk_scan is the only clock defined.

Resets
------

Each domain has its own active-low asynchronous reset input, synchronized by ``rob_reset_sync`` with three flops of the domain's clock. When the input falls, the first two flops are set or cleared at once. The last flop has its set and clear tied off and takes the asserted level at the next rising edge, so the synchronized reset rises just after the first edge after the input falls, and the domain's flops take it at the second. The synchronized reset falls just after the third edge after the input rises. Every other flop takes a synchronous active-high reset from its domain's synchronizer, because ASAP7 has no scan flop with an asynchronous reset. Since the synchronized reset changes only just after an edge of its own clock, every synchronous reset, enable and clock-gate enable that it reaches is a timed path, and no register can take the reset in some bits and not in others at one edge. The synchronizer flops are the only flops with asynchronous set or clear pins and are not scanned. In ``test_mode`` the synchronized resets are forced inactive.

The last flop samples a level that can change anywhere in the period. If it goes metastable, it has at least one core period (941 ps) to settle before any flop samples the synchronized reset, which is the allowance of a two-flop synchronizer. The flops of its own domain sample it a whole period of their clock later, and the core's synchronizer of the rx reset one core period later. If it settles at the old level, it takes the new one at the next edge, and the reset acts one edge later. An input that falls within the last flop's setup time of an edge can therefore take effect at the third edge after it falls instead of the second.

``div_rst_n`` also sets or clears the first two flops of the rx and tx synchronizers, since their clocks stop while the dividers are held. Their last flops take the asserted level at E0+1, the first divided edge after the release, so the rx logic is in reset from E0+3 and the tx logic from E0+5. The flush already clears the transmit register at E0+1. The core reads the rx reset into the flush through a two-flop synchronizer on clk_core, whose input also takes ``div_held`` delayed by one core cycle. ``div_held`` falls one core cycle before the rx reset rises at E0+1, so without that cycle the flush would drop for three core cycles and rise again.

Two more synchronizers of three flops, ``u_rx_held`` on clk_rx and ``u_tx_held`` on clk_tx, are set at once by ``div_held`` alone, in every stage. They mask ``crd_init``, ``crd_valid`` and ``pkt_valid`` while the dividers stop clk_rx and clk_tx, because the output registers see no clock edge then and would show their last or power-up values. They are the only asynchronous paths to an output. They release just after the third edge after E0, at E0+5 on clk_rx and E0+9 on clk_tx, which is one edge after the rx and tx resets first clear those registers, so the outputs do not change at the release. The Interface specification (Outputs during reset) gives the value of every output while its clock is held.

No port accepts a transfer while the logic behind it is in reset. Fabric beats are ignored while ``crd_init`` is high, ``pkt_valid`` is low during a tx reset, and ``ring_in`` is ignored during a ring reset.

Effect of each reset
~~~~~~~~~~~~~~~~~~~~

- ``core_rst_n``, ``rx_rst_n`` or ``div_rst_n``, alone or together, flush the block. Every stored cell, the window state, the credit queue and the status counters are cleared, and no credit is returned for the flushed cells. ``crd_init`` rises at a clk_rx edge early in a core or rx reset, or without a clk_rx edge just after the clk_core edge that samples ``div_rst_n`` low, and stays high until the flush is done. When it falls the fabric reloads its full allotment and restarts every source's sequence numbers at 0, where the reorder state starts.
- ``tx_rst_n`` alone drops the beat in the transmit output register and holds ``pkt_valid`` low. The packer stalls and keeps its beats. If the first beat handed over after the reset begins with the continuation of a cell, the first end marker that follows carries ``pkt_end_err``.
- ``ring_rst_n`` alone resets the ring node and the ring-side registers and holds ``ring_out_valid`` low. Traffic continues on the TIMEOUT value that the core holds, and a read of TIMEOUT returns the ring side's reset value until the next write.

Minimum lengths
~~~~~~~~~~~~~~~

The lengths hold with the clocks running. A domain's flops take the synchronized reset at every edge from the second after the input falls to the third after it rises, each one edge later if the input changes within setup time of an edge. A reset of N cycles of its own clock therefore reaches its own flops at N + 1 edges at least, and a flop needs only one. Each minimum length also gives every clock that the reset reaches at least four edges while the input is low, which covers a reset asserted in any cycle of a transfer between clocks.

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 56

   * - Reset
     - Minimum length
     - Time
     - What it must reach
   * - core_rst_n
     - 16 clk_core cycles
     - 15.1 ns
     - The flush in the core, ``crd_init`` and the receive hold on clk_rx, and the transmit register on clk_tx. Sixteen core cycles hold four clk_tx edges.
   * - rx_rst_n
     - 8 clk_rx cycles
     - 15.1 ns
     - The rx logic, and the core flush through a two-flop synchronizer (two core cycles), which again reaches the transmit register on clk_tx. Eight clk_rx cycles hold four clk_tx edges.
   * - div_rst_n
     - 16 clk_core cycles
     - 15.1 ns
     - The same flush as a core reset. clk_rx and clk_tx stop, so the first two flops of the rx and tx synchronizers are held asynchronously. The rx and tx flops clear at the second edge after the release (E0+3 and E0+5) and again until the synchronizers release, and the transmit register already at E0+1 by the flush.
   * - tx_rst_n
     - 8 clk_tx cycles
     - 30.1 ns
     - Only the transmit register, which clears at the second clk_tx edge. The packer stalls because no beat is taken.
   * - ring_rst_n
     - 8 clk_ring cycles
     - 51.2 ns
     - The ring node and the ring-side registers, which clear at the second clk_ring edge. The core side of each handshake sees the ring side at rest two core cycles later and needs no minimum.

Data path
---------

Receive
~~~~~~~

A fabric beat is 64 bytes in four rows of 16. A cell starts on any row, and its byte n then lies on lane n mod 16, so unstriping is a fixed byte permutation within the beat. The start beat carries the start row, source, sequence number and length. A cell of L bytes uses ceil(L/16) rows and ceil(L/32) chunks of 32 bytes (chunk i holds bytes 32i to 32i+31). A beat holds at most one cell start and one cell end. ``rob_receive`` realigns the rows into chunks, so one beat can complete up to three chunks. A cell whose ``fab_len`` is outside 64 to 256 is treated as errored, and framing then uses the length clipped to that range. The exact beat format is in the Interface specification.

The block never refuses a beat. Every stage from the input register to the bank write accepts a full beat in every clk_rx cycle.

Storage
~~~~~~~

- Data: NUM_BANKS single-port ``fakeram7_64x256`` banks of 64 words, one 32-byte chunk per word (2 KB a bank, 16 KB at 8 banks).
- Chunk i of a cell goes to bank (start + i) mod NUM_BANKS. The allocator takes the start bank whose covered banks have the largest minimum free count, with ties going to the lowest index at or after a rotating pointer.
- Descriptors: one ``fakeregfile_128x64`` addressed by {source, sequence mod 16}. A descriptor holds the length, the start bank, eight 6-bit word addresses and an error flag.
- Each bank takes one access per core cycle. A write never waits for another write and waits at most one core cycle for a read, so every write reaches its bank no later than the cycle after the one planned for it.
- The allocator plans the writes of a beat in the rx cycle that carries its lane data: chunks of the cell in progress in the even-phase cycle, chunks of a cell that starts in the beat in the odd-phase cycle. A planned write may yield when its bank has no write planned in the next core cycle. A read then takes the macro first, and the write follows in the next cycle.
- The allocator claims a bank for a planned write that cannot yield and for a write that yielded in the cycle before. The gather never reads a claimed bank. A read therefore never meets a write that cannot move, and a yielded write never meets a read or another write.

Bank timing
~~~~~~~~~~~

A read request is registered in the bank slice in cycle t, the macro is accessed in t+1, and the read data is registered at the bank at the end of t+1 with no logic between the macro output and that register. A read bus register near the packer takes it in t+2.

A write planned for cycle t loads the write data register from the receive lanes at the end of t. Its request is registered in t+1, or in t+2 when it yields, and the bank slice then keeps its word address for that cycle. A yielded write still finds its data in the register, because a write yields only when no other write is planned for its bank in t+1.

- Each bank is clocked a branch and a leaf stage ahead of its slice registers (Clock distribution). The clock trial measured 46 to 54 ps at SS and 27 to 33 ps at FF at placement, and the lines below take 50 ps at SS.
- The read cycle leaves about 690 ps for the wire from the macro to the slice register. That is 941 ps plus the 50 ps of the early bank clock, less the macro's clock-to-output of 218 ps (240 ps with the 10% derate that its typical-only view carries), about 30 ps of setup and 28 ps of uncertainty (*estimate*).
- The write path keeps 941 - 50 - 50 - 28 = 813 ps for the slice register and the wire to the macro, whose setup is 50 ps (*estimate*).
- The macro inputs need 50 ps of hold, against about 50 ps of clock-to-output for a flop at FF. The early bank clock covers most of this (the lead is about 30 ps at FF, which leaves hold at the macro inputs a thin positive margin of about 9 ps behind SLVT slice flops), which removes most of the hold buffers that some 2,250 macro inputs would otherwise need (*estimate*).

Credits and the window
----------------------

Cell and chunk credits
~~~~~~~~~~~~~~~~~~~~~~

The fabric holds 16 cell credits for each source, one shared pool of CHUNK_POOL chunk credits, and one head reserve for each source. A cell of k chunks takes one cell credit of its source and either k chunks from the pool or, if it is the source's head and that reserve is unused, the head reserve. The fabric records for each cell whether it used the reserve, and its k.

The credit count holds back one word per source in every bank for that source's head cell (8 words a bank). The allocator reserves no word for it. A head cell covers each bank at most once, so under the send rule a credited head always finds a word. A fabric that breaks the send rule can see a head dropped for space like any other cell. ALLOC_RESERVE words a bank are kept back as well, so that a credited cell always finds a free word in every bank it covers, although the pool is counted over the whole store and the start-bank rule cannot always find equally free banks.

The window
~~~~~~~~~~

Each source has a window of 16 slots, addressed by sequence mod 16 and spanning expected(s) to expected(s)+15 mod 256. A slot is EMPTY, PENDING (past the window check and being written), STORED (every chunk and the descriptor written) or DROPPED (with its chunk count).

- At a cell's start beat, a cell outside the window or on a slot that is not EMPTY is dropped and counted, and no credit is returned. Its credit is already accounted for, since it is a late cell after its skip, a duplicate or a fabric fault.
- A cell in the window on an EMPTY slot becomes PENDING and the allocator takes a word in every covered bank. If some covered bank has no free word the slot becomes DROPPED and the cell is counted as a drop for space.
- At the end beat, ``fab_err`` or a bad length makes the slot DROPPED, frees its words and counts an error drop. Otherwise the slot becomes STORED once the descriptor and the last chunk are written.

Release
~~~~~~~

Cells are released strictly in sequence order at the head of each source:

- A STORED head is selected for delivery and released when the last of its chunk reads is issued. Its words are freed then.
- A DROPPED head is selected and enters the chunk stream as an entry without chunks. It is released when it reaches the head of the stream.
- An EMPTY head that has timed out is skipped in the same way and released with ``crd_lost``.

Drop and skip entries wait in the stream so that the credit messages of a source leave in sequence order. A drop released at selection could overtake the last read of the cell before it.

Every release sends exactly one credit message, so a credit is returned exactly once per sequence number. The message carries the source, the chunk count (0 for a lost cell), ``crd_lost`` and ``crd_seq``, which is the released number + 1. The fabric then returns the cell credit, and returns the chunks to the pool or the reserve as it recorded. For a lost cell it restores the chunks from its own record.

``crd_seq`` also names the fabric's new head(s), the one cell of that source that may use the head reserve. Because release waits for the last chunk read, the previous head's reserve words are already free when the next head is named. Credit messages leave from a queue in release order, one per clk_rx cycle at most. A beat holds at most one cell start, so cells arrive at most one per clk_rx cycle and one message per clk_rx cycle keeps up. Every selection reserves a queue entry, and a cell, drop or skip is selected only while the queued messages plus the selected but unreleased entries are fewer than the queue depth. Without the reservation a last chunk read and a drop selection in one cycle can push two messages into one free entry. The queue is at least five entries deep (three descriptors in flight plus two), so it never throttles selection at line rate.

crd_init
~~~~~~~~

``crd_init`` is high while a core, rx or divider reset is in effect and until the flush is done. It is a clk_rx register like the rest of ``crd_*``, set by the synchronized rx reset at the next clk_rx edge and by the core flush through the core-to-rx crossing, so no path runs from ``rx_rst_n`` or ``core_rst_n`` to the pin. ``crd_valid`` is cleared in every cycle that sets ``crd_init``. While the dividers are held there is no clk_rx edge, so ``u_rx_held`` forces ``crd_init`` high and ``crd_valid`` low from just after the clk_core edge that samples ``div_rst_n`` low until E0+5. The clk_rx registers show the same values themselves from E0+1. When it falls the fabric reloads 16 cell credits per source, CHUNK_POOL and the reserves, sets head(s) to 0 and restarts every source's sequence numbers at 0. The fabric sends nothing while ``crd_init`` is high, and a cell sent before ``crd_init`` rises must never arrive after it falls.

Sent numbers
~~~~~~~~~~~~

The fabric reports on ``fab_sent_*``, on any clk_rx cycle and independent of ``fab_valid``, the number it will give a source's next cell. Every number below it has then been sent. It repeats this for every source with outstanding cell credits at least once every 64 clk_rx cycles. The block keeps sent(s) per source, reset to 0. A cell lost on the link therefore becomes visible even when nothing later in its window arrives, for instance when a burst uses all 16 credits of a source and every cell of it is lost.

When expected(s) advances from a value equal to sent(s), sent(s) advances with it, so sent(s) is never behind expected(s). Otherwise a sent(s) that fell 240 or more behind expected(s) would read as 1 to 16 ahead modulo 256 and time out a head that was never sent.

Reorder timeout
---------------

The head of source s (slot expected(s)) times out when it is EMPTY, and sent(s) is 1 to 16 ahead of expected(s) mod 256 or a later slot of the window is not EMPTY, continuously for TIMEOUT core cycles. TIMEOUT is a register (16 bits, reset 1,024 core cycles or 964 ns).

- PENDING and DROPPED heads never time out, so the timeout cannot race a head that is being written.
- A start beat of source s that carries expected(s) holds off the timeout of s in that core cycle. The timeout reads the slot register, so without the hold-off it could skip a head in the very cycle that its pending mark is made.
- On expiry the head is skipped, released with ``crd_lost`` and counted as lost.
- A cell that arrives after its skip is outside the window. It is dropped and counted, and no credit is returned. This holds only if the cell arrives before 240 more numbers of its source have been released, because it would then fall inside the window again. The fabric must bound a cell's lifetime below that.

TIMEOUT must exceed the longest time a cell can trail a later cell of its source, or trail the sent number that covers it, through the fabric and the PCS. That figure belongs to the chip.

Gather and packer
-----------------

Selection
~~~~~~~~~

``rob_reorder`` selects one cell, or one drop or skip release, per core cycle, round-robin over the sources whose heads are ready. The expected number advances at selection. Selection and the descriptor read are pipelined with up to three descriptors in flight, so a new cell can be selected in every core cycle.

Chunk stream
~~~~~~~~~~~~

The gather reads chunks as one stream in selection order, up to two per core cycle. It issues the next two chunks of the stream, across a cell boundary too, when they are on different banks and neither bank is claimed by a write in that cycle. Otherwise it issues only the first, or none. Chunk order never changes.

Words are freed when their read is issued, and a freed word is not written again before its read has taken place. The allocator can take a word two cycles after the read that frees it, and the first write of the word is registered at the bank three cycles after that at the earliest, or four when it yields. The read request is registered one cycle after issue.

A cell is marked STORED in the cycle in which the lane control shows its end, before its last chunks are written. Its last write request is registered at the bank by the fourth cycle after the mark, which is the case of a cell that ends in its start beat and whose last write yields. Selection, the descriptor read and the cut into the stream register its first read request in the seventh cycle after the mark at the earliest, so the macro reads the word three cycles after it was written. In simulation each bank checks that every read finds its word written since the last read of that word. The mark does not wait for a write that yields, so yields add nothing to the first-byte latency.

Gather to packer
~~~~~~~~~~~~~~~~

All signals are in the core domain and arrive in one cycle. Lane 0 comes before lane 1, and lane 1 is valid only with lane 0.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - in_valid
     - 2
     - to packer
     - chunk valid per lane
   * - in_data
     - 2 x 256
     - to packer
     - chunk data
   * - in_bytes
     - 2 x 6
     - to packer
     - valid bytes, 1 to 32, the low bytes of the chunk
   * - in_first, in_last
     - 2 each
     - to packer
     - first and last chunk of a cell
   * - in_src
     - 2 x 3
     - to packer
     - source, with in_first
   * - gather_idle
     - 1
     - to packer
     - nothing in flight and nothing issued this cycle
   * - space_bytes
     - 10
     - to gather
     - free bytes of the 512-byte packer buffer (register)
   * - space_freed
     - 1
     - to gather
     - the transmit side has taken a beat, whose 128 bytes are free from the next cycle

``space_bytes`` counts every chunk presented before this cycle and any hole left by a flushed beat. The gather keeps the bytes it has issued but not yet presented and never lets them exceed the free space, so the read pipeline never stalls.

The gather checks the space against a register of its own, the headroom. Each cycle it loads ``space_bytes``, plus 128 when ``space_freed`` is high, less the bytes in flight and issued in that cycle. In a cycle where ``gather_idle`` is high it also sets aside 128 bytes, because the packer may flush a beat in that cycle and leave a hole of up to 127 bytes. A chunk issues when the headroom is at least 32 bytes and a pair when it is at least 64, whatever their byte counts. The issue decision then compares a register with a constant, and the subtraction runs beside it.

Packing
~~~~~~~

The packer buffer holds four 128-byte beats. A chunk read that a bank write delays by a cycle can cost the packer a clk_tx edge, and three beats leave no room to recover it around the four cycles from issue to presentation, so a mix of lengths at line rate reached only 31.1 to 31.6 bytes per core cycle. Four beats reach 32 in the workload run with about 64 bytes to spare, since the run still reaches 32 with the buffer cut to 448 bytes. Each chunk is rotated by its byte offset mod 32 into a 64-byte window and written with byte enables, so the tail of one cell is never overwritten by the start of the next.

- Bytes are contiguous. A cell starts at the byte after the previous cell's end, except after a flushed beat, when it starts at byte 0 of the next beat.
- A beat is handed to ``rob_transmit`` at a clk_tx edge once it is full. It may be flushed partly filled only in a cycle where ``gather_idle`` is high, a cell has ended at the current write position and no full beat is left for the transmit side. The gather often drains ahead of the fabric at line rate, and a flush while full beats still wait would spend bus time on padding that is never made up. The bytes after the last end of a flushed beat are padding.
- A beat holds at most two cell starts and two cell ends. Each marker gives the byte index, and a start also gives the source.
- A beat's space is freed as soon as the transmit side reports it taken.

On the packet bus a beat transfers at a clk_tx edge when ``pkt_valid`` and ``pkt_ready`` are both high, and ``pkt_*`` stay stable until then. After a tx reset a receiver treats a start marker inside an open cell as an error of the open cell, in addition to the ``pkt_end_err`` rule under Resets.

Store and forward
-----------------

A cell is selected only when its slot is STORED, that is once it has been received in full. A cell with ``fab_err`` is therefore dropped before any of its bytes leave. ``fab_err`` is read only on the beat that holds a cell's last byte and covers that whole cell, so in a beat that holds the end of one cell and the start of the next it applies to the ending cell.

Configuration and status
------------------------

The registers live in the clk_ring domain, behind the ring node. A node forwards every valid message one clk_ring cycle later, and answers a request that carries its own ``ring_node_id``. The message format and the register map are in the Interface specification.

- TIMEOUT reaches clk_core through a request/acknowledge handshake. The data is held stable while the request is up, so a write during traffic is safe. The core keeps its copy through a ring reset alone.
- The status counters (cells in, cells out, drops by cause and lost cells) are 32 bits, wrap, count in clk_core and are cleared by the core flush. A request/acknowledge handshake copies them to clk_ring, and a read returns the latest copy.

Scan
----

There are 32 scan chains of mux-D flops, from ``scan_in[i]`` to ``scan_out[i]``. Our script swaps every flop for its ASAP7 scan equivalent before global placement and stitches the chains by location after it. The reset synchronizers and the divider flops are left out. No chain mixes clock domains, so no lockup latch is needed, and the chains are split between domains in proportion to their flops and balanced within 10%. With about 13,900 flops a chain holds about 435. No chain ends on the first stage of a synchronizer.

In the RTL ``scan_in`` is unread and ``scan_out`` is tied to 0. Clock gates are ASAP7 ICG cells whose test enable is ``test_mode``. We shift a pattern through every chain on the routed netlist with our own simulation.

Verification
------------

The testbench ``moreen_rob_tb`` reaches the block only through its ports. A fabric model, a packet processor model and a ring model keep to the Interface specification, and a reference model checks every cell, credit message, counter and register response. Each run is one entry of the bench's run list, named by its ``+test=`` argument. Four runs start from a random state (Verilator's ``+verilator+rand+reset+2`` with a fixed ``+verilator+seed+N``, which also fills the SRAM models), and the others start from zeros.

Two checks run in every test:

- From the first clk_core edge until E0+1, every clk_core sample taken while the dividers are held shows ``crd_init`` high and ``crd_valid`` and ``pkt_valid`` low. This covers power-up and every divider reset, as the Interface specification (Outputs during reset) requires. After a divider reset ``pkt_valid`` also stays low at the first four clk_tx edges.
- With the divided clocks running, every change of ``crd_*``, ``pkt_*`` and ``ring_out_*`` follows a rising edge of its own clock.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Content
   * - test=workload
     - mix of lengths in multiples of 16 at line rate, packet bytes per core cycle
   * - test=fixed
     - 64, 128, 192, 256 and 80 bytes at line rate
   * - test=arbitrary
     - every byte length, reordering in the window, back-pressure and idle beats
   * - test=latency
     - first-byte latency for every start row and both rx phases
   * - test=errors
     - drops, duplicates, lost cells, window edges, timeout races, a fabric that ignores its credits
   * - test=reserve
     - head reserve under flood, bank skew, long back-pressure, drain after back-pressure at 65, 97 and 225 bytes
   * - test=ring
     - register access, forwarding, TIMEOUT writes during traffic
   * - test=timeout
     - each source's timeout, sent numbers, TIMEOUT up to 65535
   * - test=resets
     - each reset alone and all together, from a random start
   * - test=crossings
     - each reset in each cycle of a transfer between clocks, from a random start
   * - test=random (two seeds)
     - power-up at the minimum reset lengths from a random start, random traffic and random sets of resets, then eight line-rate runs of 1,000 cells of the workload mix

Two checks judge the packet bus at every clk_tx edge, because at line rate the bus has no spare beat to make up a miss:

- In the drain of test=reserve the fabric sends each of the three lengths at line rate while its credits last, and ``pkt_ready`` is held low in six windows of 200 to 375 clk_tx cycles. After each stall, every clk_tx edge with ``pkt_ready`` high must carry a full beat while at least 640 bytes of fully received cells wait, of which at least 128 bytes arrived 24 or more core cycles earlier. The first edge after ``pkt_ready`` rises is not judged, since its beat was launched during the stall.
- Each line-rate run in test=random starts from an empty block and must carry a full beat at every clk_tx edge after 64 edges of warm-up, until the fabric has sent its last cell. No row may wait for credit.

Reset tests
~~~~~~~~~~~

Every flushing reset is followed by the same checks: ``crd_init`` is sampled high at the third clk_rx edge after an rx reset falls, by the fourth after a core reset falls and from E0+1 after a divider reset, the fabric model sends a stray cell in every clk_rx cycle while ``crd_init`` is high and none of them may be taken, no credit returns for a flushed cell, the counters read 0 plus the new traffic, every source restarts at 0 and the credits balance at the end. The lengths are the minimum lengths under Resets unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Scenario
     - Run and check
     - What it checks
   * - core reset alone in mid-traffic, with 15 cells held behind a delayed head
     - test=resets, core_reset_*
     - the flush checks
   * - rx reset alone in mid-traffic
     - test=resets, rx_reset_*
     - the flush checks, with ``crd_init`` still low after the first clk_rx edge that follows the fall
   * - divider reset alone in mid-traffic
     - test=resets, divider_reset_*, divided_clock_phase
     - the flush checks, and the outputs change only on edges of the restarted clocks
   * - tx reset alone in mid-traffic, six times, with a beat held and with ``pkt_ready`` high
     - test=resets, tx_reset_damaged_cell, tx_reset_inside_cell
     - a held beat offered unchanged up to the second clk_tx edge after the fall, ``pkt_valid`` low from that edge until the next beat is loaded, the held beat never repeated, ``pkt_end_err`` on the first end after a continuation, stored cells and credits kept
   * - ring reset alone in mid-traffic
     - test=resets, ring_reset_keeps_timeout
     - a request taken at the first clk_ring edge after the fall is answered, ``ring_out_valid`` is low from the second, requests during the reset are not answered, TIMEOUT reads 1024, the skip of a lost head still follows the core's TIMEOUT of 300 within 48 core cycles
   * - an access in the first cycle after a core, rx or divider reset
     - every \*_recovery check
     - the fabric still holds cells when ``crd_init`` falls, sends a beat in the first clk_rx cycle after it, and that cell is delivered
   * - an access in the first cycle after a tx reset
     - test=resets, tx_reset_first_cycle, and test=crossings, tx_reset_phase_*
     - with ``pkt_ready`` high the next beat is loaded at the fourth clk_tx edge after the release and taken at the fifth
   * - an access in the first cycle after a ring reset
     - test=resets, ring_request_first_cycle_after_reset
     - a read sent at the fourth clk_ring edge after the release is answered
   * - all five resets together at their minimum lengths, asserted in one core cycle (the ring reset at the next clk_ring edge)
     - test=resets, all_resets_minimum_*
     - the flush checks, with the tx reset and the held outputs inside the divider reset
   * - all five resets together, the core reset (32 cycles) outlasting the divider reset
     - test=resets, all_resets_*
     - the flush checks
   * - power-up from a random state, each reset released after its minimum length in its own clock
     - test=random, power_up (two seeds)
     - the held outputs from the first clk_core edge, then the whole run
   * - core, rx, tx and divider resets asserted in each of the four core cycles of a clk_tx period
     - test=crossings, core_reset_phase_*, rx_reset_phase_*, tx_reset_phase_*, divider_reset_phase_*, divided_clock_phase_*
     - the flush checks, the tx reset checks and the first beat after it, and the clock phase after the divider reset
   * - ring reset in each clk_ring cycle of a TIMEOUT transfer, in 20 steps of two core cycles from the write response
     - test=crossings, ring_reset_in_timeout_transfer, counters_ring_reset_step_*
     - the core uses the old or the new value (both seen), a later write reaches the core, a request taken at the first clk_ring edge after the fall is answered and those during the reset are not, and the status copies are right after each reset
   * - core reset in each core cycle of a TIMEOUT transfer, in 40 steps of one core cycle from the write response
     - test=crossings, core_reset_in_timeout_transfer
     - after the flush the core uses the TIMEOUT that the register holds, and the first beat after ``crd_init`` falls is taken
   * - random sets of resets at random times, one to two minimum lengths long
     - test=random, random_round_*
     - the flush checks, and the whole run continues

Every check added for these scenarios was seen to fail on a copy of the RTL with a small fault: a tx reset synchronizer of four stages (the first beat after a tx reset is taken 12 core cycles after the third edge, not 8), a receive stage that is not held while ``crd_init`` is high, a ring reset that leaves the TIMEOUT handshake sending, a TIMEOUT that is sent to the core only once per write, a phase counter that keeps its value while the dividers are held (test=crossings fails first after the divider reset asserted in phase 1, and test=resets at power-up, where the counter keeps its random start value), a transmit register whose valid bit has no reset, domain reset synchronizers whose last stage is set by the input at once, so that each reset acts at the first edge after it falls (``crd_init`` rises a clk_rx edge early, a held beat is dropped a clk_tx edge early and a ring request at the first clk_ring edge goes unanswered), and the RTL of the frozen commit, whose credit and packet outputs show their last or power-up values while the dividers are held.

Two limits of the bench are known:

- A phase counter that restarts two core cycles late after a divider reset passes every run. The tx handshakes hold their values for a whole clk_tx period, so in a simulation without delays the offset changes nothing at the ports. The phase rule rests on timing analysis.
- The fabric model sends no stray sent-number message while ``crd_init`` is high, so the rule that such messages are ignored is not checked.

Sizes and margins
-----------------

First-byte latency
~~~~~~~~~~~~~~~~~~

For an in-order 256-byte cell that starts on row 0, with no contention, in core cycles:

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - fabric pin to input register (one clk_rx cycle)
     - 2
   * - remaining three beats of the cell
     - 6
   * - unstriping and realignment
     - 2
   * - bank and descriptor write, STORED mark
     - 2
   * - selection and descriptor read
     - 4
   * - chunk read
     - 2
   * - read bus register
     - 1
   * - packer
     - 3
   * - wait for a clk_tx edge, at most
     - 4
   * - total
     - 26

The budget is counted to the clk_tx edge that launches the beat onto ``pkt_*``. The testbench counts from the clk_rx edge at which the block captures the first beat to the clk_tx edge at which the packet processor takes the beat with the first byte, one clk_tx cycle (4 core cycles) after launch, so its figure is the budget less the first line plus 4. The limit of 32 is applied to the bench's figure.

Measured by test=latency, which sweeps start rows 0 to 3 with the start beat in each of the two rx phases of a clk_tx period, one cell at a time:

.. list-table::
   :header-rows: 1

   * - start row
     - 256 bytes, phase 0
     - 256 bytes, phase 2
     - 64 bytes, phase 0
     - 64 bytes, phase 2
   * - 0
     - 28
     - 30
     - 20
     - 22
   * - 1 to 3
     - 32
     - 30
     - 24
     - 22

The worst case is 32, exactly the limit: a 256-byte cell that starts on row 1 to 3 spans a fifth beat, and a start beat in the cycle just after a clk_tx edge waits longest for the next one. Any further cycle on the path from capture to the packet port fails the run.

Throughput
~~~~~~~~~~

- Fabric bus: 64 bytes per clk_rx cycle is 32 bytes per core cycle. Cells whose length is a multiple of 16 fill every row. The worst case is 65-byte cells, which use 5 rows (80 bytes), giving 26 bytes per core cycle, or 221 Gb/s at 1.0625 GHz, still above 200 Gb/s.
- Packet bus: 128 bytes per clk_tx cycle is also 32 bytes per core cycle. The packet bus has no spare rate, so at line rate the packer must hand over a full beat at every clk_tx edge.
- Writes: a beat completes at most three chunks, that is 1.5 bank writes per core cycle. Sustained, 65- to 80-byte cells give 3 chunks per 5 rows, or 2.4 chunks per clk_rx cycle and 1.2 writes per core cycle.
- Reads: 32 payload bytes per core cycle need at most 32 x 3 / 65 = 1.48 chunk reads per core cycle (65-byte cells, when stored cells drain after back-pressure) and 1.0 for 64-byte cells. The gather issues up to two.
- Banks: the demand is at most about 3 accesses per core cycle against 8 available. What limits the reads is a read meeting a write that cannot yield, or two chunks on one bank.
- Selection: 64-byte cells at line rate need one selection every two core cycles, and selection runs at one per cycle.
- Stream input: the gather cuts at most two chunks of one cell into the stream per cycle, so a cell of 3 chunks takes two cycles. Cells of 65 bytes then enter the stream at 32.5 bytes per core cycle against the 32 needed, and the eight-entry window keeps that margin while a read waits.

Reads and writes do not meet at random. The writes of a cell sweep the banks in the direction of the chunk stream, two banks per full beat, or about one bank per core cycle, and the start-bank rule tends to start a new cell on the banks whose words the reads have just freed. If every write took its bank first, the faster read stream would catch up with the write position and then follow it at the write rate, blocked in one cycle and reading a pair in the next. With yields the stream passes the writes, which then follow one cycle behind it. A read now waits only for a bank with writes planned in two consecutive cycles, or for a write that yielded in the cycle before, which lies behind the stream.

We measured two cases at 8 and 9 banks, with yields and, for comparison, with every write taking its bank first. Two extra runs in a copy of the testbench count the clk_tx edges without a beat. They are not in the bench's run list.

- Drain after back-pressure: all eight sources send cells of one length at line rate and use each credit as soon as it returns. ``pkt_ready`` is low for a random 800 to 1,500 core cycles and then high for 400 clk_tx edges, six times. An edge counts when ``pkt_ready`` is high while at least 640 payload bytes of cells whose last beat entered the block 20 or more core cycles earlier have not yet left it. The faster drain empties that backlog sooner, so fewer edges count with yields.
- Line rate: lengths of 64 to 256 bytes in steps of 16, uniformly distributed over random sources, with ``pkt_ready`` always high. Every edge from the 64th on counts, 40,000 edges in each of eight runs.

No counted edge may go without a beat.

.. list-table::
   :header-rows: 1

   * - Edges without a beat
     - 8 banks, write first
     - 8 banks, yields
     - 9 banks, write first
     - 9 banks, yields
   * - drain, 225 bytes
     - 129 of 2,400
     - 0 of 1,202
     - 0 of 1,024
     - 0 of 1,024
   * - drain, 97 bytes
     - 0 of 656
     - 0 of 498
     - 0 of 443
     - 0 of 443
   * - drain, 80 bytes
     - 0 of 2,400
     - 0 of 2,400
     - 0 of 2,400
     - 0 of 2,400
   * - drain, 65 bytes
     - 18 of 415
     - 0 of 319
     - 1 of 294
     - 0 of 289
   * - drain, 64 to 256 bytes in steps of 16
     - 0 of 2,400
     - 0 of 2,400
     - 0 of 2,400
     - 0 of 2,400
   * - line rate, 64 to 256 bytes in steps of 16
     - 2 of 320,000
     - 0 of 320,000
     - 2 of 320,000
     - 0 of 320,000

With every write first, the first chunk of the stream is on a claimed bank in 37% of the cycles of the 225-byte drain at 8 banks, which leaves 30.3 bytes per core cycle while cells wait, and in 5.9% of the cycles of a line-rate run. With yields these are 0% and 0.05%.

Credit pool
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Formula
     - Words at 8 banks
   * - store
     - NUM_BANKS x 64
     - 512
   * - head reserve
     - NUM_BANKS x 8
     - 64
   * - allocation reserve
     - NUM_BANKS x ALLOC_RESERVE
     - 352
   * - CHUNK_POOL
     - NUM_BANKS x (64 - 8 - ALLOC_RESERVE)
     - 96

The Protocol model sets ALLOC_RESERVE at 44 words a bank, which gives CHUNK_POOL = 8 x (64 - 8 - 44) = 96 chunks (3 KB). The bound comes from a counting argument for the start-bank rule as it stands. The fabric can have at most Q = CHUNK_POOL + 8 x NUM_BANKS words credited at once, and no drop for space is possible while Q is at most 161 at 8 banks (170 at 9 banks, ALLOC_RESERVE 46, CHUNK_POOL 90). The argument is conservative, and a sequence that holds cells behind a missing head while it empties one bank shows that the smallest safe reserve is at least about 26. At 6 or 7 banks a cell of 7 or 8 chunks covers some banks twice, so neither the head reserve of one word per source nor the bound holds. The rules as written hold for 8 and 9 banks only. Note that at most 161 of the 512 words are ever credited, so about two thirds of the data banks' capacity is kept back by the reserve. A tighter bound or a better start-bank rule would give that capacity to the pool, and is open.

The pool has to cover the credit loop at line rate. We count only the pool, not the head reserves.

- 80-byte cells need the most chunks per payload byte among lengths that fill the bus, 3 chunks for 80 bytes, or 1.2 chunks per core cycle at 32 bytes per cycle.
- Such a cell holds its chunk credits in the block for about 17 core cycles, from the fabric pins to the credit message on the ``crd_*`` pins (2 for the input register, 2 for its second beat, 8 for unstriping, write and selection, 2 for its reads and 3 for the credit queue and register).
- 96 chunks then last 96 / 1.2 = 80 core cycles, which leaves about 63 core cycles (31 clk_rx cycles) for the fabric's own part of the loop.

The cell credits are tighter for a single source. One source alone with 64-byte cells has 16 x 64 = 1,024 bytes in flight, which is 32 core cycles at line rate. The block's part of its loop is about 14 core cycles, so the fabric's part must stay under about 18 core cycles for that source to reach line rate alone. With two or more sources sending, each source's credits cover twice that time or more.

The small pool also limits reordering. Cells held behind a missing head keep their chunks, and one source can hold up to 15 x 8 = 120 chunks, more than the whole pool. The other sources can then send only their head cells on the reserve until the missing cell arrives or times out. A start-bank rule that may pick any k banks with the most free words, with a bank mask in the descriptor instead of a start bank, would raise the bound to Q = 217 (ALLOC_RESERVE 37, CHUNK_POOL 152).

Cells and area
~~~~~~~~~~~~~~

The first estimate was 13,910 flip-flops, about 29,000 logic cells and 48,000 to 52,000 placed cells, with the synthesized cells at about 6,100 um2 and the macros at 12,730 um2 (8 x 33.25 x 46.8 um for the banks and 8.36 x 33.6 um for the descriptor RAM), 18,830 um2 in all. The synthesis netlist of the frozen RTL at NUM_BANKS = 8 (``build/flow/1_synth.v``, 94,134 standard cells of 11,770 um2) is about twice that, so the planned size is now taken from that netlist, unit by unit.

The table below is generated by ``scripts/unit_sizes.tcl`` (``make unit-sizes``) from the synthesis netlist. Yosys keeps the hierarchical name of every register, clock gate, clock mux and macro, so these are counted in their unit by name (16,206 standard cells and the 9 macros). ABC's logic cells are named ``_N_``, as are 6 registers, and these are attributed by connectivity:

- A cell whose fan-out cone reaches the registers, clock gates or SRAM inputs of one unit only belongs to that unit, the unit that captures its result (74,102 cells).
- A cell whose cone reaches several units, or only output ports, belongs to the one unit that launches all of its inputs (3,164 cells). The 33 cells that drive only constant outputs (``scan_out``) are counted at the top level.
- The remaining 629 cells are shared by units. Where all of these units fall in one row of the table, the cell is counted in that row. The 400 cells left join units of different rows, mostly the allocator with the bank slices (175) and the descriptor RAM wrapper with reorder and gather (127).

Every cell has a register or a port in its fan-out, so none is left out. The read buses are the gather's input registers and are counted with reorder and gather. Logic cells include the clock gates, and the area leaves out the macros.

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimated flops
     - Flops
     - Logic cells
     - Area (um2)
   * - receive
     - 1,300
     - 1,996
     - 6,352
     - 1,130
   * - bank slices (8)
     - 4,240
     - 4,160
     - 7,130
     - 1,829
   * - allocator
     - 800
     - 1,055
     - 7,946
     - 1,043
   * - descriptor RAM wrapper
     - n/a
     - 137
     - 597
     - 88
   * - reorder, gather, read buses
     - 1,120
     - 1,872
     - 15,744
     - 1,982
   * - packer
     - 4,450
     - 4,990
     - 29,033
     - 4,138
   * - transmit
     - 1,100
     - 1,067
     - 7,227
     - 944
   * - credit
     - 100
     - 180
     - 723
     - 116
   * - ring and registers
     - 800
     - 703
     - 2,649
     - 443
   * - clocks, resets, top level
     - n/a
     - 20
     - 153
     - 18
   * - shared by several rows
     - n/a
     - 1
     - 399
     - 38
   * - no register or port load
     - n/a
     - 0
     - 0
     - 0
   * - total
     - 13,910
     - 16,181
     - 77,953
     - 11,770

- Flops are 16% over the estimate. Receive, reorder with gather, the packer and the allocator make up most of the difference, and the descriptor RAM wrapper's 137 registers were not estimated.
- Logic is 2.7 times the estimate. The packer alone has 29,033 cells, and with reorder and gather the two rows hold 57% of the logic. 8,397 of the logic cells are buffers.
- A bank slice has 520 flops and 889 to 898 logic cells (about 229 um2), most of them selecting its write data from the receive lanes. That is about 1,410 cells before any hold buffer, where the estimate gave 1,200 with hold buffers.

Planned placed cells
^^^^^^^^^^^^^^^^^^^^

The placed size adds the cells that the layout stages insert. ``scripts/cell_classes.tcl`` (``make cell-classes``) counts the cells of a database by class, and the measured figures below come from the placement and the final layout of the frozen netlist (runs place 3 and final 1). Taps, row ends, fill and decap are not counted.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Area (um2)
     - Basis
   * - function cells
     - 85,740
     - 12,348
     - the 94,134 synthesized cells, less 8,392 of synthesis's 8,397 buffers, which timing-driven placement removes, and the 2 tie cells counted below (the same in place 3 and final 1)
   * - tie cells
     - 116
     - 5
     - one for each constant load (place 3)
   * - port buffers
     - 1,843
     - 135
     - one on every signal input and output (1,841 in place 3), and one each on clk_core and clk_scan
   * - design and setup repair
     - 8,507
     - 1,053
     - 7,450 in place 3, almost all from timing-driven placement, and 1,057 more by final 1
   * - clock tree
     - about 750
     - about 160
     - leaf groups of at most 24 clock pins, which give about 300 clock gates for the 7,168 gated registers (282 more than the 25 of synthesis) and about 380 leaf buffers for the other 9,000 clock pins, and about 85 trunk, H-tree and SRAM tap buffers
   * - hold buffers
     - about 3,000
     - about 220
     - the first plan's allowance for scan shift and the SRAM inputs, which holds only once skew is within 80 ps and each SRAM leads its slice
   * - placed cells
     - about 100,000
     - about 13,900
     -

With the taps (135 um2) and the macros, that is 58% of the present core (304.1 x 152.3 um). This replaces the requirements' estimate of about 48,000 placed cells.

The hold allowance is not yet confirmed. Final 1, with 170 ps of skew on clk_core, has 117,914 placed cells of 15,423 um2, and 19,569 of them are hold buffers. Of these, 8,808 lead only to SRAM inputs, 3,518 only to scan inputs, 4,124 only to other register inputs, 9 to output ports and 3,110 to a mix. The first hold repair after the new clock tree will show how many remain.

Floorplan
---------

Outline
~~~~~~~

At 53% starting utilization the core needs 18,830 / 0.53 = 35,530 um2, which is 267 x 133 um at 2:1. We take a die of about 270 x 135 um with the long edge south. The die is finalized from the first synthesis, and it grows slightly if the bank channels prove short.

The frozen RTL synthesizes to 94,134 standard cells of 11,770 um2, and with the macros' 12,730 um2 the block needs 24,500 um2. At 53% starting utilization and 2:1 that gives a die of 306.2 x 154.4 um, which the floorplan uses (52.9% at the start). The outline is fixed from then on, since its area is a locked goal, and the floorplan no longer derives it from the netlist. The cell count is about twice the estimate above because the wide data paths map to many small ASAP7 cells.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit a2a3cc0, the last commit that changed ``rtl/``. Coverage of that RTL by the bench is 100% of lines and of branches. After the freeze an RTL change needs a reason from a timing or layout report, a review finding or a failing test, and the reason is given in the commit.

Pins
~~~~

- South edge, west to east: ``fab_data`` lanes 0 to 15 (each lane's 32 bits ascending), the fabric sideband and ``fab_sent_*``, the credit return, the packet sideband, then ``pkt_data`` from byte 127 to byte 0 (bits descending). clk_core and ``div_rst_n`` sit at the middle of the edge, with the dividers and root muxes beside them. These are 1,635 pins on M5 along 270 um, one every 3.4 tracks of 48 nm.
- West edge, south of the west bank column: clk_ring, clk_scan, the resets, ``test_mode``, ``scan_enable``, ``scan_in``, ``ring_in_*`` and ``ring_node_id``.
- East edge, south of the east bank column: ``ring_out_*`` and ``scan_out``.

The pin-order file ``constraints/pin_order.cfg`` lists every pin in this order.

Macros
~~~~~~

The banks form a U along the west, north and east edges, all flush with the north edge:

- two banks stacked on the west edge, mirrored so that their pins face east, one row (0.27 um) apart
- four along the north edge in two facing pairs with a pin channel between each pair
- two stacked on the east edge, with their pins facing west, one row apart

The north band thus holds six banks (6 x 33.25 = 199.5 um) and four channels in the remaining 104.6 um. A channel gets one share of 17.43 um for each bank whose pins face it, so the channels are 17.4, 34.9, 34.9 and 17.4 um wide from west to east. The two stacked banks of each side column and the row between them take 93.87 um of the 152.28 um core height (2_floorplan summary of place 5), which leaves 58.4 um below them for the south band and the side pins. Each bank's slice logic sits in the channel beside its pins and spills into the centre below. The row between the stacked banks is needed because the upper bank's ``rd_out[0]`` pin lies 48 nm above its lower edge, and the wire that leaves it on M4 must keep 72 nm from the wide M4 obstruction of the bank below. With the banks abutting, the router left a spacing violation at that pin in each side column.

The centre below the north row holds the allocator, reorder, gather, the descriptor RAM and the ring registers. The south band holds ``rob_receive`` in the west third behind the fabric pins, and ``rob_packer`` and ``rob_transmit`` in the east two thirds behind the packet pins. Macros have a halo, and soft blockages keep the placer from crowding the channel mouths.

Crossing placement
~~~~~~~~~~~~~~~~~~

The two widest transfers between clocks each have one core period (941 ps). The lane registers of ``rob_receive`` (clk_rx) load the write data registers of every bank (clk_core), and the beat buffer of ``rob_packer`` (clk_core) loads the packet data registers of ``rob_transmit`` (clk_tx). The slow side of each has time to spare for wire. A clk_rx register path has 1,882 ps, and the 850 ps input budget leaves 1,032 ps from the fabric pins to the input registers. The packet data registers have 3,764 - 1,500 = 2,264 ps to the pins. We therefore place each crossing pair close together and let the clk_rx and clk_tx stages carry the distance to the edge.

- A lane register feeds the same bit of all eight banks, so its net spans the whole bank arc wherever the register stands, and global placement alone leaves it beside the fabric pins in the south-west, up to 351 um from the write data of bank 6. The point nearest the farthest bank is the middle of the arc, under the back-to-back banks of the north row, where the descriptor RAM stands. The 768 lane registers are held there during global placement, in two blocks of about 17 x 17 um either side of the RAM's halo, with one register width left free after each register for the input muxes and the lane buffers. The input registers stay at the pins, and the row stage settles between them and the lane blocks. Three copies of the lane registers, one held beside each bank group, were tried in place 8 and dropped. Synthesis shares their input mux, so the side copies moved the bank-arc span from the lane outputs to their inputs, while the north copy still spanned four banks, and the global-route demand at placement rose by 29% (overflow 7,446 against 1,143).
- A packet data register loads one bit of the packer's beat buffer through a 4:1 mux. Global placement pulls it towards its pin, up to 154 um from the four packer words it loads from. After global placement it moves to the middle of those words, together with the mux cells that serve it alone, and its output wire to the pin is paid from the 2,264 ps.

.. list-table::
   :header-rows: 1

   * - Registers
     - Place
     - Reason
   * - ``u_receive.lane_data`` (768)
     - held either side of the descriptor RAM during global placement
     - clk_rx to all eight banks on clk_core in one core period
   * - other ``rob_receive`` registers
     - free, between the fabric pins and the lane blocks
     - clk_rx paths of 1,882 ps, 1,032 ps from the pins
   * - ``u_transmit.pkt_data`` (1,024)
     - moved beside their packer words after global placement
     - clk_core to clk_tx in one core period, 2,264 ps to the pins

The beat select of the packer (``u_packer.send_beat``) drives the mux of all 1,024 packet data bits and stays where global placement puts it, behind the buffer chain that placement builds for it. Moved to the middle of its loads it lost 118 ps at placement, and with the chain removed design repair rebuilt it as 22 buffers in series.

We measured the placement before and after this change on one netlist, at the end of the placement stage, at SS with ideal clocks. The slack at global route comes from a five-round global route of the placed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - clk_rx to clk_core, longest register pair
     - 351 um
     - 196 um
   * - clk_rx to clk_core, 95th percentile of register pairs
     - 274 um
     - 179 um
   * - lane to bank write data, worst setup, placement estimate
     - 296 ps
     - 292 ps
   * - lane to bank write data, worst setup, global route
     - 95 ps
     - 119 ps
   * - clk_core to clk_tx, worst setup, placement estimate
     - 65 ps
     - 105 ps
   * - clk_core to clk_tx, worst setup, global route
     - 31 ps
     - 76 ps
   * - packet data register to its farthest packer word
     - 154 um
     - 17 um
   * - global route overflow
     - 3,875
     - 1,391

Note that the placement estimate hides most of the wire on the lane nets. At global route the lane paths lose about 175 ps against it, and design repair at placement leaves them alone because their estimated slack is large. These nets must be repaired at global route.

Layers and power
~~~~~~~~~~~~~~~~

Signals use M1 to M7. Power straps use only M8 and M9, and via stacks reach the M1 and M2 rails and the banks' M4 supply stripes. The supply pins are on M9. Static IR drop must stay within 3% of the supply on each rail. We analyse it with 4 mW per data bank and 2 mW for the descriptor RAM, 34 mW for the macros, plus the logic's power from the workload run.

The grid is built up from the rails. VDD and VSS straps on M9 are the block's supply pins and alternate every 2.16 um, so that any channel wider than 2 x 2.16 + 0.4 = 4.72 um between halos holds a full strap of each net. Every rail meets every M9 strap of its own net in a stack of single cuts from V2 to V8, and the banks' M4 stripes are reached the same way. The M8 straps lie on every ninth rail of each net and join the M9 straps through that rail's stacks. They are 2.43 um apart, so any channel along the rows wider than 2 x 2.43 + 0.2 = 5.06 um holds one of each. We centre each M8 strap on a rail of its own net because the nearest M8 pad of the other net (188 by 40 nm, set by the layer's minimum area) then stands a full row away, 0.15 um from the strap's edge, where the deck asks for 0.12 um.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch for each net
   * - M1, M2
     - rails on every row boundary, joined by V1 along their length
     - 18 nm
     - 0.54 um
   * - M8
     - straps centred on rails, VDD and VSS 2.43 um apart
     - 0.2 um
     - 4.86 um
   * - M9
     - vertical straps and block pins, VDD and VSS 2.16 um apart
     - 0.4 um
     - 4.32 um

Each stack blocks two M3 tracks and two or three M5 and M7 tracks. In the south band that is 3% of the M3 tracks and 7% of the M5 and M7 tracks, and under 0.3% of the track length on M4 and M6.

Clock tree targets
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - clk_core
     - clk_rx, clk_tx
   * - insertion delay from the clk_core port, SS
     - under 350 ps (aim 300 to 340)
     - under 420 ps
   * - skew within the domain, SS and FF
     - under 80 ps
     - under 80 ps
   * - skew to clk_core at every crossing register pair, SS and FF
     - (reference)
     - under 80 ps

Clock distribution
~~~~~~~~~~~~~~~~~~

The clock trees are built by our own script from the floorplan, with every buffer at a computed position. The tree builder of the flow is not used. The first layout used the stock tree builder, which balanced the 25 clock gates against the free registers with three delay buffers and reached 483.7 ps of insertion and 170.3 ps of skew on clk_core at SS. The structure below removes that cause.

- clk_core and clk_scan each enter through a BUFx12f beside their pin. The divider flops and the clock muxes sit behind the clk_core buffer, so no register hangs on a port net. A repeater beside the core, rx and tx muxes keeps the clk_scan edge sharp over the 150 um from its west-edge pin.
- The select input of each clock mux comes from ``test_mode``, which both modes hold constant, so design repair passed it over. After the gates were cloned it was one net of 439 loads with 3.9 ns of slew on route 6, and the timer carries the worst slew at a cell output into the next stage whatever input it comes from, so the core mux passed 179 ps of slew into the trunk at SS where its clock input gives 17 ps. Every design repair from placement to the ECO therefore lifts the case analysis of ``test_mode`` and ``scan_enable`` while it runs, and frees the clock muxes for it, since repair cannot buffer a net ahead of a pin of a cell kept from it.
- The root cells are sized for speed (DFFHQNx3 dividers, BUFx12f divider buffers, AO22x2 muxes), because the divided clocks start one divider flop and one buffer after clk_core.
- The core tree puts one column of taps in each of the four pin channels of the north row, where the bank slices are. The channels lie symmetrically about the middle, so two horizontal H levels of BUFx16f reach all four with equal wire, and three vertical levels cut each column into eight taps. The horizontal levels run 8 um above the south edge, driven straight from a BUFx24 beside the core mux, and a BUFx16f riser carries each column from there to its middle (68 um on the vertical layers). An arm longer than 50 um gets a repeater of its level's kind at its middle. Trunk, H-tree and riser nets are routed at double spacing and the default width (at double width their vias broke the rectangle-only rule of M4 and M5).
- The horizontal levels first ran through the middle of the core, from a trunk end below the descriptor RAM. Through that middle, between the lane registers and the banks, the bank data fills the horizontal layers (5 to 9 of the 8.9 M6 tracks of each 0.57 um row on groute 8, against 0 to 3 in the 14 um above the south edge, while M7 carried 0 to 3 guides a row anywhere). The global router took the first level, about 95 um drawn, round through the south over 239 um, the detailed router followed, and route 7 read its far end 43.8 ps late at SS with 133 ps of slew: clk_core insertion came out 384.7 ps against 338.8 ps estimated. Route 6 did the same over 303 um. The global-route stage now rejects a layout in which an upper tree net is routed more than 1.5 times its pin box plus 10 um, and the clock report's global-route estimate uses the stage's routing resources.
- Below each tap, branch buffers (BUFx12f) drive at most eight leaf drivers. A leaf drives at most 24 clock pins within 30 um, which keeps clock-pin slew near 40 ps at TT.
- Every clock gate is cloned by location. The registers of a gate are cut into leaf groups like the free registers, and each group gets its own copy of the gate (ICGx5) with the same enable and test enable, in the place of a leaf buffer (BUFx4f). ICGx5 and BUFx4f have the same delay within 2 ps from 15 to 30 fF at SS, TT and FF, so gated and free leaves arrive together at every corner and no branch needs delay buffers.
- The tx tree covers the box of its registers with a trunk and a small H-tree of three levels, and has no branch level. The rx registers lie in two blocks far apart (the receive logic behind the fabric pins and the lane registers either side of the descriptor RAM), so a grid of taps over their box would leave some taps with 31 leaves and others with 2. Instead the rx leaf groups are cut by bisection into eight clusters of equal size, a cluster that has groups on both sides of a macro is cut again there, and each cluster gets a tap at its centroid. At global route, a tap whose cluster lay on both sides of the descriptor RAM reached the leaves on the far side 75 ps late. Why the global route made that net so slow was not found (the RAM obstructs M1 to M4, and clocks route on M5 to M7), but cutting the clusters there removed it. The cut does not yet reach the leaf groups (design review L4). With the divider flop and its buffer counted, they have about as many stages as the core tree, so in ``func`` their leaves land with the core leaves. The ring tree has a trunk and one tap level, since clk_ring has no crossing timed as synchronous.
- In ``shift`` clk_scan reaches the rx and tx muxes without the divider flop and its buffer, and the ring mux beside its own pin, so without a correction these trees land earlier than the core tree there. A chain of BUFx2 at the clk_scan input of each of these three muxes delays it until the mean arrival of the tree's free registers meets the core's at SS, within half a buffer. On the tree of cts 8 this took 5 buffers for rx, 6 for tx and 13 for ring, which were early by 81.0, 87.6 and 210.1 ps at placement parasitics and ended within 7 ps. The chain is matched at SS only. At FF the ring tree stays 23.8 ps early, because the core, rx and tx paths share the 150 um wire to the clk_scan repeater, whose delay hardly scales with the corner (design review L1). In ``func`` the muxes block these inputs.
- Each SRAM clock pin gets a BUFx16f beside it, fed from the net above the nearest tap. The SRAM then runs a branch and a leaf stage ahead of its slice registers. The lead is made of cell delays, so it keeps its sign at FF, where the tap wire of the first layout put the SRAMs 77 ps behind their write data registers.
- Finally, tap, branch and leaf cells are resized step by step until the mean slow-corner arrival below each lies within a few picoseconds of the median of its level.

We measure insertion, skew and crossing skew with our own script at SS and FF, at placement, at global route and on the routed extraction. The figures and runs are in the README.

A tree net must not share its name with a cell. In a SPEF a node NAME:N is read as pin N of the instance NAME where one exists, so the timer found none of such a net's nodes and left it with no wire at all. Up to route 6 the tree builder named each net after its buffer, so the 648 tree nets were timed without wires on every routed extraction of the hand-built trees, and the routed clock figures of route 6 were about 125 ps low at SS (clk_core 244.2 ps before the nets were renamed, 371.5 ps after). Global-route estimates do not go through a SPEF and were not affected. Tree nets now carry the suffix ``_net``, and the ECO stage renames any clash it finds before extraction.
