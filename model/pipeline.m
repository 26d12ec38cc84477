const
  SOURCES: 2;
  WINDOW: 2;
  SEQ_MOD: 4;
  BANKS: 2;
  WORDS: 3;
  MAX_CHUNKS: 2;
  CHUNK_POOL: 1;
  QUEUE_DEPTH: 2;
  DESCRIPTORS: 3;               -- selected cells in flight
  PACKER_CHUNKS: 2;             -- packer buffer in chunks

type
  source_t: scalarset(SOURCES);
  seq_t: 0 .. SEQ_MOD - 1;
  slot_index_t: 0 .. WINDOW - 1;
  bank_t: 0 .. BANKS - 1;
  word_t: 0 .. WORDS - 1;
  chunks_t: 1 .. MAX_CHUNKS;
  chunk_index_t: 0 .. MAX_CHUNKS - 1;
  count_t: 0 .. WORDS;

  slot_state_t: enum { EMPTY, PENDING, STORED, DROPPED };

  tag_t: record
    source: source_t;
    seq: seq_t;
    chunk: chunk_index_t;
  end;

  word_state_t: record
    owned: boolean;
    owner: tag_t;                 -- owned
    data: tag_t;                  -- last chunk written
  end;

  descriptor_t: record
    seq: seq_t;
    chunks: chunks_t;
    start: bank_t;
    words: array [chunk_index_t] of word_t;
  end;

  sent_cell_t: record
    outstanding: boolean;
    chunks: chunks_t;
    reserve: boolean;
    in_flight: boolean;
    skipped: boolean;
  end;

  release_t: enum { DELIVER, DROP, SKIP };

  stream_entry_t: record
    source: source_t;
    seq: seq_t;
    kind: release_t;
    described: boolean;           -- descriptor read done
    chunks: chunks_t;
    start: bank_t;
    words: array [chunk_index_t] of word_t;
    next_chunk: chunk_index_t;
  end;

  credit_t: record
    source: source_t;
    chunks: 0 .. MAX_CHUNKS;
    lost: boolean;
  end;

var
  -- FABRIC
  cell_credits: array [source_t] of 0 .. WINDOW;
  pool: 0 .. CHUNK_POOL;
  next_seq: array [source_t] of seq_t;
  head: array [source_t] of seq_t;
  reserve_used: array [source_t] of boolean;
  sent_cells: array [source_t] of array [seq_t] of sent_cell_t;

  -- BLOCK
  rx_edge: boolean;             -- core cycle that begins at a clk_rx edge
  expected: array [source_t] of seq_t;
  slots: array [source_t] of array [slot_index_t] of slot_state_t;
  descriptors: array [source_t] of array [slot_index_t] of descriptor_t;
  banks: array [bank_t] of array [word_t] of word_state_t;
  pointer: bank_t;

  receiving: boolean;
  receive_source: source_t;
  receive_seq: seq_t;
  receive_chunks: chunks_t;
  receive_start: bank_t;
  receive_words: array [chunk_index_t] of word_t;
  receive_written: 0 .. MAX_CHUNKS;

  deferred: boolean;            -- a write that gave way, due this cycle
  deferred_bank: bank_t;
  deferred_word: word_t;
  deferred_tag: tag_t;

  stream: array [0 .. DESCRIPTORS - 1] of stream_entry_t;
  stream_count: 0 .. DESCRIPTORS;
  read_count: 0 .. 2;           -- chunks on the read buses
  packer_used: 0 .. PACKER_CHUNKS;

  queue: array [0 .. QUEUE_DEPTH - 1] of credit_t;
  queue_count: 0 .. QUEUE_DEPTH;

-- FUNCTIONS

function distance(later: seq_t; earlier: seq_t): seq_t;
begin
  return (later + SEQ_MOD - earlier) % SEQ_MOD;
end;

function free_count(bank: bank_t): count_t;
var total: count_t;
begin
  total := 0;
  for word: word_t do
    if !banks[bank][word].owned then
      total := total + 1;
    end;
  end;
  return total;
end;

function covered_min(start: bank_t; chunks: chunks_t): count_t;
var low: count_t;
begin
  low := WORDS;
  for offset := 0 to chunks - 1 do
    if free_count((start + offset) % BANKS) < low then
      low := free_count((start + offset) % BANKS);
    end;
  end;
  return low;
