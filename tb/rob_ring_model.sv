module rob_ring_model (
  input  logic        clk,
  input  logic        strobe,           // just before each clk_ring rising edge
  input  logic        ring_rst_n,
  input  logic [7:0]  node_id,
  output logic        ring_in_valid,
  output logic [63:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [63:0] ring_out_data
);
  timeunit 1ns;
  timeprecision 1ps;

  // OPERATIONS
  localparam logic [1:0] NONE = 2'b00;
  localparam logic [1:0] READ = 2'b01;
  localparam logic [1:0] WRITE = 2'b10;
  localparam logic [1:0] RESPONSE = 2'b11;

  // SETTINGS
  int foreign_percent = 0;      // chance of another node's message in an idle cycle
  bit noise = 0;
  bit send_in_reset = 0;        // offer a message while the node is in reset

  // REGISTER SHADOW
  logic [15:0] timeout_value;

  // QUEUE
  logic [63:0] send_queue[$];
  int send_tag[$];
  int next_tag;
  int answered_tag;
  logic [63:0] answer;

  // EXPECTATION
  bit expect_valid;
  logic [63:0] expect_data;
  logic [63:0] expect_mask;
  int expect_tag;
  int edges_since_release;
  int edges_since_fall;         // clk_ring edges passed while ring_rst_n is low
  bit running;                  // the node is out of reset at the coming edge

  // STATISTICS
  int forwarded;
  int served;
  int ignored_in_reset;
  int answered_after_fall;      // requests taken at the first edge after ring_rst_n fell
  int first_edge_after_reset;   // edge after the release that took the first message
  bit after_reset;
  bit reset_seen;               // outputs are judged only once the reset has acted

  initial begin
    ring_in_valid = 0;
    ring_in_data = '0;
    timeout_value = 16'd1024;
    next_tag = 0;
    answered_tag = -1;
    expect_valid = 0;
    edges_since_release = 0;
    edges_since_fall = 0;
    running = 0;
    forwarded = 0;
    served = 0;
    ignored_in_reset = 0;
    answered_after_fall = 0;
    first_edge_after_reset = 0;
    after_reset = 0;
    reset_seen = 0;
  end

  function automatic logic [63:0] message(logic [7:0] node, logic [1:0] op, logic error, logic [15:0] address,
                                          logic [31:0] data);
    return {node, op, error, 5'd0, address, data};
  endfunction

  function automatic bit active();
    return running && edges_since_release >= 4;
  endfunction

  // Work out what the node must send one cycle after it takes this message.
  function automatic void predict(logic [63:0] request, int tag);
    logic [1:0] op;
    logic [15:0] address;
    logic [31:0] data;
    expect_valid = 1;
    expect_data = request;
    expect_mask = '1;
    expect_tag = tag;
    op = request[55:54];
    address = request[47:32];
    data = request[31:0];
    if (request[63:56] != node_id || (op != READ && op != WRITE)) begin
      forwarded++;
      return;
    end
    served++;
    case (address)
      16'h0000: expect_data = message(node_id, RESPONSE, 0, address, op == READ ? 32'h524F_4201 : data);
      16'h0004: begin
        if (op == WRITE)
          timeout_value = data[15:0];
        expect_data = message(node_id, RESPONSE, 0, address, op == READ ? {16'd0, timeout_value} : data);
      end
      16'h0010, 16'h0014, 16'h0018, 16'h001C, 16'h0020, 16'h0024: begin
        expect_data = message(node_id, RESPONSE, 0, address, op == READ ? 32'd0 : data);
        if (op == READ)
          expect_mask = {32'hFFFF_FFFF, 32'd0};
      end
      default: expect_data = message(node_id, RESPONSE, 1, address, 32'd0);
    endcase
  endfunction

  // ACCESS
  task automatic access(input logic [1:0] op, input logic [15:0] address, input logic [31:0] data,
                        output logic [63:0] response);
    int tag;
    tag = next_tag;
    next_tag++;
    send_queue.push_back(message(node_id, op, 0, address, data));
    send_tag.push_back(tag);
    wait (answered_tag >= tag);
    response = answer;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    logic [63:0] response;
    access(READ, address, 32'd0, response);
    data = response[31:0];
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [63:0] response;
    access(WRITE, address, data, response);
  endtask

  function automatic void send_other(logic [63:0] value);
    send_queue.push_back(value);
    send_tag.push_back(-1);
  endfunction

  // RESET EDGES
  // The node still takes a message at the first clk_ring edge after ring_rst_n falls and is in reset from the second.
  always @(negedge ring_rst_n)
    edges_since_fall = 0;

  always @(posedge clk)
    if (!ring_rst_n)
      edges_since_fall++;

  // CLK_RING CYCLE
  always @(posedge strobe) begin
    if (!reset_seen)
      expect_valid = 0;
    else if (expect_valid) begin
      if (!ring_out_valid || ((ring_out_data ^ expect_data) & expect_mask) != 0)
        moreen_rob_tb.fail($sformatf("ring output %0d %016x, expected %016x", ring_out_valid, ring_out_data, expect_data));
      if (expect_tag >= 0) begin
        answer = ring_out_data;
        answered_tag = expect_tag;
      end
    end
    else if (ring_out_valid)
      moreen_rob_tb.fail($sformatf("ring output %016x with no message one cycle before", ring_out_data));
    if ($isunknown(ring_out_valid))
      moreen_rob_tb.fail("unknown value on ring_out_valid");
    expect_valid = 0;

    // The ring-side registers return to their reset values at the second edge, and the output is judged from the third.
    running = ring_rst_n || edges_since_fall == 0;
    if (!running) begin
      edges_since_release = 0;
      after_reset = 1;
      reset_seen = 1;
      timeout_value = 16'd1024;
    end
    else if (ring_rst_n)
      edges_since_release++;

    ring_in_valid = 0;
    ring_in_data = noise ? {$urandom(), $urandom()} : 64'd0;
    if (active()) begin
      if (send_queue.size() > 0) begin
        ring_in_valid = 1;
        ring_in_data = send_queue.pop_front();
        predict(ring_in_data, send_tag.pop_front());
        if (after_reset)
          first_edge_after_reset = edges_since_release;
        after_reset = 0;
      end
      else if (foreign_percent > 0 && $urandom_range(99) < foreign_percent) begin
        logic [63:0] other;
        other = {$urandom(), $urandom()};
        if (other[63:56] == node_id && (other[55:54] == READ || other[55:54] == WRITE))
          other[55:54] = RESPONSE;
        ring_in_valid = 1;
        ring_in_data = other;
        predict(ring_in_data, -1);
      end
      else if (send_in_reset && !ring_rst_n) begin
        ring_in_valid = 1;
        ring_in_data = message(node_id, READ, 0, 16'h0000, 32'd0);
        predict(ring_in_data, -1);
        answered_after_fall++;
      end
    end
    else if (send_in_reset && !running) begin
      ring_in_valid = 1;
      ring_in_data = message(node_id, READ, 0, 16'h0000, 32'd0);
      ignored_in_reset++;
    end
  end
endmodule
