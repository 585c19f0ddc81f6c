// Scan shift bench of the top level

`timescale 1ns/1ps

module rfdac_top_scan_tb;

  wire        clk;
  wire [35:0] scan_in;
  wire [35:0] scan_out;

  scan_shift_checker #(.PORTS(36)) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Hold shift mode
  // core_clk and pclk are edge-aligned in shift. tck clocks no chain, so it
  // rests low with the TAP held in reset.
  rfdac_top dut (
    .core_clk     (clk),
    .pclk         (clk),
    .tck          (1'b0),
    .core_rst_n   (1'b1),
    .presetn      (1'b1),
    .trst_n       (1'b0),
    .smp_valid    (8'd0),
    .smp_data     (256'd0),
    .code_i_unary (),
    .code_i_sign  (),
    .code_q_unary (),
    .code_q_sign  (),
    .code_trim_i  (),
    .code_trim_q  (),
    .apb_paddr    (12'd0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  (),
    .tap_tms      (1'b1),
    .tap_tdi      (1'b0),
    .tap_tdo      (),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
