// Reset synchronizer

module rfdac_reset_sync #(
  parameter STAGES = 3
) (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_n_out
);

  reg [STAGES-1:0] async_q;
  reg [1:0]        sync_q;

  // assert at once, release after STAGES edges
  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in)
      async_q <= {STAGES{1'b0}};
    else
      async_q <= {async_q[STAGES-2:0], 1'b1};
  end

  // The two plain stages make the assertion synchronous as well, so that every
  // synchronous-reset flop of the domain sees the reset fall on the same edge.
  always @(posedge clk) begin
    sync_q <= {sync_q[0], async_q[STAGES-1]};
  end

  // bypass for the tester
  assign rst_n_out = test_mode ? rst_n_in : sync_q[1];

endmodule
