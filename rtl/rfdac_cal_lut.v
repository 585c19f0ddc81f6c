// Calibration lookup

module rfdac_cal_lut (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // data path index, from the sign and magnitude register
  input  wire [4:0]  mag_i,
  input  wire [4:0]  mag_q,
  input  wire        active_bank,

  // table access to the shadow bank
  input  wire        tbl_valid,
  input  wire        tbl_write,
  input  wire [9:0]  tbl_index,
  input  wire [31:0] tbl_wdata,
  output wire [31:0] tbl_rdata,

  output wire [15:0] trim_i,
  output wire [15:0] trim_q,

  // memory BIST
  input  wire        bist_mode,
  input  wire        bist_valid,
  input  wire        bist_write,
  input  wire [7:0]  bist_addr,
  input  wire        bist_data,
  input  wire        bist_compare,
  input  wire        bist_clear,
  output wire        bist_active,
  output wire [7:0]  bist_fail
);

  wire [1:0]   read_quarter;
  wire [7:0]   read_word;
  wire [7:0]   func_ce;
  wire [7:0]   func_we;
  wire [63:0]  func_addr;
  wire [7:0]   ram_ce;
  wire [7:0]   ram_we;
  wire [63:0]  ram_addr;
  wire [31:0]  ram_wdata;
  wire [255:0] ram_rdata;

  reg          read_valid_q;
  reg  [2:0]   read_select_q;
  reg  [2:0]   table_select_q;
  reg  [31:0]  trim_word_q;
  wire [31:0]  read_data;

  genvar m;

  // split the index into macro and word
  assign read_quarter = mag_i[4:3];
  assign read_word    = {mag_i[2:0], mag_q};

  // route each macro to the data path or the table port by bank
  // Macro m holds bank m[2] (0 = A) and quarter m[1:0]. The active bank serves
  // the data path and the shadow bank serves the table port, so they never meet.
  generate
    for (m = 0; m < 8; m = m + 1) begin : g_route
      localparam [2:0] MACRO   = m;
      localparam       BANK    = MACRO[2];
      localparam [1:0] QUARTER = MACRO[1:0];
      wire in_active;

      assign in_active           = (active_bank == BANK);
      assign func_ce[m]          = in_active ? (read_quarter == QUARTER)
                                             : tbl_valid & (tbl_index[9:8] == QUARTER);
      assign func_we[m]          = ~in_active & tbl_valid & tbl_write & (tbl_index[9:8] == QUARTER);
      assign func_addr[8*m +: 8] = in_active ? read_word : tbl_index[7:0];
    end
  endgenerate

  // test collar
  rfdac_bist_collar u_collar (
    .clk          (clk),
    .rst_n        (rst_n),
    .bist_mode    (bist_mode),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .func_ce      (func_ce),
    .func_we      (func_we),
    .func_addr    (func_addr),
    .func_wdata   (tbl_wdata),
    .ram_ce       (ram_ce),
    .ram_we       (ram_we),
    .ram_addr     (ram_addr),
    .ram_wdata    (ram_wdata),
    .ram_rdata    (ram_rdata),
    .bist_active  (bist_active),
    .bist_fail    (bist_fail)
  );

  // bank A macros
  rfdac_sram_256x32 u_ram_a0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[0]),
    .we      (ram_we[0]),
    .addr    (ram_addr[7:0]),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata[31:0])
  );

  rfdac_sram_256x32 u_ram_a1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[1]),
    .we      (ram_we[1]),
    .addr    (ram_addr[15:8]),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata[63:32])
  );

  rfdac_sram_256x32 u_ram_a2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[2]),
    .we      (ram_we[2]),
    .addr    (ram_addr[23:16]),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata[95:64])
  );

  rfdac_sram_256x32 u_ram_a3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[3]),
    .we      (ram_we[3]),
    .addr    (ram_addr[31:24]),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata[127:96])
  );

  // bank B macros
  rfdac_sram_256x32 u_ram_b0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[4]),
    .we      (ram_we[4]),
    .addr    (ram_addr[39:32]),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata[159:128])
  );

  rfdac_sram_256x32 u_ram_b1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[5]),
    .we      (ram_we[5]),
    .addr    (ram_addr[47:40]),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata[191:160])
  );

  rfdac_sram_256x32 u_ram_b2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[6]),
    .we      (ram_we[6]),
    .addr    (ram_addr[55:48]),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata[223:192])
  );

  rfdac_sram_256x32 u_ram_b3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[7]),
    .we      (ram_we[7]),
    .addr    (ram_addr[63:56]),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata[255:224])
  );

  // remember which macro each read went to, edge 17
  // The select travels with the read, so a bank swap never splits a word.
  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q   <= 1'b0;
      read_select_q  <= 3'd0;
      table_select_q <= 3'd0;
    end else begin
      read_valid_q   <= ~bist_active;
      read_select_q  <= {active_bank, read_quarter};
      table_select_q <= {~active_bank, tbl_index[9:8]};
    end
  end

  // pick the data path word
  assign read_data = ram_rdata[32*read_select_q +: 32];

  // register the trim words, edge 18
  always @(posedge clk) begin
    if (!rst_n) begin
      trim_word_q <= 32'd0;
    end else begin
      trim_word_q <= read_valid_q ? read_data : 32'd0;
    end
  end

  // pick the table word for the configuration answer
  assign tbl_rdata = ram_rdata[32*table_select_q +: 32];

  assign trim_i = trim_word_q[15:0];
  assign trim_q = trim_word_q[31:16];

endmodule
