// Sample input register

module rfdac_sample_in (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [7:0]   smp_valid,
  input  wire [255:0] smp_data,
  output reg  [7:0]   valid_q,
  output reg  [255:0] data_q
);

  // register every sample pin
  always @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 8'd0;
      data_q <= 256'd0;
    end else begin
      valid_q <= smp_valid;
      data_q <= smp_data;
    end
  end

endmodule
