// Toggle synchronizer

module rfdac_sync #(
  parameter STAGES = 2,
  parameter WIDTH  = 1
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  reg [STAGES*WIDTH-1:0] stage_q;

  // shift the foreign value through the stages
  always @(posedge clk) begin
    if (!rst_n)
      stage_q <= {STAGES*WIDTH{1'b0}};
    else
      stage_q <= {stage_q[(STAGES-1)*WIDTH-1:0], d};
  end

  assign q = stage_q[STAGES*WIDTH-1 -: WIDTH];

endmodule
