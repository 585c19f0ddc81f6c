// Partition sample input register

module rfdac_ch_input (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        smp_valid,
  input  wire [15:0] smp_i,
  input  wire [15:0] smp_q,
  output reg         valid,
  output reg  [15:0] sample_i,
  output reg  [15:0] sample_q
);

  // register the samples at the north pins, edge 3
  // While the partition is in reset the valid stays low, so samples are dropped.
  always @(posedge clk) begin
    if (!rst_n) begin
      valid    <= 1'b0;
      sample_i <= 16'd0;
      sample_q <= 16'd0;
    end else begin
      valid    <= smp_valid;
      sample_i <= smp_i;
      sample_q <= smp_q;
    end
  end

endmodule
