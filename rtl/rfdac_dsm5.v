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

  // Every error is held as f = e + 512 (0 to 1023), so the rows of the error
  // terms carry no sign bits. The offsets of the five terms and of the rounding
  // then cancel: the partial sum is u - 10 f[n-2] + 10 f[n-3] - 5 f[n-4] + f[n-5],
  // and w = v + 512 = partial + 5 f[n-1], whose low ten bits are the new f and
  // whose bits from 10 up are the rounded level.

  generate
    for (rail = 0; rail < 2; rail = rail + 1) begin : g_rail
      // error history, newest first
      reg  [9:0]  error_q;
      reg  [9:0]  error_copy_q;
      reg  [9:0]  error_d1_q;

      // older error terms
      wire [13:0] row_e2_x4;
      wire [13:0] row_e2_x1;
      wire [13:0] row_e3_x1;
      wire [13:0] tail_sum;
      wire [13:0] tail_carry;
      reg  [13:0] tail_q;
      wire [14:0] row_e1_x8;
      wire [14:0] row_e1_x2;
      wire [14:0] row_tail;
      wire [14:0] older_sum;
      wire [14:0] older_carry;
      reg  [14:0] older_q;

      // partial sum
      wire [16:0] row_u;
      wire [16:0] row_e0_x8;
      wire [16:0] row_e0_x2;
      wire [16:0] row_older;
      wire [16:0] sum_l1;
      wire [16:0] carry_l1;
      wire [16:0] sum_l2;
      wire [16:0] carry_l2;
      wire [10:0] partial_low;
      reg  [9:0]  partial_low_q;
      reg         partial_carry_q;
      reg  [6:0]  partial_high_q;

      // loop
      wire [16:0] loop_sum;
      wire [16:0] loop_carry;
      wire [16:0] w;
      wire signed [6:0] level;
      wire        too_high;
      wire        too_low;
      reg  [5:0]  quantized_q;
      reg         clipped_q;

      // sum the older terms ahead, one fresh error at a time
      // The copy holds f[n-4] two cycles and f[n-3] one cycle before the partial
      // sum of sample n, so the tail is -5 f[n-4] + f[n-5] - 2 and the older sum
      // 10 f[n-3] + tail + 4. The 4 pays for the two inversions of each of the
      // tail and the partial sum, and sits in the free low bits of 8 f[n-3]. The
      // reset values are those of an all-zero error history (f = 512).
      assign row_e2_x4 = ~{2'b0, error_copy_q, 2'b0};
      assign row_e2_x1 = ~{4'b0, error_copy_q};
      assign row_e3_x1 = {4'b0, error_d1_q};

      rfdac_csa #(.WIDTH(14)) u_csa_tail (.a(row_e2_x4), .b(row_e2_x1), .c(row_e3_x1), .sum(tail_sum), .carry(tail_carry));

      assign row_e1_x8 = {2'b0, error_copy_q, 3'b100};
      assign row_e1_x2 = {4'b0, error_copy_q, 1'b0};
      assign row_tail  = {tail_q[13], tail_q};

      rfdac_csa #(.WIDTH(15)) u_csa_older (.a(row_e1_x8), .b(row_e1_x2), .c(row_tail), .sum(older_sum), .carry(older_carry));

      always @(posedge clk) begin
        if (!rst_n) begin
          tail_q  <= 14'd14334;
          older_q <= 15'd3074;
        end else begin
          tail_q  <= tail_sum + tail_carry;
          older_q <= older_sum + older_carry;
        end
      end

      // form the partial sum, edge 14
      // The newest stored error is f[n-2] here. The sum is stored as its low ten
      // bits with their carry and its high seven bits without that carry, which
      // the loop takes in a free bit of its last row.
      assign row_u     = {scaled[rail][15], scaled[rail]};
      assign row_e0_x8 = ~{4'b0, error_copy_q, 3'b0};
      assign row_e0_x2 = ~{6'b0, error_copy_q, 1'b0};
      assign row_older = {{2{older_q[14]}}, older_q};

      rfdac_csa #(.WIDTH(17)) u_csa_l1 (.a(row_u),  .b(row_e0_x8), .c(row_e0_x2), .sum(sum_l1), .carry(carry_l1));
      rfdac_csa #(.WIDTH(17)) u_csa_l2 (.a(sum_l1), .b(carry_l1),  .c(row_older), .sum(sum_l2), .carry(carry_l2));

      assign partial_low = {1'b0, sum_l2[9:0]} + {1'b0, carry_l2[9:0]};

      always @(posedge clk) begin
        if (!rst_n) begin
          partial_low_q   <= 10'd0;
          partial_carry_q <= 1'b0;
          partial_high_q  <= 7'h7e;
        end else begin
          partial_low_q   <= partial_low[9:0];
          partial_carry_q <= partial_low[10];
          partial_high_q  <= sum_l2[16:10] + carry_l2[16:10];
        end
      end

      // close the loop with 5 f[n-1], edge 15
      // The loop register feeds the loop alone; the older terms read a copy.
      rfdac_csa #(.WIDTH(17)) u_csa_loop (
        .a     ({partial_high_q, partial_low_q}),
        .b     ({5'd0, error_q, 2'd0}),
        .c     ({6'd0, partial_carry_q, error_q}),
        .sum   (loop_sum),
        .carry (loop_carry)
      );

      assign w = loop_sum + loop_carry;

      // clip the level
      assign level    = w[16:10];
      assign too_high = (level > 7'sd31);
      assign too_low  = (level < -7'sd31);

      always @(posedge clk) begin
        if (!rst_n) begin
          error_q      <= 10'd512;
          error_copy_q <= 10'd512;
          error_d1_q   <= 10'd512;
          quantized_q  <= 6'd0;
          clipped_q    <= 1'b0;
        end else begin
          error_q      <= w[9:0];
          error_copy_q <= w[9:0];
          error_d1_q   <= error_copy_q;
          quantized_q  <= too_high ? 6'd31 : too_low ? 6'b100001 : level[5:0];
          clipped_q    <= too_high | too_low;
        end
      end

      assign code[rail]    = quantized_q;
      assign clipped[rail] = clipped_q;
    end
  endgenerate

  assign code_i = code[0];
  assign code_q = code[1];

endmodule
