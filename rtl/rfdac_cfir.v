// Complex FIR and scale

module rfdac_cfir #(
  parameter TAPS = 3
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire signed [17:0] z_i,
  input  wire signed [17:0] z_q,
  input  wire signed [17:0] z_i_copy,
  input  wire signed [17:0] z_q_copy,
  input  wire [TAPS*64-1:0] coef,
  output wire signed [15:0] u_i,
  output wire signed [15:0] u_q,
  output wire [1:0]         saturated
);

  // delay lines, one for the products of each output rail
  wire [17:0] delayed_i      [0:TAPS-1];
  wire [17:0] delayed_q      [0:TAPS-1];
  wire [17:0] delayed_i_copy [0:TAPS-1];
  wire [17:0] delayed_q_copy [0:TAPS-1];

  // products, I sum first
  wire [2*TAPS*34-1:0] products_i;
  wire [2*TAPS*34-1:0] products_q;
  wire [21:0]          rounded [0:1];

  reg  [15:0] scaled_q    [0:1];
  reg  [1:0]  saturated_q;

  genvar k;
  genvar rail;

  // delay the interpolator output by one cycle a tap
  // The I output's products read one copy and the Q output's the other, so
  // that each register bit drives the partial products of two multipliers only.
  assign delayed_i[0]      = z_i;
  assign delayed_q[0]      = z_q;
  assign delayed_i_copy[0] = z_i_copy;
  assign delayed_q_copy[0] = z_q_copy;

  generate
    for (k = 1; k < TAPS; k = k + 1) begin : g_delay
      reg [17:0] line_i_q;
      reg [17:0] line_q_q;
      reg [17:0] line_i_copy_q;
      reg [17:0] line_q_copy_q;

      always @(posedge clk) begin
        if (!rst_n) begin
          line_i_q      <= 18'd0;
          line_q_q      <= 18'd0;
          line_i_copy_q <= 18'd0;
          line_q_copy_q <= 18'd0;
        end else begin
          line_i_q      <= delayed_i[k-1];
          line_q_q      <= delayed_q[k-1];
          line_i_copy_q <= delayed_i_copy[k-1];
          line_q_copy_q <= delayed_q_copy[k-1];
        end
      end

      assign delayed_i[k]      = line_i_q;
      assign delayed_q[k]      = line_q_q;
      assign delayed_i_copy[k] = line_i_copy_q;
      assign delayed_q_copy[k] = line_q_copy_q;
    end
  endgenerate

  // multiply, edges 8 to 10
  // Coefficient j of tap k sits at coef[64k+16j +: 16]: ii, qi, iq, qq.
  generate
    for (k = 0; k < TAPS; k = k + 1) begin : g_tap
      rfdac_booth_mult u_mult_ii (
        .clk          (clk),
        .rst_n        (rst_n),
        .multiplicand (delayed_i[k]),
        .multiplier   (coef[64*k +: 16]),
        .product      (products_i[68*k +: 34])
      );

      rfdac_booth_mult u_mult_qi (
        .clk          (clk),
        .rst_n        (rst_n),
        .multiplicand (delayed_q[k]),
        .multiplier   (coef[64*k+16 +: 16]),
        .product      (products_i[68*k+34 +: 34])
      );

      rfdac_booth_mult u_mult_iq (
        .clk          (clk),
        .rst_n        (rst_n),
        .multiplicand (delayed_i_copy[k]),
        .multiplier   (coef[64*k+32 +: 16]),
        .product      (products_q[68*k +: 34])
      );

      rfdac_booth_mult u_mult_qq (
        .clk          (clk),
        .rst_n        (rst_n),
        .multiplicand (delayed_q_copy[k]),
        .multiplier   (coef[64*k+48 +: 16]),
        .product      (products_q[68*k+34 +: 34])
      );
    end
  endgenerate

  // sum the products, edges 11 and 12
  rfdac_cfir_sum #(.TAPS(TAPS)) u_sum_i (
    .clk      (clk),
    .rst_n    (rst_n),
    .products (products_i),
    .rounded  (rounded[0])
  );

  rfdac_cfir_sum #(.TAPS(TAPS)) u_sum_q (
    .clk      (clk),
    .rst_n    (rst_n),
    .products (products_q),
    .rounded  (rounded[1])
  );

  // saturate to 16 bits, edge 13
  generate
    for (rail = 0; rail < 2; rail = rail + 1) begin : g_scale
      wire in_range;
      wire [15:0] limit;

      assign in_range = (rounded[rail][21:15] == {7{rounded[rail][21]}});
      assign limit    = {rounded[rail][21], {15{~rounded[rail][21]}}};

      always @(posedge clk) begin
        if (!rst_n) begin
          scaled_q[rail]    <= 16'd0;
          saturated_q[rail] <= 1'b0;
        end else begin
          scaled_q[rail]    <= in_range ? rounded[rail][15:0] : limit;
          saturated_q[rail] <= ~in_range;
        end
      end
    end
  endgenerate

  assign u_i       = scaled_q[0];
  assign u_q       = scaled_q[1];
  assign saturated = saturated_q;

endmodule
