// Polyphase interpolator by three

module rfdac_interp3 (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               valid,
  input  wire signed [15:0] sample_i,
  input  wire signed [15:0] sample_q,
  output wire signed [17:0] z_i,
  output wire signed [17:0] z_q
);

  // history and phase
  reg  [1:0] phase_q;
  wire [1:0] phase_next;
  wire       phase_0;
  wire       phase_1;
  wire       phase_2;

  wire signed [15:0] sample [0:1];
  wire signed [17:0] z      [0:1];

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

  assign phase_0 = (phase_q == 2'd0);
  assign phase_1 = (phase_q == 2'd1);
  assign phase_2 = (phase_q == 2'd2);

  generate
    for (rail = 0; rail < 2; rail = rail + 1) begin : g_rail
      reg  signed [15:0] x0_q;
      reg  signed [15:0] x1_q;
      reg  signed [15:0] x2_q;
      reg  signed [15:0] x3_q;
      wire signed [15:0] tap_a;
      wire signed [15:0] tap_b;
      wire signed [15:0] tap_c;
      wire signed [15:0] tap_c_full;
      wire signed [15:0] tap_d;
      wire signed [22:0] wide_a;
      wire signed [22:0] wide_b;
      wire signed [23:0] wide_c;
      wire signed [23:0] wide_c_full;
      wire signed [23:0] wide_d;
      wire signed [22:0] half_ab;
      wire signed [23:0] half_cd;
      reg         [21:0] half_ab_q;
      reg         [22:0] half_cd_q;
      wire        [7:0]  round_sum;
      reg         [15:0] high_ab_q;
      reg         [16:0] high_cd_q;
      reg         [1:0]  round_carry_q;
      reg         [17:0] result_q;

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

      // pick the taps for the phase
      // Phase 1 uses the phase 0 coefficients in reverse order. Phase 2 passes
      // x1 at weight 256 through the 202 tap's 256 term.
      assign tap_a      = ({16{phase_0}} & x0_q) | ({16{phase_1}} & x3_q);
      assign tap_b      = ({16{phase_0}} & x1_q) | ({16{phase_1}} & x2_q);
      assign tap_c_full = phase_0 ? x2_q : x1_q;
      assign tap_c      = {16{~phase_2}} & tap_c_full;
      assign tap_d      = ({16{phase_0}} & x3_q) | ({16{phase_1}} & x0_q);

      // form 88 b - 10 a and 202 c - 24 d by shift and add
      // 202 = 256 - 64 + 8 + 2, 88 = 64 + 16 + 8, 24 = 16 + 8, 10 = 8 + 2
      assign wide_a      = {{7{tap_a[15]}}, tap_a};
      assign wide_b      = {{7{tap_b[15]}}, tap_b};
      assign wide_c      = {{8{tap_c[15]}}, tap_c};
      assign wide_c_full = {{8{tap_c_full[15]}}, tap_c_full};
      assign wide_d      = {{8{tap_d[15]}}, tap_d};
      assign half_ab = (wide_b <<< 6) + (wide_b <<< 4) + (wide_b <<< 3) - (wide_a <<< 3) - (wide_a <<< 1);
      assign half_cd = (wide_c_full <<< 8) - (wide_c <<< 6) + (wide_c <<< 3) + (wide_c <<< 1)
                     - (wide_d <<< 4) - (wide_d <<< 3);

      // stage 5: both half sums
      // Both are even, so bit 0 is not stored.
      always @(posedge clk) begin
        if (!rst_n) begin
          half_ab_q <= 22'd0;
          half_cd_q <= 23'd0;
        end else begin
          half_ab_q <= half_ab[22:1];
          half_cd_q <= half_cd[23:1];
        end
      end

      // stage 6: round at bit 7
      // The low bits and the rounding constant give a carry of 0, 1 or 2.
      assign round_sum = {2'b0, half_ab_q[5:0]} + {2'b0, half_cd_q[5:0]} + 8'd32;

      always @(posedge clk) begin
        if (!rst_n) begin
          high_ab_q     <= 16'd0;
          high_cd_q     <= 17'd0;
          round_carry_q <= 2'd0;
        end else begin
          high_ab_q     <= half_ab_q[21:6];
          high_cd_q     <= half_cd_q[22:6];
          round_carry_q <= round_sum[7:6];
        end
      end

      // stage 7: add the high parts
      always @(posedge clk) begin
        if (!rst_n) begin
          result_q <= 18'd0;
        end else begin
          result_q <= {{2{high_ab_q[15]}}, high_ab_q} + {high_cd_q[16], high_cd_q} + {16'd0, round_carry_q};
        end
      end

      assign z[rail] = result_q;
    end
  endgenerate

  assign z_i = z[0];
  assign z_q = z[1];

endmodule
