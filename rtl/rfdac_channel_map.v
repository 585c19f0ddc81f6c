// Channel map

module rfdac_channel_map (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [23:0]  map,
  input  wire [7:0]   in_valid,
  input  wire [255:0] in_data,
  output reg  [7:0]   out_valid,
  output reg  [255:0] out_data
);

  integer n;

  // select the input channel of each output channel
  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 8'd0;
      out_data <= 256'd0;
    end else begin
      for (n = 0; n < 8; n = n + 1) begin
        out_valid[n] <= in_valid[map[3*n +: 3]];
        out_data[32*n +: 32] <= in_data[32*map[3*n +: 3] +: 32];
      end
    end
  end

endmodule