end;

function best_start(chunks: chunks_t): bank_t;
var best: bank_t;
    candidate: bank_t;
begin
  best := pointer;
  for offset := 1 to BANKS - 1 do
    candidate := (pointer + offset) % BANKS;
    if covered_min(candidate, chunks) > covered_min(best, chunks) then
      best := candidate;
    end;
  end;
  return best;
end;

function first_free(bank: bank_t): word_t;
begin
  for word: word_t do
    if !banks[bank][word].owned then
      return word;
    end;
  end;
  error "no free word";
end;

function tag_equal(a: tag_t; b: tag_t): boolean;
begin
  return a.source = b.source & a.seq = b.seq & a.chunk = b.chunk;
end;

function timeout_ready(s: source_t): boolean;
begin
  return slots[s][expected[s] % WINDOW] = EMPTY &
    exists index: slot_index_t do slots[s][index] != EMPTY end;
end;

procedure push_credit(s: source_t; chunks: 0 .. MAX_CHUNKS; lost: boolean);
begin
  assert queue_count < QUEUE_DEPTH "credit queue overflow";
  queue[queue_count].source := s;
  queue[queue_count].chunks := chunks;
  queue[queue_count].lost := lost;
  queue_count := queue_count + 1;
end;

function sum_queued(s: source_t): 0 .. QUEUE_DEPTH + DESCRIPTORS;
var count: 0 .. QUEUE_DEPTH + DESCRIPTORS;
begin
  count := 0;
  for index := 0 to QUEUE_DEPTH - 1 do
    if index < queue_count then
      if queue[index].source = s then
        count := count + 1;
      end;
    end;
  end;
  for index := 0 to DESCRIPTORS - 1 do
    if index < stream_count then
      if stream[index].source = s then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

procedure pop_stream();
begin
  for index := 0 to DESCRIPTORS - 1 do
    if index < stream_count - 1 then
      stream[index] := stream[index + 1];
    end;
  end;
  stream_count := stream_count - 1;
  undefine stream[stream_count];
end;

startstate
begin
  rx_edge := true;
  pool := CHUNK_POOL;
  for s: source_t do
    cell_credits[s] := WINDOW;
    next_seq[s] := 0;
    head[s] := 0;
    reserve_used[s] := false;
    expected[s] := 0;
    for n: seq_t do
      sent_cells[s][n].outstanding := false;
      sent_cells[s][n].in_flight := false;
    end;
    for index: slot_index_t do
      slots[s][index] := EMPTY;
    end;
  end;
  for bank: bank_t do
    for word: word_t do
      banks[bank][word].owned := false;
    end;
  end;
  pointer := 0;
  receiving := false;
  deferred := false;
  stream_count := 0;
  read_count := 0;
  packer_used := 0;
  queue_count := 0;
end;

-- FABRIC

ruleset s: source_t; chunks: chunks_t; reserve: boolean do
  rule "fabric sends a cell"
    cell_credits[s] > 0 &
    (forall n: seq_t do
       !(sent_cells[s][n].in_flight & sent_cells[s][n].skipped &
         (next_seq[s] + SEQ_MOD - 1 - n) % SEQ_MOD + 1 >= SEQ_MOD - WINDOW)
     end) &
    (reserve -> (next_seq[s] = head[s] & !reserve_used[s])) &
    (!reserve -> pool >= chunks)
  ==>
  begin
    alias cell: sent_cells[s][next_seq[s]] do
      assert !cell.outstanding & !cell.in_flight "number reused while outstanding";
      cell.outstanding := true;
      cell.chunks := chunks;
      cell.reserve := reserve;
      cell.in_flight := true;
      cell.skipped := false;
    end;
    if reserve then
      reserve_used[s] := true;
    else
      pool := pool - chunks;
    end;
    cell_credits[s] := cell_credits[s] - 1;
    next_seq[s] := (next_seq[s] + 1) % SEQ_MOD;
  end;
end;

