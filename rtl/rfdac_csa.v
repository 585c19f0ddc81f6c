// Carry-save adder

module rfdac_csa #(
  parameter WIDTH = 34
) (
  input  wire [WIDTH-1:0] a,
  input  wire [WIDTH-1:0] b,
  input  wire [WIDTH-1:0] c,
  output wire [WIDTH-1:0] sum,
  output wire [WIDTH-1:0] carry
);

  wire [WIDTH-2:0] majority;

  // add three rows bit by bit
  assign sum = a ^ b ^ c;

  // weight the carries one place up, dropping the top one
  assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
  assign carry    = {majority, 1'b0};

endmodule
