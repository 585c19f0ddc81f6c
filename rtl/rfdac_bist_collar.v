// Memory BIST collar of the calibration macros

module rfdac_bist_collar (
  input  wire         clk,
  input  wire         rst_n,

  // test operation from the pins
  input  wire         bist_mode,
  input  wire         bist_valid,
  input  wire         bist_write,
  input  wire [7:0]   bist_addr,
  input  wire         bist_data,
  input  wire         bist_compare,
  input  wire         bist_clear,

  // functional access, one slice a macro
  input  wire [7:0]   func_ce,
  input  wire [7:0]   func_we,
  input  wire [63:0]  func_addr,
  input  wire [31:0]  func_wdata,

  // macro pins
  output wire [7:0]   ram_ce,
  output wire [7:0]   ram_we,
  output wire [63:0]  ram_addr,
  output wire [31:0]  ram_wdata,
  input  wire [255:0] ram_rdata,

  output wire         bist_active,
  output wire [7:0]   bist_fail
);

  reg        mode_q;
  reg        valid_q;
  reg        write_q;
  reg  [7:0] addr_q;
  reg        data_q;
  reg        compare_q;
  reg        clear_q;
  reg        check_q;
  reg        expect_q;
  reg  [7:0] fail_q;
  wire [7:0] mismatch;

  genvar m;

  // register the operation at the pins
  always @(posedge clk) begin
    if (!rst_n) begin
      mode_q    <= 1'b0;
      valid_q   <= 1'b0;
      write_q   <= 1'b0;
      addr_q    <= 8'd0;
      data_q    <= 1'b0;
      compare_q <= 1'b0;
      clear_q   <= 1'b0;
    end else begin
      mode_q    <= bist_mode;
      valid_q   <= bist_valid;
      write_q   <= bist_write;
      addr_q    <= bist_addr;
      data_q    <= bist_data;
      compare_q <= bist_compare;
      clear_q   <= bist_clear;
    end
  end

  // drive every macro from the test operation in test mode
  generate
    for (m = 0; m < 8; m = m + 1) begin : g_mux
      assign ram_ce[m]          = mode_q ? valid_q : func_ce[m];
      assign ram_we[m]          = mode_q ? write_q : func_we[m];
      assign ram_addr[8*m +: 8] = mode_q ? addr_q  : func_addr[8*m +: 8];
    end
  endgenerate

  assign ram_wdata = mode_q ? {32{data_q}} : func_wdata;

  // delay the expected value with the read
  // Only a read that was issued is compared, so idle cycles and writes never
  // look at the macro outputs.
  always @(posedge clk) begin
    if (!rst_n) begin
      check_q  <= 1'b0;
      expect_q <= 1'b0;
    end else begin
      check_q  <= mode_q & valid_q & ~write_q & compare_q;
      expect_q <= data_q;
    end
  end

  // compare each macro against the solid background
  generate
    for (m = 0; m < 8; m = m + 1) begin : g_compare
      assign mismatch[m] = |(ram_rdata[32*m +: 32] ^ {32{expect_q}});
    end
  endgenerate

  // hold the fail bits until a clear
  always @(posedge clk) begin
    if (!rst_n) begin
      fail_q <= 8'd0;
    end else if (clear_q) begin
      fail_q <= 8'd0;
    end else begin
      fail_q <= fail_q | ({8{check_q}} & mismatch);
    end
  end

  assign bist_active = mode_q;
  assign bist_fail   = fail_q;

endmodule
