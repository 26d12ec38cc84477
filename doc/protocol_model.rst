Protocol model
==============

We check the credit, window and reorder rules of Moreen-ROB with two Murphi
models under ``model/``, run by the explicit-state checker Rumur.
``messages.m`` holds the messages between the fabric and the block, and
``pipeline.m`` holds the core pipeline cycle by cycle. ``model/run.sh`` (also
``make model``) generates each verifier with four threads, compiles it with
``cc -O2 -mcx16`` and runs it with a limit of five minutes. It is not part of
CI. Rumur comes from the Debian package ``rumur``.

Both models use scalarset sources, so the checker folds states that differ only
by a renaming of the sources. Fields that carry no information in a state (the
chunk count of an empty slot, the record of a number with no cell) are
undefined so that they do not multiply the state count.

Message model
-------------

The fabric side keeps per source the cell credits, the next sequence number,
the head reserve flag and a record of every number it has sent (chunk count,
whether it took the reserve, whether the cell is still on its way). It shares
one pool of ``CHUNK_POOL`` chunk credits. It sends a cell when the send rule
allows it, may lose a cell on the way, and sends ``fab_sent`` with its next
number at any time.

The block side keeps per source the expected and sent numbers and the window of
slots (EMPTY, PENDING, STORED, DROPPED), the free word count of every bank, the
start-bank pointer and the credit queue. Cells arrive in any order. The start
beat does the window check, marks the slot PENDING and allocates the start bank
by the largest minimum free count over the covered banks, ties to the lowest
index at or after the pointer. The end beat stores the cell or drops it with
``fab_err``. A STORED or DROPPED head is released into the credit queue, and an
EMPTY head may time out whenever its conditions hold, which stands for every
``TIMEOUT`` value. A reset flushes the block and raises ``crd_init``, and its
fall reloads the fabric.

Numbers are held relative to ``expected(s)``. Every rule compares numbers only
by their distance modulo ``SEQ_MOD``, so this is exact and removes one factor of
``SEQ_MOD`` per source from the state count.

The checks are:

- every credit message is for the oldest outstanding number of its source and
  carries that cell's chunk count, or none with ``crd_lost``, so a credit
  returns exactly once per number and in order;
- the cell credits balance, ``credits + (next - expected) + queued = WINDOW``
  per source, and the pool balances against the fabric's records;
- every non-empty slot holds the cell the fabric sent under that number, with
  its chunk count, so delivery is in order and without duplicates;
- a credited cell passes the window check, and a cell that arrives after its
  skip never does;
- a credited cell finds a free word in every bank it covers;
- the words of every bank are conserved;
- from every reachable state, a state with every credit back at the fabric and
  an empty credit queue is reachable (Rumur ``liveness``), and no state lacks a
  successor.

Pipeline model
--------------

One rule firing is one ``clk_core`` cycle. Its inputs are chosen freely: a
start beat on a ``clk_rx`` edge, whether the receive side writes its next chunk
and whether that write may yield, ``fab_err`` on the last chunk, whether
eligible timeouts have expired, the source that selection picks among the ready
ones, and whether the packer hands a chunk on. An input that cannot change the
cycle (a write with no cell in progress, an expiry with no timeout armed for
the picked source, a hand-on from an empty packer) is held low, so that no
successor is generated twice. Every register is read at the start of the cycle
and written at its end, in this order of stages:

1. the write that yielded in the previous cycle, which claims its bank;
2. chunk write, where a write that cannot yield claims its bank and a write
   that may yield waits for the reads;
3. descriptor read for the cell selected in the previous cycle;
4. select, from the slot and expected registers;
5. window check, pending mark and allocation at the start beat;
6. gather reads, up to two chunks of the stream on two different banks that
   are not claimed, freed at issue, limited by the packer space;
7. the write that may yield, done now if no read took its bank and otherwise
   in the next cycle (stage 1);
8. select effects, with the expected number advanced;
9. descriptor write and STORED, or the words freed and DROPPED on ``fab_err``,
   without waiting for a last write that yielded;
10. one credit message to the fabric on each ``clk_rx`` edge.

Any write may yield, which covers the writes of the cell in progress and those
of a new cell. A yield needs a bank with no write in the next cycle. In the
model this always holds, because one cell is received at a time and its
consecutive chunks are on different banks.

Every bank word has an owner (source, number, chunk) from allocation until the
read that frees it, and a data tag set by the write. The checks are:

- a bank takes one access per cycle, whether a read, a write or a write that
  yielded;
- a word is written only by its owner, read only while owned and written, and
  returns the owner's chunk;