procedure take_credit(credit: credit_t);
var released: seq_t;
begin
  released := (next_seq[credit.source] + SEQ_MOD - (WINDOW - cell_credits[credit.source])) % SEQ_MOD;
  alias cell: sent_cells[credit.source][released] do
    assert cell.outstanding "credit out of sequence order or returned twice";
    if credit.lost then
      assert credit.chunks = 0 "lost credit carries chunks";
    else
      assert credit.chunks = cell.chunks "credit chunk count differs from the cell";
    end;
    if cell.reserve then
      reserve_used[credit.source] := false;
    else
      pool := pool + cell.chunks;
    end;
    cell.outstanding := false;
    undefine cell.chunks;
    undefine cell.reserve;
  end;
  cell_credits[credit.source] := cell_credits[credit.source] + 1;
  head[credit.source] := (released + 1) % SEQ_MOD;
end;

-- CORE CYCLE

function ready(s: source_t; expired: boolean): boolean;
begin
  return slots[s][expected[s] % WINDOW] = STORED |
         slots[s][expected[s] % WINDOW] = DROPPED |
         (expired & timeout_ready(s));
end;

function any_ready(expired: boolean): boolean;
begin
  return exists s: source_t do ready(s, expired) end;
end;

function stream_bank(entry: stream_entry_t; chunk: chunk_index_t): bank_t;
begin
  return (entry.start + chunk) % BANKS;
end;

procedure take_bank(bank: bank_t; var accessed: array [bank_t] of boolean);
begin
  assert !accessed[bank] "bank takes two accesses in one cycle";
  accessed[bank] := true;
end;

-- The words of a cell that ends with fab_err are freed at its end, so a last
-- write that gave way finds its word free in the next cycle.
procedure write_chunk(bank: bank_t; word: word_t; tag: tag_t;
                      var accessed: array [bank_t] of boolean);
begin
  take_bank(bank, accessed);
  alias target: banks[bank][word] do
    if target.owned then
      assert tag_equal(target.owner, tag) "chunk written to a word it does not own";
      target.data := tag;
    else
      assert slots[tag.source][tag.seq % WINDOW] = DROPPED
        "chunk written to a word it does not own";
    end;
  end;
end;

procedure read_chunk(position: 0 .. DESCRIPTORS - 1;
                     var claimed: array [bank_t] of boolean;
                     var accessed: array [bank_t] of boolean);
var bank: bank_t;
    word: word_t;
begin
  alias entry: stream[position] do
    bank := stream_bank(entry, entry.next_chunk);
    word := entry.words[entry.next_chunk];
    take_bank(bank, accessed);
    alias target: banks[bank][word] do
      assert target.owned & target.owner.source = entry.source &
        target.owner.seq = entry.seq & target.owner.chunk = entry.next_chunk
        "read of a word the cell does not own";
      assert tag_equal(target.data, target.owner) "read returned another cell's chunk";
      read_count := read_count + 1;
      target.owned := false;
      undefine target.owner;
      undefine target.data;
    end;
    claimed[bank] := true;
    if entry.next_chunk + 1 = entry.chunks then
      push_credit(entry.source, entry.chunks, false);
      pop_stream();
    else
      entry.next_chunk := entry.next_chunk + 1;
    end;
  end;
end;

-- Inputs of one cycle: a start beat of in-flight cell (s, n) or none, whether
-- the receive side writes its next chunk, whether that write may give way to
-- a read, fab_err on the last chunk, whether every eligible reorder timeout
-- has expired, the source that the round-robin picks, and whether the packer
-- hands a chunk on.
procedure core_cycle(start_beat: boolean; s: source_t; n: seq_t;
                     write: boolean; yield: boolean; fab_err: boolean;
                     expired: boolean; pick: source_t; drain: boolean);
var claimed: array [bank_t] of boolean;       -- seen by the gather
    accessed: array [bank_t] of boolean;      -- taken at the macro
    tag: tag_t;
    yielding: boolean;
    yield_bank: bank_t;
    yield_word: word_t;
    old_expected: seq_t;
    selected: boolean;
    start: bank_t;
    bank: bank_t;
    word: word_t;
    finished: boolean;
