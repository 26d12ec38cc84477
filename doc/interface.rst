Moreen-ROB interface
====================

Moreen-ROB takes cells from the fabric PCS on a 512-bit bus, returns credits to the fabric, and delivers the cells of each source in sequence order on a 1,024-bit valid/ready packet bus. Configuration and status are reached over the chip's register ring. This note gives what is seen at every port and register, in enough detail to verify the block from its ports. The Moreen-ROB specification gives the design behind it.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 12 49

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk_core
     - in
     - 1
     -
     - core clock, 941 ps
   * - div_rst_n
     - in
     - 1
     - clk_core
     - divider reset, active low, timed
   * - clk_ring
     - in
     - 1
     -
     - ring clock, 6.4 ns, asynchronous to clk_core
   * - clk_scan
     - in
     - 1
     -
     - scan clock, 10 ns, shift mode only
   * - core_rst_n, rx_rst_n, tx_rst_n, ring_rst_n
     - in
     - 1 each
     - async
     - domain resets, active low
   * - test_mode, scan_enable
     - in
     - 1 each
     - static
     - 0 in functional mode
   * - scan_in
     - in
     - 32
     - clk_scan
     - scan chain inputs
   * - scan_out
     - out
     - 32
     - clk_scan
     - scan chain outputs, 0 in functional mode
   * - fab_valid
     - in
     - 1
     - clk_rx
     - beat valid
   * - fab_data
     - in
     - 512
     - clk_rx
     - beat data, striped by lane
   * - fab_sop
     - in
     - 1
     - clk_rx
     - a cell starts in this beat
   * - fab_sop_row
     - in
     - 2
     - clk_rx
     - row at which it starts
   * - fab_src
     - in
     - 3
     - clk_rx
     - source of the starting cell
   * - fab_seq
     - in
     - 8
     - clk_rx
     - its sequence number
   * - fab_len
     - in
     - 9
     - clk_rx
     - its length in bytes, 64 to 256
   * - fab_err
     - in
     - 1
     - clk_rx
     - the cell that ends in this beat is damaged
   * - fab_sent_valid
     - in
     - 1
     - clk_rx
     - sent-number message valid
   * - fab_sent_src
     - in
     - 3
     - clk_rx
     - its source
   * - fab_sent_seq
     - in
     - 8
     - clk_rx
     - the number the fabric will give that source's next cell
   * - crd_valid
     - out
     - 1
     - clk_rx
     - credit message valid
   * - crd_src
     - out
     - 3
     - clk_rx
     - its source
   * - crd_chunks
     - out
     - 4
     - clk_rx
     - chunk credits returned, 0 to 8
   * - crd_seq
     - out
     - 8
     - clk_rx
     - released sequence number + 1
   * - crd_lost
     - out
     - 1
     - clk_rx
     - the released cell was skipped by the timeout
   * - crd_init
     - out
     - 1
     - clk_rx
     - flush in progress, the fabric must not send
   * - pkt_valid
     - out
     - 1
     - clk_tx
     - beat valid
   * - pkt_ready
     - in
     - 1
     - clk_tx
     - the packet processor takes the beat
   * - pkt_data
     - out
     - 1024
     - clk_tx
     - beat data, byte i at ``pkt_data[8i+7:8i]``
   * - pkt_start
     - out
     - 2
     - clk_tx
     - start markers
   * - pkt_start_byte0, pkt_start_byte1
     - out
     - 7 each
     - clk_tx
     - byte index of a cell's first byte
   * - pkt_start_src0, pkt_start_src1
     - out
     - 3 each
     - clk_tx
     - source of that cell
   * - pkt_end
     - out
     - 2
     - clk_tx
     - end markers
   * - pkt_end_byte0, pkt_end_byte1
     - out
     - 7 each
     - clk_tx
     - byte index of a cell's last byte
   * - pkt_end_err
     - out
     - 2
     - clk_tx
     - the cell that ends at this marker is damaged
   * - ring_in_valid
     - in
     - 1
     - clk_ring
     - ring message valid
   * - ring_in_data
     - in
     - 64
     - clk_ring
     - ring message
   * - ring_node_id
     - in
     - 8
     - static
     - this node's id on the ring
   * - ring_out_valid
     - out
     - 1
     - clk_ring
     - ring message valid
   * - ring_out_data
     - out
     - 64
     - clk_ring
     - ring message

