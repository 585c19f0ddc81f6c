// Latch wrapper

module rfdac_latch #(
  parameter WIDTH = 1
) (
  input  wire             gate,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  genvar g;

  // hold each bit in a latch that is open while gate is high
  generate
    for (g = 0; g < WIDTH; g = g + 1) begin : g_bit
      DHLx1_ASAP7_75t_R u_latch (
        .CLK (gate),
        .D   (d[g]),
        .Q   (q[g])
      );
    end
  endgenerate

endmodule
