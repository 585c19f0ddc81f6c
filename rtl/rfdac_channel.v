// Channel partition

module rfdac_channel #(
  parameter TAPS = 4
) (
  input  wire        core_clk,
  input  wire        core_rst_n,

  // samples
  input  wire        smp_valid,
  input  wire [15:0] smp_i,
  input  wire [15:0] smp_q,

  // codes
  output wire [30:0] code_i_unary,
  output wire        code_i_sign,
  output wire [30:0] code_q_unary,
  output wire        code_q_sign,
  output wire [15:0] code_trim_i,
  output wire [15:0] code_trim_q,

  // configuration
  input  wire        cfg_valid,
  input  wire        cfg_write,
  input  wire [11:0] cfg_addr,
  input  wire [31:0] cfg_wdata,
  output wire        cfg_rvalid,
  output wire [31:0] cfg_rdata,
  output wire        cfg_error,
  output wire [1:0]  sts_overload,

  // memory BIST
  input  wire        bist_mode,
  input  wire        bist_valid,
  input  wire        bist_write,
  input  wire [7:0]  bist_addr,
  input  wire        bist_data,
  input  wire        bist_compare,
  input  wire        bist_clear,
  output wire [7:0]  bist_fail,

  // test
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out
);

  wire               rst_n;

  wire               in_valid;
  wire signed [15:0] in_i;
  wire signed [15:0] in_q;
  wire signed [17:0] z_i;
  wire signed [17:0] z_q;
  wire signed [17:0] z_i_copy;
  wire signed [17:0] z_q_copy;
  wire [TAPS*64-1:0] coef;
  wire signed [15:0] u_i;
  wire signed [15:0] u_q;
  wire [1:0]         saturated;
  wire signed [5:0]  code_i;
  wire signed [5:0]  code_q;
  wire [1:0]         clipped;
  wire [4:0]         magnitude_i;
  wire [4:0]         magnitude_q;
  wire [30:0]        unary_i;
  wire [30:0]        unary_q;
  wire               sign_i;
  wire               sign_q;
  wire [15:0]        trim_i;
  wire [15:0]        trim_q;

  wire               active_bank;
  wire               tbl_valid;
  wire               tbl_write;
  wire [9:0]         tbl_index;
  wire [31:0]        tbl_wdata;
  wire [31:0]        tbl_rdata;
  wire               bist_active;

  // The scan chains are stitched after placement; until then their ports are open.
  assign scan_out = 4'b0;

  // partition reset
  rfdac_reset_sync #(.STAGES(3)) u_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // samples in, edge 3
  rfdac_ch_input u_input (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .valid     (in_valid),
    .sample_i  (in_i),
    .sample_q  (in_q)
  );

  // interpolate by three, edges 4 to 7
  rfdac_interp3 u_interp (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .valid    (in_valid),
    .sample_i (in_i),
    .sample_q (in_q),
    .z_i      (z_i),
    .z_q      (z_q),
    .z_i_copy (z_i_copy),
    .z_q_copy (z_q_copy)
  );

  // complex FIR and scale, edges 8 to 13
  rfdac_cfir #(.TAPS(TAPS)) u_cfir (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .z_i       (z_i),
    .z_q       (z_q),
    .z_i_copy  (z_i_copy),
    .z_q_copy  (z_q_copy),
    .coef      (coef),
    .u_i       (u_i),
    .u_q       (u_q),
    .saturated (saturated)
  );

  // modulate, edges 14 and 15
  rfdac_dsm5 u_dsm (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .u_i     (u_i),
    .u_q     (u_q),
    .code_i  (code_i),
    .code_q  (code_q),
    .clipped (clipped)
  );

  // select the unary cells, edges 16 to 18
  rfdac_dwa u_dwa (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .code_i      (code_i),
    .code_q      (code_q),
    .magnitude_i (magnitude_i),
    .magnitude_q (magnitude_q),
    .unary_i     (unary_i),
    .unary_q     (unary_q),
    .sign_i      (sign_i),
    .sign_q      (sign_q)
  );

  // look up the trim words, edges 17 and 18
  rfdac_cal_lut u_lut (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .mag_i        (magnitude_i),
    .mag_q        (magnitude_q),
    .active_bank  (active_bank),
    .tbl_valid    (tbl_valid),
    .tbl_write    (tbl_write),
    .tbl_index    (tbl_index),
    .tbl_wdata    (tbl_wdata),
    .tbl_rdata    (tbl_rdata),
    .trim_i       (trim_i),
    .trim_q       (trim_q),
    .bist_mode    (bist_mode),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_active  (bist_active),
    .bist_fail    (bist_fail)
  );

  // configuration registers
  rfdac_ch_regs #(.TAPS(TAPS)) u_regs (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .cfg_error       (cfg_error),
    .bist_active     (bist_active),
    .scale_saturated (saturated),
    .dsm_clipped     (clipped),
    .sts_overload    (sts_overload),
    .active_bank     (active_bank),
    .coef            (coef),
    .tbl_valid       (tbl_valid),
    .tbl_write       (tbl_write),
    .tbl_index       (tbl_index),
    .tbl_wdata       (tbl_wdata),
    .tbl_rdata       (tbl_rdata)
  );

  // codes out, edge 19
  rfdac_ch_output u_output (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .unary_i      (unary_i),
    .sign_i       (sign_i),
    .unary_q      (unary_q),
    .sign_q       (sign_q),
    .trim_i       (trim_i),
    .trim_q       (trim_q),
    .code_i_unary (code_i_unary),
    .code_i_sign  (code_i_sign),
    .code_q_unary (code_q_unary),
    .code_q_sign  (code_q_sign),
    .code_trim_i  (code_trim_i),
    .code_trim_q  (code_trim_q)
  );

endmodule