Inputs are sampled at the rising edge of their clock, and outputs change only just after a rising edge of their clock, including when a reset is asserted with the clocks running. The divider reset is the one exception, as described in Outputs during reset. A field that its valid or marker bit does not qualify carries no meaning and may hold any value.

Clocks
------

clk_rx and clk_tx are the divide-by-2 and divide-by-4 of clk_core, made inside the block. The fabric and the packet processor divide the same root and use the same phase. A register on clk_core captures ``div_rst_n``. The divider flops still make their normal step at the clk_core edge that first samples ``div_rst_n`` low, and from the next edge on, while the captured value is 0, both divided clocks are held low. A divided clock that rises at the sampling edge therefore has a short last high phase of one core period. Let E0 be the clk_core rising edge at which ``div_rst_n`` is first sampled high. clk_rx then rises at core edges E0+1+2n and clk_tx at E0+1+4n (n = 0, 1, 2 ...). Every clk_tx rising edge is therefore also a clk_rx and a clk_core rising edge.

clk_ring has no phase relation to the others. clk_scan is used only in shift mode and is not toggled in functional mode.

Fabric bus
----------

Beat format
~~~~~~~~~~~

A beat is 64 bytes in four rows of 16 bytes. Beat byte 16r + l (row r = 0 to 3, lane l = 0 to 15) is carried on ``fab_data[32l + 8r +: 8]``, so each 32-bit lane holds byte l of every row, row 0 in its low byte. A beat is taken at every clk_rx edge where ``fab_valid`` is high. A beat with ``fab_valid`` low is idle and carries nothing, and idle beats may appear anywhere, also inside a cell.

Cells
~~~~~

A cell of L bytes (64 to 256) occupies ceil(L/16) consecutive rows, counting only valid beats. A cell that starts at row s of a beat has its byte n at beat byte 16s + n, continuing into the following valid beats. The bytes after byte L-1 in the cell's last row are padding. The next cell may start at the row after the previous cell's last row or at any later row. A beat holds at most one cell start and at most one cell end. Rows that belong to no cell carry nothing.

The beat in which a cell starts has ``fab_sop`` high with the cell's header:

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - fab_sop_row
     - row of the cell's byte 0
   * - fab_src
     - source, 0 to 7
   * - fab_seq
     - sequence number, counting 0 to 255 and wrapping, per source
   * - fab_len
     - length in bytes

``fab_sop`` and the header are read only when ``fab_valid`` is high. ``fab_err`` is read only on the beat that holds a cell's last byte, and covers that whole cell. In a beat that holds the end of one cell and the start of the next, it covers only the ending cell.

A cell whose ``fab_len`` is outside 64 to 256 has a bad length. It is framed with its length clipped to that range (a ``fab_len`` of 10 occupies 4 rows, one of 300 occupies 16) and is treated like a cell with ``fab_err``. A cell of L bytes holds ceil(L/32) chunks of 32 bytes, and a bad-length cell is charged the chunks of its clipped length.

While ``crd_init`` is high the fabric sends nothing, and any beat or sent-number message is ignored.

Credits and the window
----------------------

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - sources
     - 8
   * - cell credits per source (window)
     - 16
   * - chunk size
     - 32 bytes, 2 to 8 chunks per cell
   * - CHUNK_POOL, shared chunk credits
     - 96 (512 words, less 64 head words and 352 held back)
   * - head reserve
     - one per source

CHUNK_POOL is NUM_BANKS x (64 - 8 - ALLOC_RESERVE), with NUM_BANKS = 8 and ALLOC_RESERVE = 44 words per bank as set by the Protocol model. A change of either changes CHUNK_POOL and nothing else at the ports.

Fabric send rule
~~~~~~~~~~~~~~~~

The fabric numbers each source's cells in order and keeps, per source, its cell credits (16 after ``crd_init`` falls), its head number head(s) (0 after ``crd_init`` falls) and whether its head reserve is in use. It may send cell n of source s with k chunks when s has a cell credit and one of these holds:

