// Alignment delay of one channel

module rfdac_align_delay (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [3:0]  delay,
  input  wire        in_valid,
  input  wire [31:0] in_data,
  output reg         out_valid,
  output reg  [31:0] out_data
);

  reg  [31:0] entry_q [0:14];
  wire [31:0] candidate [0:15];
  wire        entry_clk;
  integer     k;
  genvar      g;

  // clock the entries only on valid, and during reset so that they clear
  rfdac_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (in_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (entry_clk)
  );

  // shift the sample history
  always @(posedge entry_clk) begin
    if (!rst_n) begin
      for (k = 0; k < 15; k = k + 1) begin
        entry_q[k] <= 32'd0;
      end
    end else begin
      entry_q[0] <= in_data;
      for (k = 1; k < 15; k = k + 1) begin
        entry_q[k] <= entry_q[k-1];
      end
    end
  end

  // list the incoming sample and the entries in order of delay
  assign candidate[0] = in_data;
  generate
    for (g = 1; g < 16; g = g + 1) begin : g_candidate
      assign candidate[g] = entry_q[g-1];
    end
  endgenerate

  // register the output next to the partition
  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 32'd0;
    end else begin
      out_valid <= in_valid;
      out_data <= candidate[delay];
    end
  end

endmodule
