// Fifth-order error feedback modulator

module rfdac_dsm5 (
  input  wire               clk,
  input  wire               rst_n,
  input  wire signed [15:0] u_i,
  input  wire signed [15:0] u_q,
  output wire signed [5:0]  code_i,
  output wire signed [5:0]  code_q,
  output wire [1:0]         clipped
);

  wire signed [15:0] scaled [0:1];
  wire signed [5:0]  code   [0:1];

  genvar rail;

  assign scaled[0] = u_i;
  assign scaled[1] = u_q;

  generate
    for (rail = 0; rail < 2; rail = rail + 1) begin : g_rail
      // error history, newest first
      reg  [9:0]  error_q;
      reg  [9:0]  error_d1_q;
      reg  [9:0]  error_d2_q;
      reg  [9:0]  error_d3_q;
      wire [16:0] error_0;
      wire [16:0] error_1;
      wire [16:0] error_2;
      wire [16:0] error_3;

      // partial sum rows
      wire [16:0] row_u;
      wire [16:0] row_e0_x8;
      wire [16:0] row_e0_x2;
      wire [16:0] row_e1_x8;
      wire [16:0] row_e1_x2;
      wire [16:0] row_e2_x4;
      wire [16:0] row_e2_x1;
      wire [16:0] row_e3_x1;
      wire [16:0] sum_l1a;
      wire [16:0] carry_l1a;
      wire [16:0] sum_l1b;
      wire [16:0] carry_l1b;
      wire [16:0] sum_l2a;
      wire [16:0] carry_l2a;
      wire [16:0] sum_l2b;
      wire [16:0] carry_l2b;
      wire [16:0] sum_l3;
      wire [16:0] carry_l3;
      wire [16:0] sum_l4;
      wire [16:0] carry_l4;
      reg  [16:0] partial_q;

      // loop
      wire [16:0] loop_sum;
      wire [16:0] loop_carry;
      wire [16:0] v;
      wire signed [7:0] level;
      wire        too_high;
      wire        too_low;
      reg  [5:0]  quantized_q;
      reg         clipped_q;

      assign error_0 = {{7{error_q[9]}}, error_q};
      assign error_1 = {{7{error_d1_q[9]}}, error_d1_q};
      assign error_2 = {{7{error_d2_q[9]}}, error_d2_q};
      assign error_3 = {{7{error_d3_q[9]}}, error_d3_q};

      // form u - 10 e[n-2] + 10 e[n-3] - 5 e[n-4] + e[n-5], edge 14
      // The newest stored error is e[n-2] here. Each negated row is an inversion
      // whose +1 is collected into the constant 4 in the free low bits of 8 e[n-3].
      assign row_u     = {scaled[rail][15], scaled[rail]};
      assign row_e0_x8 = ~(error_0 << 3);
      assign row_e0_x2 = ~(error_0 << 1);
      assign row_e1_x8 = (error_1 << 3) | 17'd4;
      assign row_e1_x2 = error_1 << 1;
      assign row_e2_x4 = ~(error_2 << 2);
      assign row_e2_x1 = ~error_2;
      assign row_e3_x1 = error_3;

      rfdac_csa #(.WIDTH(17)) u_csa_l1a (.a(row_u),     .b(row_e0_x8), .c(row_e0_x2), .sum(sum_l1a), .carry(carry_l1a));
      rfdac_csa #(.WIDTH(17)) u_csa_l1b (.a(row_e1_x8), .b(row_e1_x2), .c(row_e2_x4), .sum(sum_l1b), .carry(carry_l1b));
      rfdac_csa #(.WIDTH(17)) u_csa_l2a (.a(sum_l1a),   .b(carry_l1a), .c(sum_l1b),   .sum(sum_l2a), .carry(carry_l2a));
      rfdac_csa #(.WIDTH(17)) u_csa_l2b (.a(carry_l1b), .b(row_e2_x1), .c(row_e3_x1), .sum(sum_l2b), .carry(carry_l2b));
      rfdac_csa #(.WIDTH(17)) u_csa_l3  (.a(sum_l2a),   .b(carry_l2a), .c(sum_l2b),   .sum(sum_l3),  .carry(carry_l3));
      rfdac_csa #(.WIDTH(17)) u_csa_l4  (.a(sum_l3),    .b(carry_l3),  .c(carry_l2b), .sum(sum_l4),  .carry(carry_l4));

      always @(posedge clk) begin
        if (!rst_n) begin
          partial_q <= 17'd0;
        end else begin
          partial_q <= sum_l4 + carry_l4;
        end
      end

      // close the loop with 5 e[n-1], edge 15
      rfdac_csa #(.WIDTH(17)) u_csa_loop (.a(partial_q), .b(error_0 << 2), .c(error_0), .sum(loop_sum), .carry(loop_carry));

      assign v = loop_sum + loop_carry;

      // quantize with rounding
      // The residue is v's low ten bits read as signed, so the loop runs through a
      // ten-bit adder only. The level rounds half up.
      assign level    = {v[16], v[16:10]} + {7'd0, v[9]};
      assign too_high = (level > 8'sd31);
      assign too_low  = (level < -8'sd31);

      always @(posedge clk) begin
        if (!rst_n) begin
          error_q     <= 10'd0;
          error_d1_q  <= 10'd0;
          error_d2_q  <= 10'd0;
          error_d3_q  <= 10'd0;
          quantized_q <= 6'd0;
          clipped_q   <= 1'b0;
        end else begin
          error_q     <= v[9:0];
          error_d1_q  <= error_q;
          error_d2_q  <= error_d1_q;
          error_d3_q  <= error_d2_q;
          quantized_q <= too_high ? 6'd31 : too_low ? 6'b100001 : level[5:0];
          clipped_q   <= too_high | too_low;
        end
      end

      assign code[rail]    = quantized_q;
      assign clipped[rail] = clipped_q;
    end
  endgenerate

  assign code_i = code[0];
  assign code_q = code[1];

endmodule
