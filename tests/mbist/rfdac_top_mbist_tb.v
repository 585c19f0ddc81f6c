// March C- through the TAP on the top netlist

`timescale 1ns/1ps

module rfdac_top_mbist_tb;

  localparam real CORE_PERIOD = 0.9042;
  localparam real PCLK_HALF   = 5.0;
  localparam real TCK_HALF    = 10.0;

  // Minimum reset lengths
  localparam CORE_RESET_CYCLES = 128;
  localparam PCLK_RESET_CYCLES = 4;
  localparam TCK_RESET_CYCLES  = 4;

  // March length and time-out
  localparam OPERATIONS     = 2560;
  localparam RUN_CYCLES     = 2568;
  localparam TIMEOUT_CYCLES = 4 * RUN_CYCLES;
  localparam real WATCHDOG_NS = 40000.0;

  localparam [3:0]  IR_IDCODE       = 4'b0001;
  localparam [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam [31:0] IDCODE_VALUE    = 32'h1DAC_7001;

  reg  core_clk = 1'b0;
  reg  pclk = 1'b0;
  reg  tck = 1'b0;
  reg  core_rst_n = 1'b0;
  reg  presetn = 1'b0;
  reg  trst_n = 1'b0;

  wire [247:0] code_i_unary;
  wire   [7:0] code_i_sign;
  wire [247:0] code_q_unary;
  wire   [7:0] code_q_sign;
  wire [127:0] code_trim_i;
  wire [127:0] code_trim_q;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         tap_tms;
  wire         tap_tdi;
  wire         tap_tdo;
  wire  [35:0] scan_out;

  // Functional mode, samples and APB idle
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
    .tap_tms      (tap_tms),
    .tap_tdi      (tap_tdi),
    .tap_tdo      (tap_tdo),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (36'd0),
    .scan_out     (scan_out)
  );

  rfdac_top_tap_driver tap (
    .tck (tck),
    .tms (tap_tms),
    .tdi (tap_tdi),
    .tdo (tap_tdo)
  );

  // Monitors at every partition's pins and every macro
  bind rfdac_channel mbist_pin_monitor u_mbist_pin_monitor (
    .bist_mode    (bist_mode),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear)
  );

  bind fakeram7_256x32 mbist_macro_monitor u_mbist_macro_monitor (
    .clk   (clk),
    .ce_in (ce_in),
    .we_in (we_in)
  );

  // Clocks
  // pclk and tck start at unrelated phases, since all three are asynchronous.
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #2.713;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  initial begin
    #6.351;
    forever #(TCK_HALF) tck = ~tck;
  end

  // Count core edges
  integer core_edges = 0;

  always @(posedge core_clk)
    core_edges = core_edges + 1;

  // Follow the collars' mode from the partition pins
  // The collar registers bist_mode at a rising edge and drives the macros
  // from the next one. The monitors read collar_mode at falling edges, before
  // it updates, and macro_window at rising edges.
  reg watching = 1'b0;
  reg collar_mode = 1'b0;
  reg macro_window = 1'b0;
  integer pin_mode_first = -1;
  integer pin_mode_last = -1;
  integer pin_operations = 0;

  always @(negedge core_clk) begin
    collar_mode <= dut.u_ch0.bist_mode === 1'b1;
    macro_window <= collar_mode;
    if (watching && dut.u_ch0.bist_mode === 1'b1) begin
      if (pin_mode_first < 0)
        pin_mode_first = core_edges;
      pin_mode_last = core_edges;
    end
    if (watching && dut.u_ch0.bist_valid === 1'b1) begin
      pin_operations = pin_operations + 1;
      if (pin_operations % 512 == 0)
        $display("mbist: %0d of %0d operations at the partition pins, %0.1f ns", pin_operations, OPERATIONS,
                 $realtime);
    end
  end

  // Verdicts
  integer checks = 0;
  integer failures = 0;
  integer channels_reported = 0;
  integer macros_reported = 0;
  reg     report_monitors = 1'b0;

  task automatic check(input string name, input passed, input string text);
    begin
      checks = checks + 1;
      if (!passed)
        failures = failures + 1;
      $display("mbist: check %0s: %0s: %0s", name, text, passed ? "PASS" : "FAIL");
    end
  endtask

  function automatic string macro_name(input integer index);
    macro_name = $sformatf("u_ch%0d.u_lut.u_ram_%s%0d", index / 8, index % 8 < 4 ? "a" : "b", index % 4);
  endfunction

  function automatic string fail_list(input [63:0] fail);
    integer k;
    begin
      fail_list = "";
      for (k = 0; k < 64; k = k + 1)
        if (fail[k] !== 1'b0)
          fail_list = {fail_list, fail_list.len() == 0 ? "" : ", ",
                       $sformatf("%0d (%0s)%0s", k, macro_name(k), fail[k] === 1'b1 ? "" : " unknown")};
      if (fail_list.len() == 0)
        fail_list = "none";
    end
  endfunction

  task finish_run;
    begin
      check("tdo", tap.unknown_count == 0 && tap.active_outside_shift == 0,
            $sformatf("%0d unknown bits in scans, %0d cycles not 0 outside Shift-IR and Shift-DR",
                      tap.unknown_count, tap.active_outside_shift));
      $display("mbist: checked %0d, failed %0d, %0.1f ns, %0d core cycles", checks, failures, $realtime, core_edges);
      $display("%0s", failures == 0 ? "MBIST PASS" : "MBIST FAIL");
      $finish;
    end
  endtask

  initial begin : watchdog
    #(WATCHDOG_NS);
    check("watchdog", 1'b0, $sformatf("the run did not end within %0.0f ns", WATCHDOG_NS));
    finish_run;
  end

  // Resets at their minimum lengths
  // All three start asserted and each is released at a falling edge of its
  // own clock, away from the edges that capture it. TMS stays 1, so the TAP
  // leaves reset in Test-Logic-Reset.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("mbist: core_rst_n released at %0.1f ns after %0d core_clk cycles", $realtime, CORE_RESET_CYCLES);
  end

  initial begin
    repeat (PCLK_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    $display("mbist: presetn released at %0.1f ns after %0d pclk cycles", $realtime, PCLK_RESET_CYCLES);
  end

  initial begin
    repeat (TCK_RESET_CYCLES) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    $display("mbist: trst_n released at %0.1f ns after %0d tck cycles", $realtime, TCK_RESET_CYCLES);
  end

  // March C- through the TAP
  reg   [63:0] expected_fail;
  reg    [3:0] captured_ir;
  reg  [127:0] scanned;
  reg   [66:0] status;
  reg          done;
  reg          rejected;
  reg          pending;
  integer      start_edge;
  integer      done_edge;
  integer      polls;
  integer      waited;

  initial begin : march
    if (!$value$plusargs("expect_fail=%h", expected_fail)) begin
      check("expected fail bits", 1'b0, "no +expect_fail=<64-bit hex> given");
      finish_run;
    end
    $display("mbist: expecting fail bits %h: %0s", expected_fail, fail_list(expected_fail));

    // Leave all resets and settle the synchronizers
    wait (core_rst_n === 1'b1 && presetn === 1'b1 && trst_n === 1'b1);
    repeat (16) @(posedge core_clk);
    watching = 1'b1;
    tap.idle(2);

    // Identify the TAP
    tap.shift_dr(32, 128'h0, scanned);
    check("idcode", scanned[31:0] === IDCODE_VALUE, $sformatf("IDCODE %h after reset", scanned[31:0]));

    // Status before any start
    tap.shift_ir(IR_MBIST_STATUS, captured_ir);
    check("ir capture", captured_ir === 4'b0001, $sformatf("IR captured %b", captured_ir));
    tap.shift_dr(67, 128'h0, scanned);
    status = scanned[66:0];
    check("status after reset", status === 67'h0,
          $sformatf("done %b rejected %b pending %b fail %h", status[0], status[1], status[2], status[66:3]));

    // Start through MBIST_CTRL
    tap.shift_ir(IR_MBIST_CTRL, captured_ir);
    tap.shift_dr(1, 128'h1, scanned);
    start_edge = core_edges;
    $display("mbist: start written through MBIST_CTRL at %0.1f ns, core edge %0d", $realtime, start_edge);

    // Poll done, rejected and pending until the result arrives or time runs out
    tap.shift_ir(IR_MBIST_STATUS, captured_ir);
    polls = 0;
    pending = 1'b1;
    done = 1'b0;
    rejected = 1'b0;
    waited = 0;
    while (pending === 1'b1 && waited <= TIMEOUT_CYCLES) begin
      tap.shift_dr(3, 128'h0, scanned);
      {pending, rejected, done} = scanned[2:0];
      polls = polls + 1;
      waited = core_edges - start_edge;
      $display("mbist: poll %0d at %0d core cycles after the start: done %b rejected %b pending %b",
               polls, waited, done, rejected, pending);
      if (pending === 1'b1 && done !== 1'b0)
        check("poll", 1'b0, "done shown while the start is pending");
      if (pending !== 1'b0 && pending !== 1'b1)
        check("poll", 1'b0, "pending unknown");
    end
    done_edge = core_edges;
    check("result in time", pending === 1'b0,
          $sformatf("%0d polls, result %0s within %0d core cycles", polls,
                    pending === 1'b0 ? "seen" : "not seen", TIMEOUT_CYCLES));

    // Read all 67 bits and judge them
    tap.shift_dr(67, 128'h0, scanned);
    status = scanned[66:0];
    check("done", status[0] === 1'b1, $sformatf("done %b", status[0]));
    check("rejected", status[1] === 1'b0, $sformatf("rejected %b", status[1]));
    check("pending", status[2] === 1'b0, $sformatf("pending %b", status[2]));
    check("fail bits", status[66:3] === expected_fail,
          $sformatf("fail %h, set: %0s; expected %h", status[66:3], fail_list(status[66:3]), expected_fail));

    // Run length at the pins
    // bist_mode reaches the pins one edge after the accepting edge A and
    // falls with done at A + 2568, one edge later at the pins.
    check("run length", pin_mode_first > start_edge && pin_mode_last - pin_mode_first + 1 == RUN_CYCLES,
          $sformatf("bist_mode at the pins from edge %0d to %0d, %0d cycles", pin_mode_first, pin_mode_last,
                    pin_mode_last - pin_mode_first + 1));
    if (pin_mode_first >= 0) begin
      $display("mbist: FIGURE accept_cycles %0d", pin_mode_first - 1 - start_edge);
      $display("mbist: FIGURE done_cycles %0d", pin_mode_last - pin_mode_first + 1);
    end
    if (pending === 1'b0) begin
      $display("mbist: FIGURE tap_done_cycles %0d", done_edge - start_edge);
      $display("mbist: FIGURE polls %0d", polls);
    end

    // Operation counts at every partition and macro
    report_monitors = 1'b1;
    #1;
    check("partitions", channels_reported == 8, $sformatf("%0d partitions reported", channels_reported));
    check("macros", macros_reported == 64, $sformatf("%0d macros reported", macros_reported));
    finish_run;
  end

endmodule