- a last write that yielded for a cell that ended with ``fab_err`` finds its
  word free and not yet taken by another cell;
- the descriptor read returns the selected cell;
- the credit message order and counts are checked by the fabric as in the
  message model, and credits balance;
- the same liveness property as in the message model.

A cell is marked STORED in the cycle of its last planned write. When that write
yields it is done in the next cycle, and the earliest read of the word comes in
the cycle after that (selection, then the descriptor read and the chunk read in
one cycle). The model therefore checks the last chunk of a cell with a margin of
one cycle between its write and its first read, where the RTL has three (last
write request registered by the fourth cycle after the mark, first read request
at the seventh).

Sizes and results
-----------------

.. list-table::
   :header-rows: 1

   * - run
     - size
     - states
     - time
     - result
   * - messages
     - 2 sources, window 2, numbers mod 4, 3 banks of 4 words, cells of 1 to
       3 chunks, reserve 1 (pool 3), queue 2, loss, ``fab_err``, timeout and
       reset
     - 2,213,635
     - 122 s
     - no error
   * - reserve_0
     - 2 sources, window 4, numbers mod 8, 3 banks of 4 words, cells of 1 to
       3 chunks, reserve 0 (pool 6), queue 1, no faults
     - 0.7 to 2.3 million
     - 6 to 24 s
     - fails as expected (no space)
   * - reserve_1
     - as reserve_0 with reserve 1 (pool 3)
     - 187,296
     - 9 s
     - no error
   * - pipeline
     - 2 sources, window 2, numbers mod 4, 2 banks of 3 words, cells of 1 or
       2 chunks, pool 1, queue 2, packer space 2 chunks, writes that yield
     - 1,050,012
     - 230 s
     - no error
   * - yield_late
     - as pipeline, with a write that yielded done two cycles later
     - 1,700 to 4,700
     - under 1 s
     - fails as expected (two accesses)
   * - yield_read_claimed
     - as pipeline, with no claim for a write that yielded
     - 6,300 to 16,000
     - under 1 s
     - fails as expected (two accesses)

The times are for four threads, and ``make model`` takes about seven minutes
with compilation. Liveness is included in every run and takes about three
quarters of the pipeline time, on one thread. The failing runs stop at their
first error, so their state counts depend on the thread schedule.

Planted faults
--------------

Two faults in the bank write yield are applied to a copy of ``pipeline.m`` from
``tests/faults/model/``. Each must make the checker fail, and ``run.sh`` counts
the run as passed only when it fails on the expected assertion.

``yield_late.patch`` holds a write that yielded for one more cycle, while its
claim stays in the cycle after the yield. The checker stops on "bank takes two
accesses in one cycle". In the shortest trace a cell of one chunk has its only
write yield to a read of another cell on bank 1 and is marked STORED in that
cycle. It is selected in the next cycle, and in the cycle after that its chunk
read meets the late write on bank 1.

``yield_read_claimed.patch`` drops the claim for a write that yielded. The
checker stops on the same assertion. In the shortest trace the first chunk of
source 0 yields to the reads of source 1's cell 0 on bank 0, and in the next
cycle the gather reads source 1's cell 1 from bank 0 while the yielded write is
done there.

What the models leave out
-------------------------

- The message model with faults runs at window 2. At window 4 and numbers
  mod 8 with faults it passed 15 million states in five minutes without
  finishing, so window 4 is checked only without loss, ``fab_err``, timeout and
  reset (the reserve runs).
- The pipeline model at pool 2 and a packer space of 3 chunks explored 7.5
  million states without error, but its liveness pass does not finish in five
  minutes, so ``run.sh`` runs pool 1 and a packer space of 2.
- Bank words are counts in the message model. Their ownership is checked in
  the pipeline model only.
- The receive side writes one chunk per core cycle and one cell at a time. The
  real receive writes up to three chunks per ``clk_rx`` cycle and overlaps the
  end of one cell with the start of the next.
- Any write may yield, and the RTL's rule that writes of the cell in progress
  yield in the even-phase cycle and writes of a new cell in the odd-phase cycle
  is not modelled. The pipeline depths from the STORED mark to the last write
  request and to the first read request are shorter in the model, so the RTL's
  margin of three cycles for the last chunk is not proved here. Each bank
  checks it in simulation, where a read must find its word written since the
  last read of that word.
- The packer space is counted in chunks, not bytes, and the packer flush rule
  is not modelled.
- Selection picks any ready source rather than the round-robin one, which
  covers every round-robin order for safety.
- The pipeline model has no reset, no cell loss and no ``fab_sent``. Its
  timeouts come only from a later slot that is not empty.
