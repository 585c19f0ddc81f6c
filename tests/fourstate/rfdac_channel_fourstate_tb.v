// Four-state reset bench of the channel partition

`timescale 1ns/100fs

module rfdac_channel_fourstate_tb;

  localparam real CORE_PERIOD  = 0.9042;
  localparam      RESET_CYCLES = 128;
  localparam      CHECK_CYCLES = 1000;

  reg core_clk;
  reg core_rst_n;
  reg checking;
  reg report;
  integer cycle;

  wire [30:0] code_i_unary;
  wire [30:0] code_q_unary;
  wire        code_i_sign;
  wire        code_q_sign;
  wire [15:0] code_trim_i;
  wire [15:0] code_trim_q;
  wire        cfg_rvalid;
  wire [31:0] cfg_rdata;
  wire        cfg_error;
  wire [1:0]  sts_overload;
  wire [7:0]  bist_fail;
  wire [3:0]  scan_out;

  // Inputs idle, functional mode
  rfdac_channel dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .smp_valid    (1'b0),
    .smp_i        (16'd0),
    .smp_q        (16'd0),
    .code_i_unary (code_i_unary),
    .code_q_unary (code_q_unary),
    .code_i_sign  (code_i_sign),
    .code_q_sign  (code_q_sign),
    .code_trim_i  (code_trim_i),
    .code_trim_q  (code_trim_q),
    .cfg_valid    (1'b0),
    .cfg_write    (1'b0),
    .cfg_addr     (12'd0),
    .cfg_wdata    (32'd0),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rdata    (cfg_rdata),
    .cfg_error    (cfg_error),
    .sts_overload (sts_overload),
    .bist_mode    (1'b0),
    .bist_valid   (1'b0),
    .bist_write   (1'b0),
    .bist_addr    (8'd0),
    .bist_data    (1'b0),
    .bist_compare (1'b0),
    .bist_clear   (1'b0),
    .bist_fail    (bist_fail),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out)
  );

  // Clock
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  // Reset for its minimum length, then watch
  initial begin
    checking = 1'b0;
    report = 1'b0;
    core_rst_n = 1'b0;
    $display("fourstate: rfdac_channel from an unknown state, core_rst_n low for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 4.0);
    core_rst_n = 1'b1;
    checking = 1'b1;
    $display("fourstate: core_rst_n released at %0.1f ns", $realtime);
    for (cycle = 1; cycle <= CHECK_CYCLES; cycle = cycle + 1) begin
      @(posedge core_clk);
      if (cycle % 250 == 0)
        $display("fourstate: %0d of %0d cycles after release", cycle, CHECK_CYCLES);
    end
    $display("fourstate: checked until %0.1f ns, %0d cycles after release", $realtime, CHECK_CYCLES);
    report = 1'b1;
    #1;
    $finish;
  end

  // Watched signals
  // Values are sampled at the falling clock edge, halfway between the
  // register updates.
  wire sample_clk = ~core_clk;

  fourstate_watch #(.NAME("cfg_rvalid"))                  w_cfg_rvalid   (sample_clk, checking, report, cfg_rvalid);
  fourstate_watch #(.NAME("cfg_error"))                   w_cfg_error    (sample_clk, checking, report, cfg_error);
  fourstate_watch #(.NAME("sts_overload"), .WIDTH(2))     w_overload     (sample_clk, checking, report, sts_overload);
  fourstate_watch #(.NAME("bist_fail"), .WIDTH(8))        w_bist_fail    (sample_clk, checking, report, bist_fail);
  fourstate_watch #(.NAME("code_i_sign"))                 w_i_sign       (sample_clk, checking, report, code_i_sign);
  fourstate_watch #(.NAME("code_q_sign"))                 w_q_sign       (sample_clk, checking, report, code_q_sign);
  fourstate_watch #(.NAME("code_i_unary"), .WIDTH(31))    w_i_unary      (sample_clk, checking, report, code_i_unary);
  fourstate_watch #(.NAME("code_q_unary"), .WIDTH(31))    w_q_unary      (sample_clk, checking, report, code_q_unary);

  // Data outputs
  // The trim words come from the table, which no reset loads.
  fourstate_watch #(.NAME("cfg_rdata"), .WIDTH(32), .JUDGED(0))   w_cfg_rdata (sample_clk, checking, report, cfg_rdata);
  fourstate_watch #(.NAME("code_trim_i"), .WIDTH(16), .JUDGED(0)) w_trim_i    (sample_clk, checking, report, code_trim_i);
  fourstate_watch #(.NAME("code_trim_q"), .WIDTH(16), .JUDGED(0)) w_trim_q    (sample_clk, checking, report, code_trim_q);

`ifndef FOURSTATE_NETLIST
  // Internal control state
  fourstate_watch #(.NAME("u_rst_sync.sync_q"), .KIND("state"), .WIDTH(2))
    s_rst_sync (sample_clk, checking, report, dut.u_rst_sync.sync_q);
  fourstate_watch #(.NAME("u_interp.phase_q"), .KIND("state"), .WIDTH(2))
    s_phase (sample_clk, checking, report, dut.u_interp.phase_q);
  fourstate_watch #(.NAME("u_dsm.g_rail[0].error_q"), .KIND("state"), .WIDTH(10))
    s_error_i (sample_clk, checking, report, dut.u_dsm.g_rail[0].error_q);
  fourstate_watch #(.NAME("u_dsm.g_rail[1].error_q"), .KIND("state"), .WIDTH(10))
    s_error_q (sample_clk, checking, report, dut.u_dsm.g_rail[1].error_q);
  fourstate_watch #(.NAME("u_dwa.g_rail[0].pointer_pos_q"), .KIND("state"), .WIDTH(5))
    s_pos_i (sample_clk, checking, report, dut.u_dwa.g_rail[0].pointer_pos_q);
  fourstate_watch #(.NAME("u_dwa.g_rail[0].pointer_neg_q"), .KIND("state"), .WIDTH(5))
    s_neg_i (sample_clk, checking, report, dut.u_dwa.g_rail[0].pointer_neg_q);
  fourstate_watch #(.NAME("u_dwa.g_rail[1].pointer_pos_q"), .KIND("state"), .WIDTH(5))
    s_pos_q (sample_clk, checking, report, dut.u_dwa.g_rail[1].pointer_pos_q);
  fourstate_watch #(.NAME("u_dwa.g_rail[1].pointer_neg_q"), .KIND("state"), .WIDTH(5))
    s_neg_q (sample_clk, checking, report, dut.u_dwa.g_rail[1].pointer_neg_q);
  fourstate_watch #(.NAME("u_regs.active_bank_q"), .KIND("state"))
    s_bank (sample_clk, checking, report, dut.u_regs.active_bank_q);
  // 256 bits hold the active coefficients of four taps.
  fourstate_watch #(.NAME("u_regs.active_q"), .KIND("state"), .WIDTH(256))
    s_coefficients (sample_clk, checking, report, dut.u_regs.active_q);
  fourstate_watch #(.NAME("u_regs.answer_valid_q"), .KIND("state"))
    s_answer (sample_clk, checking, report, dut.u_regs.answer_valid_q);
  fourstate_watch #(.NAME("u_lut.read_valid_q"), .KIND("state"))
    s_read_valid (sample_clk, checking, report, dut.u_lut.read_valid_q);
  fourstate_watch #(.NAME("u_lut.u_collar.mode_q"), .KIND("state"))
    s_bist_mode (sample_clk, checking, report, dut.u_lut.u_collar.mode_q);
`endif

endmodule
