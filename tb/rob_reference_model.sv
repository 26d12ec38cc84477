module rob_reference_model;
  timeunit 1ns;
  timeprecision 1ps;

  // FATES
  localparam int DELIVER = 0;  // delivered on the packet bus
  localparam int ERROR = 1;    // fab_err or bad length, credit at release
  localparam int LOST = 2;     // lost on the link, skipped by the timeout
  localparam int LATE = 3;     // arrives after its skip
  localparam int MAYBE = 4;    // arrives as the timeout expires, either outcome
  localparam int FAULT = 5;    // duplicate or outside the window, no credit
  localparam int SPACE = 6;    // sent without chunk credit: delivered or dropped for space

  // CELL TABLE
  int cell_src[$];
  int cell_len[$];              // fab_len as sent
  int cell_rows[$];
  int cell_chunks[$];
  int cell_fate[$];
  int cell_seq[$];
  int cell_epoch[$];
  int cell_delay[$];            // clk_rx cycles held back in the fabric
  bit cell_err[$];
  bit cell_received[$];
  bit cell_credited[$];
  bit cell_passed[$];           // overtaken at the packet bus without arriving
  int cell_resolution[$];       // for MAYBE and SPACE: 0 open, 1 delivered, 2 lost or dropped
  int start_order[$];           // cells in the order of their start beats

  // DELIVERY ORDER
  int expect_queue[8][$];
  int expect_index[8];
  int old_queue[8][$];
  int old_index[8];
  int epoch;
  bit old_allowed;

  // COUNTERS
  bit counting;
  longint count_in;
  longint count_out;
  longint count_window;
  longint count_error;
  longint count_space;
  longint count_lost;

  // STATISTICS
  int skip_allowance;
  int damage_allowance;
  int delivered_cells;
  int damaged_cells;
  int skipped_cells;
  int stale_cells_before_init;
  int maybe_delivered;
  int maybe_lost;

  initial begin
    epoch = 0;
    old_allowed = 0;
    counting = 0;
    clear_counts();
    for (int s = 0; s < 8; s++) begin
      expect_index[s] = 0;
      old_index[s] = 0;
    end
  end

  function automatic int clip_length(int length);
    if (length < 64) return 64;
    if (length > 256) return 256;
    return length;
  endfunction

  function automatic logic [7:0] cell_byte(int id, int n);
    logic [31:0] value;
    if (n < 4) begin
      value = id;
      return value[8*n +: 8];
    end
    value = id * 32'h9E37_79B1 + n * 32'h85EB_CA77;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 13);
    return value[7:0];
  endfunction

  function automatic int new_cell(int source, int length, bit error, int fate, int delay);
    int id;
    int clipped;
    id = cell_src.size();
    clipped = clip_length(length);
    cell_src.push_back(source);
    cell_len.push_back(length);
    cell_rows.push_back((clipped + 15) / 16);
    cell_chunks.push_back((clipped + 31) / 32);
    cell_fate.push_back(fate);
    cell_seq.push_back(-1);
    cell_epoch.push_back(-1);
    cell_delay.push_back(delay);
    cell_err.push_back(error);
    cell_received.push_back(0);
    cell_credited.push_back(0);
    cell_passed.push_back(0);
    cell_resolution.push_back(0);
    return id;
  endfunction

  function automatic void clear_counts();
    count_in = 0;
    count_out = 0;
    count_window = 0;
    count_error = 0;
    count_space = 0;
    count_lost = 0;
  endfunction

  // FABRIC EVENTS
  function automatic void cell_issued(int id, int seq);
    cell_seq[id] = seq;
    cell_epoch[id] = epoch;
    if (cell_fate[id] != FAULT)
      expect_queue[cell_src[id]].push_back(id);
  endfunction

  function automatic void start_beat(int id);
    start_order.push_back(id);
    if (!counting)
      return;
    count_in++;
    case (cell_fate[id])
      FAULT, LATE: count_window++;
      ERROR: count_error++;
      default: ;
    endcase
  endfunction

  function automatic void credit(int id, int source, bit lost, int chunks, int seq);
    string text;
    if (cell_credited[id]) begin
      moreen_rob_tb.fail($sformatf("second credit message for source %0d seq %0d", source, seq));
      return;
    end
    cell_credited[id] = 1;
    case (cell_fate[id])
      DELIVER, ERROR: begin
        if (lost || chunks != cell_chunks[id])
          moreen_rob_tb.fail($sformatf("credit source %0d seq %0d: crd_lost %0d crd_chunks %0d, expected 0 and %0d",
                                       source, seq, lost, chunks, cell_chunks[id]));
        if (cell_fate[id] == DELIVER && counting)
          count_out++;
      end
      LOST, LATE: begin
        if (!lost || chunks != 0)
          moreen_rob_tb.fail($sformatf("credit source %0d seq %0d: crd_lost %0d crd_chunks %0d, expected a skip",
                                       source, seq, lost, chunks));
        if (counting)
          count_lost++;
      end
      SPACE: begin
        if (lost || chunks != cell_chunks[id])
          moreen_rob_tb.fail($sformatf("credit source %0d seq %0d: crd_lost %0d crd_chunks %0d, expected 0 and %0d",
                                       source, seq, lost, chunks, cell_chunks[id]));
      end
      MAYBE: begin
        if (lost && chunks == 0) begin
          cell_resolution[id] = 2;
          maybe_lost++;
          if (cell_received[id])
            moreen_rob_tb.fail($sformatf("source %0d seq %0d delivered and also skipped", source, seq));
          if (counting) begin
            count_lost++;
            count_window++;
          end
        end
        else if (!lost && chunks == cell_chunks[id]) begin
          cell_resolution[id] = 1;
          maybe_delivered++;
          if (cell_passed[id])
            moreen_rob_tb.fail($sformatf("source %0d seq %0d released for delivery but overtaken", source, seq));
          if (counting)
            count_out++;
        end
        else
          moreen_rob_tb.fail($sformatf("credit source %0d seq %0d: crd_lost %0d crd_chunks %0d fit neither outcome",
                                       source, seq, lost, chunks));
      end
      default:
        moreen_rob_tb.fail($sformatf("credit message for an injected cell, source %0d seq %0d", source, seq));
    endcase
  endfunction

  // PACKET EVENTS
  function automatic void cell_received_at_port(int source, int id);
    int position;
    if (id < 0 || id >= cell_src.size()) begin
      moreen_rob_tb.fail($sformatf("cell with unknown tag %0d from source %0d", id, source));
      return;
    end
    if (cell_src[id] != source) begin
      moreen_rob_tb.fail($sformatf("cell %0d marked source %0d, sent by source %0d", id, source, cell_src[id]));
      return;
    end
    if (cell_received[id]) begin
      moreen_rob_tb.fail($sformatf("cell %0d (source %0d seq %0d) delivered twice", id, source, cell_seq[id]));
      return;
    end
    if (cell_fate[id] != DELIVER && cell_fate[id] != MAYBE && cell_fate[id] != SPACE) begin
      moreen_rob_tb.fail($sformatf("cell %0d (source %0d seq %0d) should have been dropped (fate %0d)",
                                   id, source, cell_seq[id], cell_fate[id]));
      return;
    end
    if (cell_fate[id] == MAYBE && cell_resolution[id] == 2) begin
      moreen_rob_tb.fail($sformatf("cell %0d (source %0d seq %0d) delivered after its skip", id, source, cell_seq[id]));
      return;
    end
    if (cell_fate[id] == SPACE) begin
      if (cell_resolution[id] == 2) begin
        moreen_rob_tb.fail($sformatf("cell %0d (source %0d seq %0d) delivered after it was taken as dropped for space",
                                     id, source, cell_seq[id]));
        return;
      end
      cell_resolution[id] = 1;
      if (counting)
        count_out++;
    end
    cell_received[id] = 1;
    delivered_cells++;

    if (cell_epoch[id] != epoch) begin
      if (!old_allowed) begin
        moreen_rob_tb.fail($sformatf("stale cell %0d (source %0d seq %0d) delivered after the flush",
                                     id, source, cell_seq[id]));
        return;
      end
      stale_cells_before_init++;
      position = -1;
      for (int i = old_index[source]; i < old_queue[source].size(); i++)
        if (old_queue[source][i] == id)
          position = i;
      if (position < 0)
        moreen_rob_tb.fail($sformatf("cell %0d of a flushed epoch out of order", id));
      else
        old_index[source] = position + 1;
      return;
    end

    position = -1;
    for (int i = expect_index[source]; i < expect_queue[source].size(); i++)
      if (expect_queue[source][i] == id) begin
        position = i;
        break;
      end
    if (position < 0) begin
      moreen_rob_tb.fail($sformatf("cell %0d (source %0d seq %0d) out of order", id, source, cell_seq[id]));
      return;
    end
    for (int i = expect_index[source]; i < position; i++)
      pass_over(expect_queue[source][i]);
    expect_index[source] = position + 1;
  endfunction

  function automatic void pass_over(int id);
    case (cell_fate[id])
      DELIVER: begin
        if (skip_allowance > 0) begin
          skip_allowance--;
          skipped_cells++;
        end
        else
          moreen_rob_tb.fail($sformatf("cell %0d (source %0d seq %0d) missing: a later cell of its source came first",
                                       id, cell_src[id], cell_seq[id]));
      end
      MAYBE: begin
        cell_passed[id] = 1;
        if (cell_resolution[id] == 1)
          moreen_rob_tb.fail($sformatf("cell %0d (source %0d seq %0d) released but overtaken", id, cell_src[id], cell_seq[id]));
      end
      SPACE: space_dropped(id);
      default: ;
    endcase
  endfunction

  function automatic void space_dropped(int id);
    if (cell_resolution[id] != 0)
      return;
    cell_resolution[id] = 2;
    if (counting)
      count_space++;
  endfunction

  // Once the block has drained, a credited cell sent without chunk credit that never reached the packet bus was dropped for space.
  function automatic void settle_space();
    for (int id = 0; id < cell_src.size(); id++)
      if (cell_fate[id] == SPACE && cell_epoch[id] == epoch && cell_credited[id] && !cell_received[id])
        space_dropped(id);
  endfunction

  function automatic void damaged(string reason);
    damaged_cells++;
    if (damage_allowance > 0)
      damage_allowance--;
    else
      moreen_rob_tb.fail($sformatf("damaged cell on the packet bus with no reset to explain it (%s)", reason));
  endfunction

  // RESET EVENTS
  function automatic void flush_begin();
    for (int s = 0; s < 8; s++) begin
      for (int i = expect_index[s]; i < expect_queue[s].size(); i++)
        old_queue[s].push_back(expect_queue[s][i]);
      expect_queue[s].delete();
      expect_index[s] = 0;
    end
    epoch++;
    old_allowed = 1;
    counting = 0;
    damage_allowance += 2;
  endfunction

  function automatic void flush_done();
    for (int s = 0; s < 8; s++) begin
      old_queue[s].delete();
      old_index[s] = 0;
    end
    old_allowed = 0;
    counting = 1;
    clear_counts();
  endfunction

  function automatic void tx_reset();
    skip_allowance += 3;
    damage_allowance += 2;
  endfunction

  // END OF RUN
  function automatic int undelivered();
    int count;
    count = 0;
    for (int s = 0; s < 8; s++)
      for (int i = expect_index[s]; i < expect_queue[s].size(); i++) begin
        int id;
        id = expect_queue[s][i];
        if (cell_fate[id] == DELIVER)
          count++;
        if (cell_fate[id] == MAYBE && cell_resolution[id] != 2)
          count++;
      end
    return count;
  endfunction

  function automatic void final_check();
    settle_space();
    for (int s = 0; s < 8; s++)
      for (int i = expect_index[s]; i < expect_queue[s].size(); i++) begin
        int id;
        id = expect_queue[s][i];
        if (cell_fate[id] == DELIVER && skip_allowance > 0) begin
          skip_allowance--;
          skipped_cells++;
        end
        else if (cell_fate[id] == DELIVER || (cell_fate[id] == MAYBE && cell_resolution[id] != 2))
          moreen_rob_tb.fail($sformatf("cell %0d (source %0d seq %0d) never delivered", id, s, cell_seq[id]));
        else if (cell_fate[id] == MAYBE)
          cell_passed[id] = 1;
      end
    for (int id = 0; id < cell_src.size(); id++) begin
      if (cell_epoch[id] != epoch || cell_fate[id] == FAULT)
        continue;
      if (!cell_credited[id])
        moreen_rob_tb.fail($sformatf("cell %0d (source %0d seq %0d) has no credit message", id, cell_src[id], cell_seq[id]));
      if (cell_fate[id] == MAYBE && cell_resolution[id] == 0)
        moreen_rob_tb.fail($sformatf("race of cell %0d never resolved", id));
      if (cell_fate[id] == SPACE && cell_resolution[id] == 0)
        moreen_rob_tb.fail($sformatf("cell %0d sent without chunk credit neither delivered nor dropped", id));
    end
  endfunction
endmodule
