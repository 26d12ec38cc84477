module moreen_rob_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ALLOC_RESERVE = 44;
  localparam int CHUNK_POOL = 8 * (64 - 8 - ALLOC_RESERVE);
  localparam real STROBE_LEAD = 0.02;          // ns before each rising edge at which the models act
  localparam real RING_HALF = 3.2;
  localparam real TREE_DELAY = 0.08;           // ns an output may trail its clock edge (clock mux models)
  localparam int SKIP_MARGIN = 48;             // core cycles a skip may trail the timeout, sent number and credit path included
  localparam int FIRST_BYTE_LIMIT = 32;        // core cycles
  localparam int DRAIN_WAITING = 640;          // bytes of received cells above which every clk_tx edge needs a full beat
  localparam int DRAIN_AGE = 24;               // core cycles from a cell's last beat to its launch, 18 in the budget
  localparam int WARM_UP_EDGES = 64;           // clk_tx edges of a line-rate run before every beat must be full

  // PORTS
  logic          clk_core;
  logic          div_rst_n;
  logic          clk_ring;
  logic          clk_scan;
  logic          core_rst_n;
  logic          rx_rst_n;
  logic          tx_rst_n;
  logic          ring_rst_n;
  logic          test_mode;
  logic          scan_enable;
  logic [31:0]   scan_in;
  logic [31:0]   scan_out;
  logic          fab_valid;
  logic [511:0]  fab_data;
  logic          fab_sop;
  logic [1:0]    fab_sop_row;
  logic [2:0]    fab_src;
  logic [7:0]    fab_seq;
  logic [8:0]    fab_len;
  logic          fab_err;
  logic          fab_sent_valid;
  logic [2:0]    fab_sent_src;
  logic [7:0]    fab_sent_seq;
  logic          crd_valid;
  logic [2:0]    crd_src;
  logic [3:0]    crd_chunks;
  logic [7:0]    crd_seq;
  logic          crd_lost;
  logic          crd_init;
  logic          pkt_valid;
  logic          pkt_ready;
  logic [1023:0] pkt_data;
  logic [1:0]    pkt_start;
  logic [6:0]    pkt_start_byte0;
  logic [6:0]    pkt_start_byte1;
  logic [2:0]    pkt_start_src0;
  logic [2:0]    pkt_start_src1;
  logic [1:0]    pkt_end;
  logic [6:0]    pkt_end_byte0;
  logic [6:0]    pkt_end_byte1;
  logic [1:0]    pkt_end_err;
  logic          ring_in_valid;
  logic [63:0]   ring_in_data;
  logic [7:0]    ring_node_id;
  logic          ring_out_valid;
  logic [63:0]   ring_out_data;

  // BENCH CLOCKS
  logic          clk_rx;
  logic          clk_tx;
  logic          core_strobe;
  logic          rx_strobe;
  logic          tx_strobe;
  logic          ring_strobe;
  real           period_ns;
  real           high_ns;
  real           low_ns;
  longint        core_cycle;
  longint        e0_cycle;
  bit            divider_captured;
  bit            rx_next;
  bit            tx_next;
  bit            divided_stable;
  bit            phase_checks;
  realtime       last_rx_edge;
  realtime       last_tx_edge;
  realtime       last_ring_edge;

  // RUN STATE
  string         test_name;
  int            seed;
  int            errors;
  int            group_errors;
  longint        watchdog_ns;
  longint        progress_cycle;
  int            flushes_pending;
  longint        tx_release_edge;
  bit            tx_resetting;

  moreen_rob dut (
    .clk_core(clk_core),
    .div_rst_n(div_rst_n),
    .clk_ring(clk_ring),
    .clk_scan(clk_scan),
    .core_rst_n(core_rst_n),
    .rx_rst_n(rx_rst_n),
    .tx_rst_n(tx_rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fab_valid(fab_valid),
    .fab_data(fab_data),
    .fab_sop(fab_sop),
    .fab_sop_row(fab_sop_row),
    .fab_src(fab_src),
    .fab_seq(fab_seq),
    .fab_len(fab_len),
    .fab_err(fab_err),
    .fab_sent_valid(fab_sent_valid),
    .fab_sent_src(fab_sent_src),
    .fab_sent_seq(fab_sent_seq),
    .crd_valid(crd_valid),
    .crd_src(crd_src),
    .crd_chunks(crd_chunks),
    .crd_seq(crd_seq),
    .crd_lost(crd_lost),
    .crd_init(crd_init),
    .pkt_valid(pkt_valid),
    .pkt_ready(pkt_ready),
    .pkt_data(pkt_data),
    .pkt_start(pkt_start),
    .pkt_start_byte0(pkt_start_byte0),
    .pkt_start_byte1(pkt_start_byte1),
    .pkt_start_src0(pkt_start_src0),
    .pkt_start_src1(pkt_start_src1),
    .pkt_end(pkt_end),
    .pkt_end_byte0(pkt_end_byte0),
    .pkt_end_byte1(pkt_end_byte1),
    .pkt_end_err(pkt_end_err),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_node_id(ring_node_id),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  rob_reference_model model ();

  rob_fabric_model #(.CHUNK_POOL(CHUNK_POOL)) fabric (
    .strobe(rx_strobe),
    .fab_valid(fab_valid),
    .fab_data(fab_data),
    .fab_sop(fab_sop),
    .fab_sop_row(fab_sop_row),
    .fab_src(fab_src),
    .fab_seq(fab_seq),
    .fab_len(fab_len),
    .fab_err(fab_err),
    .fab_sent_valid(fab_sent_valid),
    .fab_sent_src(fab_sent_src),
    .fab_sent_seq(fab_sent_seq),
    .crd_valid(crd_valid),
    .crd_src(crd_src),
    .crd_chunks(crd_chunks),
    .crd_seq(crd_seq),
    .crd_lost(crd_lost),
    .crd_init(crd_init)
  );

  rob_packet_model packet (
    .strobe(tx_strobe),
    .pkt_valid(pkt_valid),
    .pkt_data(pkt_data),
    .pkt_start(pkt_start),
    .pkt_start_byte0(pkt_start_byte0),
    .pkt_start_byte1(pkt_start_byte1),
    .pkt_start_src0(pkt_start_src0),
    .pkt_start_src1(pkt_start_src1),
    .pkt_end(pkt_end),
    .pkt_end_byte0(pkt_end_byte0),
    .pkt_end_byte1(pkt_end_byte1),
    .pkt_end_err(pkt_end_err),
    .pkt_ready(pkt_ready)
  );

  rob_ring_model ring (
    .clk(clk_ring),
    .strobe(ring_strobe),
    .ring_rst_n(ring_rst_n),
    .node_id(ring_node_id),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // REPORTING
  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns core cycle %0d: %s", $realtime, core_cycle, text);
    if (errors == 20) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void group_begin();
    group_errors = errors;
  endfunction

  function automatic void group_end(string name, bit condition = 1, string detail = "");
    if (errors == group_errors && condition)
      $display("CHECK %s ok%s%s", name, detail == "" ? "" : " ", detail);
    else begin
      if (!condition)
        fail($sformatf("check %s not met %s", name, detail));
      $display("CHECK %s FAILED %s", name, detail);
    end
  endfunction

  // CORE CLOCK AND DIVIDERS
  // Our clk_rx and clk_tx follow the alignment rule: held low while the captured div_rst_n is 0, first rising edge one core edge after E0.
  initial begin
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    clk_core = 0;
    clk_rx = 0;
    clk_tx = 0;
    clk_scan = 0;
    core_strobe = 0;
    rx_strobe = 0;
    tx_strobe = 0;
    core_cycle = 0;
    e0_cycle = -1;
    divider_captured = 0;
    rx_next = 0;
    tx_next = 0;
    divided_stable = 0;
    last_rx_edge = 0;
    last_tx_edge = 0;
    forever begin
      #(low_ns - STROBE_LEAD);
      core_strobe = 1;
      if (rx_next && !clk_rx)
        rx_strobe = 1;
      if (tx_next && !clk_tx)
        tx_strobe = 1;
      #(STROBE_LEAD);
      core_cycle++;
      if (rx_next && !clk_rx)
        last_rx_edge = $realtime;
      if (tx_next && !clk_tx)
        last_tx_edge = $realtime;
      clk_core = 1;
      clk_rx = rx_next;
      clk_tx = tx_next;
      core_strobe = 0;
      rx_strobe = 0;
      tx_strobe = 0;
      if (!divider_captured && div_rst_n)
        e0_cycle = core_cycle;
      divider_captured = div_rst_n;
      if (!divider_captured) begin
        rx_next = 0;
        tx_next = 0;
      end
      else begin
        rx_next = !clk_rx;
        tx_next = rx_next ? !clk_tx : clk_tx;
      end
      #(high_ns);
      clk_core = 0;
    end
  end

  // RING CLOCK
  initial begin
    clk_ring = 0;
    ring_strobe = 0;
    last_ring_edge = 0;
    #1.3;
    forever begin
      #(RING_HALF - STROBE_LEAD);
      ring_strobe = 1;
      #(STROBE_LEAD);
      last_ring_edge = $realtime;
      clk_ring = 1;
      ring_strobe = 0;
      #(RING_HALF);
      clk_ring = 0;
    end
  end

  function automatic int core_phase();
    return int'((core_cycle - e0_cycle - 1) % 4);
  endfunction

  // OUTPUT TIMING
  int rx_changes;
  int tx_changes;

  always @(crd_valid or crd_src or crd_chunks or crd_seq or crd_lost or crd_init)
    if (phase_checks && divided_stable) begin
      rx_changes++;
      if ($realtime < last_rx_edge || $realtime > last_rx_edge + TREE_DELAY)
        fail($sformatf("crd_* changed away from a clk_rx rising edge (E0 at core edge %0d, last clk_rx edge at %0.3f ns)",
                       e0_cycle, last_rx_edge));
    end

  always @(pkt_valid or pkt_data or pkt_start or pkt_start_byte0 or pkt_start_byte1 or pkt_start_src0 or pkt_start_src1 or
           pkt_end or pkt_end_byte0 or pkt_end_byte1 or pkt_end_err)
    if (phase_checks && divided_stable) begin
      tx_changes++;
      if ($realtime < last_tx_edge || $realtime > last_tx_edge + TREE_DELAY)
        fail($sformatf("pkt_* changed away from a clk_tx rising edge (E0 at core edge %0d, last clk_tx edge at %0.3f ns)",
                       e0_cycle, last_tx_edge));
    end

  // HELD CLOCKS
  // From the first clk_core edge, every sample taken while the captured div_rst_n holds the dividers, and the sample
  // before the first clk_rx edge after E0, must show the masked credit and packet outputs.
  bit clocks_held;
  bit held_failed;
  int held_samples;

  always @(posedge core_strobe)
    if (core_cycle > 0 && (!divider_captured || clocks_held)) begin
      held_samples++;
      if ((crd_init !== 1'b1 || crd_valid !== 1'b0 || pkt_valid !== 1'b0) && !held_failed) begin
        held_failed = 1;
        fail($sformatf("clk_rx and clk_tx held: crd_init %b, crd_valid %b, pkt_valid %b", crd_init, crd_valid, pkt_valid));
      end
      clocks_held = !divider_captured;
      if (!clocks_held)
        held_failed = 0;
    end

  always @(scan_out)
    if (phase_checks && scan_out != 0)
      fail("scan_out not 0 in functional mode");

  always @(ring_out_valid or ring_out_data)
    if (phase_checks && ($realtime < last_ring_edge || $realtime > last_ring_edge + TREE_DELAY))
      fail("ring_out_* changed away from a clk_ring rising edge");

  // WATCHDOG
  initial begin
    longint progress;
    longint last_progress;
    watchdog_ns = 400000;
    progress_cycle = 0;
    last_progress = 0;
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run longer than %0d ns", watchdog_ns));
        $display("BENCH FAIL");
        $finish;
      end
      progress = packet.beats + fabric.credit_messages;
      if (progress != last_progress || !fabric.busy() || resetting())
        progress_cycle = core_cycle;
      last_progress = progress;
      if (core_cycle - progress_cycle > 20000) begin
        fail("watchdog: no beat and no credit message for 20000 core cycles with traffic outstanding");
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // RESETS
  function automatic bit resetting();
    return flushes_pending > 0 || tx_resetting;
  endfunction

  // With shortest set, every reset is released after its minimum length, counted in edges of its own clock once it runs.
  task automatic power_up(bit shortest);
    div_rst_n = 0;
    core_rst_n = 0;
    rx_rst_n = 0;
    tx_rst_n = 0;
    ring_rst_n = 0;
    if (shortest) begin
      fork
        begin
          repeat (16) @(posedge clk_core);
          #0.1;
          div_rst_n = 1;
          core_rst_n = 1;
          @(posedge clk_core);
          #0.1;
          divided_stable = 1;
          fork
            begin
              repeat (8) @(posedge clk_rx);
              #0.1;
              rx_rst_n = 1;
            end
            begin
              repeat (8) @(posedge clk_tx);
              #0.1;
              tx_rst_n = 1;
            end
          join
        end
        begin
          repeat (8) @(posedge clk_ring);
          #0.1;
          ring_rst_n = 1;
        end
      join
    end
    else begin
      repeat (20) @(posedge clk_core);
      #0.1;
      div_rst_n = 1;
      @(posedge clk_core);
      #0.1;
      divided_stable = 1;
      repeat (40) @(posedge clk_core);
      #0.1;
      core_rst_n = 1;
      rx_rst_n = 1;
      tx_rst_n = 1;
      repeat (8) @(posedge clk_ring);
      #0.1;
      ring_rst_n = 1;
    end
    wait (!fabric.stopped);
    phase_checks = 1;
    wait (ring.active());
  endtask

  // crd_init must be sampled high by the given clk_rx edge after the reset input falls.
  function automatic void flushing_reset_begins(int init_edge);
    flushes_pending++;
    model.flush_begin();
    packet.flush();
    fabric.init_deadline = fabric.rx_count + init_edge;
  endfunction

  task automatic core_reset(int cycles = 16, int phase = -1);
    if (phase >= 0)
      do @(posedge clk_core); while (core_phase() != phase);
    else
      @(posedge clk_core);
    #0.1;
    core_rst_n = 0;
    flushing_reset_begins(4);
    repeat (cycles) @(posedge clk_core);
    #0.1;
    core_rst_n = 1;
  endtask

  // The rx logic enters reset at the second clk_rx edge after the fall, so crd_init is sampled high from the third. With
  // alone set no other reset is under way, so crd_init must still be sampled low at the second.
  task automatic rx_reset(int cycles = 8, int phase = -1, bit alone = 0);
    if (phase >= 0)
      do @(posedge clk_core); while (core_phase() != phase);
    else
      @(posedge clk_rx);
    #0.1;
    rx_rst_n = 0;
    flushing_reset_begins(3);
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(posedge clk_rx);
      if (alone && edge_count == 1) begin
        @(posedge rx_strobe);
        if (crd_init)
          fail("crd_init high at the first clk_rx edge after rx_rst_n fell");
      end
    end
    #0.1;
    rx_rst_n = 1;
  endtask

  task automatic divider_reset(int cycles = 16, int phase = -1);
    if (phase >= 0)
      do @(posedge clk_core); while (core_phase() != phase);
    else
      @(posedge clk_core);
    #0.1;
    divided_stable = 0;
    div_rst_n = 0;
    flushes_pending++;
    fabric.divider_reset();
    packet.divider_reset();
    repeat (cycles) @(posedge clk_core);
    #0.1;
    div_rst_n = 1;
    @(posedge clk_core);
    #0.1;
    packet.clocks_restart();
    fabric.init_deadline = fabric.rx_count + 2;
    divided_stable = 1;
  endtask

  // The reset lasts at least cycles clk_tx periods and at least cycles clk_tx edges, since a divider reset can stop the clock.
  // The packet bus runs as usual up to the second clk_tx edge after the fall, and a beat may transfer at it. From then
  // pkt_valid is low until the next beat is loaded at the fourth edge after the release. With hold_beat, pkt_ready is
  // low at both edges, so the beat offered at the first must still be offered unchanged at the second.
  task automatic tx_reset(int cycles = 8, bit hold_beat = 0, int phase = -1);
    longint start;
    int edges;
    if (hold_beat) begin
      packet.hold_low = 4;
      repeat (2) @(posedge clk_tx);
    end
    if (phase >= 0)
      do @(posedge clk_core); while (core_phase() != phase);
    else
      @(posedge clk_tx);
    #0.1;
    tx_rst_n = 0;
    start = core_cycle;
    edges = 0;
    while (edges < cycles || core_cycle < start + 4 * cycles) begin
      @(posedge clk_core);
      if (last_tx_edge == $realtime) begin
        edges++;
        if (edges == 2) begin
          #0.1;
          tx_resetting = 1;
          packet.reset_transfer_edge = -1;
          model.tx_reset();
          packet.tx_reset();
          packet.expect_idle = 1;
        end
      end
    end
    #0.1;
    tx_rst_n = 1;
    repeat (3) @(posedge clk_tx);
    #0.1;
    tx_release_edge = core_cycle;
    @(posedge clk_tx);
    #0.1;
    packet.expect_idle = 0;
    tx_resetting = 0;
  endtask

  // Without at_once the reset starts just after a clk_ring edge, with it at the current time.
  task automatic ring_reset(int cycles = 8, bit at_once = 0);
    if (!at_once) begin
      @(posedge clk_ring);
      #0.1;
    end
    ring_rst_n = 0;
    #(cycles * 2 * RING_HALF);
    ring_rst_n = 1;
  endtask

  // Wait for crd_init to fall and check the fabric's first beat in the first cycle after it.
  task automatic wait_init_done(output bit first_beat_ok);
    longint start;
    start = core_cycle;
    while (fabric.stopped || fabric.init_deadline >= 0) begin
      @(posedge clk_core);
      if (core_cycle - start > 2 * 128 + 64) begin
        fail("crd_init did not fall within 128 clk_rx cycles of the reset");
        break;
      end
    end
    repeat (4) @(posedge clk_rx);
    flushes_pending = 0;
    first_beat_ok = !fabric.plans_at_fall || fabric.first_beat_count == fabric.init_fall_count + 1;
  endtask

  // TRAFFIC
  task automatic wait_drained(int limit = 40000);
    longint start;
    start = core_cycle;
    while (fabric.busy() || model.undelivered() > model.skip_allowance || packet.open) begin
      @(posedge clk_core);
      if (core_cycle - start > limit) begin
        fail($sformatf("traffic did not drain: %0d planned, %0d ready, %0d delayed, %0d undelivered",
                       fabric.planned(), fabric.ready.size(), fabric.delayed.size(), model.undelivered()));
        for (int s = 0; s < 8; s++)
          if (fabric.outstanding[s].size() > 0)
            $display("  source %0d: %0d cells without credit, oldest seq %0d", s, fabric.outstanding[s].size(),
                     model.cell_seq[fabric.outstanding[s][0]]);
        break;
      end
    end
    repeat (64) @(posedge clk_core);
  endtask

  function automatic void plan_mix(int cells, int sources, int shortest, int longest, int step, int error_percent = 0);
    for (int i = 0; i < cells; i++) begin
      int source;
      int length;
      source = $urandom_range(sources - 1);
      length = step * $urandom_range(shortest / step, longest / step);
      fabric.plan_cell(source, length, 0, model.DELIVER, 0);
    end
  endfunction

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    ring.read(address, value);
  endtask

  task automatic write_timeout(int value);
    ring.write(16'h0004, value);
    repeat (36) @(posedge clk_ring);
  endtask

  task automatic check_counters(string label);
    logic [31:0] value;
    longint expected[6];
    string names[6];
    bit ok;
    repeat (80) @(posedge clk_ring);
    expected = '{model.count_in, model.count_out, model.count_window, model.count_error, model.count_space,
                 model.count_lost};
    names = '{"CELLS_IN", "CELLS_OUT", "DROP_WINDOW", "DROP_ERROR", "DROP_SPACE", "LOST"};
    ok = 1;
    for (int i = 0; i < 6; i++) begin
      read_register(16'(16'h0010 + 4 * i), value);
      if (value != 32'(expected[i])) begin
        fail($sformatf("%s reads %0d, model %0d", names[i], value, expected[i]));
        ok = 0;
      end
    end
    if (ok)
      $display("CHECK counters_%s ok (in %0d, out %0d, window %0d, error %0d, space %0d, lost %0d)", label,
               expected[0], expected[1], expected[2], expected[3], expected[4], expected[5]);
  endtask

  task automatic check_balance(string label);
    group_begin();
    group_end($sformatf("credit_balance_%s", label), fabric.balanced(),
              $sformatf("(pool %0d of %0d)", fabric.pool, CHUNK_POOL));
  endtask

  task automatic finish_run();
    wait_drained();
    model.final_check();
    check_balance("end");
    check_counters("end");
    $display("FIGURE cycles %0d", core_cycle);
    $display("cells delivered %0d, damaged %0d, skipped after resets %0d, beats %0d", model.delivered_cells,
             model.damaged_cells, model.skipped_cells, packet.beats);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic string two_decimals(longint bytes, longint cycles);
    longint hundredths;
    hundredths = (bytes * 100) / cycles;
    return $sformatf("%0d.%02d", hundredths / 100, hundredths % 100);
  endfunction

  // Count payload bytes at the packet port over a window that starts on a clk_tx edge, while the fabric keeps line rate.
  task automatic measure_packet(int window, output longint bytes);
    while (core_phase() != 3)
      @(posedge clk_core);
    packet.window_from = core_cycle + 1;
    packet.window_to = core_cycle + 1 + window;
    packet.window_bytes = 0;
    packet.window_idle = 0;
    packet.window_padded = 0;
    packet.measuring = 1;
    fabric.window_bytes = 0;
    fabric.window_cycles = 0;
    fabric.measuring = 1;
    repeat (window + 4) @(posedge clk_core);
    packet.measuring = 0;
    fabric.measuring = 0;
    bytes = packet.window_bytes;
    $display("window of %0d core cycles from core cycle %0d: %0d payload bytes, %0d clk_tx cycles without a beat, %0d beats with padding",
             window, packet.window_from, bytes, packet.window_idle, packet.window_padded);
    if (fabric.planned() == 0)
      fail("the fabric ran out of cells inside the measurement window");
  endtask

  // TESTS
  // O1, O5, B1: sustained mix of lengths in multiples of 16 at line rate
  task automatic test_workload();
    longint bytes;
    string figure;
    plan_mix(900, 8, 64, 256, 16);
    wait (packet.cells >= 60);
    measure_packet(3000, bytes);
    figure = two_decimals(bytes, 3000);
    $display("FIGURE packet_bytes_per_cycle %s", figure);
    $display("FIGURE workload_fabric_bytes_per_cycle %s", two_decimals(fabric.window_bytes, fabric.window_cycles));
    group_begin();
    group_end("workload_rate", bytes >= 32 * 3000, $sformatf("(%s bytes per core cycle)", figure));
    for (int s = 0; s < 8; s++)
      fabric.plan[s].delete();
  endtask

  // Short line-rate runs of the workload mix, each from an empty block
  // The packet bus has no spare rate, so after the warm-up every clk_tx edge must carry a full beat until the
  // fabric has no more cells to send.
  task automatic line_rate_runs(int runs, int cells);
    int edges;
    int misses;
    int stalls;
    int missed_runs;
    edges = 0;
    misses = 0;
    stalls = 0;
    missed_runs = 0;
    group_begin();
    for (int run = 0; run < runs; run++) begin
      plan_mix(cells, 8, 64, 256, 16);
      packet.full_beats_begin(0, 0, 0, WARM_UP_EDGES);
      repeat (4 * WARM_UP_EDGES) @(posedge clk_core);
      fabric.credit_stalls = 0;
      fabric.measuring = 1;
      while (fabric.planned() > 0)
        @(posedge clk_core);
      packet.full_check = 0;
      fabric.measuring = 0;
      $display("line-rate run %0d: %0d cells, %0d clk_tx edges judged, %0d without a full beat, %0d rows waited for credit",
               run, cells, packet.full_edges, packet.full_misses, fabric.credit_stalls);
      edges += packet.full_edges;
      misses += packet.full_misses;
      stalls += fabric.credit_stalls;
      if (packet.full_misses > 0)
        missed_runs++;
      wait_drained();
    end
    group_end("line_rate_full_beats", misses == 0 && stalls == 0 && edges >= runs * cells / 2,
              $sformatf("(%0d of %0d judged clk_tx edges without a full beat, in %0d of %0d runs; %0d rows waited for credit)",
                        misses, edges, missed_runs, runs, stalls));
  endtask

  // O1 (256), O3 (64), S3 (80): fixed lengths at line rate
  task automatic test_fixed();
    int lengths[5] = '{64, 128, 192, 256, 80};
    foreach (lengths[i]) begin
      longint bytes;
      string figure;
      int cells;
      cells = (32 * 1800) / lengths[i] + 120;
      for (int n = 0; n < cells; n++)
        fabric.plan_cell(n % 8, lengths[i], 0, model.DELIVER, 0);
      wait (packet.cells >= 40);
      measure_packet(1200, bytes);
      figure = two_decimals(bytes, 1200);
      $display("FIGURE fixed_%0d_bytes_per_cycle %s", lengths[i], figure);
      group_begin();
      group_end($sformatf("fixed_%0d_rate", lengths[i]), bytes >= 32 * 1200);
      for (int s = 0; s < 8; s++)
        fabric.plan[s].delete();
      wait_drained();
      packet.cells = 0;
    end
  endtask

  // B1, O2: every byte length, reordering inside the window, no wait for credit while the block drains at full rate
  task automatic test_arbitrary();
    longint bytes;
    int cells;
    fabric.noise = 1;
    fabric.reorder_depth = 4;
    ring.foreign_percent = 20;
    ring.noise = 1;
    cells = 0;
    for (int n = 0; n < 700; n++) begin
      int length;
      length = 64 + (n % 32) + 32 * $urandom_range(5);
      if (length > 256)
        length = 64 + (n % 32);
      fabric.plan_cell($urandom_range(7), length, 0, model.DELIVER, $urandom_range(9) == 0 ? $urandom_range(2, 12) : 0);
    end
    wait (packet.cells >= 60);
    fabric.credit_stalls = 0;
    measure_packet(2000, bytes);
    $display("FIGURE fabric_bytes_per_cycle %s", two_decimals(fabric.window_bytes, fabric.window_cycles));
    $display("FIGURE arbitrary_packet_bytes_per_cycle %s", two_decimals(bytes, 2000));
    group_begin();
    group_end("no_credit_wait", fabric.credit_stalls == 0, $sformatf("(%0d beats waited)", fabric.credit_stalls));
    wait_drained();

    // back-pressure, idle beats, row gaps and sparse sent numbers
    group_begin();
    packet.ready_percent = 60;
    fabric.idle_percent = 10;
    fabric.row_gap_percent = 10;
    fabric.sent_gap = 8;
    for (int n = 0; n < 250; n++)
      fabric.plan_cell($urandom_range(7), $urandom_range(64, 256), 0, model.DELIVER, $urandom_range(7) == 0 ? $urandom_range(2, 20) : 0);
    wait_drained();
    group_end("arbitrary_backpressure");
    packet.ready_percent = 100;
    fabric.idle_percent = 0;
    fabric.row_gap_percent = 0;
    fabric.sent_gap = 1;
    group_begin();
    group_end("every_length_mod_32", model.delivered_cells >= 900);
  endtask

  // First byte of an in-order cell with no contention, for every start row and both clk_rx edges of a clk_tx period
  task automatic test_latency();
    int lengths[2] = '{256, 64};
    longint worst;
    int source;
    worst = 0;
    source = 0;
    foreach (lengths[i])
      for (int row = 0; row < 4; row++)
        for (int phase = 0; phase < 4; phase += 2) begin
          longint cycles;
          int start_phase;
          string name;
          name = lengths[i] == 256 ? $sformatf("latency_row_%0d_phase_%0d", row, phase) :
                                     $sformatf("latency_%0d_row_%0d_phase_%0d", lengths[i], row, phase);
          group_begin();
          fabric.start_row = row;

          // Plan the cell one core cycle ahead, so the clk_rx strobe before the next core edge sends its start beat.
          do @(posedge clk_core); while (core_phase() != (phase + 3) % 4);
          packet.first_start_edge = -1;
          fabric.plan_cell(source, lengths[i], 0, model.DELIVER, 0);
          source = (source + 1) % 8;
          wait_drained();

          cycles = packet.first_start_edge - fabric.last_start_edge;
          start_phase = int'((fabric.last_start_edge - e0_cycle - 1) % 4);
          $display("%0d-byte cell, row %0d, phase %0d: first byte after %0d core cycles (start beat at core cycle %0d)",
                   lengths[i], fabric.last_start_row, start_phase, cycles, fabric.last_start_edge);
          if (cycles > worst)
            worst = cycles;
          group_end(name, cycles > 0 && cycles <= FIRST_BYTE_LIMIT && start_phase == phase && fabric.last_start_row == row,
                    $sformatf("(%0d core cycles)", cycles));
        end
    fabric.start_row = 0;
    $display("FIGURE first_byte_cycles %0d", worst);
    group_begin();
    group_end("first_byte_latency", worst <= FIRST_BYTE_LIMIT && worst > 0, $sformatf("(%0d core cycles at worst)", worst));
  endtask

  task automatic test_errors();
    int bad_lengths[6] = '{0, 10, 63, 257, 300, 511};
    logic [31:0] value;
    int first;
    int order_from;
    int pairs_in_order;
    longint messages;
    bit once;
    longint space_before;
    int later_cells;
    int stored_cells;
    write_timeout(128);

    // credit_order_after_drop at every start row
    group_begin();
    pairs_in_order = 0;
    for (int row = 0; row < 4; row++) begin
      fabric.start_row = row;
      first = model.cell_src.size();
      order_from = fabric.credit_order.size();
      fabric.plan_cell(0, 64, 0, model.DELIVER, 0);
      fabric.plan_cell(0, 64, 1, model.ERROR, 0);
      wait_drained();
      if (fabric.credit_order.size() == order_from + 2 && fabric.credit_order[order_from] == first &&
          fabric.credit_order[order_from + 1] == first + 1 && model.cell_chunks[first] == 2 && model.cell_chunks[first + 1] == 2)
        pairs_in_order++;
    end
    fabric.start_row = 0;
    group_end("credit_order_after_drop", pairs_in_order == 4 && fabric.next_seq[0] == 8,
              $sformatf("(%0d of 4 pairs credited in order)", pairs_in_order));

    // window edges across the sequence wrap
    group_begin();
    for (int n = 0; n < 250; n++)
      fabric.plan_cell(1, 64, 0, model.DELIVER, 0);
    wait_drained();
    fabric.plan_cell(1, 64, 0, model.DELIVER, 40);
    for (int n = 1; n < 16; n++)
      fabric.plan_cell(1, 64, 0, model.DELIVER, 0);
    fabric.plan_fault(1, 0, 64);
    fabric.plan_fault(1, -17, 64);
    for (int n = 0; n < 40; n++)
      fabric.plan_cell(1, 64 + 16 * (n % 13), 0, model.DELIVER, 0);
    wait_drained();
    group_end("window_edges_and_wrap", fabric.next_seq[1] == (250 + 16 + 40) % 256);

    // duplicates, of a cell still being received and of a stored cell
    group_begin();
    fabric.plan_cell(3, 256, 0, model.DELIVER, 0);
    fabric.plan_fault(3, -1, 256);
    fabric.plan_cell(3, 80, 0, model.DELIVER, 0);
    fabric.plan_fault(3, -1, 80);
    fabric.plan_cell(3, 128, 0, model.DELIVER, 30);
    fabric.plan_cell(3, 192, 0, model.DELIVER, 0);
    fabric.plan_fault(3, -1, 192);
    fabric.plan_cell(3, 64, 0, model.DELIVER, 0);
    wait_drained();
    fabric.plan_fault(3, -1, 64);
    fabric.plan_cell(3, 64, 0, model.DELIVER, 0);
    wait_drained();
    group_end("duplicates");

    // S4: fab_err on a beat that holds the end of one cell and the start of the next
    group_begin();
    fabric.split_error_beats = 0;
    for (int n = 0; n < 4; n++) begin
      fabric.plan_cell(4, 80, 1, model.ERROR, 0);
      fabric.plan_cell(4, 96, 0, model.DELIVER, 0);
    end
    wait_drained();
    group_end("error_beat_with_two_cells", fabric.split_error_beats >= 1,
              $sformatf("(%0d such beats)", fabric.split_error_beats));

    // bad lengths
    group_begin();
    for (int i = 0; i < 6; i++) begin
      fabric.plan_cell(5, bad_lengths[i], 0, model.ERROR, 0);
      fabric.plan_cell(5, 64 + 32 * i, 0, model.DELIVER, 0);
    end
    wait_drained();
    group_end("bad_lengths");

    // L3: one lost cell
    group_begin();
    fabric.plan_cell(6, 128, 0, model.LOST, 0);
    for (int n = 0; n < 3; n++)
      fabric.plan_cell(6, 128, 0, model.DELIVER, 0);
    wait_drained();
    group_end("lost_cell");

    // S1: a burst that uses all 16 credits of a source and is lost entirely, found through the sent numbers
    group_begin();
    fabric.sent_gap = 8;
    for (int n = 0; n < 16; n++)
      fabric.plan_cell(7, 64 + 12 * n, 0, model.LOST, 0);
    for (int n = 0; n < 4; n++)
      fabric.plan_cell(7, 256, 0, model.DELIVER, 0);
    wait_drained();
    fabric.sent_gap = 1;
    group_end("lost_burst_of_16");

    // S2: an errored cell behind a delayed head returns its credits once, at release
    group_begin();
    fabric.plan_cell(2, 256, 0, model.DELIVER, 40);
    fabric.plan_cell(2, 160, 1, model.ERROR, 0);
    fabric.plan_cell(2, 64, 0, model.DELIVER, 0);
    wait_drained();
    group_end("error_behind_delayed_head");

    // credit_queue_full_release
    // Both heads are held back, so that their releases come in a burst and keep the credit queue full.
    group_begin();
    first = model.cell_src.size();
    messages = fabric.credit_messages;
    for (int round = 0; round < 4; round++) begin
      fabric.plan_cell(0, 64, 0, model.DELIVER, 40);
      fabric.plan_cell(1, 64, 1, model.ERROR, 40);
      for (int n = 1; n < 16; n++) begin
        fabric.plan_cell(0, 64, 0, model.DELIVER, 0);
        fabric.plan_cell(1, 64 + 16 * (n % 3), 1, model.ERROR, 0);
      end
      wait_drained();
    end
    once = 1;
    for (int id = first; id < model.cell_src.size(); id++)
      if (!model.cell_credited[id])
        once = 0;
    group_end("credit_queue_full_release", once && fabric.credit_messages - messages == model.cell_src.size() - first,
              $sformatf("(%0d credit messages for %0d cells)", fabric.credit_messages - messages, model.cell_src.size() - first));

    // a cell that arrives after its skip
    group_begin();
    fabric.plan_cell(0, 192, 0, model.LATE, 300);
    fabric.plan_cell(0, 64, 0, model.DELIVER, 0);
    wait_drained();
    group_end("late_cell_after_skip");

    // L4: timeout expiry in each cycle of a head's reception
    group_begin();
    model.maybe_lost = 0;
    model.maybe_delivered = 0;
    for (int timeout = 4; timeout <= 36; timeout++) begin
      write_timeout(timeout);
      fabric.plan_cell(1, 256, 0, model.MAYBE, 6);
      fabric.plan_cell(1, 64, 0, model.DELIVER, 0);
      wait_drained();
    end
    write_timeout(128);
    group_end("timeout_against_arriving_head", model.maybe_lost > 0 && model.maybe_delivered > 0,
              $sformatf("(%0d skipped, %0d delivered)", model.maybe_lost, model.maybe_delivered));

    // space_drop_fault
    // A fabric that ignores its chunk credits fills the banks while the packet bus is held. Which cells find no free word
    // depends on the start-bank choice, so each one must either arrive in order or be released with its chunks as DROP_SPACE.
    group_begin();
    write_timeout(1024);
    fabric.pool_ignored = 1;
    packet.hold_low = 400;
    for (int n = 0; n < 16; n++)
      for (int s = 0; s < 8; s++)
        fabric.plan_cell(s, n % 2 == 0 ? 256 : $urandom_range(64, 256), 0, model.SPACE, 0);
    wait (packet.hold_low == 0);
    wait_drained();
    repeat (200) @(posedge clk_core);
    model.settle_space();
    space_before = model.count_space;
    group_end("space_drop_fault", space_before > 0, $sformatf("(%0d of 128 cells dropped for space)", space_before));

    // full_store_after_space_drops
    // Every head is held back, so nothing is read while the 120 later cells arrive. A 256-byte cell takes one word in
    // every bank, so exactly the first 64 of them to arrive are stored if no word was lost, and the other 56 are dropped.
    group_begin();
    write_timeout(65535);
    first = model.cell_src.size();
    order_from = model.start_order.size();
    for (int n = 0; n < 16; n++)
      for (int s = 0; s < 8; s++)
        fabric.plan_cell(s, 256, 0, model.SPACE, n == 0 ? 600 : 0);
    wait_drained();
    repeat (200) @(posedge clk_core);
    model.settle_space();
    fabric.pool_ignored = 0;
    later_cells = 0;
    stored_cells = 0;
    for (int i = order_from; i < model.start_order.size(); i++) begin
      int id;
      id = model.start_order[i];
      if (id < first + 8)
        continue;
      if (model.cell_received[id]) begin
        stored_cells++;
        if (later_cells >= 64)
          fail($sformatf("cell %0d (source %0d seq %0d) stored, though it arrived as later cell %0d of 120",
                         id, model.cell_src[id], model.cell_seq[id], later_cells + 1));
      end
      else if (later_cells < 64)
        fail($sformatf("cell %0d (source %0d seq %0d) dropped, though it arrived as later cell %0d of 120",
                       id, model.cell_src[id], model.cell_seq[id], later_cells + 1));
      later_cells++;
    end
    group_end("full_store_after_space_drops", later_cells == 120 && stored_cells == 64,
              $sformatf("(%0d of %0d later cells stored)", stored_cells, later_cells));
    check_counters("space_drop_fault");
    write_timeout(128);

    // background mix with errors on every source
    group_begin();
    for (int n = 0; n < 120; n++) begin
      int source;
      source = $urandom_range(7);
      if ($urandom_range(9) == 0)
        fabric.plan_cell(source, $urandom_range(64, 256), 1, model.ERROR, 0);
      else
        fabric.plan_cell(source, $urandom_range(64, 256), 0, model.DELIVER, 0);
    end
    wait_drained();
    group_end("mixed_errors");
    read_register(16'h0004, value);
    group_begin();
    group_end("timeout_register", value == 128);
  endtask

  // Start bank estimate from the bench's count of held words. The allocation rule leaves the pointer movement open, so we
  // move it one past the last start bank. The estimate only steers traffic.
  function automatic int estimate_start_bank(int chunks, int used[8], ref int pointer);
    int best;
    int best_free;
    best = -1;
    best_free = -1;
    for (int step = 0; step < 8; step++) begin
      int start;
      int least;
      start = (pointer + step) % 8;
      least = 64;
      for (int i = 0; i < chunks; i++)
        if (64 - used[(start + i) % 8] < least)
          least = 64 - used[(start + i) % 8];
      if (least > best_free) begin
        best = start;
        best_free = least;
      end
    end
    pointer = (best + 1) % 8;
    return best;
  endfunction

  function automatic void release_head(int id);
    model.cell_delay[id] = 0;
    if (fabric.release_at.exists(id))
      fabric.release_at[id] = fabric.rx_count;
  endfunction

  // L2, S6: head reserve under flood, crd_seq naming a head that is sent on the reserve, long back-pressure, drain after it
  task automatic test_reserve();
    logic [31:0] value;
    int pool_low;
    int heads[8];
    bit kept[8];
    bit waiting[8];
    int used[8];
    int start_bank[int];
    int pointer;
    int order_from;
    int kept_count;
    int bank_zero_peak;
    int left[$];

    // credit_limit_fragmented
    // The packet bus is held, so that 2- and 3-chunk cells fill the pool behind the missing head of source 0.
    group_begin();
    fabric.reserve_percent = 100;
    fabric.reserve_cells = 0;
    packet.hold_low = 600;
    fabric.plan_cell(0, 256, 0, model.DELIVER, 400);
    for (int s = 1; s < 8; s++)
      fabric.plan_cell(s, 256, 0, model.DELIVER, 0);
    for (int n = 1; n < 16; n++)
      fabric.plan_cell(0, n % 2 == 0 ? 96 : 64, 0, model.DELIVER, 0);
    for (int n = 0; n < 140; n++)
      fabric.plan_cell(1 + n % 7, n % 3 == 0 ? 96 : 64, 0, model.DELIVER, 0);
    pool_low = CHUNK_POOL;
    while (packet.hold_low > 0) begin
      @(posedge clk_core);
      if (fabric.pool < pool_low)
        pool_low = fabric.pool;
    end
    wait_drained();
    read_register(16'h0020, value);
    group_end("credit_limit_fragmented", value == 0 && model.count_space == 0 && pool_low < 3 && fabric.reserve_cells >= 8,
              $sformatf("(DROP_SPACE %0d, pool down to %0d, %0d cells on the reserve)", value, pool_low, fabric.reserve_cells));

    // bank_skew_hold
    // Sources whose cells missed bank 0 by our estimate are completed and refilled, and the rest stay held.
    group_begin();
    write_timeout(65535);
    pointer = 0;
    kept_count = 0;
    bank_zero_peak = 0;
    for (int b = 0; b < 8; b++)
      used[b] = 0;
    for (int s = 0; s < 8; s++) begin
      kept[s] = 0;
      waiting[s] = 0;
    end
    order_from = model.start_order.size();
    for (int round = 0; round < 6 && kept_count < 8; round++) begin
      for (int s = 0; s < 8; s++)
        if (!kept[s]) begin
          heads[s] = model.cell_src.size();
          fabric.plan_cell(s, 64, 0, model.DELIVER, 1000000);
          for (int n = 0; n < 3; n++)
            fabric.plan_cell(s, (n + s + round) % 2 == 0 ? 64 : 128, 0, model.DELIVER, 0);
          waiting[s] = 1;
        end
      repeat (400) @(posedge clk_core);

      // estimate where the new cells landed
      for (int i = order_from; i < model.start_order.size(); i++) begin
        int id;
        int s;
        id = model.start_order[i];
        s = model.cell_src[id];
        if (id == heads[s])
          continue;
        start_bank[id] = estimate_start_bank(model.cell_chunks[id], used, pointer);
        for (int c = 0; c < model.cell_chunks[id]; c++)
          used[(start_bank[id] + c) % 8]++;
        if (start_bank[id] == 0 || start_bank[id] + model.cell_chunks[id] > 8)
          kept[s] = 1;
      end
      order_from = model.start_order.size();
      if (used[0] > bank_zero_peak)
        bank_zero_peak = used[0];

      // complete the heads of the other sources and let them leave
      kept_count = 0;
      for (int s = 0; s < 8; s++)
        if (kept[s])
          kept_count++;
        else if (waiting[s]) begin
          release_head(heads[s]);
          waiting[s] = 0;
        end
      for (int s = 0; s < 8; s++)
        while (!kept[s] && (fabric.outstanding[s].size() > 0 || fabric.plan[s].size() > 0))
          @(posedge clk_core);
      left.delete();
      foreach (start_bank[id])
        if (!kept[model.cell_src[id]]) begin
          for (int c = 0; c < model.cell_chunks[id]; c++)
            used[(start_bank[id] + c) % 8]--;
          left.push_back(id);
        end
      foreach (left[i])
        start_bank.delete(left[i]);
    end
    for (int s = 0; s < 8; s++)
      for (int n = 0; n < 15; n++)
        fabric.plan_cell(s, 256, 0, model.DELIVER, 0);
    repeat (600) @(posedge clk_core);
    for (int s = 0; s < 8; s++)
      if (waiting[s])
        release_head(heads[s]);
    wait_drained();
    write_timeout(1024);
    read_register(16'h0020, value);
    group_end("bank_skew_hold", value == 0 && model.count_space == 0 && kept_count > 0,
              $sformatf("(DROP_SPACE %0d, %0d sources held, bank 0 estimate up to %0d held words)", value, kept_count,
                        bank_zero_peak));
    fabric.reserve_percent = 0;
    group_begin();
    fabric.reserve_percent = 50;
    for (int s = 0; s < 5; s++)
      for (int n = 0; n < 40; n++)
        fabric.plan_cell(s, 256, 0, model.DELIVER, n == 0 ? (s == 0 ? 400 : 60) : 0);
    wait_drained();
    group_end("reserve_flood", 1, $sformatf("(%0d cells on the reserve)", fabric.reserve_cells));

    // Five sources hold the pool behind delayed heads, so sources 0 and 1 can send only their heads, each on the reserve as soon as the credit message names it.
    group_begin();
    fabric.reserve_percent = 0;
    for (int s = 2; s < 7; s++)
      for (int n = 0; n < 16; n++)
        fabric.plan_cell(s, 256, 0, model.DELIVER, n == 0 ? 400 : 0);
    wait (fabric.pool < 8);
    fabric.reserve_cells = 0;
    for (int n = 0; n < 40; n++)
      fabric.plan_cell(n % 2, n % 3 == 0 ? 64 : 256, 0, model.DELIVER, 0);
    wait_drained();
    group_end("head_named_then_sent_on_reserve", fabric.reserve_cells >= 20,
              $sformatf("(%0d cells on the reserve)", fabric.reserve_cells));

    group_begin();
    fabric.reserve_percent = 30;
    plan_mix(600, 8, 64, 256, 1);
    repeat (200) @(posedge clk_core);
    packet.hold_low = 1000;
    wait (packet.hold_low == 0);
    packet.ready_percent = 50;
    repeat (2000) @(posedge clk_core);
    packet.hold_low = 400;
    wait (packet.hold_low == 0);
    packet.ready_percent = 100;
    wait_drained();
    group_end("long_backpressure", model.count_space == 0);
    fabric.reserve_percent = 0;
    drain_after_stalls();
  endtask

  // Drain after back-pressure at lengths that leave padding on the fabric bus
  // The fabric keeps line rate while its credits last. Each stall of 800 to 1,500 core cycles fills the block, and in the
  // 400 clk_tx edges after it every edge must carry a full beat while 640 bytes of received cells wait, a beat's worth of
  // them received DRAIN_AGE core cycles or more before the launch. Once the stored cells have left, the input is slower
  // than the packet bus, so empty edges are expected, and a block at the latency budget then still holds up to about
  // 650 bytes in its pipeline.
  task automatic drain_after_stalls();
    int lengths[3] = '{65, 97, 225};
    foreach (lengths[i]) begin
      int rows;
      int cells;
      group_begin();
      rows = (lengths[i] + 15) / 16;

      // six windows at line rate, and the cells credited during each stall
      cells = 6 * (1604 * 2 / rows + 48) + 100;
      for (int n = 0; n < cells; n++)
        fabric.plan_cell(n % 8, lengths[i], 0, model.DELIVER, 0);
      packet.full_beats_begin(DRAIN_WAITING, 128, DRAIN_AGE, 0);
      for (int round = 0; round < 6; round++) begin
        packet.hold_low = $urandom_range(200, 375);
        wait (packet.hold_low == 0);
        repeat (401) @(posedge clk_tx);
      end
      packet.full_check = 0;
      if (fabric.planned() == 0)
        fail($sformatf("the fabric ran out of %0d-byte cells during the drain rounds", lengths[i]));
      if (packet.full_misses > 0)
        $display("drain of %0d-byte cells: the least waiting at a miss was %0d bytes", lengths[i], packet.miss_waiting_least);
      group_end($sformatf("drain_%0d_full_beats", lengths[i]), packet.full_misses == 0 && packet.full_edges >= 120,
                $sformatf("(%0d of %0d judged clk_tx edges without a full beat)", packet.full_misses, packet.full_edges));
      for (int s = 0; s < 8; s++)
        fabric.plan[s].delete();
      wait_drained();
    end
  endtask

  task automatic test_ring();
    logic [15:0] addresses[6] = '{16'h0002, 16'h0008, 16'h000C, 16'h0028, 16'h0100, 16'hFFFF};
    logic [31:0] value;
    logic [31:0] previous;
    logic [63:0] response;

    group_begin();
    read_register(16'h0000, value);
    read_register(16'h0004, value);
    ring.write(16'h0004, 32'h1234_0500);
    read_register(16'h0004, value);
    group_end("register_read_write", value == 32'h0000_0500);

    group_begin();
    for (int i = 0; i < 6; i++) begin
      ring.access(ring.READ, addresses[i], 32'd0, response);
      ring.access(ring.WRITE, addresses[i], 32'hDEAD_BEEF, response);
    end
    group_end("unknown_address");

    group_begin();
    ring.write(16'h0000, 32'h0);
    ring.write(16'h0010, 32'h5555);
    ring.write(16'h0024, 32'h7);
    read_register(16'h0000, value);
    group_end("read_only_write_ignored", value == 32'h524F_4201);

    // other nodes' requests and responses, back to back
    group_begin();
    for (int i = 0; i < 40; i++)
      ring.send_other({$urandom(), $urandom()} & ~(64'h3 << 54) | (64'(i % 2 == 0 ? 3 : 0) << 54));
    for (int i = 0; i < 8; i++)
      ring.send_other({ring_node_id ^ 8'(i + 1), 2'b01, 22'd0, 32'h1234_5678});
    ring.send_other({ring_node_id, 2'b11, 1'b0, 5'd0, 16'h0004, 32'h0000_0001});
    ring.send_other({ring_node_id, 2'b00, 1'b0, 5'd0, 16'h0004, 32'h0000_0001});
    for (int i = 0; i < 6; i++)
      read_register(16'h0000, value);
    group_end("forwarding", ring.forwarded >= 50);

    // TIMEOUT writes and status reads while traffic runs
    group_begin();
    ring.foreign_percent = 30;
    ring.noise = 1;
    fabric.reorder_depth = 3;
    plan_mix(500, 8, 64, 256, 1);
    previous = 0;
    for (int i = 0; i < 60; i++) begin
      if (i % 20 == 5)
        ring.write(16'h0004, i == 45 ? 32'd1024 : 32'd2000 - 20 * i);
      read_register(16'h0010, value);
      if (value < previous)
        fail($sformatf("CELLS_IN went back from %0d to %0d", previous, value));
      if (value > model.count_in)
        fail($sformatf("CELLS_IN reads %0d, more than the %0d cells sent", value, model.count_in));
      previous = value;
      repeat ($urandom_range(0, 6)) @(posedge clk_ring);
    end
    wait_drained();
    group_end("status_reads_during_traffic", previous > 0);
    ring.foreign_percent = 0;
  endtask

  // Core cycles from the fabric sending a lost cell's number to the credit message of its skip
  function automatic longint skip_delay(int id);
    if (!fabric.skip_edge.exists(id) || !fabric.issue_edge.exists(id))
      return -1;
    return fabric.skip_edge[id] - fabric.issue_edge[id];
  endfunction

  function automatic bit skip_in_time(int id, int timeout);
    longint delay;
    delay = skip_delay(id);
    $display("source %0d seq %0d skipped %0d core cycles after it was sent (TIMEOUT %0d)", model.cell_src[id],
             model.cell_seq[id], delay, timeout);
    return delay >= timeout && delay <= timeout + SKIP_MARGIN;
  endfunction

  // Each source's timeout on its own, and TIMEOUT values with bit 15 set up to the largest
  task automatic test_timeout();
    int order[8] = '{5, 2, 7, 0, 3, 6, 1, 4};
    int lost[8];
    int long_lost[8];
    longint start;
    bit in_time;
    int lost_before;
    int lost_count;
    int delivered_count;
    bit in_order;

    // sent_number_lag
    group_begin();
    write_timeout(200);
    fabric.sent_quiet = 1;
    fabric.sent_once = 0;
    repeat (4) @(posedge clk_rx);
    lost_before = fabric.lost_messages;
    for (int n = 0; n < 240; n++)
      fabric.plan_cell(0, 64, 0, model.DELIVER, 0);
    wait_drained();
    repeat (2 * 200) @(posedge clk_core);
    group_end("sent_number_lag", fabric.lost_messages == lost_before && fabric.next_seq[0] == 240,
              $sformatf("(%0d crd_lost messages)", fabric.lost_messages - lost_before));
    fabric.sent_quiet = 0;

    // timeout_at_start_beat
    // The head starts 32 core cycles after the later cell, and each TIMEOUT step moves the expiry by one core cycle.
    group_begin();
    lost_count = 0;
    delivered_count = 0;
    in_order = 1;
    for (int timeout = 12; timeout <= 48; timeout++) begin
      int head;
      write_timeout(timeout);
      head = model.cell_src.size();
      fabric.plan_cell(0, 64, 0, model.MAYBE, 16);
      fabric.plan_cell(0, 64, 0, model.DELIVER, 0);
      wait_drained();
      case (model.cell_resolution[head])
        1: delivered_count++;
        2: begin
          lost_count++;
          if (delivered_count > 0)
            in_order = 0;
        end
        default: in_order = 0;
      endcase
    end
    group_end("timeout_at_start_beat", in_order && lost_count >= 4 && delivered_count >= 5,
              $sformatf("(skipped up to TIMEOUT %0d, delivered from %0d)", 11 + lost_count, 12 + lost_count));
    check_counters("timeout_at_start_beat");

    // one lost head per source, 300 core cycles apart
    group_begin();
    write_timeout(3000);
    foreach (order[i]) begin
      lost[i] = model.cell_src.size();
      fabric.plan_cell(order[i], 64 + 16 * i, 0, model.LOST, 0);
      fabric.plan_cell(order[i], 128, 0, model.DELIVER, 0);
      repeat (300) @(posedge clk_core);
    end
    wait_drained();
    in_time = 1;
    foreach (order[i])
      if (!skip_in_time(lost[i], 3000))
        in_time = 0;
    group_end("timeout_per_source", in_time);

    // TIMEOUT of 33000 and of 65535, the largest value, half the sources at a time, the other half still delivering
    for (int half = 0; half < 2; half++) begin
      int timeout;
      timeout = half == 0 ? 33000 : 65535;
      write_timeout(timeout);
      group_begin();
      for (int s = half; s < 8; s += 2) begin
        long_lost[s] = model.cell_src.size();
        fabric.plan_cell(s, 256, 0, model.LOST, 0);
        fabric.plan_cell(s, 64, 0, model.DELIVER, 0);
      end
      start = core_cycle;
      for (int n = 0; !fabric.skip_edge.exists(long_lost[half]) && core_cycle - start < timeout + 4000; n++) begin
        fabric.plan_cell(2 * (n % 4) + 1 - half, 64 + 32 * (n % 7), 0, model.DELIVER, 0);
        repeat (1000) @(posedge clk_core);
      end
      wait_drained();
      in_time = 1;
      for (int s = half; s < 8; s += 2)
        if (!skip_in_time(long_lost[s], timeout))
          in_time = 0;
      group_end($sformatf("timeout_%0d_half_%0d", timeout, half), in_time);
    end
    write_timeout(1024);
  endtask

  // Traffic that keeps a full buffer for source 0 behind a held head, as in L1.
  function automatic void plan_busy_traffic(int cells);
    for (int n = 0; n < 16; n++)
      fabric.plan_cell(0, 256, 0, model.DELIVER, n == 0 ? 2000 : 0);
    plan_mix(cells, 8, 64, 256, 1);
  endfunction

  // Where traffic is planned, the fabric must still hold cells when crd_init falls, so that the first cycle after it is used.
  task automatic after_flush(string name, bit traffic = 1);
    bit first_beat_ok;
    wait_init_done(first_beat_ok);
    group_end($sformatf("%s_recovery", name), first_beat_ok && (fabric.plans_at_fall || !traffic),
              "(crd_init in time, first beat in the first cycle after it fell)");
    group_begin();
    plan_mix(60, 8, 64, 256, 1);
    wait_drained();
    group_end($sformatf("%s_restart_at_zero", name), fabric.next_seq.sum() > 0);
    check_balance(name);
    check_counters(name);
  endtask

  // Core cycles from the start beat of a later cell to the skip of the lost head before it, with nothing else in flight
  task automatic skip_gap(output longint gap);
    fabric.plan_cell(3, 128, 0, model.LOST, 0);
    fabric.plan_cell(3, 128, 0, model.DELIVER, 0);
    wait_drained();
    gap = fabric.last_lost_edge - fabric.last_start_edge;
  endtask

  function automatic bit skip_after(longint gap, int timeout);
    return gap >= timeout && gap <= timeout + SKIP_MARGIN;
  endfunction

  // L1, L5, S5, O4: each reset alone in mid-traffic at its minimum length, then all together
  task automatic test_resets();
    logic [31:0] value;
    longint gap;
    longint delay;
    int first_cycle;
    string delays;

    // L1, L5: core reset with a full buffer, then restart at 0
    group_begin();
    fabric.inject_in_init = 1;
    plan_busy_traffic(150);
    repeat (600) @(posedge clk_core);
    core_reset();
    after_flush("core_reset");

    // L1: rx reset alone
    group_begin();
    plan_busy_traffic(150);
    repeat (600) @(posedge clk_core);
    rx_reset(8, -1, 1);
    after_flush("rx_reset");

    // O4: divider reset, phase of clk_rx and clk_tx after it
    group_begin();
    plan_busy_traffic(150);
    repeat (600) @(posedge clk_core);
    rx_changes = 0;
    tx_changes = 0;
    divider_reset();
    after_flush("divider_reset");
    group_begin();
    group_end("divided_clock_phase", rx_changes > 100 && tx_changes > 100,
              $sformatf("(%0d crd and %0d pkt output changes on their edges)", rx_changes, tx_changes));

    // S5: tx reset alone, with a beat held and with pkt_ready high
    // The tx logic leaves reset at the third clk_tx edge after the release and loads the next beat at the fourth, so
    // with pkt_ready high the beat is taken at the fifth, 8 core cycles after the third.
    group_begin();
    packet.continuation_resets = 0;
    packet.end_errors_seen = 0;
    first_cycle = 0;
    delays = "";
    for (int n = 0; n < 6; n++) begin
      plan_mix(80, 8, 80, 200, 8);
      repeat (300) @(posedge clk_core);
      tx_reset(8, n % 2 == 0);
      repeat (40) @(posedge clk_core);
      delay = packet.reset_transfer_edge - tx_release_edge;
      $display("tx reset %0d: first beat taken %0d core cycles after the third clk_tx edge after the release", n, delay);
      delays = {delays, n == 0 ? "" : ", ", $sformatf("%0d", delay)};
      if (delay == 8)
        first_cycle++;
    end
    wait_drained();
    group_end("tx_reset_damaged_cell", packet.continuation_resets > 0 && packet.end_errors_seen == packet.continuation_resets,
              $sformatf("(%0d resets began with a continuation)", packet.continuation_resets));
    group_begin();
    group_end("tx_reset_first_cycle", first_cycle == 6,
              $sformatf("(%0d of 6 resets, first beat %s core cycles after the third clk_tx edge)", first_cycle, delays));
    check_balance("tx_reset");

    // tx reset where the first beat after it lies inside a long cell, so the damaged end comes a beat later
    group_begin();
    packet.open_resets = 0;
    packet.end_errors_seen = 0;
    packet.continuation_resets = 0;
    for (int n = 0; n < 16 && packet.open_resets < 2; n++) begin
      plan_mix(40, 8, 200, 256, 8);
      repeat (200 + 13 * n) @(posedge clk_core);
      tx_reset(8, n % 2 == 1);
      repeat (40) @(posedge clk_core);
    end
    wait_drained();
    group_end("tx_reset_inside_cell", packet.open_resets >= 2 && packet.end_errors_seen == packet.continuation_resets,
              $sformatf("(%0d resets began inside a cell)", packet.open_resets));
    check_balance("tx_reset_inside_cell");

    // ring reset alone: traffic keeps the old TIMEOUT, a read after it gives the reset value
    group_begin();
    write_timeout(300);
    plan_mix(120, 8, 64, 256, 1);
    repeat (200) @(posedge clk_core);
    ring.send_in_reset = 1;
    ring_reset();
    ring.send_in_reset = 0;
    read_register(16'h0004, value);
    wait_drained();
    skip_gap(gap);
    group_end("ring_reset_keeps_timeout",
              value == 1024 && skip_after(gap, 300) && ring.ignored_in_reset > 0 && ring.answered_after_fall > 0,
              $sformatf("(skip %0d core cycles after the later cell, %0d requests answered at the first edge)", gap,
                        ring.answered_after_fall));
    group_begin();
    group_end("ring_request_first_cycle_after_reset", ring.first_edge_after_reset == 4,
              $sformatf("(taken at clk_ring edge %0d after the release)", ring.first_edge_after_reset));
    write_timeout(1024);

    // all resets together at their minimum lengths, asserted in one core cycle
    group_begin();
    plan_busy_traffic(150);
    repeat (600) @(posedge clk_core);
    fork
      core_reset(16, 0);
      rx_reset(8, 0);
      divider_reset(16, 0);
      tx_reset(8, 0, 0);
      ring_reset(8);
    join
    after_flush("all_resets_minimum");

    // all resets together, the core reset outlasting the divider reset
    group_begin();
    plan_busy_traffic(150);
    repeat (600) @(posedge clk_core);
    fork
      core_reset(32);
      rx_reset(16);
      divider_reset(16);
      tx_reset(8);
      ring_reset(8);
    join
    after_flush("all_resets");
  endtask

  // Each reset asserted in each cycle of a transfer between clocks, with traffic in every direction
  task automatic test_crossings();
    logic [31:0] value;
    longint gap;
    longint delay;
    int new_value;
    bit recovered;
    int ignored;
    int answered;
    fabric.inject_in_init = 1;

    // core, rx, tx and divider resets in each core cycle of a clk_tx period
    for (int phase = 0; phase < 4; phase++) begin
      group_begin();
      packet.ready_percent = 80;
      plan_mix(120, 8, 64, 256, 1);
      repeat (250 + 7 * phase) @(posedge clk_core);
      core_reset(16, phase);
      after_flush($sformatf("core_reset_phase_%0d", phase));
      group_begin();
      plan_mix(120, 8, 64, 256, 1);
      repeat (250 + 5 * phase) @(posedge clk_core);
      rx_reset(8, phase, 1);
      after_flush($sformatf("rx_reset_phase_%0d", phase));

      group_begin();
      packet.ready_percent = 100;
      packet.continuation_resets = 0;
      packet.end_errors_seen = 0;
      plan_mix(80, 8, 80, 200, 8);
      repeat (300 + 3 * phase) @(posedge clk_core);
      tx_reset(8, phase % 2 == 1, phase);
      repeat (40) @(posedge clk_core);
      delay = packet.reset_transfer_edge - tx_release_edge;
      wait_drained();
      group_end($sformatf("tx_reset_phase_%0d", phase), delay == 8 && packet.end_errors_seen == packet.continuation_resets,
                $sformatf("(first beat taken %0d core cycles after the third clk_tx edge, %0d damaged ends for %0d)", delay,
                          packet.end_errors_seen, packet.continuation_resets));
      check_balance($sformatf("tx_reset_phase_%0d", phase));

      group_begin();
      packet.ready_percent = 80;
      plan_mix(120, 8, 64, 256, 1);
      repeat (250 + 3 * phase) @(posedge clk_core);
      rx_changes = 0;
      tx_changes = 0;
      divider_reset(16, phase);
      after_flush($sformatf("divider_reset_phase_%0d", phase));
      group_begin();
      group_end($sformatf("divided_clock_phase_%0d", phase), rx_changes > 50 && tx_changes > 50,
                $sformatf("(%0d crd and %0d pkt output changes on their edges)", rx_changes, tx_changes));
    end
    packet.ready_percent = 100;

    // ring reset in each clk_ring cycle of a TIMEOUT transfer, in steps of two core cycles over about six clk_ring cycles
    // The core keeps the old value or takes the new one, and a later write must still reach it.
    group_begin();
    write_timeout(600);
    new_value = 0;
    ignored = ring.ignored_in_reset;
    answered = ring.answered_after_fall;
    ring.send_in_reset = 1;
    for (int step = 0; step < 20; step++) begin
      ring.write(16'h0004, 32'd250);
      repeat (2 * step) @(posedge clk_core);
      #0.2;
      ring_reset(8, 1);
      read_register(16'h0004, value);
      skip_gap(gap);
      if (skip_after(gap, 250))
        new_value++;
      else if (!skip_after(gap, 600))
        fail($sformatf("ring reset %0d core cycles after a TIMEOUT write: skip after %0d core cycles, neither 250 nor 600",
                       2 * step, gap));
      write_timeout(600);
      skip_gap(gap);
      if (!skip_after(gap, 600))
        fail($sformatf("TIMEOUT write after a ring reset in step %0d not taken: skip after %0d core cycles", step, gap));
      check_counters($sformatf("ring_reset_step_%0d", step));
    end
    ring.send_in_reset = 0;
    group_end("ring_reset_in_timeout_transfer",
              new_value > 0 && new_value < 20 && ring.ignored_in_reset > ignored && ring.answered_after_fall > answered,
              $sformatf("(new value taken in %0d of 20 steps, %0d requests answered at the first edge)", new_value,
                        ring.answered_after_fall - answered));

    // core reset in each core cycle of a TIMEOUT transfer, from the write response over about six clk_ring cycles
    // After the flush the core must use the value that the register holds.
    group_begin();
    recovered = 1;
    for (int step = 0; step < 40; step++) begin
      int timeout;
      bit first_beat_ok;
      timeout = step % 2 == 0 ? 250 : 600;
      ring.write(16'h0004, 32'(timeout));
      repeat (step) @(posedge clk_core);
      core_reset();
      fabric.plan_cell(3, 128, 0, model.LOST, 0);
      fabric.plan_cell(3, 128, 0, model.DELIVER, 0);
      wait_init_done(first_beat_ok);
      wait_drained();
      gap = fabric.last_lost_edge - fabric.last_start_edge;
      if (!first_beat_ok || !skip_after(gap, timeout)) begin
        recovered = 0;
        fail($sformatf("core reset %0d core cycles after a TIMEOUT write of %0d: first beat %s, skip after %0d core cycles",
                       step + 1, timeout, first_beat_ok ? "in time" : "late", gap));
      end
    end
    group_end("core_reset_in_timeout_transfer", recovered);
    check_balance("core_reset_in_timeout_transfer");
    check_counters("core_reset_in_timeout_transfer");
    write_timeout(1024);
  endtask

  // Random traffic and a random set of resets at a random time, then line-rate runs of the workload mix
  task automatic test_random();
    for (int round = 0; round < 3; round++) begin
      int choice;
      bit flushing;
      group_begin();
      fabric.noise = 1;
      fabric.inject_in_init = 1;
      fabric.reorder_depth = $urandom_range(1, 4);
      fabric.reserve_percent = $urandom_range(100);
      packet.ready_percent = $urandom_range(40, 100);
      ring.foreign_percent = 10;
      plan_mix(200, 8, 64, 256, 1);
      repeat ($urandom_range(100, 1500)) @(posedge clk_core);
      #($urandom_range(900) / 1000.0);
      choice = $urandom_range(1, 31);
      flushing = choice[0] || choice[1] || choice[4];
      $display("round %0d: resets %05b (core, rx, tx, ring, divider from the right) at core cycle %0d", round, choice,
               core_cycle);
      fork
        if (choice[0]) core_reset($urandom_range(16, 32));
        if (choice[1]) rx_reset($urandom_range(8, 16));
        if (choice[2]) tx_reset($urandom_range(8, 16));
        if (choice[3]) ring_reset($urandom_range(8, 16));
        if (choice[4]) divider_reset($urandom_range(16, 32));
      join
      if (flushing)
        after_flush($sformatf("random_round_%0d", round), 0);
      else begin
        wait_drained();
        group_end($sformatf("random_round_%0d", round));
      end
    end

    fabric.noise = 0;
    fabric.reorder_depth = 1;
    fabric.reserve_percent = 0;
    packet.ready_percent = 100;
    line_rate_runs(8, 1000);
  endtask

  // RUN
  initial begin
    errors = 0;
    clocks_held = 0;
    held_failed = 0;
    held_samples = 0;
    rx_changes = 0;
    tx_changes = 0;
    flushes_pending = 0;
    tx_resetting = 0;
    phase_checks = 0;
    test_mode = 0;
    scan_enable = 0;
    scan_in = '0;
    ring_node_id = 8'h2A;
    div_rst_n = 0;
    core_rst_n = 0;
    rx_rst_n = 0;
    tx_rst_n = 0;
    ring_rst_n = 0;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);

    group_begin();
    power_up(test_name == "random");
    group_end("power_up", crd_init == 0 && scan_out == 0 && !$isunknown({crd_valid, pkt_valid, ring_out_valid, scan_out}) &&
              held_samples > 8, $sformatf("(%0d samples with the divided clocks held)", held_samples));
    case (test_name)
      "workload": test_workload();
      "fixed": test_fixed();
      "arbitrary": test_arbitrary();
      "latency": test_latency();
      "errors": test_errors();
      "reserve": test_reserve();
      "ring": test_ring();
      "resets": test_resets();
      "crossings": test_crossings();
      "random": test_random();
      "timeout": test_timeout();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end
endmodule