- k chunk credits are left in the pool. It takes them.
- n equals head(s) and the head reserve of s is unused. It takes the reserve.

Either may be used when both hold. The fabric records for each cell the chunk count and whether it took the reserve. A cell, once sent, uses no further credit, even if the link loses it or delays it.

Credit messages
~~~~~~~~~~~~~~~

Each source's cells are released in sequence order, and every release gives exactly one credit message, so the fabric receives exactly one message for every number it sent, in order for each source. A message is valid in each clk_rx cycle where ``crd_valid`` is high. There is at most one per cycle, and messages of different sources interleave in any order.

.. list-table::
   :header-rows: 1

   * - Release
     - crd_chunks
     - crd_lost
     - Counted as
   * - cell delivered on the packet bus
     - k
     - 0
     - CELLS_OUT
   * - cell with ``fab_err`` or a bad length
     - k
     - 0
     - DROP_ERROR
   * - cell dropped for space
     - k
     - 0
     - DROP_SPACE
   * - head skipped by the timeout
     - 0
     - 1
     - LOST

``crd_seq`` is the released number + 1, so crd_seq - 1 is always the oldest number of that source that the fabric has not yet had back. On a message the fabric returns the cell credit and returns the k chunks to the pool, or frees the head reserve, as it recorded for that cell. For a lost cell (``crd_lost`` = 1) it does the same from its own record. It then sets head(s) to ``crd_seq``.

A delivered cell is released once the block has started to read its last chunk, which is before it leaves on the packet bus. The fabric may send the cell named by ``crd_seq`` on the reserve in the clk_rx cycle after the message, while earlier cells of that source are still being read, and the block stores it.

When every cell the fabric sent has had its message, the fabric again holds 16 cell credits per source, CHUNK_POOL chunks and every reserve. A fabric that keeps the send rule never sees a drop for space, and DROP_SPACE stays 0. A fabric that sends without chunk credits can see drops for space. A cell that finds no free word in a bank it covers is released in its turn with ``crd_chunks`` = k and ``crd_lost`` = 0, and is counted in DROP_SPACE. The store then holds at most 64 cells of 256 bytes.

Window and drops
~~~~~~~~~~~~~~~~

The block keeps per source the expected number expected(s), the oldest number not yet released, and accepts numbers expected(s) to expected(s)+15 (mod 256). A fabric that keeps the send rule sends only numbers in that window. At its start beat a cell is handled as follows:

- In the window and not seen before: accepted.
- Outside the window (a cell after its skip, or a fabric fault): dropped, counted as DROP_WINDOW, no credit message.
- In the window with the same number already accepted (a duplicate, also while the first copy is still being received): dropped, counted as DROP_WINDOW, no credit message. The first copy is not affected.

An accepted cell with ``fab_err`` or a bad length is dropped at its end beat and counted as DROP_ERROR, but it keeps its place: its credit message leaves when it reaches the head, after the messages of every earlier number.

Sent numbers and the timeout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fabric sends ``fab_sent_seq`` for source ``fab_sent_src`` on any clk_rx cycle, with or without a beat and without credit. It is the number the fabric will give that source's next cell, and every number below it has been sent in full. The fabric repeats it for every source that has cell credits out at least once every 64 clk_rx cycles. The block's copy sent(s) is 0 after a flush.

The head of a source times out when no cell with its number has been accepted and either sent(s) is 1 to 16 ahead of expected(s) (mod 256) or a later number of the window has been accepted, without a break for TIMEOUT core cycles. The head is then skipped: its credit message has ``crd_lost`` = 1 and ``crd_chunks`` = 0, LOST counts it, and the copy of that cell that arrives later is outside the window.

A head that has been accepted never times out, even when its start beat and the expiry fall in the same core cycle. A skipped cell must reach the block fewer than 240 numbers after its skip, or it could fall into the window again. TIMEOUT must therefore exceed the longest time a cell can trail a later cell of its source, or trail a sent number that covers it, in the fabric. Below that, a cell in transit may be skipped, and it is then dropped as a late cell.

crd_init
~~~~~~~~

