// Data bank slice around one 64 x 256 SRAM.
module rob_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  // WRITE
  input  logic         write_valid,
  input  logic         write_yield,         // may give its cycle to a read
  input  logic [2:0]   write_lane,          // one-hot receive lane
  input  logic [5:0]   write_address,
  input  logic [767:0] lane_data,

  // READ
  input  logic         read_valid,
  input  logic [5:0]   read_address,
  output logic [255:0] read_data
);

  // WRITE DATA
  logic         write_clock;
  logic [255:0] write_data;
  logic [255:0] lane_selected;

  always_comb begin
    lane_selected = '0;
    for (int lane = 0; lane < 3; lane++)
      if (write_lane[lane])
        lane_selected = lane_selected | lane_data[256*lane +: 256];
  end

  // The write data register loads only for a write, so its clock is gated to
  // save power.
  rob_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_valid),
    .test_enable(test_mode),
    .gclk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= lane_selected;
  end

  // REQUEST REGISTERS
  // A read takes the macro from a write that may yield. That write goes to the
  // macro in the next cycle from the data loaded now, and the gather keeps off
  // the bank meanwhile.
  logic       enable;
  logic       write;
  logic       deferred;
  logic [5:0] deferred_address;
  logic [5:0] address;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      write <= 1'b0;
      deferred <= 1'b0;
    end else begin
      enable <= write_valid || read_valid || deferred;
      write <= (write_valid && !(write_yield && read_valid)) || deferred;
      deferred <= write_valid && write_yield && read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_yield)
      deferred_address <= write_address;
  end

  always_ff @(posedge clk) begin
    if (write_valid || read_valid || deferred)
      address <= read_valid ? read_address : deferred ? deferred_address : write_address;
  end

  // CHECKS
  // Both registers serve only the checks. The checks wait for the first reset,
  // because a simulation from a random state can clock the bank once before it.
  logic        reset_seen = 1'b0;
  logic [63:0] written;             // written since the last read

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
      written <= '0;
    end else if (enable)
      written[address] <= write;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(write_yield && !write_valid));
      assert (!(read_valid && write_valid && !write_yield));
      assert (!(deferred && (write_valid || read_valid)));
      if (enable && !write)
        assert (written[address]);
    end
  end

  // MACRO
  logic [255:0] macro_data;

  rob_sram_bank u_sram (
    .clk(clk),
    .ce(enable),
    .we(write),
    .addr(address),
    .wdata(write_data),
    .rdata(macro_data)
  );

  // READ DATA
  // No enable here: the macro holds its output between reads, and any logic in
  // front of this register would cut into the read cycle.
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
