// Pipelined 18x16 Booth multiplier

module rfdac_booth_mult (
  input  wire               clk,
  input  wire               rst_n,
  input  wire signed [17:0] multiplicand,
  input  wire signed [15:0] multiplier,
  output wire signed [33:0] product
);

  // Booth digits of the multiplier
  wire [16:0] multiplier_ext;
  wire [7:0]  digit_one;
  wire [7:0]  digit_two;
  wire [7:0]  digit_neg;

  // partial products and rows
  wire [18:0] multiplicand_x1;
  wire [18:0] multiplicand_x2;
  wire [18:0] partial [0:7];
  wire [33:0] row     [0:8];

  // compressor tree
  wire [33:0] sum_l1a;
  wire [33:0] carry_l1a;
  wire [33:0] sum_l1b;
  wire [33:0] carry_l1b;
  wire [33:0] sum_l1c;
  wire [33:0] carry_l1c;
  wire [33:0] sum_l2a;
  wire [33:0] carry_l2a;
  wire [33:0] sum_l2b;
  wire [33:0] carry_l2b;
  wire [33:0] sum_l3;
  wire [33:0] carry_l3;
  wire [33:0] sum_l4;
  wire [33:0] carry_l4;

  // registers
  reg  [33:0] tree_sum_q;
  reg  [28:0] tree_carry_q;
  wire [33:0] tree_carry;
  wire [14:0] low_sum;
  wire [10:0] middle_sum;
  reg  [13:0] low_q;
  reg         low_carry_q;
  reg  [9:0]  middle_q;
  reg         middle_carry_q;
  reg  [9:0]  high_sum_q;
  reg  [9:0]  high_carry_q;
  wire [10:0] middle_final;
  wire        high_carry_in;
  wire [9:0]  high_final;
  reg  [33:0] product_q;

  genvar i;

  // encode the multiplier in radix 4
  assign multiplier_ext = {multiplier, 1'b0};

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_digit
      assign digit_one[i] = multiplier_ext[2*i] ^ multiplier_ext[2*i+1];
      assign digit_two[i] = (multiplier_ext[2*i+2] & ~multiplier_ext[2*i+1] & ~multiplier_ext[2*i])
                          | (~multiplier_ext[2*i+2] & multiplier_ext[2*i+1] & multiplier_ext[2*i]);
      assign digit_neg[i] = multiplier_ext[2*i+2];
    end
  endgenerate

  // select and negate the partial products
  assign multiplicand_x1 = {multiplicand[17], multiplicand};
  assign multiplicand_x2 = {multiplicand, 1'b0};

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_partial
      assign partial[i] = (({19{digit_one[i]}} & multiplicand_x1)
                        | ({19{digit_two[i]}} & multiplicand_x2))
                        ^ {19{digit_neg[i]}};
    end
  endgenerate

  // align the rows
  // Sign extension is replaced by the inverted sign bit and a constant of ones
  // folded into the rows; each negation's +1 rides in the next row's free slot,
  // and the last one needs a row of its own.
  assign row[0] = {13'b0, ~partial[0][18], partial[0][18], partial[0][18], partial[0][17:0]};

  generate
    for (i = 1; i < 8; i = i + 1) begin : g_row
      assign row[i] = ({14'b0, 1'b1, ~partial[i][18], partial[i][17:0]} << (2 * i))
                    | ({33'b0, digit_neg[i-1]} << (2 * i - 2));
    end
  endgenerate

  assign row[8] = {19'b0, digit_neg[7], 14'b0};

  // reduce nine rows to two
  rfdac_csa #(.WIDTH(34)) u_csa_l1a (.a(row[0]),    .b(row[1]),    .c(row[2]),    .sum(sum_l1a), .carry(carry_l1a));
  rfdac_csa #(.WIDTH(34)) u_csa_l1b (.a(row[3]),    .b(row[4]),    .c(row[5]),    .sum(sum_l1b), .carry(carry_l1b));
  rfdac_csa #(.WIDTH(34)) u_csa_l1c (.a(row[6]),    .b(row[7]),    .c(row[8]),    .sum(sum_l1c), .carry(carry_l1c));
  rfdac_csa #(.WIDTH(34)) u_csa_l2a (.a(sum_l1a),   .b(carry_l1a), .c(sum_l1b),   .sum(sum_l2a), .carry(carry_l2a));
  rfdac_csa #(.WIDTH(34)) u_csa_l2b (.a(carry_l1b), .b(sum_l1c),   .c(carry_l1c), .sum(sum_l2b), .carry(carry_l2b));
  rfdac_csa #(.WIDTH(34)) u_csa_l3  (.a(sum_l2a),   .b(carry_l2a), .c(sum_l2b),   .sum(sum_l3),  .carry(carry_l3));
  rfdac_csa #(.WIDTH(34)) u_csa_l4  (.a(sum_l3),    .b(carry_l3),  .c(carry_l2b), .sum(sum_l4),  .carry(carry_l4));

  // stage 1: register the carry-save pair
  // Carry bits 0 to 3 and 5 are always zero, so they are not stored.
  always @(posedge clk) begin
    if (!rst_n) begin
      tree_sum_q   <= 34'b0;
      tree_carry_q <= 29'b0;
    end else begin
      tree_sum_q   <= sum_l4;
      tree_carry_q <= {carry_l4[33:6], carry_l4[4]};
    end
  end

  assign tree_carry = {tree_carry_q[28:1], 1'b0, tree_carry_q[0], 4'b0};

  // stage 2: add the low and middle parts
  // The pair is added in three parts of 14, 10 and 10 bits, so that no carry
  // runs through more than ten bits in a stage.
  assign low_sum    = {1'b0, tree_sum_q[13:0]} + {1'b0, tree_carry[13:0]};
  assign middle_sum = {1'b0, tree_sum_q[23:14]} + {1'b0, tree_carry[23:14]};

  always @(posedge clk) begin
    if (!rst_n) begin
      low_q          <= 14'b0;
      low_carry_q    <= 1'b0;
      middle_q       <= 10'b0;
      middle_carry_q <= 1'b0;
      high_sum_q     <= 10'b0;
      high_carry_q   <= 10'b0;
    end else begin
      low_q          <= low_sum[13:0];
      low_carry_q    <= low_sum[14];
      middle_q       <= middle_sum[9:0];
      middle_carry_q <= middle_sum[10];
      high_sum_q     <= tree_sum_q[33:24];
      high_carry_q   <= tree_carry[33:24];
    end
  end

  // stage 3: pass the carries up and add the high part
  // The middle part can carry out of its own sum or out of the low carry, never
  // both, so the two carries are joined by an OR.
  assign middle_final  = {1'b0, middle_q} + {10'b0, low_carry_q};
  assign high_carry_in = middle_carry_q | middle_final[10];
  assign high_final    = high_sum_q + high_carry_q + {9'b0, high_carry_in};

  always @(posedge clk) begin
    if (!rst_n) begin
      product_q <= 34'b0;
    end else begin
      product_q <= {high_final, middle_final[9:0], low_q};
    end
  end

  assign product = product_q;

endmodule
