// Four-state reset bench of the top level

`timescale 1ns/100fs

module rfdac_top_fourstate_tb;

  localparam real CORE_PERIOD   = 0.9042;
  localparam real PCLK_PERIOD   = 10.0;
  localparam real TCK_PERIOD    = 20.0;
  localparam      CORE_CYCLES   = 128;
  localparam      PCLK_CYCLES   = 4;
  localparam      TCK_CYCLES    = 4;
  localparam      CHECK_CYCLES  = 2000;

  reg core_clk;
  reg pclk;
  reg tck;
  reg core_rst_n;
  reg presetn;
  reg trst_n;
  reg checking;
  reg report;
  reg core_done;
  reg pclk_done;
  reg tck_done;
  integer cycle;

  wire [247:0] code_i_unary;
  wire [7:0]   code_i_sign;
  wire [247:0] code_q_unary;
  wire [7:0]   code_q_sign;
  wire [127:0] code_trim_i;
  wire [127:0] code_trim_q;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         tap_tdo;
  wire [35:0]  scan_out;

  // Inputs idle, functional mode
  rfdac_top dut (
    .core_clk     (core_clk),
    .pclk         (pclk),
    .tck          (tck),
    .core_rst_n   (core_rst_n),
    .presetn      (presetn),
    .trst_n       (trst_n),
    .smp_valid    (8'd0),
    .smp_data     (256'd0),
    .code_i_unary (code_i_unary),
    .code_i_sign  (code_i_sign),
    .code_q_unary (code_q_unary),
    .code_q_sign  (code_q_sign),
    .code_trim_i  (code_trim_i),
    .code_trim_q  (code_trim_q),
    .apb_paddr    (12'd0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .tap_tms      (1'b0),
    .tap_tdi      (1'b0),
    .tap_tdo      (tap_tdo),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (36'd0),
    .scan_out     (scan_out)
  );

  // Clocks
  // The three clocks are asynchronous, so each starts at its own phase.
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end
  initial begin
    pclk = 1'b0;
    #1.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end
  initial begin
    tck = 1'b0;
    #2.9;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  // Resets for their minimum lengths
  // All three are asserted together and each is released after its own
  // minimum number of cycles of its clock.
  initial begin
    core_rst_n = 1'b0;
    core_done = 1'b0;
    repeat (CORE_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 4.0);
    core_rst_n = 1'b1;
    core_done = 1'b1;
    $display("fourstate: core_rst_n released at %0.1f ns after %0d core_clk cycles", $realtime, CORE_CYCLES);
  end
  initial begin
    presetn = 1'b0;
    pclk_done = 1'b0;
    repeat (PCLK_CYCLES) @(posedge pclk);
    #(PCLK_PERIOD / 4.0);
    presetn = 1'b1;
    pclk_done = 1'b1;
    $display("fourstate: presetn released at %0.1f ns after %0d pclk cycles", $realtime, PCLK_CYCLES);
  end
  initial begin
    trst_n = 1'b0;
    tck_done = 1'b0;
    repeat (TCK_CYCLES) @(posedge tck);
    #(TCK_PERIOD / 4.0);
    trst_n = 1'b1;
    tck_done = 1'b1;
    $display("fourstate: trst_n released at %0.1f ns after %0d tck cycles", $realtime, TCK_CYCLES);
  end

  // Watch from the last release
  initial begin
    checking = 1'b0;
    report = 1'b0;
    $display("fourstate: rfdac_top from an unknown state");
    wait (core_done && pclk_done && tck_done);
    checking = 1'b1;
    for (cycle = 1; cycle <= CHECK_CYCLES; cycle = cycle + 1) begin
      @(posedge core_clk);
      if (cycle % 500 == 0)
        $display("fourstate: %0d of %0d core cycles after the last release", cycle, CHECK_CYCLES);
    end
    $display("fourstate: checked until %0.1f ns, %0d core cycles after the last release", $realtime, CHECK_CYCLES);
    report = 1'b1;
    #1;
    $finish;
  end

  // Watched signals
  // Values are sampled at the falling edge of core_clk, the fastest clock,
  // halfway between its register updates.
  wire sample_clk = ~core_clk;

  fourstate_watch #(.NAME("apb_pready"))                  w_pready   (sample_clk, checking, report, apb_pready);
  fourstate_watch #(.NAME("apb_pslverr"))                 w_pslverr  (sample_clk, checking, report, apb_pslverr);
  fourstate_watch #(.NAME("tap_tdo"))                     w_tdo      (sample_clk, checking, report, tap_tdo);
  fourstate_watch #(.NAME("code_i_sign"), .WIDTH(8))      w_i_sign   (sample_clk, checking, report, code_i_sign);
  fourstate_watch #(.NAME("code_q_sign"), .WIDTH(8))      w_q_sign   (sample_clk, checking, report, code_q_sign);
  fourstate_watch #(.NAME("code_i_unary"), .WIDTH(248))   w_i_unary  (sample_clk, checking, report, code_i_unary);
  fourstate_watch #(.NAME("code_q_unary"), .WIDTH(248))   w_q_unary  (sample_clk, checking, report, code_q_unary);

  // Data outputs
  // The trim words come from the tables, which no reset loads.
  fourstate_watch #(.NAME("apb_prdata"), .WIDTH(32), .JUDGED(0))   w_prdata (sample_clk, checking, report, apb_prdata);
  fourstate_watch #(.NAME("code_trim_i"), .WIDTH(128), .JUDGED(0)) w_trim_i (sample_clk, checking, report, code_trim_i);
  fourstate_watch #(.NAME("code_trim_q"), .WIDTH(128), .JUDGED(0)) w_trim_q (sample_clk, checking, report, code_trim_q);

`ifndef FOURSTATE_NETLIST
  // Internal control state
  fourstate_watch #(.NAME("u_tap.state_q"), .KIND("state"), .WIDTH(4))
    s_tap_state (sample_clk, checking, report, dut.u_tap.state_q);
  fourstate_watch #(.NAME("u_tap.ir_q"), .KIND("state"), .WIDTH(4))
    s_tap_ir (sample_clk, checking, report, dut.u_tap.ir_q);
  fourstate_watch #(.NAME("u_tap.start_req_q"), .KIND("state"))
    s_tap_start (sample_clk, checking, report, dut.u_tap.start_req_q);
  fourstate_watch #(.NAME("u_tap.pending_q"), .KIND("state"))
    s_tap_pending (sample_clk, checking, report, dut.u_tap.pending_q);
  fourstate_watch #(.NAME("u_tap.done_q"), .KIND("state"))
    s_tap_done (sample_clk, checking, report, dut.u_tap.done_q);
  fourstate_watch #(.NAME("u_cfg_bridge.req_toggle_q"), .KIND("state"))
    s_req_toggle (sample_clk, checking, report, dut.u_cfg_bridge.req_toggle_q);
  fourstate_watch #(.NAME("u_cfg_bridge.req_seen_q"), .KIND("state"))
    s_req_seen (sample_clk, checking, report, dut.u_cfg_bridge.req_seen_q);
  fourstate_watch #(.NAME("u_cfg_bridge.ack_toggle_q"), .KIND("state"))
    s_ack_toggle (sample_clk, checking, report, dut.u_cfg_bridge.ack_toggle_q);
  fourstate_watch #(.NAME("u_cfg_bridge.busy_q"), .KIND("state"))
    s_bridge_busy (sample_clk, checking, report, dut.u_cfg_bridge.busy_q);
  fourstate_watch #(.NAME("u_cfg_bridge.core_up_q"), .KIND("state"))
    s_core_up (sample_clk, checking, report, dut.u_cfg_bridge.core_up_q);
  fourstate_watch #(.NAME("u_cfg_master.busy_q"), .KIND("state"))
    s_master_busy (sample_clk, checking, report, dut.u_cfg_master.busy_q);
  fourstate_watch #(.NAME("u_mbist.running_q"), .KIND("state"))
    s_mbist_running (sample_clk, checking, report, dut.u_mbist.running_q);
  fourstate_watch #(.NAME("u_mbist.done_q"), .KIND("state"))
    s_mbist_done (sample_clk, checking, report, dut.u_mbist.done_q);
  fourstate_watch #(.NAME("u_mbist.start_seen_q"), .KIND("state"))
    s_mbist_seen (sample_clk, checking, report, dut.u_mbist.start_seen_q);
  fourstate_watch #(.NAME("u_mbist.bist_mode_q"), .KIND("state"))
    s_mbist_mode (sample_clk, checking, report, dut.u_mbist.bist_mode_q);
  fourstate_watch #(.NAME("u_top_regs.map_active"), .KIND("state"), .WIDTH(24))
    s_map (sample_clk, checking, report, dut.u_top_regs.map_active);
  fourstate_watch #(.NAME("u_top_regs.delay_active"), .KIND("state"), .WIDTH(32))
    s_delay (sample_clk, checking, report, dut.u_top_regs.delay_active);
  fourstate_watch #(.NAME("u_align7.out_valid"), .KIND("state"))
    s_align_valid (sample_clk, checking, report, dut.u_align7.out_valid);
  fourstate_watch #(.NAME("u_ch7.u_dwa.g_rail[0].pointer_pos_q"), .KIND("state"), .WIDTH(5))
    s_ch7_pointer (sample_clk, checking, report, dut.u_ch7.u_dwa.g_rail[0].pointer_pos_q);
  fourstate_watch #(.NAME("u_ch7.u_dsm.g_rail[1].error_q"), .KIND("state"), .WIDTH(10))
    s_ch7_error (sample_clk, checking, report, dut.u_ch7.u_dsm.g_rail[1].error_q);
`endif

endmodule
