module rob_fabric_model #(
  parameter int CHUNK_POOL = 416
) (
  input  logic         strobe,          // just before each clk_rx rising edge
  output logic         fab_valid,
  output logic [511:0] fab_data,
  output logic         fab_sop,
  output logic [1:0]   fab_sop_row,
  output logic [2:0]   fab_src,
  output logic [7:0]   fab_seq,
  output logic [8:0]   fab_len,
  output logic         fab_err,
  output logic         fab_sent_valid,
  output logic [2:0]   fab_sent_src,
  output logic [7:0]   fab_sent_seq,
  input  logic         crd_valid,
  input  logic [2:0]   crd_src,
  input  logic [3:0]   crd_chunks,
  input  logic [7:0]   crd_seq,
  input  logic         crd_lost,
  input  logic         crd_init
);
  timeunit 1ns;
  timeprecision 1ps;

  // SETTINGS
  bit enable = 1;
  int reorder_depth = 1;       // cells among which the next one on the bus is chosen
  int idle_percent = 0;
  int row_gap_percent = 0;
  int start_row = 0;           // earliest row of a beat at which a cell may start
  int reserve_percent = 0;     // preference for the head reserve when the pool also has room
  int sent_gap = 1;            // clk_rx cycles between sent-number messages
  bit sent_quiet = 0;          // no sent-number messages
  int sent_once = -1;          // source of one sent-number message in the next cycle, sent even when quiet
  bit noise = 0;               // random values wherever a field carries no meaning
  bit inject_in_init = 0;      // send a stray cell in every clk_rx cycle while crd_init is high
  bit pool_ignored = 0;        // fabric fault: send without chunk credits, the pool goes negative

  // CREDIT STATE
  int cell_credits[8];
  int pool;
  bit reserve_used[8];
  int head_seq[8];
  int next_seq[8];
  int outstanding[8][$];
  bit used_reserve[int];

  // SEND STATE
  int plan[8][$];
  int fault_offset[int];
  int ready[$];
  int delayed[$];
  longint release_at[int];
  int unsent[8][$];
  bit sent_done[int];
  int current;
  int current_row;
  int issue_source;
  int sent_source;
  bit issue_blocked;

  // PROTOCOL STATE
  bit stopped;
  bit init_seen;
  longint rx_count;
  longint resume_at;
  longint init_rise_count;
  longint init_fall_count;
  longint first_beat_count;
  longint init_deadline;
  bit plans_at_fall;
  longint last_start_edge;
  int last_start_row;
  longint last_lost_edge;
  longint issue_edge[int];
  longint skip_edge[int];

  // STATISTICS
  bit measuring;
  longint window_bytes;
  longint window_cycles;
  int credit_stalls;
  longint credit_messages;
  int lost_messages;
  int credit_order[$];         // cell of each credit message, in arrival order
  int reserve_cells;
  int split_error_beats;
  int stray_cells;
  int late_first_beats;
  int init_checks;

  // RECEIVED CELLS
  // Capture edge and length of each delivered cell's last beat, taken by the packet model's full-beat check.
  longint received_edge[$];
  int received_length[$];

  initial begin
    fab_valid = 0;
    fab_data = '0;
    fab_sop = 0;
    fab_sop_row = 0;
    fab_src = 0;
    fab_seq = 0;
    fab_len = 0;
    fab_err = 0;
    fab_sent_valid = 0;
    fab_sent_src = 0;
    fab_sent_seq = 0;
    current = -1;
    issue_source = 0;
    sent_source = 0;
    stopped = 1;
    init_seen = 0;
    rx_count = 0;
    resume_at = 0;
    first_beat_count = -1;
    init_deadline = -1;
    last_start_edge = -1;
    last_start_row = -1;
    last_lost_edge = -1;
    measuring = 0;
    window_bytes = 0;
    window_cycles = 0;
    credit_stalls = 0;
    credit_messages = 0;
    lost_messages = 0;
    reserve_cells = 0;
    split_error_beats = 0;
    stray_cells = 0;
    late_first_beats = 0;
    init_checks = 0;
    clear_state();
  end

  // PLANNING
  function automatic void plan_cell(int source, int length, bit error, int fate, int delay);
    plan[source].push_back(moreen_rob_tb.model.new_cell(source, length, error, fate, delay));
  endfunction

  function automatic void plan_fault(int source, int offset, int length);
    int id;
    id = moreen_rob_tb.model.new_cell(source, length, 0, moreen_rob_tb.model.FAULT, 0);
    fault_offset[id] = offset;
    plan[source].push_back(id);
  endfunction

  function automatic int planned();
    int count;
    count = 0;
    for (int s = 0; s < 8; s++)
      count += plan[s].size();
    return count;
  endfunction

  function automatic bit busy();
    if (planned() > 0 || ready.size() > 0 || delayed.size() > 0 || current >= 0)
      return 1;
    for (int s = 0; s < 8; s++)
      if (outstanding[s].size() > 0)
        return 1;
    return 0;
  endfunction

  function automatic bit balanced();
    if (stopped || pool != CHUNK_POOL)
      return 0;
    for (int s = 0; s < 8; s++)
      if (cell_credits[s] != 16 || reserve_used[s] || outstanding[s].size() != 0)
        return 0;
    return 1;
  endfunction

  function automatic void clear_state();
    for (int s = 0; s < 8; s++) begin
      cell_credits[s] = 0;
      reserve_used[s] = 0;
      head_seq[s] = 0;
      next_seq[s] = 0;
      outstanding[s].delete();
      unsent[s].delete();
    end
    pool = 0;
    ready.delete();
    delayed.delete();
    current = -1;
  endfunction

  function automatic void reload();
    for (int s = 0; s < 8; s++)
      cell_credits[s] = 16;
    pool = CHUNK_POOL;
  endfunction

  // The chip's divider reset stops our clk_rx too, so we drop our state at once and ignore crd_* until crd_init has been high.
  function automatic void divider_reset();
    clear_state();
    stopped = 1;
    init_seen = 0;
    moreen_rob_tb.model.flush_begin();
  endfunction

  // ISSUE
  function automatic bit issue_one();
    issue_blocked = 0;
    for (int step = 0; step < 8; step++) begin
      int s;
      int id;
      int chunks;
      bit pool_ok;
      bit reserve_ok;
      bit take_reserve;
      s = (issue_source + step) % 8;
      if (plan[s].size() == 0)
        continue;
      id = plan[s][0];
      if (fault_offset.exists(id)) begin
        void'(plan[s].pop_front());
        moreen_rob_tb.model.cell_issued(id, (next_seq[s] + fault_offset[id] + 256) % 256);
        ready.push_back(id);
        issue_source = (s + 1) % 8;
        return 1;
      end
      chunks = moreen_rob_tb.model.cell_chunks[id];
      pool_ok = pool_ignored || pool >= chunks;
      reserve_ok = next_seq[s] == head_seq[s] && !reserve_used[s];
      if (cell_credits[s] == 0 || !(pool_ok || reserve_ok)) begin
        issue_blocked = 1;
        continue;
      end
      take_reserve = reserve_ok && (!pool_ok || $urandom_range(99) < reserve_percent);
      void'(plan[s].pop_front());
      cell_credits[s]--;
      if (take_reserve) begin
        reserve_used[s] = 1;
        reserve_cells++;
      end
      else
        pool -= chunks;
      used_reserve[id] = take_reserve;
      outstanding[s].push_back(id);
      moreen_rob_tb.model.cell_issued(id, next_seq[s]);
      issue_edge[id] = moreen_rob_tb.core_cycle + 1;
      next_seq[s] = (next_seq[s] + 1) % 256;
      unsent[s].push_back(id);
      if (moreen_rob_tb.model.cell_fate[id] == moreen_rob_tb.model.LOST)
        sent_done[id] = 1;
      else if (moreen_rob_tb.model.cell_delay[id] > 0) begin
        delayed.push_back(id);
        release_at[id] = rx_count + moreen_rob_tb.model.cell_delay[id];
      end
      else
        ready.push_back(id);
      issue_source = (s + 1) % 8;
      return 1;
    end
    return 0;
  endfunction

  function automatic int sent_number(int s);
    while (unsent[s].size() > 0 && sent_done.exists(unsent[s][0]))
      void'(unsent[s].pop_front());
    if (unsent[s].size() > 0)
      return moreen_rob_tb.model.cell_seq[unsent[s][0]];
    return next_seq[s];
  endfunction

  // CREDIT MESSAGES
  function automatic void take_credit();
    int s;
    int id;
    int seq;
    s = crd_src;
    if (crd_lost)
      lost_messages++;
    if (outstanding[s].size() == 0) begin
      moreen_rob_tb.fail($sformatf("credit message for source %0d (crd_seq %0d) with no cell outstanding", s, crd_seq));
      return;
    end
    id = outstanding[s][0];
    seq = moreen_rob_tb.model.cell_seq[id];
    if (crd_seq != (seq + 1) % 256) begin
      moreen_rob_tb.fail($sformatf("credit message for source %0d has crd_seq %0d, oldest outstanding is %0d",
                                   s, crd_seq, seq));
      return;
    end
    void'(outstanding[s].pop_front());
    credit_messages++;
    credit_order.push_back(id);
    cell_credits[s]++;
    if (used_reserve[id])
      reserve_used[s] = 0;
    else
      pool += moreen_rob_tb.model.cell_chunks[id];
    head_seq[s] = crd_seq;
    if (crd_lost) begin
      last_lost_edge = moreen_rob_tb.core_cycle;
      skip_edge[id] = moreen_rob_tb.core_cycle;
    end
    moreen_rob_tb.model.credit(id, s, crd_lost, crd_chunks, seq);
  endfunction

  // BEAT
  function automatic void fill_noise();
    fab_data = {16{$urandom()}};
    fab_sop = $urandom_range(1);
    fab_sop_row = $urandom_range(3);
    fab_src = $urandom_range(7);
    fab_seq = $urandom_range(255);
    fab_len = $urandom_range(511);
    fab_err = $urandom_range(1);
  endfunction

  function automatic void put_row(int row, int id, int cell_row);
    int length;
    length = moreen_rob_tb.model.clip_length(moreen_rob_tb.model.cell_len[id]);
    for (int lane = 0; lane < 16; lane++) begin
      int n;
      n = 16 * cell_row + lane;
      if (n < length)
        fab_data[32 * lane + 8 * row +: 8] = moreen_rob_tb.model.cell_byte(id, n);
      else
        fab_data[32 * lane + 8 * row +: 8] = noise ? 8'($urandom()) : 8'h00;
    end
    if (measuring)
      window_bytes += (length - 16 * cell_row) < 16 ? (length - 16 * cell_row) : 16;
  endfunction

  function automatic void put_stray_cell();
    fab_valid = 1;
    fab_data = {16{$urandom()}};
    for (int row = 0; row < 4; row++)
      for (int lane = 0; lane < 4; lane++)
        fab_data[32 * lane + 8 * row +: 8] = 8'hFF;
    fab_sop = 1;
    fab_sop_row = 0;
    fab_src = $urandom_range(7);
    fab_seq = 0;
    fab_len = 64;
    fab_err = 0;
    stray_cells++;
  endfunction

  function automatic void build_beat();
    bit started;
    bit ended;
    bit used;
    int ended_id;
    fab_valid = 0;
    if (noise)
      fill_noise();
    else begin
      fab_data = '0;
      fab_sop = 0;
      fab_sop_row = 0;
      fab_src = 0;
      fab_seq = 0;
      fab_len = 0;
      fab_err = 0;
    end
    if (idle_percent > 0 && $urandom_range(99) < idle_percent)
      return;
    started = 0;
    ended = 0;
    used = 0;
    ended_id = -1;
    for (int row = 0; row < 4; row++) begin
      if (current < 0 && !started) begin
        if (ready.size() == 0) begin
          if (issue_blocked && measuring)
            credit_stalls++;
        end
        else if (row >= start_row && !(row_gap_percent > 0 && $urandom_range(99) < row_gap_percent)) begin
          int pick;
          int depth;
          depth = ready.size() < reorder_depth ? ready.size() : reorder_depth;
          pick = depth > 1 ? $urandom_range(depth - 1) : 0;
          current = ready[pick];
          ready.delete(pick);
          current_row = 0;
          started = 1;
          fab_sop = 1;
          fab_sop_row = row;
          fab_src = moreen_rob_tb.model.cell_src[current];
          fab_seq = moreen_rob_tb.model.cell_seq[current];
          fab_len = moreen_rob_tb.model.cell_len[current];
          moreen_rob_tb.model.start_beat(current);
          last_start_edge = moreen_rob_tb.core_cycle + 1;
          last_start_row = row;
          if (first_beat_count < 0)
            first_beat_count = rx_count;
        end
      end
      if (current >= 0) begin
        put_row(row, current, current_row);
        used = 1;
        current_row++;
        if (current_row == moreen_rob_tb.model.cell_rows[current]) begin
          ended = 1;
          ended_id = current;
          fab_err = moreen_rob_tb.model.cell_err[current];
          current = -1;
        end
      end
    end
    if (!ended && !noise)
      fab_err = 0;
    if (!started)
      fab_sop = 0;
    if (ended && started && fab_err)
      split_error_beats++;
    if (ended_id >= 0) begin
      sent_done[ended_id] = 1;
      if (moreen_rob_tb.model.cell_fate[ended_id] == moreen_rob_tb.model.DELIVER) begin
        received_edge.push_back(moreen_rob_tb.core_cycle + 1);
        received_length.push_back(moreen_rob_tb.model.cell_len[ended_id]);
      end
    end
    fab_valid = used;
  endfunction

  // SENT NUMBERS
  function automatic void send_sent_number();
    fab_sent_valid = 0;
    if (noise) begin
      fab_sent_src = $urandom_range(7);
      fab_sent_seq = $urandom_range(255);
    end
    if (sent_once >= 0) begin
      fab_sent_valid = 1;
      fab_sent_src = sent_once;
      fab_sent_seq = sent_number(sent_once);
      sent_once = -1;
      return;
    end
    if (sent_quiet)
      return;
    if (sent_gap > 1 && rx_count % sent_gap != 0)
      return;
    for (int step = 0; step < 8; step++) begin
      int s;
      s = (sent_source + step) % 8;
      if (cell_credits[s] < 16) begin
        fab_sent_valid = 1;
        fab_sent_src = s;
        fab_sent_seq = sent_number(s);
        sent_source = (s + 1) % 8;
        return;
      end
    end
  endfunction

  // CLK_RX CYCLE
  always @(posedge strobe) begin
    rx_count++;
    if ($isunknown({crd_valid, crd_init}))
      moreen_rob_tb.fail("unknown value on crd_valid or crd_init");

    if (crd_init) begin
      if (!init_seen || !stopped) begin
        init_rise_count = rx_count;
        if (!stopped)
          moreen_rob_tb.model.flush_begin();
        clear_state();
        stopped = 1;
        init_seen = 1;
      end
      if (crd_valid)
        moreen_rob_tb.fail("crd_valid high while crd_init is high");
    end
    else if (stopped) begin
      if (init_seen) begin
        stopped = 0;
        reload();
        init_fall_count = rx_count;
        plans_at_fall = planned() > 0;
        resume_at = rx_count + 1;
        first_beat_count = -1;
        moreen_rob_tb.model.flush_done();
        if (crd_valid)
          take_credit();
      end
    end
    else if (crd_valid)
      take_credit();

    if (init_deadline >= 0) begin
      if (crd_init) begin
        init_checks++;
        init_deadline = -1;
      end
      else if (rx_count >= init_deadline) begin
        moreen_rob_tb.fail("crd_init not high in time after a flushing reset");
        init_deadline = -1;
      end
    end

    if (measuring)
      window_cycles += 2;

    for (int i = 0; i < delayed.size(); i++)
      if (release_at[delayed[i]] <= rx_count) begin
        ready.push_back(delayed[i]);
        delayed.delete(i);
        i--;
      end

    if (stopped || !enable || rx_count < resume_at) begin
      fab_valid = 0;
      if (noise)
        fill_noise();
      if (stopped && init_seen && inject_in_init)
        put_stray_cell();
      fab_sent_valid = 0;
    end
    else begin
      issue_blocked = 0;
      while (ready.size() < reorder_depth + 1)
        if (!issue_one())
          break;
      send_sent_number();
      build_beat();
    end
  end
endmodule
