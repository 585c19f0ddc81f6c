// Calibration table macro wrapper

module rfdac_sram_256x32 (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        ce,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [31:0] wdata,
  output wire [31:0] rdata
);

  wire gclk;

  // The macro's Liberty charges energy on every clock edge, enabled or not, so
  // its clock runs only in cycles that access it.
  rfdac_clock_gate u_icg (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  fakeram7_256x32 u_macro (
    .clk     (gclk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
