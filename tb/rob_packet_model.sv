module rob_packet_model (
  input  logic          strobe,         // just before each clk_tx rising edge
  input  logic          pkt_valid,
  input  logic [1023:0] pkt_data,
  input  logic [1:0]    pkt_start,
  input  logic [6:0]    pkt_start_byte0,
  input  logic [6:0]    pkt_start_byte1,
  input  logic [2:0]    pkt_start_src0,
  input  logic [2:0]    pkt_start_src1,
  input  logic [1:0]    pkt_end,
  input  logic [6:0]    pkt_end_byte0,
  input  logic [6:0]    pkt_end_byte1,
  input  logic [1:0]    pkt_end_err,
  output logic          pkt_ready
);
  timeunit 1ns;
  timeprecision 1ps;

  // SETTINGS
  int ready_percent = 100;
  int hold_low = 0;             // clk_tx cycles of pkt_ready low still to come
  bit expect_idle = 0;          // pkt_valid must be low (tx logic in reset)
  int idle_edges = 0;           // clk_tx edges after a divider reset at which pkt_valid must still be low

  // RECEIVER
  bit open;
  int open_source;
  logic [7:0] buffer[256];
  int count;
  bit overflow;
  bit skipping;                 // continuation of a cell whose start was dropped
  bit first_after_reset;
  bit first_after_flush;
  bit end_error_due;

  // HANDSHAKE
  bit offered;
  bit reset_event;
  logic [1023:0] held_data;
  logic [39:0] held_markers;
  bit taken_before;
  logic [1023:0] taken_data;
  logic [39:0] taken_markers;

  // STATISTICS
  bit measuring;
  longint window_from;
  longint window_to;
  longint window_bytes;
  longint first_start_edge;
  longint last_transfer_edge;
  int beats;
  int cells;
  int padded_beats;
  int continuation_resets;
  int open_resets;              // of those, the cell does not end in that beat
  int end_errors_seen;
  int held_checks;
  int window_idle;
  int window_padded;
  longint reset_transfer_edge;

  // FULL BEATS
  bit full_check;               // judge every clk_tx edge with pkt_ready high at this one and the one before
  int full_waiting;             // bytes of received cells that must wait at the launch edge for an edge to be judged
  int full_age;                 // core cycles before the launch edge by which a cell counts as old
  int full_old;                 // bytes of old cells that must wait as well
  longint received_edge[$];
  int received_length[$];
  longint received_total;       // delivered cells whose last beat was captured by the launch edge
  longint old_total;            // of those, the cells captured full_age core cycles before it or earlier
  longint taken_total;          // payload bytes taken up to the launch edge
  int full_skip;                // clk_tx edges still to pass before the first judged one
  bit ready_before;
  int beat_payload;
  int full_edges;
  int full_misses;
  longint miss_waiting_least;

  initial begin
    pkt_ready = 0;
    open = 0;
    skipping = 0;
    first_after_reset = 0;
    first_after_flush = 0;
    end_error_due = 0;
    offered = 0;
    reset_event = 0;
    taken_before = 0;
    measuring = 0;
    window_bytes = 0;
    first_start_edge = -1;
    last_transfer_edge = -1;
    beats = 0;
    cells = 0;
    padded_beats = 0;
    continuation_resets = 0;
    open_resets = 0;
    end_errors_seen = 0;
    held_checks = 0;
    full_check = 0;
    received_total = 0;
    taken_total = 0;
    ready_before = 0;
  end

  function automatic logic [39:0] markers();
    return {pkt_start, pkt_start_byte0, pkt_start_byte1, pkt_start_src0, pkt_start_src1,
            pkt_end, pkt_end_byte0, pkt_end_byte1, pkt_end_err};
  endfunction

  // RESET EVENTS
  function automatic void tx_reset();
    reset_event = 1;
    first_after_reset = 1;
  endfunction

  function automatic void flush();
    reset_event = 1;
    first_after_flush = 1;
  endfunction

  // The packet processor shares the divider reset, so it drops its open cell and takes nothing at the last clk_tx edge before the clocks stop.
  function automatic void divider_reset();
    flush();
    if (open || skipping)
      moreen_rob_tb.model.damaged("divider reset");
    open = 0;
    skipping = 0;
    hold_low = hold_low < 1 ? 1 : hold_low;
  endfunction

  // Called after E0. The tx logic leaves the divider reset at the third clk_tx edge after E0 and loads a beat at the
  // fourth at the earliest, so pkt_valid is low at the first four. Nothing is taken at E0+1.
  function automatic void clocks_restart();
    hold_low = hold_low < 1 ? 1 : hold_low;
    idle_edges = 4;
  endfunction

  // The block must be empty, so that the waiting bytes count from zero.
  function automatic void full_beats_begin(int waiting, int old, int age, int skip);
    full_check = 1;
    full_waiting = waiting;
    full_old = old;
    full_age = age;
    full_skip = skip;
    full_edges = 0;
    full_misses = 0;
    miss_waiting_least = -1;
    received_edge.delete();
    received_length.delete();
    received_total = 0;
    old_total = 0;
    taken_total = 0;
    moreen_rob_tb.fabric.received_edge.delete();
    moreen_rob_tb.fabric.received_length.delete();
  endfunction

  // CELL CHECK
  function automatic void complete_cell();
    int id;
    int length;
    if (overflow || count < 64 || count > 256) begin
      moreen_rob_tb.fail($sformatf("cell of source %0d with %0d bytes on the packet bus", open_source, count));
      return;
    end
    id = {buffer[3], buffer[2], buffer[1], buffer[0]};
    if (id < 0 || id >= moreen_rob_tb.model.cell_src.size()) begin
      moreen_rob_tb.fail($sformatf("cell of source %0d, %0d bytes, with unknown tag %08x", open_source, count, id));
      return;
    end
    length = moreen_rob_tb.model.cell_len[id];
    if (count != length) begin
      moreen_rob_tb.fail($sformatf("cell %0d (source %0d seq %0d) has %0d bytes, sent with %0d",
                                   id, open_source, moreen_rob_tb.model.cell_seq[id], count, length));
      return;
    end
    for (int n = 4; n < count; n++)
      if (buffer[n] != moreen_rob_tb.model.cell_byte(id, n)) begin
        moreen_rob_tb.fail($sformatf("cell %0d (source %0d seq %0d, %0d bytes) byte %0d is %02x, sent %02x",
                                     id, open_source, moreen_rob_tb.model.cell_seq[id], count, n, buffer[n],
                                     moreen_rob_tb.model.cell_byte(id, n)));
        return;
      end
    cells++;
    moreen_rob_tb.model.cell_received_at_port(open_source, id);
  endfunction

  // BEAT
  function automatic void take_beat(longint transfer_edge);
    bit start_here[128];
    bit end_here[128];
    int start_source[128];
    bit end_error[128];
    bit start_at_zero;
    int last_end;
    int payload;

    if (pkt_start[1] && !pkt_start[0])
      moreen_rob_tb.fail("start marker 1 without start marker 0");
    if (pkt_end[1] && !pkt_end[0])
      moreen_rob_tb.fail("end marker 1 without end marker 0");
    if (pkt_start == 2'b11 && pkt_start_byte1 <= pkt_start_byte0)
      moreen_rob_tb.fail($sformatf("start markers out of order (%0d, %0d)", pkt_start_byte0, pkt_start_byte1));
    if (pkt_end == 2'b11 && pkt_end_byte1 <= pkt_end_byte0)
      moreen_rob_tb.fail($sformatf("end markers out of order (%0d, %0d)", pkt_end_byte0, pkt_end_byte1));
    if (taken_before && pkt_data == taken_data && markers() == taken_markers)
      moreen_rob_tb.fail("beat repeated on the packet bus");
    taken_before = 1;
    taken_data = pkt_data;
    taken_markers = markers();

    for (int i = 0; i < 128; i++) begin
      start_here[i] = 0;
      end_here[i] = 0;
    end
    if (pkt_start[0]) begin
      start_here[pkt_start_byte0] = 1;
      start_source[pkt_start_byte0] = int'(pkt_start_src0);
    end
    if (pkt_start[1]) begin
      start_here[pkt_start_byte1] = 1;
      start_source[pkt_start_byte1] = int'(pkt_start_src1);
    end
    if (pkt_end[0]) begin
      end_here[pkt_end_byte0] = 1;
      end_error[pkt_end_byte0] = pkt_end_err[0];
    end
    if (pkt_end[1]) begin
      end_here[pkt_end_byte1] = 1;
      end_error[pkt_end_byte1] = pkt_end_err[1];
    end
    start_at_zero = start_here[0];
    if (start_at_zero && first_start_edge < 0)
      first_start_edge = transfer_edge;

    if (first_after_reset) begin
      first_after_reset = 0;
      reset_transfer_edge = transfer_edge;
      if (!start_at_zero) begin
        continuation_resets++;
        if (!pkt_end[0])
          open_resets++;
        end_error_due = 1;
        if (!open)
          skipping = 1;
      end
    end
    else if (first_after_flush) begin
      first_after_flush = 0;
      if (!start_at_zero && !open)
        skipping = 1;
    end
    else if (!open && !skipping && !start_at_zero)
      moreen_rob_tb.fail("beat begins with neither a cell start nor the continuation of an open cell");

    last_end = -1;
    payload = 0;
    for (int i = 0; i < 128; i++) begin
      if (start_here[i]) begin
        if (open)
          moreen_rob_tb.model.damaged("start marker inside an open cell");
        else if (skipping)
          moreen_rob_tb.model.damaged("start marker inside a continued cell");
        else if (i > 0 && last_end != i - 1)
          moreen_rob_tb.fail($sformatf("cell starts at byte %0d after padding", i));
        open = 1;
        skipping = 0;
        open_source = start_source[i];
        count = 0;
        overflow = 0;
      end
      if (open) begin
        if (count < 256)
          buffer[count] = pkt_data[8 * i +: 8];
        else
          overflow = 1;
        count++;
        payload++;
      end
      else if (skipping)
        payload++;
      if (end_here[i]) begin
        if (end_error_due) begin
          end_error_due = 0;
          if (!end_error[i])
            moreen_rob_tb.fail("first end marker after a tx reset that began with a continuation lacks pkt_end_err");
          else
            end_errors_seen++;
        end
        if (open) begin
          if (end_error[i])
            moreen_rob_tb.model.damaged("pkt_end_err");
          else
            complete_cell();
        end
        else if (skipping) begin
          if (!end_error[i])
            moreen_rob_tb.model.damaged("continued cell without pkt_end_err");
        end
        else
          moreen_rob_tb.fail($sformatf("end marker at byte %0d with no open cell", i));
        open = 0;
        skipping = 0;
        last_end = i;
      end
    end
    if (!open && !skipping && last_end != 127)
      padded_beats++;
    beats++;
    beat_payload = payload;
    last_transfer_edge = transfer_edge;
    if (measuring && transfer_edge > window_from && transfer_edge <= window_to) begin
      window_bytes += payload;
      if (payload < 128)
        window_padded++;
    end
  endfunction

  // CLK_TX CYCLE
  function automatic void tx_cycle();
    longint transfer_edge;
    longint waiting;
    longint waiting_old;
    bit ready;
    transfer_edge = moreen_rob_tb.core_cycle + 1;

    if (offered && !reset_event && !moreen_rob_tb.resetting()) begin
      if (!pkt_valid || pkt_data != held_data || markers() != held_markers)
        moreen_rob_tb.fail("pkt_valid or pkt_* changed before the beat was taken");
      else
        held_checks++;
    end
    reset_event = 0;
    if (expect_idle && pkt_valid)
      moreen_rob_tb.fail("pkt_valid high during a tx reset");
    if (idle_edges > 0) begin
      if (pkt_valid)
        moreen_rob_tb.fail($sformatf("pkt_valid high at clk_tx edge E0+%0d after a divider reset", 1 + 4 * (4 - idle_edges)));
      idle_edges--;
    end
    if ($isunknown({pkt_valid, markers()}))
      moreen_rob_tb.fail("unknown value on the packet bus");

    if (hold_low > 0) begin
      ready = 0;
      hold_low--;
    end
    else
      ready = $urandom_range(99) < ready_percent;
    pkt_ready = ready;

    // Bytes that wait when the beat on the bus was launched, at the previous clk_tx edge
    while (moreen_rob_tb.fabric.received_edge.size() > 0 && moreen_rob_tb.fabric.received_edge[0] <= transfer_edge - 4) begin
      received_edge.push_back(moreen_rob_tb.fabric.received_edge.pop_front());
      received_length.push_back(moreen_rob_tb.fabric.received_length.pop_front());
      received_total += received_length[$];
    end
    while (received_edge.size() > 0 && received_edge[0] <= transfer_edge - 4 - full_age) begin
      void'(received_edge.pop_front());
      old_total += received_length.pop_front();
    end
    waiting = received_total - taken_total;
    waiting_old = old_total - taken_total;

    beat_payload = 0;
    if (pkt_valid && ready)
      take_beat(transfer_edge);
    else if (measuring && ready && transfer_edge > window_from && transfer_edge <= window_to)
      window_idle++;
    taken_total += beat_payload;

    // The first edge after pkt_ready rises is not judged, because its beat was launched during the stall.
    if (full_skip > 0)
      full_skip--;
    else if (full_check && ready && ready_before && waiting >= full_waiting && waiting_old >= full_old) begin
      full_edges++;
      if (beat_payload < 128) begin
        full_misses++;
        if (miss_waiting_least < 0 || waiting < miss_waiting_least)
          miss_waiting_least = waiting;
        if (full_misses <= 3)
          $display("clk_tx edge at core cycle %0d: %0d payload bytes with %0d bytes of received cells waiting",
                   transfer_edge, beat_payload, waiting);
      end
    end
    ready_before = ready;
    offered = pkt_valid && !ready;
    held_data = pkt_data;
    held_markers = markers();
  endfunction

  // Nothing is judged before power-up has ended, because the outputs may hold any value until the resets act.
  always @(posedge strobe)
    if (moreen_rob_tb.phase_checks)
      tx_cycle();
    else begin
      pkt_ready = 0;
      offered = 0;
      ready_before = 0;
    end
endmodule
