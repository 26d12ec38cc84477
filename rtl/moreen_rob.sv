// Egress cell reorder buffer of one 200G fabric port.
module moreen_rob #(
  parameter int NUM_BANKS = 8
) (
  // CLOCKS AND RESETS
  input  logic          clk_core,
  input  logic          div_rst_n,
  input  logic          clk_ring,
  input  logic          clk_scan,
  input  logic          core_rst_n,
  input  logic          rx_rst_n,
  input  logic          tx_rst_n,
  input  logic          ring_rst_n,

  // TEST
  input  logic          test_mode,
  input  logic          scan_enable,
  input  logic [31:0]   scan_in,
  output logic [31:0]   scan_out,

  // FABRIC
  input  logic          fab_valid,
  input  logic [511:0]  fab_data,
  input  logic          fab_sop,
  input  logic [1:0]    fab_sop_row,
  input  logic [2:0]    fab_src,
  input  logic [7:0]    fab_seq,
  input  logic [8:0]    fab_len,
  input  logic          fab_err,
  input  logic          fab_sent_valid,
  input  logic [2:0]    fab_sent_src,
  input  logic [7:0]    fab_sent_seq,

  // CREDIT RETURN
  output logic          crd_valid,
  output logic [2:0]    crd_src,
  output logic [3:0]    crd_chunks,
  output logic [7:0]    crd_seq,
  output logic          crd_lost,
  output logic          crd_init,

  // PACKET BUS
  output logic          pkt_valid,
  input  logic          pkt_ready,
  output logic [1023:0] pkt_data,
  output logic [1:0]    pkt_start,
  output logic [6:0]    pkt_start_byte0,
  output logic [6:0]    pkt_start_byte1,
  output logic [2:0]    pkt_start_src0,
  output logic [2:0]    pkt_start_src1,
  output logic [1:0]    pkt_end,
  output logic [6:0]    pkt_end_byte0,
  output logic [6:0]    pkt_end_byte1,
  output logic [1:0]    pkt_end_err,

  // REGISTER RING
  input  logic          ring_in_valid,
  input  logic [63:0]   ring_in_data,
  input  logic [7:0]    ring_node_id,
  output logic          ring_out_valid,
  output logic [63:0]   ring_out_data
);

  // Scan chains are stitched into the netlist after synthesis.
  assign scan_out = '0;

  // CLOCKS
  logic       clk_core_tree;
  logic       clk_rx_tree;
  logic       clk_tx_tree;
  logic       clk_ring_tree;
  logic [1:0] core_phase;
  logic       div_held;

  rob_clocks u_clocks (
    .clk_core(clk_core),
    .clk_scan(clk_scan),
    .clk_ring(clk_ring),
    .test_mode(test_mode),
    .div_rst_n(div_rst_n),
    .clk_core_tree(clk_core_tree),
    .clk_rx_tree(clk_rx_tree),
    .clk_tx_tree(clk_tx_tree),
    .clk_ring_tree(clk_ring_tree),
    .core_phase(core_phase),
    .div_held(div_held)
  );

  // RESETS
  logic rst_core;
  logic rst_rx;
  logic rst_tx;
  logic rst_ring;

  rob_reset_sync u_core_reset (
    .clk(clk_core_tree),
    .rst_n(core_rst_n),
    .hold(1'b0),
    .test_mode(test_mode),
    .rst(rst_core)
  );

  rob_reset_sync u_rx_reset (
    .clk(clk_rx_tree),
    .rst_n(rx_rst_n),
    .hold(div_held),
    .test_mode(test_mode),
    .rst(rst_rx)
  );

  rob_reset_sync u_tx_reset (
    .clk(clk_tx_tree),
    .rst_n(tx_rst_n),
    .hold(div_held),
    .test_mode(test_mode),
    .rst(rst_tx)
  );

  rob_reset_sync u_ring_reset (
    .clk(clk_ring_tree),
    .rst_n(ring_rst_n),
    .hold(1'b0),
    .test_mode(test_mode),
    .rst(rst_ring)
  );

  // CLOCK HOLD
  // The rx and tx output registers see no clock edge while the dividers are
  // held, so crd_init, crd_valid and pkt_valid are masked from div_held without
  // a clock. The mask ignores rx_rst_n and tx_rst_n, so that with the clocks
  // running those resets still change the outputs only after a clock edge.
  // After the hold rst_rx and rst_tx first act at the second edge of their
  // clocks, and the masks release one edge later, at the third.
  logic rx_held;
  logic tx_held;

  rob_reset_sync #(
    .STAGES(3),
    .ASSERT_AT_ONCE(1'b1)
  ) u_rx_held (
    .clk(clk_rx_tree),
    .rst_n(1'b1),
    .hold(div_held),
    .test_mode(test_mode),
    .rst(rx_held)
  );

  rob_reset_sync #(
    .STAGES(3),
    .ASSERT_AT_ONCE(1'b1)
  ) u_tx_held (
    .clk(clk_tx_tree),
    .rst_n(1'b1),
    .hold(div_held),
    .test_mode(test_mode),
    .rst(tx_held)
  );

  // FLUSH
  // rst_rx rises only at E0+1, the first clk_rx edge after a divider reset,
  // one core cycle after div_held falls. div_held_last bridges that cycle at
  // the synchronizer input, so the flush has no break.
  logic div_held_last;
  logic rx_reset_core;
  logic rx_reset_seen;
  logic flush;

  always_ff @(posedge clk_core_tree) begin
    div_held_last <= div_held;
  end

  assign rx_reset_core = rst_rx || div_held_last;

  rob_sync u_rx_reset_sync (
    .clk(clk_core_tree),
    .rst(1'b0),
    .d(rx_reset_core),
    .q(rx_reset_seen)
  );

  always_ff @(posedge clk_core_tree) begin
    flush <= rst_core || rx_reset_seen || div_held;
  end

  // RECEIVE
  logic         receive_hold;
  logic         header_valid;
  logic [2:0]   header_source;
  logic [7:0]   header_sequence;
  logic [8:0]   header_length;
  logic [3:0]   header_chunks;
  logic         sent_valid;
  logic [2:0]   sent_source;
  logic [7:0]   sent_sequence;
  logic [2:0]   lane_valid;
  logic [767:0] lane_data;
  logic [8:0]   lane_index;
  logic [2:0]   lane_new;
  logic         end_valid;
  logic         end_new;
  logic         end_error;

  rob_receive u_receive (
    .clk(clk_rx_tree),
    .rst(rst_rx),
    .hold(receive_hold),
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
    .header_valid(header_valid),
    .header_source(header_source),
    .header_sequence(header_sequence),
    .header_length(header_length),
    .header_chunks(header_chunks),
    .sent_valid(sent_valid),
    .sent_source(sent_source),
    .sent_sequence(sent_sequence),
    .lane_valid(lane_valid),
    .lane_data(lane_data),
    .lane_index(lane_index),
    .lane_new(lane_new),
    .end_valid(end_valid),
    .end_new(end_new),
    .end_error(end_error)
  );

  // ALLOCATOR
  logic                   check_valid;
  logic [2:0]             check_source;
  logic [7:0]             check_sequence;
  logic                   check_accept;
  logic                   mark_valid;
  logic [2:0]             mark_source;
  logic [3:0]             mark_slot;
  logic                   mark_dropped;
  logic [NUM_BANKS-1:0]   free_valid;
  logic [6*NUM_BANKS-1:0] free_address;
  logic [NUM_BANKS-1:0]   bank_write_valid;
  logic [NUM_BANKS-1:0]   bank_write_yield;
  logic [3*NUM_BANKS-1:0] bank_write_lane;
  logic [6*NUM_BANKS-1:0] bank_write_address;
  logic [NUM_BANKS-1:0]   bank_claim;
  logic                   descriptor_write_valid;
  logic [6:0]             descriptor_write_address;
  logic [63:0]            descriptor_write_data;
  logic                   count_cell_in;
  logic                   count_drop_window;
  logic                   count_drop_error;
  logic                   count_drop_space;

  rob_allocator #(
    .NUM_BANKS(NUM_BANKS)
  ) u_allocator (
    .clk(clk_core_tree),
    .rst(flush),
    .core_phase(core_phase),
    .header_valid(header_valid),
    .header_source(header_source),
    .header_sequence(header_sequence),
    .header_length(header_length),
    .header_chunks(header_chunks),
    .lane_valid(lane_valid),
    .lane_index(lane_index),
    .lane_new(lane_new),
    .end_valid(end_valid),
    .end_new(end_new),
    .end_error(end_error),
    .check_valid(check_valid),
    .check_source(check_source),
    .check_sequence(check_sequence),
    .check_accept(check_accept),
    .mark_valid(mark_valid),
    .mark_source(mark_source),
    .mark_slot(mark_slot),
    .mark_dropped(mark_dropped),
    .free_valid(free_valid),
    .free_address(free_address),
    .bank_write_valid(bank_write_valid),
    .bank_write_yield(bank_write_yield),
    .bank_write_lane(bank_write_lane),
    .bank_write_address(bank_write_address),
    .bank_claim(bank_claim),
    .descriptor_write_valid(descriptor_write_valid),
    .descriptor_write_address(descriptor_write_address),
    .descriptor_write_data(descriptor_write_data),
    .count_cell_in(count_cell_in),
    .count_drop_window(count_drop_window),
    .count_drop_error(count_drop_error),
    .count_drop_space(count_drop_space)
  );

  // BANKS
  logic [NUM_BANKS-1:0]     bank_read_valid;
  logic [6*NUM_BANKS-1:0]   bank_read_address;
  logic [256*NUM_BANKS-1:0] bank_read_data;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    rob_bank u_bank (
      .clk(clk_core_tree),
      .rst(flush),
      .test_mode(test_mode),
      .write_valid(bank_write_valid[bank]),
      .write_yield(bank_write_yield[bank]),
      .write_lane(bank_write_lane[3*bank +: 3]),
      .write_address(bank_write_address[6*bank +: 6]),
      .lane_data(lane_data),
      .read_valid(bank_read_valid[bank]),
      .read_address(bank_read_address[6*bank +: 6]),
      .read_data(bank_read_data[256*bank +: 256])
    );
  end

  // DESCRIPTORS
  logic        descriptor_read_valid;
  logic [6:0]  descriptor_read_address;
  logic [63:0] descriptor_read_data;

  rob_descriptor_ram u_descriptors (
    .clk(clk_core_tree),
    .rst(flush),
    .write_valid(descriptor_write_valid),
    .write_address(descriptor_write_address),
    .write_data(descriptor_write_data),
    .read_valid(descriptor_read_valid),
    .read_address(descriptor_read_address),
    .read_data(descriptor_read_data)
  );

  // REORDER
  logic [15:0] cfg_timeout;
  logic        reserve_ready;
  logic        gather_ready;
  logic        select_now;
  logic        select_valid;
  logic [1:0]  select_kind;
  logic [2:0]  select_source;
  logic [7:0]  select_sequence;

  rob_reorder u_reorder (
    .clk(clk_core_tree),
    .rst(flush),
    .core_phase(core_phase),
    .timeout(cfg_timeout),
    .sent_valid(sent_valid),
    .sent_source(sent_source),
    .sent_sequence(sent_sequence),
    .check_valid(check_valid),
    .check_source(check_source),
    .check_sequence(check_sequence),
    .check_accept(check_accept),
    .mark_valid(mark_valid),
    .mark_source(mark_source),
    .mark_slot(mark_slot),
    .mark_dropped(mark_dropped),
    .credit_ready(reserve_ready),
    .gather_ready(gather_ready),
    .select_now(select_now),
    .select_valid(select_valid),
    .select_kind(select_kind),
    .select_source(select_source),
    .select_sequence(select_sequence),
    .descriptor_read_valid(descriptor_read_valid),
    .descriptor_read_address(descriptor_read_address)
  );

  // GATHER
  logic [9:0]   space_bytes;
  logic         space_freed;
  logic [1:0]   gather_valid;
  logic [511:0] gather_data;
  logic [11:0]  gather_bytes;
  logic [1:0]   gather_first;
  logic [1:0]   gather_last;
  logic [5:0]   gather_source;
  logic         gather_idle;
  logic         release_valid;
  logic [2:0]   release_source;
  logic [3:0]   release_chunks;
  logic [7:0]   release_sequence;
  logic         release_lost;
  logic         count_cell_out;
  logic         count_lost;

  rob_gather #(
    .NUM_BANKS(NUM_BANKS)
  ) u_gather (
    .clk(clk_core_tree),
    .rst(flush),
    .select_now(select_now),
    .select_valid(select_valid),
    .select_kind(select_kind),
    .select_source(select_source),
    .select_sequence(select_sequence),
    .gather_ready(gather_ready),
    .descriptor_data(descriptor_read_data),
    .bank_claim(bank_claim),
    .bank_read_valid(bank_read_valid),
    .bank_read_address(bank_read_address),
    .bank_read_data(bank_read_data),
    .free_valid(free_valid),
    .free_address(free_address),
    .space_bytes(space_bytes),
    .space_freed(space_freed),
    .in_valid(gather_valid),
    .in_data(gather_data),
    .in_bytes(gather_bytes),
    .in_first(gather_first),
    .in_last(gather_last),
    .in_src(gather_source),
    .gather_idle(gather_idle),
    .release_valid(release_valid),
    .release_source(release_source),
    .release_chunks(release_chunks),
    .release_sequence(release_sequence),
    .release_lost(release_lost),
    .count_cell_out(count_cell_out),
    .count_lost(count_lost)
  );

  // CREDIT
  rob_credit u_credit (
    .clk(clk_core_tree),
    .flush(flush),
    .core_phase(core_phase),
    .release_valid(release_valid),
    .release_source(release_source),
    .release_chunks(release_chunks),
    .release_sequence(release_sequence),
    .release_lost(release_lost),
    .reserve(select_now),
    .reserve_ready(reserve_ready),
    .clk_rx(clk_rx_tree),
    .rst_rx(rst_rx),
    .rx_held(rx_held),
    .crd_valid(crd_valid),
    .crd_src(crd_src),
    .crd_chunks(crd_chunks),
    .crd_seq(crd_seq),
    .crd_lost(crd_lost),
    .crd_init(crd_init),
    .receive_hold(receive_hold)
  );

  // PACKER
  logic          tx_beat_valid;
  logic [1023:0] tx_beat_data;
  logic [1:0]    tx_beat_start;
  logic [6:0]    tx_beat_start_byte0;
  logic [6:0]    tx_beat_start_byte1;
  logic [2:0]    tx_beat_start_src0;
  logic [2:0]    tx_beat_start_src1;
  logic [1:0]    tx_beat_end;
  logic [6:0]    tx_beat_end_byte0;
  logic [6:0]    tx_beat_end_byte1;
  logic          tx_beat_taken;

  rob_packer u_packer (
    .clk(clk_core_tree),
    .rst(flush),
    .test_mode(test_mode),
    .core_phase(core_phase),
    .in_valid(gather_valid),
    .in_data(gather_data),
    .in_bytes(gather_bytes),
    .in_first(gather_first),
    .in_last(gather_last),
    .in_src(gather_source),
    .gather_idle(gather_idle),
    .space_bytes(space_bytes),
    .space_freed(space_freed),
    .tx_beat_valid(tx_beat_valid),
    .tx_beat_data(tx_beat_data),
    .tx_beat_start(tx_beat_start),
    .tx_beat_start_byte0(tx_beat_start_byte0),
    .tx_beat_start_byte1(tx_beat_start_byte1),
    .tx_beat_start_src0(tx_beat_start_src0),
    .tx_beat_start_src1(tx_beat_start_src1),
    .tx_beat_end(tx_beat_end),
    .tx_beat_end_byte0(tx_beat_end_byte0),
    .tx_beat_end_byte1(tx_beat_end_byte1),
    .tx_beat_taken(tx_beat_taken)
  );

  // TRANSMIT
  // The flush also clears the transmit register so that no beat of a flushed
  // cell leaves after the reset.
  rob_transmit u_transmit (
    .clk(clk_tx_tree),
    .rst(rst_tx || flush),
    .held(tx_held),
    .test_mode(test_mode),
    .tx_beat_valid(tx_beat_valid),
    .tx_beat_data(tx_beat_data),
    .tx_beat_start(tx_beat_start),
    .tx_beat_start_byte0(tx_beat_start_byte0),
    .tx_beat_start_byte1(tx_beat_start_byte1),
    .tx_beat_start_src0(tx_beat_start_src0),
    .tx_beat_start_src1(tx_beat_start_src1),
    .tx_beat_end(tx_beat_end),
    .tx_beat_end_byte0(tx_beat_end_byte0),
    .tx_beat_end_byte1(tx_beat_end_byte1),
    .tx_beat_taken(tx_beat_taken),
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
    .pkt_end_err(pkt_end_err)
  );

  // REGISTER RING
  logic        reg_valid;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;

  rob_ring_node u_ring_node (
    .clk(clk_ring_tree),
    .rst(rst_ring),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_node_id(ring_node_id),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error)
  );

  rob_registers u_registers (
    .clk_ring(clk_ring_tree),
    .rst_ring(rst_ring),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .clk_core(clk_core_tree),
    .rst_core(flush),
    .cfg_timeout(cfg_timeout),
    .count_cell_in(count_cell_in),
    .count_cell_out(count_cell_out),
    .count_drop_window(count_drop_window),
    .count_drop_error(count_drop_error),
    .count_drop_space(count_drop_space),
    .count_lost(count_lost)
  );

endmodule
