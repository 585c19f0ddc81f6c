// Channel configuration registers

module rfdac_ch_regs #(
  parameter TAPS = 3
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               scan_en,

  // configuration port pins
  input  wire               cfg_valid,
  input  wire               cfg_write,
  input  wire [11:0]        cfg_addr,
  input  wire [31:0]        cfg_wdata,
  output wire               cfg_rvalid,
  output wire [31:0]        cfg_rdata,
  output wire               cfg_error,

  // status sources
  input  wire               bist_active,
  input  wire [1:0]         scale_saturated,
  input  wire [1:0]         dsm_clipped,
  output wire [1:0]         sts_overload,

  // controls
  output wire               active_bank,
  output wire [TAPS*64-1:0] coef,

  // table port, combinational from the request register
  output wire               tbl_valid,
  output wire               tbl_write,
  output wire [9:0]         tbl_index,
  output wire [31:0]        tbl_wdata,
  input  wire [31:0]        tbl_rdata
);

  localparam COEFS = 4 * TAPS;

  // pass-through set: ii and qq of tap 0 at unity
  localparam [255:0] COEF_RESET = {192'd0, 16'd16384, 32'd0, 16'd16384};

  localparam [31:0] TAPS_WORD  = TAPS;
  localparam [2:0]  TAPS_FIELD = TAPS_WORD[2:0];

  // request register
  reg         request_valid_q;
  reg         request_write_q;
  reg  [11:0] request_addr_q;
  reg  [31:0] request_wdata_q;

  // decode
  wire        hit_command;
  wire        hit_status;
  wire        hit_info;
  wire        hit_coef;
  wire        hit_table;
  wire        table_free;
  wire        accepted;
  wire        request_error;
  wire        do_write;
  wire        do_read;
  wire        apply;
  wire        swap;
  wire        clear_status;
  wire [3:0]  coef_index;

  // state
  reg         active_bank_q;
  reg  [1:0]  overload_q;
  wire [COEFS*16-1:0] shadow;
  reg  [COEFS*16-1:0] active_q;
  wire        active_gclk;

  // answer pipeline
  reg  [15:0] coef_data;
  wire [15:0] register_data;
  reg         answer_valid_q;
  reg         answer_error_q;
  reg         answer_table_q;
  reg  [15:0] answer_data_q;
  reg         rvalid_q;
  reg         error_q;
  reg  [31:0] rdata_q;

  genvar  idx;
  integer n;

  // register the request at the pins
  always @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      request_write_q <= 1'b0;
      request_addr_q  <= 12'd0;
      request_wdata_q <= 32'd0;
    end else begin
      request_valid_q <= cfg_valid;
      request_write_q <= cfg_write;
      request_addr_q  <= cfg_addr;
      request_wdata_q <= cfg_wdata;
    end
  end

  // decode the address
  // A write to INFO, a table access to the active bank and any table access
  // while BIST owns the macros are refused.
  assign hit_command = (request_addr_q == 12'h000);
  assign hit_status  = (request_addr_q == 12'h001);
  assign hit_info    = (request_addr_q == 12'h002) & ~request_write_q;
  assign hit_coef    = (request_addr_q[11:4] == 8'h01) & ({1'b0, request_addr_q[3:2]} < TAPS_FIELD);
  assign hit_table   = request_addr_q[11];
  assign table_free  = hit_table & (request_addr_q[10] != active_bank_q) & ~bist_active;

  assign accepted      = hit_command | hit_status | hit_info | hit_coef | table_free;
  assign request_error = request_valid_q & ~accepted;
  assign do_write      = request_valid_q & accepted & request_write_q;
  assign do_read       = request_valid_q & accepted & ~request_write_q;

  assign apply        = do_write & hit_command & request_wdata_q[0];
  assign swap         = do_write & hit_command & request_wdata_q[1];
  assign clear_status = do_write & hit_status;
  assign coef_index   = request_addr_q[3:0];

  // pass table accesses to the lookup
  assign tbl_valid = request_valid_q & table_free;
  assign tbl_write = request_write_q;
  assign tbl_index = request_addr_q[9:0];
  assign tbl_wdata = request_wdata_q;

  // toggle the active bank
  always @(posedge clk) begin
    if (!rst_n) begin
      active_bank_q <= 1'b0;
    end else if (swap) begin
      active_bank_q <= ~active_bank_q;
    end
  end

  // collect overloads until software clears them
  // A new overload in the cycle of the clear wins, so none is lost.
  always @(posedge clk) begin
    if (!rst_n) begin
      overload_q <= 2'b00;
    end else begin
      overload_q <= (overload_q & ~({2{clear_status}} & request_wdata_q[2:1]))
                  | scale_saturated
                  | dsm_clipped;
    end
  end

  // shadow coefficients, each behind its own clock gate
  // The gate opens for a write to the coefficient and during reset, so the
  // register needs no hold mux and still sees the reset.
  generate
    for (idx = 0; idx < COEFS; idx = idx + 1) begin : g_shadow
      wire        gclk;
      wire        write_enable;
      reg  [15:0] shadow_q;

      assign write_enable = (do_write & hit_coef & (coef_index == idx)) | ~rst_n;

      rfdac_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      always @(posedge gclk) begin
        if (!rst_n) begin
          shadow_q <= COEF_RESET[16*idx +: 16];
        end else begin
          shadow_q <= request_wdata_q[15:0];
        end
      end

      assign shadow[16*idx +: 16] = shadow_q;
    end
  endgenerate

  // copy the shadow set on apply
  rfdac_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (apply | ~rst_n),
    .test_enable (scan_en),
    .gclk        (active_gclk)
  );

  always @(posedge active_gclk) begin
    if (!rst_n) begin
      active_q <= COEF_RESET[COEFS*16-1:0];
    end else begin
      active_q <= shadow;
    end
  end

  assign coef = active_q;

  // select the register read data
  always @(*) begin
    coef_data = 16'd0;
    for (n = 0; n < COEFS; n = n + 1) begin
      if (coef_index == n[3:0]) begin
        coef_data = shadow[16*n +: 16];
      end
    end
  end

  assign register_data = hit_status ? {12'd0, bist_active, overload_q, active_bank_q}
                       : hit_info   ? {13'd0, TAPS_FIELD}
                       : hit_coef   ? coef_data
                       : 16'd0;

  // answer stage 1, edge E+1
  always @(posedge clk) begin
    if (!rst_n) begin
      answer_valid_q <= 1'b0;
      answer_error_q <= 1'b0;
      answer_table_q <= 1'b0;
      answer_data_q  <= 16'd0;
    end else begin
      answer_valid_q <= request_valid_q;
      answer_error_q <= request_error;
      answer_table_q <= do_read & hit_table;
      answer_data_q  <= (do_read & ~hit_table) ? register_data : 16'd0;
    end
  end

  // answer stage 2, edge E+2, at the pins
  always @(posedge clk) begin
    if (!rst_n) begin
      rvalid_q <= 1'b0;
      error_q  <= 1'b0;
      rdata_q  <= 32'd0;
    end else begin
      rvalid_q <= answer_valid_q;
      error_q  <= answer_error_q;
      rdata_q  <= answer_table_q ? tbl_rdata : {16'd0, answer_data_q};
    end
  end

  assign cfg_rvalid   = rvalid_q;
  assign cfg_error    = error_q;
  assign cfg_rdata    = rdata_q;
  assign sts_overload = overload_q;
  assign active_bank  = active_bank_q;

endmodule
