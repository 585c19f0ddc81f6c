// MBIST stage beside one partition

module rfdac_bist_stage (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       in_mode,
  input  wire       in_valid,
  input  wire       in_write,
  input  wire [7:0] in_addr,
  input  wire       in_data,
  input  wire       in_compare,
  input  wire       in_clear,
  output reg        bist_mode,
  output reg        bist_valid,
  output reg        bist_write,
  output reg  [7:0] bist_addr,
  output reg        bist_data,
  output reg        bist_compare,
  output reg        bist_clear,
  input  wire [7:0] bist_fail,
  output reg  [7:0] fail_q
);

  // pass the operation on and take the fail bits back
  always @(posedge clk) begin
    if (!rst_n) begin
      bist_mode <= 1'b0;
      bist_valid <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= 8'd0;
      bist_data <= 1'b0;
      bist_compare <= 1'b0;
      bist_clear <= 1'b0;
      fail_q <= 8'd0;
    end else begin
      bist_mode <= in_mode;
      bist_valid <= in_valid;
      bist_write <= in_write;
      bist_addr <= in_addr;
      bist_data <= in_data;
      bist_compare <= in_compare;
      bist_clear <= in_clear;
      fail_q <= bist_fail;
    end
  end

endmodule