- Timing is abstract: ``TIMEOUT``, the ``fab_sent`` period and the credit
  latency are free. Counters, the ring, the tx side and the tx and ring resets
  are not modelled.
- The fabric obeys the send rule. Duplicates and bad lengths from a faulty
  fabric are not generated (a bad length is handled as ``fab_err``).

Findings
--------

Each finding below was a counterexample trace. The rule that removed it is
part of the specification.

Stale sent number read as ahead (message model, window 4, mod 8)
  1. Source 1 sends cells 0 to 3 and no ``fab_sent`` reaches the block, so
     ``sent(1)`` stays 0.
  2. Cell 3 arrives and is stored. Heads 0, 1 and 2 time out, with their cells
     still on the way.
  3. Cell 3 is released, and ``expected(1)`` becomes 4.
  4. ``sent(1) - expected(1)`` is 4 modulo 8, which reads as "numbers up to 7
     were sent", and head 4 times out although it was never sent.

  Rule: when ``expected(s)`` advances from a value equal to ``sent(s)``,
  ``sent(s)`` advances with it, so ``sent(s)`` is never behind ``expected(s)``.
  At full size the ``fab_sent`` repeat every 64 ``clk_rx`` cycles keeps the lag
  under 240, but the rule removes the dependence on it at the cost of one
  comparator per source.

No space at reserve 0 (message model, reserve_0)
  1. Source 1 sends its head (3 chunks) on the reserve and three cells of
     2 chunks from the pool. Source 0 sends its head (3 chunks) on the reserve.
  2. Cells 1 and 0 of source 1 and cell 0 of source 0 are allocated, leaving
     free counts 0, 0 and 2.
  3. Cell 2 of source 1 needs two adjacent banks and finds none.

  The credits then cover every word of the block, and 2-chunk cells cannot
  tile three banks. Reserve 1 removes every drop for space at this size.

Timeout and start beat in one cycle (pipeline model)
  1. Source 0 cell 1 is stored, and head 0 is EMPTY, so its timeout is armed.
  2. In one cycle the start beat of cell 0 passes the window check (old
     expected 0, slot EMPTY) and marks the slot PENDING, while the timeout,
     reading the slot register, skips number 0.
  3. Expected becomes 1 and the PENDING slot now stands for number 2. Cell 0
     is stored there and selected as number 2, which the fabric never sent.

  Rule: a start beat of source s that carries ``expected(s)`` holds off the
  timeout of s in that cycle. The pending mark is thereby seen by the timeout
  in the cycle it is made.

Credit queue overflow (pipeline model, queue of 2)
  1. Source 1 cell 0 ends with ``fab_err`` and its slot is DROPPED. Source 0
     cell 1 is in the gather, and one credit message waits in the queue.
  2. In one cycle the last read of source 0 cell 1 pushes its credit and the
     selection of the DROPPED head of source 1 pushes another, which the queue
     has no room for.

  Rule: every selection reserves a queue entry. A cell is selected only while
  queued messages plus cells selected and not yet released are fewer than the
  queue depth. We make the queue at least ``DESCRIPTORS + 2`` (5) deep so that
  it never throttles selection at line rate.

Credits out of order (pipeline model)
  1. Source 0 cell 0 (2 chunks) is stored, cell 1 ends with ``fab_err``.
  2. Cell 0 is selected and enters the gather. In the next cycle cell 1 is
     selected and, as a drop, released at once.
  3. The credit for 1 leaves before the credit for 0, whose last chunk is not
     yet read. The fabric takes it as the credit for 0 and finds the wrong
     chunk count.

  Rule: a drop or skip selection enters the gather stream as an entry without
  chunks and is released when it reaches the head of the stream, so the
  credit messages of a source leave in sequence order.

Decisions the models rest on
----------------------------

- A cell lives in the fabric for fewer than ``256 - 16`` numbers of its
  source after its skip. Otherwise a late cell can fall back into the window
  and be taken for a newer number.
- Cells sent before ``crd_init`` rises never arrive after it falls.
- The fabric sends ``fab_sent`` for a source at any time. The block needs no
  ordering between ``fab_sent`` and the cells.
- Words are freed when their read is issued. The allocator sees a freed word
  from the next cycle, and a write to it comes at least one cycle after that.
- A descriptor is read in the cycle after selection, and the slot is reused
  only after a new start beat and a chunk write, so a descriptor read and a
  write never meet on one address (checked).

Allocation reserve
------------------

At the model size reserve 0 drops a credited cell and reserve 1 does not. At
full size the same count does not carry over, because the drop comes from
cells that are held while others are released, and this grows with the words
per bank. We size the reserve by a counting argument that holds for the
start-bank rule as it stands.