``crd_init`` is high while the block flushes after a core, rx or divider reset. The fabric samples it high at the fourth clk_rx rising edge after ``core_rst_n`` or ``rx_rst_n`` falls at the latest. After a divider reset it is already high while the divided clocks are held, so the fabric samples it high from E0+1. It falls at most 128 clk_rx cycles after the last of these resets ends. ``crd_valid`` is low while ``crd_init`` is high.

Credit messages seen before ``crd_init`` rises are valid and the fabric applies them. The divider reset also stops the clocks of the fabric and the packet processor, which are reset with it. Each drops the cell it was sending or receiving. A credit message that had not been taken at a clk_rx edge before the clocks stopped is lost with the rest of the credit state. The fabric drops its credit state and waits for ``crd_init`` to rise and fall. When ``crd_init`` falls the fabric reloads 16 cell credits per source, CHUNK_POOL chunks and every reserve, sets head(s) to 0 and restarts every source's numbers at 0. It may send a beat in the first clk_rx cycle after the one in which it sees ``crd_init`` low. A cell sent before ``crd_init`` rose must never arrive after it falls.

Packet bus
----------

A beat of 128 bytes transfers at a clk_tx rising edge where ``pkt_valid`` and ``pkt_ready`` are both high. Once ``pkt_valid`` is high it stays high, and every other ``pkt_*`` output stays unchanged, until the beat transfers or a tx, core, rx or divider reset drops it. ``pkt_ready`` may change in any cycle and has no other effect.

Packing
~~~~~~~

Cells leave in sequence order for each source. The order across sources is free, and the block serves the ready sources round-robin. A cell's bytes are contiguous and in order, and a cell may span beats.

- The next cell starts at the byte after the previous cell's last byte, possibly in the next beat.
- The block may close a beat early when it has no more data. The bytes after the last end marker of that beat are padding, and the next cell starts at byte 0 of the next beat.
- Padding appears only after an end marker with no later start marker in the same beat. A beat that does not begin with a start marker at byte 0 begins with the continuation of the open cell.

Markers
~~~~~~~

A beat holds at most two cell starts and two cell ends.

.. list-table::
   :header-rows: 1

   * - Marker
     - Fields
     - Meaning
   * - start i
     - pkt_start[i], pkt_start_byte_i, pkt_start_src_i
     - a cell of that source begins at that byte
   * - end i
     - pkt_end[i], pkt_end_byte_i, pkt_end_err[i]
     - a cell ends at that byte, damaged when the error bit is set

With one marker of a kind in a beat it is marker 0. With two, marker 0 has the lower byte index. The markers are read only when ``pkt_valid`` is high, and their index and source fields only when their bit is set. A cell with ``fab_err`` never leaves the block, so ``pkt_end_err`` is 0 except after a reset as described below.

A receiver closes a cell at its end marker. A start marker while a cell is open, or an end marker with ``pkt_end_err`` set, makes the open cell damaged, and it is discarded.

Latency and rate
~~~~~~~~~~~~~~~~

For an in-order 256-byte cell with no other traffic and ``pkt_ready`` high, the first byte transfers at most 32 core cycles after the clk_rx edge that captures the cell's first beat. With ``pkt_ready`` high and the fabric sending at line rate with lengths that are multiples of 16, the packet bus carries 32 payload bytes per core cycle, a full beat at every clk_tx edge.

Register ring
-------------

Message
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:56
     - node
     - node id of the request's target
   * - 55:54
     - op
     - 00 none, 01 read request, 10 write request, 11 response
   * - 53
     - error
     - set in a response to an unknown address
   * - 52:48
     - zero
     -
   * - 47:32
     - address
     - byte address of the register
   * - 31:0
     - data
     - write data, read data or 0

Forwarding
~~~~~~~~~~

A message is taken at every clk_ring edge where ``ring_in_valid`` is high. The node drives a message on ``ring_out_*`` in the clk_ring cycle after the one in which it was taken, so every message passes with a latency of exactly one cycle, and ``ring_out_valid`` is low in every other cycle.

