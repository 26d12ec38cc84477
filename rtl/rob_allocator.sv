// Window request, start bank choice, word allocation and bank write scheduling.
module rob_allocator #(
  parameter int NUM_BANKS = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [1:0]             core_phase,

  // RECEIVE
  input  logic                   header_valid,
  input  logic [2:0]             header_source,
  input  logic [7:0]             header_sequence,
  input  logic [8:0]             header_length,
  input  logic [3:0]             header_chunks,
  input  logic [2:0]             lane_valid,
  input  logic [8:0]             lane_index,
  input  logic [2:0]             lane_new,
  input  logic                   end_valid,
  input  logic                   end_new,
  input  logic                   end_error,

  // REORDER
  output logic                   check_valid,
  output logic [2:0]             check_source,
  output logic [7:0]             check_sequence,
  input  logic                   check_accept,
  output logic                   mark_valid,
  output logic [2:0]             mark_source,
  output logic [3:0]             mark_slot,
  output logic                   mark_dropped,

  // GATHER
  input  logic [NUM_BANKS-1:0]   free_valid,
  input  logic [6*NUM_BANKS-1:0] free_address,

  // BANKS
  output logic [NUM_BANKS-1:0]   bank_write_valid,
  output logic [NUM_BANKS-1:0]   bank_write_yield,    // may give its cycle to a read
  output logic [3*NUM_BANKS-1:0] bank_write_lane,
  output logic [6*NUM_BANKS-1:0] bank_write_address,
  output logic [NUM_BANKS-1:0]   bank_claim,          // no read this cycle

  // DESCRIPTORS
  output logic                   descriptor_write_valid,
  output logic [6:0]             descriptor_write_address,
  output logic [63:0]            descriptor_write_data,

  // COUNTS
  output logic                   count_cell_in,
  output logic                   count_drop_window,
  output logic                   count_drop_error,
  output logic                   count_drop_space
);

  localparam int BANK_BITS = $clog2(NUM_BANKS);

  typedef logic [BANK_BITS-1:0] bank_t;

  function automatic bank_t bank_of(input bank_t start, input logic [2:0] index);
    return bank_t'((32'(start) + 32'(index)) % NUM_BANKS);
  endfunction

  function automatic logic covers(input int start, input int bank, input logic [3:0] chunks);
    return 32'((bank - start + NUM_BANKS) % NUM_BANKS) < 32'(chunks);
  endfunction

  // FREE WORDS
  logic [63:0] bitmap [NUM_BANKS];      // 1 = free
  logic [6:0]  count [NUM_BANKS];
  logic [5:0]  next_free [NUM_BANKS];

  // HEADER STAGE
  // Headers arrive at most once an rx cycle and are taken at the end of the
  // even-phase cycle, so each later stage is a one-cycle pulse of fixed phase.
  logic       a_valid;
  logic [2:0] a_source;
  logic [7:0] a_sequence;
  logic [8:0] a_length;
  logic [3:0] a_chunks;

  always_ff @(posedge clk) begin
    if (rst)
      a_valid <= 1'b0;
    else
      a_valid <= !core_phase[0] && header_valid;
  end

  always_ff @(posedge clk) begin
    if (!core_phase[0] && header_valid) begin
      a_source <= header_source;
      a_sequence <= header_sequence;
      a_length <= header_length;
      a_chunks <= header_chunks;
    end
  end

  assign check_valid = a_valid;
  assign check_source = a_source;
  assign check_sequence = a_sequence;
  assign count_cell_in = a_valid;

  // START BANK CHOICE
  // Pairwise comparison instead of a tree of minimums keeps the choice within
  // one cycle. Window s is at least as free as window t when some bank of t is
  // no fuller than every bank of s.
  bank_t                pointer;
  logic [NUM_BANKS-1:0] member [NUM_BANKS];
  logic [NUM_BANKS-1:0] no_less [NUM_BANKS];
  logic [NUM_BANKS-1:0] floor_reached [NUM_BANKS];
  logic [NUM_BANKS-1:0] at_least [NUM_BANKS];
  logic [NUM_BANKS-1:0] winner;
  logic                 space;

  always_comb begin
    for (int s = 0; s < NUM_BANKS; s++)
      for (int b = 0; b < NUM_BANKS; b++)
        member[s][b] = covers(s, b, a_chunks);

    for (int b = 0; b < NUM_BANKS; b++)
      for (int a = 0; a < NUM_BANKS; a++)
        no_less[b][a] = (count[b] >= count[a]);

    for (int s = 0; s < NUM_BANKS; s++)
      for (int a = 0; a < NUM_BANKS; a++) begin
        floor_reached[s][a] = 1'b1;
        for (int b = 0; b < NUM_BANKS; b++)
          floor_reached[s][a] = floor_reached[s][a] && (!member[s][b] || no_less[b][a]);
      end

    for (int s = 0; s < NUM_BANKS; s++)
      for (int t = 0; t < NUM_BANKS; t++)
        at_least[s][t] = |(member[t] & floor_reached[s]);

    space = 1'b0;
    for (int s = 0; s < NUM_BANKS; s++) begin
      logic covered_free;
      logic beats_all;
      covered_free = 1'b1;
      for (int b = 0; b < NUM_BANKS; b++)
        covered_free = covered_free && (!member[s][b] || (count[b] != 7'd0));
      space = space || covered_free;

      beats_all = 1'b1;
      for (int t = 0; t < NUM_BANKS; t++)
        if (t != s) begin
          logic first;
          first = ((s - int'(pointer) + NUM_BANKS) % NUM_BANKS) < ((t - int'(pointer) + NUM_BANKS) % NUM_BANKS);
          beats_all = beats_all && at_least[s][t] && (!at_least[t][s] || first);
        end
      winner[s] = beats_all;
    end
  end

  // DECISION STAGE
  logic                 b_valid;
  logic [2:0]           b_source;
  logic [3:0]           b_slot;
  logic [8:0]           b_length;
  logic [3:0]           b_chunks;
  logic                 b_space;
  logic [NUM_BANKS-1:0] b_winner;
  bank_t                b_start;
  logic [NUM_BANKS-1:0] b_mask;
  logic                 b_accept;

  always_ff @(posedge clk) begin
    if (rst)
      b_valid <= 1'b0;
    else
      b_valid <= a_valid;
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_source <= a_source;
      b_slot <= a_sequence[3:0];
      b_length <= a_length;
      b_chunks <= a_chunks;
      b_space <= space;
      b_winner <= winner;
    end
  end

  // The choice is kept one-hot to take the encoder off the choice path.
  always_comb begin
    b_start = '0;
    b_mask = '0;
    for (int s = 0; s < NUM_BANKS; s++)
      if (b_winner[s]) begin
        b_start = b_start | bank_t'(s);
        for (int b = 0; b < NUM_BANKS; b++)
          b_mask[b] = b_mask[b] | covers(s, b, b_chunks);
      end
  end

  // The free counts drop here, a cycle before the words are taken, so that the
  // next header's choice already sees them.
  assign b_accept = b_valid && check_accept && b_space;
  assign count_drop_window = b_valid && !check_accept;
  assign count_drop_space = b_valid && check_accept && !b_space;

  always_ff @(posedge clk) begin
    if (rst)
      pointer <= '0;
    else if (b_accept)
      pointer <= bank_of(b_start, 3'd1);
  end

  // ALLOCATION STAGE
  logic                 c_valid;
  logic                 c_window;
  logic                 c_accept;
  logic [2:0]           c_source;
  logic [3:0]           c_slot;
  logic [8:0]           c_length;
  bank_t                c_start;
  logic [NUM_BANKS-1:0] c_mask;
  logic [NUM_BANKS-1:0] allocate;
  logic [47:0]          chunk_words;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
      c_window <= 1'b0;
      c_accept <= 1'b0;
    end else begin
      c_valid <= b_valid;
      c_window <= b_valid && check_accept;
      c_accept <= b_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      c_source <= b_source;
      c_slot <= b_slot;
      c_length <= b_length;
      c_start <= b_start;
      c_mask <= b_mask;
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++)
      allocate[b] = c_accept && c_mask[b];
    for (int index = 0; index < 8; index++)
      chunk_words[6*index +: 6] = next_free[bank_of(c_start, 3'(index))];
  end

  // Descriptor: length, start bank, the words of chunks 0 to 7 and a flag for a
  // cell dropped for space, whose words are not valid.
  assign descriptor_write_valid = c_window;
  assign descriptor_write_address = {c_source, c_slot};
  assign descriptor_write_data = {2'b00, !c_accept, chunk_words, 4'(c_start), c_length};

  // CELL CONTEXTS
  // One context for the cell that is ending and one for the cell that starts
  // in the same beat.
  logic                 context_accepted [2];
  logic [2:0]           context_source [2];
  logic [3:0]           context_slot [2];
  bank_t                context_start [2];
  logic [NUM_BANKS-1:0] context_mask [2];
  logic [5:0]           context_word [2][NUM_BANKS];
  logic                 current;        // context of the latest header

  always_ff @(posedge clk) begin
    if (rst) begin
      current <= 1'b0;
      context_accepted[0] <= 1'b0;
      context_accepted[1] <= 1'b0;
    end else if (c_valid) begin
      current <= !current;
      context_accepted[!current] <= c_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid) begin
      context_source[!current] <= c_source;
      context_slot[!current] <= c_slot;
      context_start[!current] <= c_start;
      context_mask[!current] <= c_mask;
      for (int b = 0; b < NUM_BANKS; b++)
        context_word[!current][b] <= next_free[b];
    end
  end

  // WRITE PLAN
  // Lane control leads the lane data by one rx cycle. The plan for that data
  // is registered at the end of the odd-phase cycle: chunks of the cell in
  // progress are written from the even-phase cycle, chunks of the cell that
  // starts in the beat from the odd one, so that no bank takes two writes in
  // one cycle.
  logic                 old_context;
  logic                 new_accepted;
  logic [NUM_BANKS-1:0] old_write;
  logic [NUM_BANKS-1:0] new_write;
  logic [2:0]           old_lane [NUM_BANKS];
  logic [2:0]           new_lane [NUM_BANKS];

  assign old_context = current;
  assign new_accepted = c_valid && c_accept;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      old_lane[b] = 3'd0;
      new_lane[b] = 3'd0;
      for (int lane = 0; lane < 3; lane++) begin
        if (lane_valid[lane] && !lane_new[lane] && (bank_of(context_start[old_context], lane_index[3*lane +: 3]) == bank_t'(b)))
          old_lane[b][lane] = context_accepted[old_context];
        if (lane_valid[lane] && lane_new[lane] && (bank_of(c_start, lane_index[3*lane +: 3]) == bank_t'(b)))
          new_lane[b][lane] = new_accepted;
      end
      old_write[b] = |old_lane[b];
      new_write[b] = |new_lane[b];
    end
  end

  logic [NUM_BANKS-1:0] plan_old_write;
  logic [NUM_BANKS-1:0] plan_new_write;
  logic [2:0]           plan_old_lane [NUM_BANKS];
  logic [2:0]           plan_new_lane [NUM_BANKS];
  logic [5:0]           plan_old_word [NUM_BANKS];
  logic [5:0]           plan_new_word [NUM_BANKS];

  always_ff @(posedge clk) begin
    if (rst) begin
      plan_old_write <= '0;
      plan_new_write <= '0;
    end else if (core_phase[0]) begin
      plan_old_write <= old_write;
      plan_new_write <= new_write;
    end
  end

  always_ff @(posedge clk) begin
    if (core_phase[0]) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        plan_old_lane[b] <= old_lane[b];
        plan_new_lane[b] <= new_lane[b];
        plan_old_word[b] <= context_word[old_context][b];
        plan_new_word[b] <= next_free[b];
      end
    end
  end

  // BANK WRITES
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_write_valid[b] = core_phase[0] ? plan_new_write[b] : plan_old_write[b];
      bank_write_lane[3*b +: 3] = core_phase[0] ? plan_new_lane[b] : plan_old_lane[b];
      bank_write_address[6*b +: 6] = core_phase[0] ? plan_new_word[b] : plan_old_word[b];
    end
  end

  // YIELDS AND READ CLAIMS
  // A write may give its cycle to a read when its bank has no write in the
  // next cycle: a write of the cell in progress moves to the odd-phase cycle,
  // a write of the new cell to the even-phase cycle of the next rx cycle. A
  // bank is claimed for a write that cannot yield and for a write that gave
  // way in the cycle before. Both are registered a cycle ahead, so a claim
  // never depends on a read decision of its own cycle. In the even-phase
  // cycle the lane control already gives the next rx cycle's old-cell writes.
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_write_yield <= '0;
      bank_claim <= '0;
    end else if (core_phase[0]) begin
      bank_write_yield <= old_write & ~new_write;
      bank_claim <= (old_write & new_write) | (bank_write_yield & free_valid);
    end else begin
      bank_write_yield <= plan_new_write & ~old_write;
      bank_claim <= (plan_new_write & old_write) | (bank_write_yield & free_valid);
    end
  end

  // CELL END
  // The end is seen with the lane control, so the mark leaves before the last
  // chunk writes. Their requests reach the bank by the fourth cycle after the
  // mark, even when they yield, and selection, descriptor read and the cut
  // into the stream bring the first read request no earlier than the seventh.
  // A cell that ends in its start beat uses the allocation stage directly,
  // since its context is written at the end of this cycle.
  logic                 ending;
  logic                 end_accepted;
  logic [2:0]           end_source;
  logic [3:0]           end_slot;
  logic [NUM_BANKS-1:0] end_mask;
  logic [5:0]           end_word [NUM_BANKS];

  always_comb begin
    if (end_new) begin
      end_accepted = new_accepted;
      end_source = c_source;
      end_slot = c_slot;
      end_mask = c_mask;
      for (int b = 0; b < NUM_BANKS; b++)
        end_word[b] = next_free[b];
    end else begin
      end_accepted = context_accepted[old_context];
      end_source = context_source[old_context];
      end_slot = context_slot[old_context];
      end_mask = context_mask[old_context];
      for (int b = 0; b < NUM_BANKS; b++)
        end_word[b] = context_word[old_context][b];
    end
  end

  assign ending = core_phase[0] && end_valid && end_accepted;
  assign count_drop_error = ending && end_error;

  // An errored cell frees its words in the next cycle. A word taken again is
  // first written at least three cycles after that, later than the last write
  // of the errored cell.
  logic [NUM_BANKS-1:0] error_free;
  logic [5:0]           error_word [NUM_BANKS];

  always_ff @(posedge clk) begin
    if (rst)
      error_free <= '0;
    else
      error_free <= count_drop_error ? end_mask : '0;
  end

  always_ff @(posedge clk) begin
    if (count_drop_error)
      for (int b = 0; b < NUM_BANKS; b++)
        error_word[b] <= end_word[b];
  end

  // MARKS
  // Space drops come in the even-phase cycle and cell ends in the odd-phase
  // cycle, so the two never meet.
  always_comb begin
    if (b_valid && check_accept && !b_space) begin
      mark_valid = 1'b1;
      mark_source = b_source;
      mark_slot = b_slot;
      mark_dropped = 1'b1;
    end else begin
      mark_valid = ending;
      mark_source = end_source;
      mark_slot = end_slot;
      mark_dropped = end_error;
    end
  end

  // FREE WORD UPDATE
  // Two-level priority encoder: the lowest group of eight with a free word,
  // then the lowest free word inside each group.
  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    logic [2:0] result;
    result = 3'd0;
    for (int bit_index = 7; bit_index >= 0; bit_index--)
      if (bits[bit_index])
        result = 3'(bit_index);
    return result;
  endfunction

  function automatic logic [5:0] lowest_free(input logic [63:0] bits);
    logic [7:0] group_free;
    logic [2:0] group;
    for (int g = 0; g < 8; g++)
      group_free[g] = |bits[8*g +: 8];
    group = lowest_of_eight(group_free);
    return {group, lowest_of_eight(bits[8*group +: 8])};
  endfunction

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (rst) begin
        bitmap[b] <= '1;
        count[b] <= 7'd64;
        next_free[b] <= 6'd0;
      end else begin
        logic [63:0] taken;
        logic [63:0] returned;
        taken = allocate[b] ? (64'd1 << next_free[b]) : 64'd0;
        returned = 64'd0;
        if (free_valid[b])
          returned = returned | (64'd1 << free_address[6*b +: 6]);
        if (error_free[b])
          returned = returned | (64'd1 << error_word[b]);
        bitmap[b] <= (bitmap[b] & ~taken) | returned;
        count[b] <= count[b] - 7'(b_accept && b_mask[b]) + 7'(free_valid[b]) + 7'(error_free[b]);
        next_free[b] <= lowest_free(bitmap[b]);
      end
    end
  end

endmodule
