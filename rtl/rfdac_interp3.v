// Polyphase interpolator by three

module rfdac_interp3 (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               valid,
  input  wire signed [15:0] sample_i,
  input  wire signed [15:0] sample_q,
  output wire signed [17:0] z_i,
  output wire signed [17:0] z_q,
  output wire signed [17:0] z_i_copy,
  output wire signed [17:0] z_q_copy
);

  // history and phase
  reg  [1:0] phase_q;
  wire [1:0] phase_next;
  wire       phase_0;
  wire       phase_1;
  wire       phase_2;

  wire signed [15:0] sample [0:1];
  wire signed [17:0] z      [0:1];
  wire signed [17:0] z_copy [0:1];

  // Offsets of the twelve rows: 2^15 for each of the 226 weights of the taps,
  // less one for each weight of a subtracted tap (4 + 1 + 32 + 8 + 4).
  localparam [23:0] ROW_OFFSET = 24'd49 - 24'd226 * 24'd32768;

  genvar rail;

  assign sample[0] = sample_i;
  assign sample[1] = sample_q;

  // restart the phase on each sample
  assign phase_next = valid ? 2'd0 : (phase_q == 2'd2) ? 2'd0 : phase_q + 2'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= 2'd0;
    end else begin
      phase_q <= phase_next;
    end
  end

  // decode the phase that the taps will be registered for
  assign phase_0 = (phase_next == 2'd0);
  assign phase_1 = (phase_next == 2'd1);
  assign phase_2 = (phase_next == 2'd2);

  generate
    for (rail = 0; rail < 2; rail = rail + 1) begin : g_rail
      reg  signed [15:0] x0_q;
      reg  signed [15:0] x1_q;
      reg  signed [15:0] x2_q;
      reg  signed [15:0] x3_q;
      wire signed [15:0] x0_next;
      wire signed [15:0] x1_next;
      wire signed [15:0] x2_next;
      wire signed [15:0] x3_next;
      wire signed [15:0] tap_a;
      wire signed [15:0] tap_b;
      wire signed [15:0] tap_c;
      wire signed [15:0] tap_c_full;
      wire signed [15:0] tap_d;
      reg  signed [15:0] tap_a_q;
      reg  signed [15:0] tap_b_q;
      reg  signed [15:0] tap_c_q;
      reg  signed [15:0] tap_c_full_q;
      reg  signed [15:0] tap_d_q;
      wire        [15:0] field_a;
      wire        [15:0] field_b;
      wire        [15:0] field_c;
      wire        [15:0] field_c_full;
      wire        [15:0] field_d;
      wire        [23:0] row [0:11];
      wire        [23:0] sum_l1a;
      wire        [23:0] carry_l1a;
      wire        [23:0] sum_l1b;
      wire        [23:0] carry_l1b;
      wire        [23:0] sum_l1c;
      wire        [23:0] carry_l1c;
      wire        [23:0] sum_l1d;
      wire        [23:0] carry_l1d;
      wire        [23:0] sum_l2a;
      wire        [23:0] carry_l2a;
      wire        [23:0] sum_l2b;
      wire        [23:0] carry_l2b;
      wire        [23:0] sum_l3a;
      wire        [23:0] carry_l3a;
      wire        [23:0] sum_l3b;
      wire        [23:0] carry_l3b;
      wire        [23:0] sum_l4;
      wire        [23:0] carry_l4;
      wire        [23:0] sum_l5;
      wire        [23:0] carry_l5;
      reg         [23:0] pair_sum_q;
      reg         [22:0] pair_carry_q;
      wire        [23:0] pair_carry;
      wire        [7:0]  round_sum;
      reg         [17:0] high_sum_q;
      reg         [17:0] high_carry_q;
      reg         [1:0]  round_carry_q;
      wire        [17:0] result;
      reg         [17:0] result_q;
      reg         [17:0] result_copy_q;

      // shift the history on each sample
      always @(posedge clk) begin
        if (!rst_n) begin
          x0_q <= 16'sd0;
          x1_q <= 16'sd0;
          x2_q <= 16'sd0;
          x3_q <= 16'sd0;
        end else if (valid) begin
          x0_q <= sample[rail];
          x1_q <= x0_q;
          x2_q <= x1_q;
          x3_q <= x2_q;
        end
      end

      // pick the taps for the coming phase from the coming history
      // Phase 1 uses the phase 0 coefficients in reverse order. Phase 2 passes
      // x1 at weight 256 through the 202 tap's 256 term. The taps are registered
      // beside the history at edge 4, so that the phase select does not load
      // the adders of stage 5.
      assign x0_next = valid ? sample[rail] : x0_q;
      assign x1_next = valid ? x0_q : x1_q;
      assign x2_next = valid ? x1_q : x2_q;
      assign x3_next = valid ? x2_q : x3_q;

      assign tap_a      = ({16{phase_0}} & x0_next) | ({16{phase_1}} & x3_next);
      assign tap_b      = ({16{phase_0}} & x1_next) | ({16{phase_1}} & x2_next);
      assign tap_c_full = phase_0 ? x2_next : x1_next;
      assign tap_c      = {16{~phase_2}} & tap_c_full;
      assign tap_d      = ({16{phase_0}} & x3_next) | ({16{phase_1}} & x0_next);

      always @(posedge clk) begin
        if (!rst_n) begin
          tap_a_q      <= 16'sd0;
          tap_b_q      <= 16'sd0;
          tap_c_q      <= 16'sd0;
          tap_c_full_q <= 16'sd0;
          tap_d_q      <= 16'sd0;
        end else begin
          tap_a_q      <= tap_a;
          tap_b_q      <= tap_b;
          tap_c_q      <= tap_c;
          tap_c_full_q <= tap_c_full;
          tap_d_q      <= tap_d;
        end
      end

      // form the sum in halves of an input LSB as twelve unsigned rows
      // s / 2 = 32 b + 8 b + 4 b - 4 a - a + 128 c' - 32 c + 4 c + c - 8 d - 4 d,
      // with c' the unmasked c. Each tap enters with its sign bit inverted, which
      // adds 2^15 to it, and each subtracted tap as its inversion, which is one
      // short of its negative. The last row takes all of that back out.
      assign field_a      = {tap_a_q[15], ~tap_a_q[14:0]};
      assign field_b      = {~tap_b_q[15], tap_b_q[14:0]};
      assign field_c      = {~tap_c_q[15], tap_c_q[14:0]};
      assign field_c_full = {~tap_c_full_q[15], tap_c_full_q[14:0]};
      assign field_d      = {tap_d_q[15], ~tap_d_q[14:0]};

      assign row[0]  = {8'd0, field_b} << 5;
      assign row[1]  = {8'd0, field_b} << 3;
      assign row[2]  = {8'd0, field_b} << 2;
      assign row[3]  = {8'd0, field_a} << 2;
      assign row[4]  = {8'd0, field_a};
      assign row[5]  = {8'd0, field_c_full} << 7;
      assign row[6]  = {8'd0, ~field_c} << 5;
      assign row[7]  = {8'd0, field_c} << 2;
      assign row[8]  = {8'd0, field_c};
      assign row[9]  = {8'd0, field_d} << 3;
      assign row[10] = {8'd0, field_d} << 2;
      assign row[11] = ROW_OFFSET;

      // reduce the twelve rows to a carry-save pair
      rfdac_csa #(.WIDTH(24)) u_csa_l1a (.a(row[0]),    .b(row[1]),    .c(row[2]),    .sum(sum_l1a), .carry(carry_l1a));
      rfdac_csa #(.WIDTH(24)) u_csa_l1b (.a(row[3]),    .b(row[4]),    .c(row[5]),    .sum(sum_l1b), .carry(carry_l1b));
      rfdac_csa #(.WIDTH(24)) u_csa_l1c (.a(row[6]),    .b(row[7]),    .c(row[8]),    .sum(sum_l1c), .carry(carry_l1c));
      rfdac_csa #(.WIDTH(24)) u_csa_l1d (.a(row[9]),    .b(row[10]),   .c(row[11]),   .sum(sum_l1d), .carry(carry_l1d));
      rfdac_csa #(.WIDTH(24)) u_csa_l2a (.a(sum_l1a),   .b(carry_l1a), .c(sum_l1b),   .sum(sum_l2a), .carry(carry_l2a));
      rfdac_csa #(.WIDTH(24)) u_csa_l2b (.a(carry_l1b), .b(sum_l1c),   .c(carry_l1c), .sum(sum_l2b), .carry(carry_l2b));
      rfdac_csa #(.WIDTH(24)) u_csa_l3a (.a(sum_l2a),   .b(carry_l2a), .c(sum_l2b),   .sum(sum_l3a), .carry(carry_l3a));
      rfdac_csa #(.WIDTH(24)) u_csa_l3b (.a(carry_l2b), .b(sum_l1d),   .c(carry_l1d), .sum(sum_l3b), .carry(carry_l3b));
      rfdac_csa #(.WIDTH(24)) u_csa_l4  (.a(sum_l3a),   .b(carry_l3a), .c(sum_l3b),   .sum(sum_l4),  .carry(carry_l4));
      rfdac_csa #(.WIDTH(24)) u_csa_l5  (.a(sum_l4),    .b(carry_l4),  .c(carry_l3b), .sum(sum_l5),  .carry(carry_l5));

      // stage 5: the pair
      // Any pair that adds up to the sum serves, so the reset pair is zero.
      // Carry bit 0 is always zero and is not stored.
      always @(posedge clk) begin
        if (!rst_n) begin
          pair_sum_q   <= 24'd0;
          pair_carry_q <= 23'd0;
        end else begin
          pair_sum_q   <= sum_l5;
          pair_carry_q <= carry_l5[23:1];
        end
      end

      assign pair_carry = {pair_carry_q, 1'b0};

      // stage 6: round at bit 6 of the half sum
      // The low bits and the rounding constant give a carry of 0, 1 or 2.
      assign round_sum = {2'b0, pair_sum_q[5:0]} + {2'b0, pair_carry[5:0]} + 8'd32;

      always @(posedge clk) begin
        if (!rst_n) begin
          high_sum_q    <= 18'd0;
          high_carry_q  <= 18'd0;
          round_carry_q <= 2'd0;
        end else begin
          high_sum_q    <= pair_sum_q[23:6];
          high_carry_q  <= pair_carry[23:6];
          round_carry_q <= round_sum[7:6];
        end
      end

      // stage 7: add the high parts
      // The result is registered twice, one copy for the products of each
      // output rail, so that a register bit drives two multipliers only. The
      // result fits in 18 bits, so the sum is taken modulo 2^18.
      assign result = high_sum_q + high_carry_q + {16'd0, round_carry_q};

      always @(posedge clk) begin
        if (!rst_n) begin
          result_q      <= 18'd0;
          result_copy_q <= 18'd0;
        end else begin
          result_q      <= result;
          result_copy_q <= result;
        end
      end

      assign z[rail]      = result_q;
      assign z_copy[rail] = result_copy_q;
    end
  endgenerate

  assign z_i      = z[0];
  assign z_q      = z[1];
  assign z_i_copy = z_copy[0];
  assign z_q_copy = z_copy[1];

endmodule