- A read or write request whose node field equals ``ring_node_id`` is served and leaves as a response (op 11) with the same node field and address.
- A read returns the register's value in the data field.
- A write updates the register and returns the written data. A write to a read-only register changes nothing and is answered the same way.
- An access to an address not in the map returns error = 1 and data 0.
- Every other valid message, including responses and messages for other nodes, leaves unchanged.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ID
     - RO
     - 0x524F_4201
     - block identification
   * - 0x04
     - TIMEOUT
     - RW
     - 1024
     - [15:0] reorder timeout in core cycles, 1 to 65535; [31:16] read as 0
   * - 0x10
     - CELLS_IN
     - RO
     - 0
     - cells whose start beat was taken, whatever their fate
   * - 0x14
     - CELLS_OUT
     - RO
     - 0
     - cells selected for delivery on the packet bus
   * - 0x18
     - DROP_WINDOW
     - RO
     - 0
     - cells outside the window, duplicates included
   * - 0x1C
     - DROP_ERROR
     - RO
     - 0
     - cells with ``fab_err`` or a bad length
   * - 0x20
     - DROP_SPACE
     - RO
     - 0
     - cells that found no free word
   * - 0x24
     - LOST
     - RO
     - 0
     - heads skipped by the timeout

The counters are 32 bits and wrap. They count in the core and are cleared by the flush. The ring side holds a copy that is at most 64 clk_ring cycles old, and a read returns that copy. Once traffic stops, CELLS_IN equals CELLS_OUT + DROP_WINDOW + DROP_ERROR + DROP_SPACE. A TIMEOUT write takes effect in the core within 32 clk_ring cycles of its response, unless a ring reset comes within that time, after which the core holds the old or the new value. A core, rx or divider reset leaves TIMEOUT as the ring side holds it, and the core takes that value again within 32 clk_ring cycles after the reset ends. The ring-side value of TIMEOUT and the core's copy are separate, so after a ring reset alone a read returns 1024 while the core keeps the value last written.

Resets
------

Every reset input is asynchronous and active low, and may fall at any time. Each is synchronized in its domain with three flops. The logic behind it enters reset at the second rising edge of its clock after the input falls. It leaves reset at the third rising edge of its clock after the input rises, and the first transfer is taken at the fourth. If a reset input changes within a flop's setup time of an edge, each edge that this specification gives for that change can come one edge later. The lengths below hold with the clocks running. In test mode the resets have no effect.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Minimum length
     - Effect at the ports
   * - core_rst_n
     - 16 clk_core cycles
     - flush; ``crd_init`` high until it is done
   * - rx_rst_n
     - 8 clk_rx cycles
     - flush; ``crd_init`` high until it is done
   * - div_rst_n
     - 16 clk_core cycles
     - clk_rx and clk_tx stop low, then restart at E0+1; flush; ``crd_init`` high until it is done; ``pkt_valid`` low until the tx logic leaves reset
   * - tx_rst_n
     - 8 clk_tx cycles
     - ``pkt_valid`` low and the beat held for the packet bus is dropped; the cells stored in the block are kept
   * - ring_rst_n
     - 8 clk_ring cycles
     - ``ring_out_valid`` low and ``ring_in`` ignored; ring-side registers return to their reset values; traffic continues on the core's TIMEOUT

Outputs during reset
~~~~~~~~~~~~~~~~~~~~

The table gives what each output shows while its clock is held and while the reset of its own domain is asserted with the clock running. clk_rx and clk_tx are held from the clk_core rising edge that first samples ``div_rst_n`` low until E0+1 (Clocks). The block never holds clk_ring.

.. list-table::
   :header-rows: 1
   :widths: 26 9 20 30 15

   * - Outputs
     - Clock
     - Clock held
     - Own reset, clock running
     - Shift mode
   * - crd_init
     - clk_rx
     - 1
     - 1 from the second clk_rx edge after ``rx_rst_n`` falls
     - scan data
   * - crd_valid
     - clk_rx
     - 0
     - 0 from the second clk_rx edge after ``rx_rst_n`` falls
     - scan data
   * - crd_src, crd_chunks, crd_seq, crd_lost
     - clk_rx
     - any value
     - any value
     - scan data
   * - pkt_valid
     - clk_tx
     - 0
     - 0 from the second clk_tx edge after ``tx_rst_n`` falls
     - scan data
   * - pkt_data, pkt_start, pkt_start_byte0/1, pkt_start_src0/1, pkt_end, pkt_end_byte0/1, pkt_end_err
     - clk_tx
     - any value
     - any value
     - scan data
   * - ring_out_valid
     - clk_ring
     - not held
     - 0 from the second clk_ring edge after ``ring_rst_n`` falls
     - scan data
   * - ring_out_data
     - clk_ring
     - not held
     - any value
     - scan data
   * - scan_out
     - clk_scan
     - 0
     - 0
     - chain outputs

