// Product adder tree of one rail

module rfdac_cfir_sum #(
  parameter TAPS = 3
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire [2*TAPS*34-1:0] products,
  output wire [21:0]          rounded
);

  localparam ROWS = 2 * TAPS;

  // The sum of ROWS products needs this many bits with its sign, so no stored
  // bit is a copy of the sign.
  localparam ACC_W = (TAPS == 1) ? 35 : (TAPS == 4) ? 37 : 36;

  // Each product enters with its sign bit inverted, which adds 2^33 to it, so the
  // rows are unsigned and need no sign extension. The final adder takes the sum
  // of those offsets back out together with the rounding constant 2^15.
  localparam [63:0]      OFFSET_FULL = (64'd1 << 15) - ROWS * (64'd1 << 33);
  localparam [ACC_W-1:0] OFFSET      = OFFSET_FULL[ACC_W-1:0];

  wire [ACC_W-1:0] row [0:ROWS-1];
  wire [ACC_W-1:0] tree_sum;
  wire [ACC_W-1:0] tree_carry;
  wire [ACC_W-1:0] stored_sum;
  wire [ACC_W-1:0] stored_carry;
  wire [ACC_W-1:0] total;
  reg  [ACC_W-17:0] rounded_q;

  genvar k;

  // offset the products
  generate
    for (k = 0; k < ROWS; k = k + 1) begin : g_row
      assign row[k] = {{(ACC_W-34){1'b0}}, ~products[34*k+33], products[34*k+32:34*k]};
    end
  endgenerate

  // reduce the rows and register the pair at edge 11
  // Only bits that can be non-zero are stored, and no sum bit below the lowest
  // carry bit, since no carry can come out of those. The reset values add up to
  // the offsets of ROWS zero products, so the first sums after reset are zero.
  generate
    if (ROWS == 2) begin : g_rows2
      reg [33:0] sum_q;
      reg [33:0] carry_q;

      assign tree_sum   = row[0];
      assign tree_carry = row[1];

      always @(posedge clk) begin
        if (!rst_n) begin
          sum_q   <= 34'h2_0000_0000;
          carry_q <= 34'h2_0000_0000;
        end else begin
          sum_q   <= tree_sum[33:0];
          carry_q <= tree_carry[33:0];
        end
      end

      assign stored_sum   = {{(ACC_W-34){1'b0}}, sum_q};
      assign stored_carry = {{(ACC_W-34){1'b0}}, carry_q};
    end else if (ROWS == 4) begin : g_rows4
      wire [ACC_W-1:0] sum_l1;
      wire [ACC_W-1:0] carry_l1;
      reg  [33:0]      sum_q;
      reg  [33:0]      carry_q;

      rfdac_csa #(.WIDTH(ACC_W)) u_csa_l1 (.a(row[0]), .b(row[1]),   .c(row[2]), .sum(sum_l1),   .carry(carry_l1));
      rfdac_csa #(.WIDTH(ACC_W)) u_csa_l2 (.a(sum_l1), .b(carry_l1), .c(row[3]), .sum(tree_sum), .carry(tree_carry));

      always @(posedge clk) begin
        if (!rst_n) begin
          sum_q   <= 34'h2_0000_0000;
          carry_q <= 34'h2_0000_0000;
        end else begin
          sum_q   <= tree_sum[34:1];
          carry_q <= tree_carry[34:1];
        end
      end

      assign stored_sum   = {{(ACC_W-34){1'b0}}, sum_q} << 1;
      assign stored_carry = {{(ACC_W-34){1'b0}}, carry_q} << 1;
    end else if (ROWS == 6) begin : g_rows6
      wire [ACC_W-1:0] sum_l1a;
      wire [ACC_W-1:0] carry_l1a;
      wire [ACC_W-1:0] sum_l1b;
      wire [ACC_W-1:0] carry_l1b;
      wire [ACC_W-1:0] sum_l2;
      wire [ACC_W-1:0] carry_l2;
      reg  [32:0]      sum_q;
      reg  [33:0]      carry_q;

      rfdac_csa #(.WIDTH(ACC_W)) u_csa_l1a (.a(row[0]),  .b(row[1]),    .c(row[2]),    .sum(sum_l1a),  .carry(carry_l1a));
      rfdac_csa #(.WIDTH(ACC_W)) u_csa_l1b (.a(row[3]),  .b(row[4]),    .c(row[5]),    .sum(sum_l1b),  .carry(carry_l1b));
      rfdac_csa #(.WIDTH(ACC_W)) u_csa_l2  (.a(sum_l1a), .b(carry_l1a), .c(sum_l1b),   .sum(sum_l2),   .carry(carry_l2));
      rfdac_csa #(.WIDTH(ACC_W)) u_csa_l3  (.a(sum_l2),  .b(carry_l2),  .c(carry_l1b), .sum(tree_sum), .carry(tree_carry));

      always @(posedge clk) begin
        if (!rst_n) begin
          sum_q   <= 33'h1_0000_0000;
          carry_q <= 34'h2_0000_0000;
        end else begin
          sum_q   <= tree_sum[34:2];
          carry_q <= tree_carry[35:2];
        end
      end

      assign stored_sum   = {{(ACC_W-33){1'b0}}, sum_q} << 2;
      assign stored_carry = {{(ACC_W-34){1'b0}}, carry_q} << 2;
    end else begin : g_rows8
      wire [ACC_W-1:0] sum_l1a;
      wire [ACC_W-1:0] carry_l1a;
      wire [ACC_W-1:0] sum_l1b;
      wire [ACC_W-1:0] carry_l1b;
      wire [ACC_W-1:0] sum_l2a;
      wire [ACC_W-1:0] carry_l2a;
      wire [ACC_W-1:0] sum_l2b;
      wire [ACC_W-1:0] carry_l2b;
      wire [ACC_W-1:0] sum_l3;
      wire [ACC_W-1:0] carry_l3;
      reg  [33:0]      sum_q;
      reg  [33:0]      carry_q;

      rfdac_csa #(.WIDTH(ACC_W)) u_csa_l1a (.a(row[0]),    .b(row[1]),    .c(row[2]),    .sum(sum_l1a),  .carry(carry_l1a));
      rfdac_csa #(.WIDTH(ACC_W)) u_csa_l1b (.a(row[3]),    .b(row[4]),    .c(row[5]),    .sum(sum_l1b),  .carry(carry_l1b));
      rfdac_csa #(.WIDTH(ACC_W)) u_csa_l2a (.a(sum_l1a),   .b(carry_l1a), .c(sum_l1b),   .sum(sum_l2a),  .carry(carry_l2a));
      rfdac_csa #(.WIDTH(ACC_W)) u_csa_l2b (.a(carry_l1b), .b(row[6]),    .c(row[7]),    .sum(sum_l2b),  .carry(carry_l2b));
      rfdac_csa #(.WIDTH(ACC_W)) u_csa_l3  (.a(sum_l2a),   .b(carry_l2a), .c(sum_l2b),   .sum(sum_l3),   .carry(carry_l3));
      rfdac_csa #(.WIDTH(ACC_W)) u_csa_l4  (.a(sum_l3),    .b(carry_l3),  .c(carry_l2b), .sum(tree_sum), .carry(tree_carry));

      always @(posedge clk) begin
        if (!rst_n) begin
          sum_q   <= 34'h2_0000_0000;
          carry_q <= 34'h2_0000_0000;
        end else begin
          sum_q   <= tree_sum[35:2];
          carry_q <= tree_carry[35:2];
        end
      end

      assign stored_sum   = {{(ACC_W-34){1'b0}}, sum_q} << 2;
      assign stored_carry = {{(ACC_W-34){1'b0}}, carry_q} << 2;
    end
  endgenerate

  // add the pair, the offsets and the rounding constant at edge 12
  // Only the bits from 16 up are kept, as the scale stage drops the rest.
  assign total = stored_sum + stored_carry + OFFSET;

  always @(posedge clk) begin
    if (!rst_n) begin
      rounded_q <= {(ACC_W-16){1'b0}};
    end else begin
      rounded_q <= total[ACC_W-1:16];
    end
  end

  assign rounded = {{(38-ACC_W){rounded_q[ACC_W-17]}}, rounded_q};

endmodule
