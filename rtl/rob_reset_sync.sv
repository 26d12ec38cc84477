// Reset synchronizer from an asynchronous reset input into one clock domain.
module rob_reset_sync #(
  parameter int STAGES = 3,
  parameter bit ASSERT_AT_ONCE = 1'b0   // last stage set too, so rst asserts without an edge
) (
  input  logic clk,
  input  logic rst_n,
  input  logic hold,
  input  logic test_mode,
  output logic rst
);

  logic clear_n;
  logic [STAGES:0] chain;           // chain[k] is the D input of stage k

  assign clear_n = rst_n & ~hold;

  // CHAIN
  // Each flop stores the inverse of its D, so the asserted level alternates
  // along the chain. Stages are set or cleared to match, and the last one
  // reads 0 on QN while the reset is asserted.
  assign chain[0] = 1'((STAGES - 1) % 2);

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    if (stage == STAGES - 1 && !ASSERT_AT_ONCE) begin : g_clocked
      // The last stage has its set and clear tied off, so rst changes only
      // just after an edge of clk and every synchronous reset behind it is a
      // timed path. It samples a level that the stage before takes at any
      // time, and has a whole clk period to settle before a flop reads rst.
      // It keeps the cell of the other stages to stay out of the scan chains.
      DFFASRHQNx1_ASAP7_75t_R u_flop (
        .CLK    (clk),
        .D      (chain[stage]),
        .RESETN (1'b1),
        .SETN   (1'b1),
        .QN     (chain[stage+1])
      );
    end else if ((STAGES - 1 - stage) % 2 == 0) begin : g_set
      DFFASRHQNx1_ASAP7_75t_R u_flop (
        .CLK    (clk),
        .D      (chain[stage]),
        .RESETN (1'b1),
        .SETN   (clear_n),
        .QN     (chain[stage+1])
      );
    end else begin : g_clear
      DFFASRHQNx1_ASAP7_75t_R u_flop (
        .CLK    (clk),
        .D      (chain[stage]),
        .RESETN (clear_n),
        .SETN   (1'b1),
        .QN     (chain[stage+1])
      );
    end
  end

  // OUTPUT
  assign rst = ~(chain[STAGES] | test_mode);

endmodule