begin
  for b: bank_t do
    claimed[b] := false;
    accessed[b] := false;
  end;

  -- packer input from the reads of the last cycle
  packer_used := packer_used + read_count;
  read_count := 0;
  if drain & packer_used > 0 then
    packer_used := packer_used - 1;
  end;

  -- write that gave way in the last cycle
  if deferred then
    claimed[deferred_bank] := true;
    write_chunk(deferred_bank, deferred_word, deferred_tag, accessed);
    deferred := false;
    undefine deferred_bank;
    undefine deferred_word;
    undefine deferred_tag;
  end;

  -- chunk write
  -- A write that may yield leaves its bank to the gather and is done after
  -- the reads of the cycle, or in the next cycle if a read took the bank.
  finished := false;
  yielding := false;
  if receiving & write then
    bank := (receive_start + receive_written) % BANKS;
    word := receive_words[receive_written];
    tag.source := receive_source;
    tag.seq := receive_seq;
    tag.chunk := receive_written;
    if yield then
      yielding := true;
      yield_bank := bank;
      yield_word := word;
    else
      claimed[bank] := true;
      write_chunk(bank, word, tag, accessed);
    end;
    receive_written := receive_written + 1;
    finished := receive_written = receive_chunks;
  end;

  -- descriptor read for the cell selected last cycle
  if stream_count > 0 then
    alias entry: stream[stream_count - 1] do
      if !entry.described then
        alias stored: descriptors[entry.source][entry.seq % WINDOW] do
          assert !(finished & receive_source = entry.source &
                   receive_seq % WINDOW = entry.seq % WINDOW)
            "descriptor read and write at one address";
          assert stored.seq = entry.seq "descriptor of another cell";
          entry.chunks := stored.chunks;
          entry.start := stored.start;
          entry.words := stored.words;
          entry.next_chunk := 0;
          entry.described := true;
          undefine stored;
        end;
      end;
    end;
  end;

  -- select, from the registers at the start of the cycle
  old_expected := expected[pick];
  selected := ready(pick, expired) & stream_count < DESCRIPTORS &
              queue_count + stream_count < QUEUE_DEPTH;

  -- A start beat that carries the expected number holds off the timeout of
  -- its source in the same cycle, because its pending mark is not yet in
  -- the slot register.
  if start_beat & s = pick & n = expected[pick] then
    if slots[pick][expected[pick] % WINDOW] = EMPTY then
      selected := false;
    end;
  end;

  -- window check, pending mark and allocation at the start beat
  if start_beat then
    alias cell: sent_cells[s][n] do
      cell.in_flight := false;
      if distance(n, expected[s]) < WINDOW & slots[s][n % WINDOW] = EMPTY then
        assert !cell.skipped "late cell accepted after its skip";
        start := best_start(cell.chunks);
        assert covered_min(start, cell.chunks) > 0 "credited cell dropped for space";
        for chunk := 0 to cell.chunks - 1 do
          bank := (start + chunk) % BANKS;
          word := first_free(bank);
          banks[bank][word].owned := true;
          banks[bank][word].owner.source := s;
          banks[bank][word].owner.seq := n;
          banks[bank][word].owner.chunk := chunk;
          receive_words[chunk] := word;
        end;
        pointer := (start + 1) % BANKS;
        slots[s][n % WINDOW] := PENDING;
        receiving := true;
        receive_source := s;
        receive_seq := n;
        receive_chunks := cell.chunks;
        receive_start := start;
        receive_written := 0;
      else
        assert cell.skipped "credited cell dropped at the window check";
      end;
      undefine cell.skipped;
    end;
  end;

  -- releases without chunks leave in stream order
  while stream_count > 0 & stream[0].kind != DELIVER do
    if stream[0].kind = DROP then
      push_credit(stream[0].source, stream[0].chunks, false);
    else
      push_credit(stream[0].source, 0, true);
    end;
    pop_stream();
  end;

  -- gather reads: the next two chunks of the stream on two free banks
  if stream_count > 0 & packer_used < PACKER_CHUNKS then
    if stream[0].described & stream[0].kind = DELIVER then
      if !claimed[stream_bank(stream[0], stream[0].next_chunk)] then
        read_chunk(0, claimed, accessed);
        if stream_count > 0 & packer_used + 1 < PACKER_CHUNKS then
          if stream[0].described & stream[0].kind = DELIVER then
            if !claimed[stream_bank(stream[0], stream[0].next_chunk)] then
              read_chunk(0, claimed, accessed);
            end;
          end;
        end;
      end;
    end;
  end;

  -- a write that may yield gives way to a read of its bank
  if yielding then
    if accessed[yield_bank] then
      deferred := true;
      deferred_bank := yield_bank;
      deferred_word := yield_word;
      deferred_tag := tag;
    else
      write_chunk(yield_bank, yield_word, tag, accessed);
    end;
  end;

  -- select effects
  if selected then
    alias slot: slots[pick][old_expected % WINDOW] do
      alias entry: stream[stream_count] do
        entry.source := pick;
        entry.seq := old_expected;
        if slot = STORED then
          entry.kind := DELIVER;
          entry.described := false;
        elsif slot = DROPPED then
          entry.kind := DROP;
          entry.described := true;
          entry.chunks := sent_cells[pick][old_expected].chunks;
        else
          if sent_cells[pick][old_expected].in_flight then
            sent_cells[pick][old_expected].skipped := true;
          end;
          entry.kind := SKIP;
          entry.described := true;
        end;
      end;
      stream_count := stream_count + 1;
      slot := EMPTY;
    end;
    expected[pick] := (old_expected + 1) % SEQ_MOD;
  end;

  -- descriptor write and end of the cell
  if finished then
    alias slot: slots[receive_source][receive_seq % WINDOW] do
      if fab_err then
        for chunk := 0 to receive_chunks - 1 do
          bank := (receive_start + chunk) % BANKS;
          banks[bank][receive_words[chunk]].owned := false;
          undefine banks[bank][receive_words[chunk]].owner;
          undefine banks[bank][receive_words[chunk]].data;
        end;
        slot := DROPPED;
      else
        descriptors[receive_source][receive_seq % WINDOW].seq := receive_seq;
        descriptors[receive_source][receive_seq % WINDOW].chunks := receive_chunks;
        descriptors[receive_source][receive_seq % WINDOW].start := receive_start;
        for chunk: chunk_index_t do
          if chunk < receive_chunks then
            descriptors[receive_source][receive_seq % WINDOW].words[chunk] := receive_words[chunk];
          else
            undefine descriptors[receive_source][receive_seq % WINDOW].words[chunk];
          end;
        end;
        slot := STORED;
      end;
    end;
    receiving := false;
    undefine receive_source;
    undefine receive_seq;
    undefine receive_chunks;
    undefine receive_start;
    undefine receive_words;
    undefine receive_written;
  end;

  -- one credit message per clk_rx cycle
  if rx_edge & queue_count > 0 then
    take_credit(queue[0]);
    for index := 0 to QUEUE_DEPTH - 1 do
      if index < queue_count - 1 then
        queue[index] := queue[index + 1];
      end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  end;
  rx_edge := !rx_edge;