The values in the held column appear just after the clk_core edge that samples ``div_rst_n`` low, a flop and a synchronizer delay after it (about 65 ps at SS). A credit message or beat launched by a divided edge at that same core edge can therefore show on ``crd_valid`` or ``pkt_valid`` for that short time. The values stay until the logic behind the port leaves reset: ``crd_init`` until the flush is done, ``pkt_valid`` until the tx logic leaves reset. This is the only case in which an output changes away from a rising edge of its own clock. It is harmless because the fabric and the packet processor are stopped by the same divider reset. A reset asserted with the clocks running reaches an output only at an edge of that output's clock, so a running neighbour never sees a change between its edges.

At power-up the chip must hold ``div_rst_n`` low together with the domain resets. The credit and packet outputs then show the held column from the first clk_core rising edge, and ``ring_out_valid`` is 0 from the second clk_ring rising edge, whatever state the flops power up in. Before those edges the outputs are not defined.

In shift mode (``test_mode`` high) the resets and the hold have no effect, and the other outputs change with the contents of the scan chains. These values carry no meaning, and the neighbours must ignore ``crd_*``, ``pkt_*`` and ``ring_out_*`` while ``test_mode`` is high.

Flush
~~~~~

A flush discards every cell the block holds, its window state, the credit messages not yet sent, sent(s) and the counters, and returns no credit for the discarded cells. A beat that was on its way to the packet bus may still transfer until ``crd_init`` falls, and a cell cut by the flush is seen by the receiver as damaged. No cell or credit message from before the flush appears after ``crd_init`` falls, and the first number of every source is then 0.

tx reset alone
~~~~~~~~~~~~~~

``pkt_valid`` is low from the second clk_tx edge after ``tx_rst_n`` falls until the tx logic leaves reset. Up to that edge the packet bus runs as usual, and a beat that transfers at it is taken. Otherwise the beat held for the packet bus at that edge is dropped and never repeated, and the block sends the beats that follow it. If the first beat after the reset begins with the continuation of a cell (no start marker at byte 0), the first end marker after the reset has ``pkt_end_err`` set. A cell cut by the dropped beat is thus seen as damaged, through that bit or through a start marker inside the open cell. The first beat after the reset is loaded at the fourth clk_tx edge after ``tx_rst_n`` rises and can transfer from the fifth. Cells and credits are not affected.

ring reset alone
~~~~~~~~~~~~~~~~

The node still forwards or answers a message that it takes at the first clk_ring edge after ``ring_rst_n`` falls, and ``ring_out_valid`` is 0 from the second. Messages taken while the node is in reset are not forwarded. Cells, credits and counters in the core are not affected, and the counter copies are refreshed after the reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome at the ports
   * - a bank read and a bank write in one cycle
     - the read goes first and the write follows one core cycle later, unless the bank has a write in that next cycle too, when the write goes first and the read waits; only latency changes
   * - a descriptor read and a write of one slot
     - cannot meet, because a slot is read only after its cell is stored
   * - a duplicate of a cell still being received
     - the duplicate is dropped as DROP_WINDOW without a credit message, and the first copy is delivered
   * - the timeout of a head against the arrival of that head
     - if the head's start beat is accepted first it is delivered, otherwise it is skipped (``crd_lost``) and its late copy counted as DROP_WINDOW; either way one credit message
   * - a ring write against a counter update
     - the counter keeps counting and the write does not change it
   * - a TIMEOUT write against a running timeout
     - a timer that is running when the new value arrives expires at either value
   * - a ring read against a counter update
     - the read returns the copy before or after the update, never a mix
   * - the end of one cell and the start of the next in one beat
     - both are taken; ``fab_err`` covers only the ending cell
   * - a credit message and the next cell sent on the reserve
     - the cell is stored even while earlier cells of its source are still being read
