// Partition code output register

module rfdac_ch_output (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [30:0] unary_i,
  input  wire        sign_i,
  input  wire [30:0] unary_q,
  input  wire        sign_q,
  input  wire [15:0] trim_i,
  input  wire [15:0] trim_q,
  output reg  [30:0] code_i_unary,
  output reg         code_i_sign,
  output reg  [30:0] code_q_unary,
  output reg         code_q_sign,
  output reg  [15:0] code_trim_i,
  output reg  [15:0] code_trim_q
);

  // register the codes at the south pins, edge 19
  always @(posedge clk) begin
    if (!rst_n) begin
      code_i_unary <= 31'd0;
      code_i_sign  <= 1'b0;
      code_q_unary <= 31'd0;
      code_q_sign  <= 1'b0;
      code_trim_i  <= 16'd0;
      code_trim_q  <= 16'd0;
    end else begin
      code_i_unary <= unary_i;
      code_i_sign  <= sign_i;
      code_q_unary <= unary_q;
      code_q_sign  <= sign_q;
      code_trim_i  <= trim_i;
      code_trim_q  <= trim_q;
    end
  end

endmodule