end;

ruleset write: boolean; yield: boolean; fab_err: boolean; expired: boolean;
        pick: source_t; drain: boolean do
  rule "core cycle"
    (write -> receiving) &
    (yield -> write) &
    (fab_err -> (write & receive_written + 1 = receive_chunks)) &
    (expired -> timeout_ready(pick)) &
    (drain -> packer_used + read_count > 0) &
    (any_ready(expired) -> ready(pick, expired))
  ==>
  begin
    core_cycle(false, pick, 0, write, yield, fab_err, expired, pick, drain);
  end;

  ruleset s: source_t; n: seq_t do
    rule "core cycle with a start beat"
      rx_edge & !receiving & sent_cells[s][n].in_flight &
      !write & !yield & !fab_err &
      (expired -> timeout_ready(pick)) &
      (drain -> packer_used + read_count > 0) &
      (any_ready(expired) -> ready(pick, expired))
    ==>
    begin
      core_cycle(true, s, n, write, yield, fab_err, expired, pick, drain);
    end;
  end;
end;

-- PROPERTIES

invariant "cell credits balance"
  forall s: source_t do
    cell_credits[s] + distance(next_seq[s], expected[s]) +
    (sum_queued(s)) = WINDOW
  end;

liveness "every credit comes home"
  queue_count = 0 & stream_count = 0 & !receiving & pool = CHUNK_POOL &
  forall s: source_t do cell_credits[s] = WINDOW end;
