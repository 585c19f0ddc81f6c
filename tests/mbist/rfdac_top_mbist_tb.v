// March C- through the TAP on the top netlist

`timescale 1ns/1ps

module rfdac_top_mbist_tb;

  localparam real CORE_PERIOD = 0.9042;
  localparam real PCLK_HALF   = 5.0;
  localparam real TCK_HALF    = 10.0;

  // Minimum reset lengths
  localparam CORE_RESET_CYCLES = 128;
  localparam PCLK_RESET_CYCLES = 4;

  // March length and time-out
  localparam OPERATIONS     = 2560;
  localparam RUN_CYCLES     = 2568;
  localparam real WATCHDOG_NS = 40000.0;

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
  reg          tap_tms = 1'b1;
  reg          tap_tdi = 1'b0;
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

  integer unknown_count = 0;
  integer active_outside_shift = 0;

  task finish_run;
    begin
      check("tdo", unknown_count == 0 && active_outside_shift == 0,
            $sformatf("%0d unknown bits in scans, %0d cycles not 0 outside Shift-IR and Shift-DR",
                      unknown_count, active_outside_shift));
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
  // own clock, away from the edges that capture it. trst_n stays asserted
  // until the TAP sequence releases it.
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

  always @(posedge trst_n)
    $display("mbist: trst_n released at %0.1f ns", $realtime);

  // March C- through the TAP sequence
  // Each vector is one tck cycle: trst_n, TMS and TDI change at the falling
  // edge, and TDO is read halfway to the rising edge. A vector marked as the
  // start's Update-DR records the core edge of its rising edge.
  string       vector_name;
  integer      vector_file;
  integer      vector_count;
  integer      fields;
  integer      vector;
  integer      next_trst_n;
  integer      next_tms;
  integer      next_tdi;
  integer      next_expect;
  integer      next_shift;
  integer      next_mark;
  integer      next_command;
  integer      command;
  integer      scan_bits;
  integer      scan_differ;
  string       scan_read;
  reg          tdo_bit;
  integer      start_edge;

  task end_scan;
    begin
      if (scan_bits > 0)
        check($sformatf("scan %0d", command), scan_differ == 0,
              $sformatf("%0d bits read %0s, %0d differ from the file", scan_bits, scan_read, scan_differ));
      scan_bits = 0;
      scan_differ = 0;
      scan_read = "";
    end
  endtask

  initial begin : march
    start_edge = -1;
    command = -1;
    scan_bits = 0;
    scan_differ = 0;
    scan_read = "";
    if (!$value$plusargs("vectors=%s", vector_name)) begin
      check("vectors", 1'b0, "no +vectors=<file> given");
      finish_run;
    end
    vector_file = $fopen(vector_name, "r");
    if (vector_file == 0) begin
      check("vectors", 1'b0, $sformatf("cannot open %0s", vector_name));
      finish_run;
    end
    fields = $fscanf(vector_file, "%d\n", vector_count);
    if (fields != 1) begin
      check("vectors", 1'b0, $sformatf("no vector count in %0s", vector_name));
      finish_run;
    end

    // Leave the core and APB resets and settle the synchronizers
    wait (core_rst_n === 1'b1 && presetn === 1'b1);
    repeat (16) @(posedge core_clk);
    watching = 1'b1;
    $display("mbist: replaying %0d tck cycles from %0s at %0.1f ns", vector_count, vector_name, $realtime);

    for (vector = 0; vector < vector_count; vector = vector + 1) begin
      fields = $fscanf(vector_file, "%d %d %d %d %d %d %d\n", next_trst_n, next_tms, next_tdi, next_expect,
                       next_shift, next_mark, next_command);
      if (fields != 7) begin
        check("vectors", 1'b0, $sformatf("vector %0d of %0d unreadable", vector, vector_count));
        finish_run;
      end
      if (next_command != command) begin
        end_scan;
        command = next_command;
      end

      @(negedge tck);
      trst_n = next_trst_n != 0;
      tap_tms = next_tms != 0;
      tap_tdi = next_tdi != 0;
      #5.0;
      tdo_bit = tap_tdo;
      if (next_shift != 0) begin
        scan_bits = scan_bits + 1;
        scan_read = $sformatf("%0s%b", scan_read, tdo_bit);
        if (tdo_bit !== 1'b0 && tdo_bit !== 1'b1)
          unknown_count = unknown_count + 1;
        if (next_expect != 2 && tdo_bit !== next_expect[0])
          scan_differ = scan_differ + 1;
      end else if (tdo_bit !== 1'b0) begin
        active_outside_shift = active_outside_shift + 1;
      end

      if (next_mark != 0) begin
        @(posedge tck);
        start_edge = core_edges;
        $display("mbist: start at the Update-DR of vector %0d, %0.1f ns, core edge %0d", vector, $realtime,
                 start_edge);
      end
    end
    end_scan;
    $fclose(vector_file);
    $display("mbist: replayed %0d tck cycles, %0.1f ns", vector, $realtime);
    check("start", start_edge >= 0, start_edge >= 0 ? "the sequence starts a run" : "no start marked");

    // Run length at the pins
    // bist_mode reaches the pins one edge after the accepting edge A and
    // falls with done at A + 2568, one edge later at the pins.
    check("run length", pin_mode_first > start_edge && pin_mode_last - pin_mode_first + 1 == RUN_CYCLES,
          $sformatf("bist_mode at the pins from edge %0d to %0d, %0d cycles", pin_mode_first, pin_mode_last,
                    pin_mode_last - pin_mode_first + 1));
    if (pin_mode_first >= 0 && start_edge >= 0) begin
      $display("mbist: FIGURE accept_cycles %0d", pin_mode_first - 1 - start_edge);
      $display("mbist: FIGURE done_cycles %0d", pin_mode_last - pin_mode_first + 1);
      $display("mbist: FIGURE start_to_done_cycles %0d", pin_mode_last - start_edge);
    end

    // Operation counts at every partition and macro
    report_monitors = 1'b1;
    #1;
    check("partitions", channels_reported == 8, $sformatf("%0d partitions reported", channels_reported));
    check("macros", macros_reported == 64, $sformatf("%0d macros reported", macros_reported));
    finish_run;
  end

endmodule
