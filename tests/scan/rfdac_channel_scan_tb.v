// Scan shift bench of the channel partition

`timescale 1ns/1ps

module rfdac_channel_scan_tb;

  wire       clk;
  wire [3:0] scan_in;
  wire [3:0] scan_out;

  scan_shift_checker #(.PORTS(4)) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Hold shift mode with the reset released
  // In test mode the reset bypass passes core_rst_n straight through.
  rfdac_channel dut (
    .core_clk     (clk),
    .core_rst_n   (1'b1),
    .smp_valid    (1'b0),
    .smp_i        (16'd0),
    .smp_q        (16'd0),
    .code_i_unary (),
    .code_q_unary (),
    .code_i_sign  (),
    .code_q_sign  (),
    .code_trim_i  (),
    .code_trim_q  (),
    .cfg_valid    (1'b0),
    .cfg_write    (1'b0),
    .cfg_addr     (12'd0),
    .cfg_wdata    (32'd0),
    .cfg_rvalid   (),
    .cfg_rdata    (),
    .cfg_error    (),
    .sts_overload (),
    .bist_mode    (1'b0),
    .bist_valid   (1'b0),
    .bist_write   (1'b0),
    .bist_addr    (8'd0),
    .bist_data    (1'b0),
    .bist_compare (1'b0),
    .bist_clear   (1'b0),
    .bist_fail    (),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
