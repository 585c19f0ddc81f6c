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

  reg  [31:0] write_data_q;
  reg  [3:0]  write_pointer_q;
  wire        write_clk;
  wire [15:0] entry_clk;
  wire [31:0] entry [0:15];
  wire [3:0]  read_pointer;
  wire [31:0] candidate;
  genvar      g;

  // clock the write copy only on valid, and during reset so that it clears
  rfdac_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (in_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  // hold the sample for the latch write
  // An entry's latch is open in the high phase after the edge that ends the
  // valid cycle, when in_data may already carry the next sample. The write
  // takes this copy, which holds the sample until the next valid, so the
  // latch inputs change only when an entry is written.
  always @(posedge write_clk) begin
    if (!rst_n) begin
      write_data_q <= 32'd0;
    end else begin
      write_data_q <= in_data;
    end
  end

  // advance the write pointer on valid
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= 4'd0;
    end else if (in_valid) begin
      write_pointer_q <= write_pointer_q + 4'd1;
    end
  end

  // write one entry per valid, and every entry during reset so that all clear
  // The buffer has 16 entries for delays of up to 15, so the entry that the
  // next valid writes is never read, and no register samples a latch on the
  // edge that opens it.
  generate
    for (g = 0; g < 16; g = g + 1) begin : g_entry
      rfdac_clock_gate u_gate (
        .clk         (clk),
        .enable      (~rst_n | (in_valid & (write_pointer_q == g))),
        .test_enable (scan_en),
        .gclk        (entry_clk[g])
      );

      rfdac_latch #(
        .WIDTH (32)
      ) u_entry (
        .gate (entry_clk[g]),
        .d    (write_data_q),
        .q    (entry[g])
      );
    end
  endgenerate

  // select the incoming sample or the entry written delay valids ago
  assign read_pointer = write_pointer_q - delay;
  assign candidate = (delay == 4'd0) ? in_data : entry[read_pointer];

  // register the output next to the partition
  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 32'd0;
    end else begin
      out_valid <= in_valid;
      out_data <= candidate;
    end
  end

endmodule