Let ``Q = CHUNK_POOL + NUM_BANKS * 8`` be the most words the fabric can have
credited at once (the pool plus every head reserve). Every chunk of a cell is
on a different bank, and every cell has at least 2 chunks.

1. A drop needs a covered bank z with all 64 words in use, so 64 live cells
   cover z.
2. Number these cells by the time they were allocated. When cell i was
   allocated, cells 1 to i-1 already held words in z, so z had at most
   ``64 - (i - 1)`` free words.
3. A cell of k < ``NUM_BANKS`` chunks goes on z only if no window of k banks
   has a larger minimum free count than the one chosen. The banks with at most
   z's free count then meet every window of k banks, which takes at least
   ``ceil(NUM_BANKS / k)`` banks. Each of them has at least ``i - 1`` words in
   use, so ``ceil(NUM_BANKS / k) * (i - 1) <= Q`` at that time.
4. Cell i therefore has at least the smallest k that meets step 3 (a
   full-width cell always does), and the drop needs the sum of these sizes
   plus the 2 chunks of the arriving cell to fit within ``Q``.

Evaluated for 64 words and cells of 2 to 8 chunks, no drop is possible for
``Q <= 161`` at 8 banks and ``Q <= 170`` at 9 banks. With ``CHUNK_POOL = NUM_BANKS*64 - NUM_BANKS*8 -
NUM_BANKS*ALLOC_RESERVE`` this gives:

.. list-table::
   :header-rows: 1

   * - banks
     - largest safe Q
     - ALLOC_RESERVE
     - CHUNK_POOL
   * - 8
     - 161
     - 44
     - 96
   * - 9
     - 170
     - 46
     - 90

At 6 or 7 banks a cell of 7 or 8 chunks covers some banks twice, so step 1
no longer holds and the argument would need redoing with two head words per
source in those banks.

We set ``ALLOC_RESERVE = 44`` for 8 banks. The argument is conservative. At
the model size it asks for a reserve of 3 where the model shows 1 is enough,
because it ignores the window and ordering limits on which cells can be held.
A much smaller reserve is not safe, however. A fabric that holds cells behind
a missing head can bring one bank low with held 128-byte cells while fillers
on the other banks are released, then finish that bank with 256-byte cells.
A sketch of that sequence needs a reserve of about 26 to stop it, so the
smallest safe reserve lies between about 26 and 44, and we take the bound we
can show.

The pool of 96 chunks plus one head reserve per active source must still cover
the credit round trip at 32 bytes per core cycle. The first-byte path is about
27 core cycles, so the fabric's own credit turnaround must stay under about 60
core cycles for line rate. If it does not, a start-bank rule that may pick any
k banks with the most free words (a bank mask in the descriptor instead of a
start bank) raises the bound to ``Q = 217`` (reserve 37, pool 152), because a
cell of k chunks then lands on z only while at least ``NUM_BANKS - k + 1``
banks are as full as z.

Directed tests
--------------

Each counterexample is a case for the top-level testbench:

- ``sent_number_lag``: source 0 sends ``fab_sent`` with 0 once, then 240 cells
  of 64 bytes in order and no further ``fab_sent``, then stops. No
  ``crd_lost`` may appear within twice ``TIMEOUT``.
- ``credit_limit_fragmented``: behind a missing head of source 0, every source
  sends its head as a 256-byte cell on the reserve and fills the pool with
  64-byte and 96-byte cells. No ``DROP_SPACE`` count may appear.
- ``bank_skew_hold``: with heads missing on every source, the fabric sends
  64-byte and 128-byte cells, completes the heads of the cells that landed away
  from bank 0 so that they leave, keeps the rest, then sends 256-byte cells up
  to its credits. No ``DROP_SPACE`` count may appear.
- ``timeout_at_start_beat``: source 0 cell 1 is stored and cell 0 is held
  back, then cell 0's start beat is placed in each core cycle from 4 before to
  4 after the timeout expiry. Either cell 0 is delivered with ``crd_seq`` 1 and
  no ``crd_lost``, or number 0 is reported with ``crd_lost`` and cell 0 is
  counted in ``DROP_WINDOW``. Its bytes never leave as another number.
- ``credit_queue_full_release``: source 0 sends back-to-back 64-byte cells
  while source 1 sends cells with ``fab_err``, with the credit queue held near
  full. Every number gets exactly one credit message.
- ``credit_order_after_drop``: source 0 sends cell 0 of 64 bytes and cell 1
  of 64 bytes with ``fab_err``. The credit messages for 0 and 1 leave in that
  order, each with a chunk count of 2.
