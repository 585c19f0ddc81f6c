// Scan capture bench of the top level

`timescale 1ns/1ps

module rfdac_top_capture_tb;

  localparam PORTS     = 36;
  localparam MAX_DEPTH = 4096;
  localparam PERIOD_NS = 10;

  reg              core_clk;
  reg              pclk;
  reg              tck;
  reg              core_rst_n;
  reg              presetn;
  reg              trst_n;
  reg              scan_en;
  reg  [PORTS-1:0] scan_in;
  wire [PORTS-1:0] scan_out;

  reg [PORTS-1:0] load_bits [0:MAX_DEPTH-1];
  reg [PORTS-1:0] fill_bits [0:MAX_DEPTH-1];
  reg [4095:0]    load_file;
  reg [4095:0]    unload_file;
  reg [4095:0]    fill_file;
  reg [4095:0]    reset_unload_file;
  reg [4095:0]    second_unload_file;
  integer         load_cycles;
  integer         unload_cycles;
  integer         captures;
  integer         reset_edges;
  integer         cycle;
  integer         handle;
  integer         unknown_bits;
  integer         port;

  // Shift one cycle
  // The bit goes on scan_in while both clocks are low, scan_out is strobed
  // just before the rising edge, and core_clk and pclk rise together.
  task shift_cycle(input [PORTS-1:0] bits, input integer record);
    begin
      scan_in = bits;
      #(PERIOD_NS / 2.0 - 1.0);
      if (record) begin
        $fdisplay(handle, "%b", scan_out);
        for (port = 0; port < PORTS; port = port + 1)
          if (scan_out[port] !== 1'b0 && scan_out[port] !== 1'b1)
            unknown_bits = unknown_bits + 1;
      end
      #1.0;
      core_clk = 1'b1;
      pclk = 1'b1;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
      pclk = 1'b0;
    end
  endtask

  // Pulse core_clk alone
  task capture_pulses(input integer count);
    begin
      repeat (count) begin
        #(PERIOD_NS / 2.0);
        core_clk = 1'b1;
        #(PERIOD_NS / 2.0);
        core_clk = 1'b0;
      end
    end
  endtask

  // Load, capture and unload one pattern
  // scan_en falls and rises with both clocks low, and only core_clk pulses in
  // capture, at the shift rate.
  task run_pattern(input integer record_load, input integer fill);
    begin
      $display("capture: loading %0d cycles", load_cycles);
      for (cycle = 0; cycle < load_cycles; cycle = cycle + 1)
        shift_cycle(load_bits[cycle], record_load);
      if (record_load) begin
        $fclose(handle);
        handle = $fopen(second_unload_file, "w");
      end
      #(PERIOD_NS / 2.0);
      scan_en = 1'b0;
      scan_in = {PORTS{1'b0}};
      #(PERIOD_NS / 2.0);
      $display("capture: %0d core_clk captures", captures);
      capture_pulses(captures);
      #(PERIOD_NS / 2.0);
      scan_en = 1'b1;
      #(PERIOD_NS / 2.0);
      $display("capture: unloading %0d cycles", unload_cycles);
      for (cycle = 0; cycle < unload_cycles; cycle = cycle + 1)
        shift_cycle(fill ? fill_bits[cycle] : {PORTS{1'b0}}, 1);
    end
  endtask

  initial begin
    core_clk = 1'b0;
    pclk = 1'b0;
    scan_en = 1'b1;
    scan_in = {PORTS{1'b0}};
    unknown_bits = 0;

    // Read the pattern
    if (!$value$plusargs("load=%s", load_file) || !$value$plusargs("unload=%s", unload_file) ||
        !$value$plusargs("load_cycles=%d", load_cycles) || !$value$plusargs("unload_cycles=%d", unload_cycles) ||
        !$value$plusargs("captures=%d", captures)) begin
      $display("capture: FAIL plusargs load, unload, load_cycles, unload_cycles and captures are needed");
      $finish;
    end
    if (load_cycles < 1 || load_cycles > MAX_DEPTH || unload_cycles < 1 || captures < 0) begin
      $display("capture: FAIL pattern sizes out of range");
      $finish;
    end
    $readmemb(load_file, load_bits, 0, load_cycles - 1);
    if (!$value$plusargs("reset_edges=%d", reset_edges))
      reset_edges = 0;
    if ($value$plusargs("fill=%s", fill_file))
      $readmemb(fill_file, fill_bits, 0, unload_cycles - 1);
    if (reset_edges > 0 && (!$value$plusargs("fill=%s", fill_file) ||
        !$value$plusargs("reset_unload=%s", reset_unload_file) ||
        !$value$plusargs("second_unload=%s", second_unload_file) || unload_cycles != load_cycles)) begin
      $display("capture: FAIL a reset between patterns needs fill, reset_unload, second_unload and equal cycles");
      $finish;
    end
    handle = $fopen(unload_file, "w");
    if (handle == 0) begin
      $display("capture: FAIL cannot write %0s", unload_file);
      $finish;
    end

    // Reset before the first pattern
    // Test mode bypasses the synchronizers, so the resets act at once, and
    // scan_en is low so that the synchronous resets load. Two tck pulses
    // clear the TAP's flops with a synchronous reset, such as its result
    // acknowledge, which a core_clk synchronizer in a chain samples. tck
    // then stands still, so the TAP stays in Test-Logic-Reset. Every clock
    // stays low for a period on each side of the reset edges.
    tck = 1'b0;
    scan_en = 1'b0;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    repeat (2) begin
      #(PERIOD_NS);
      tck = 1'b1;
      #(PERIOD_NS);
      tck = 1'b0;
    end
    repeat (4)
      shift_cycle({PORTS{1'b0}}, 0);
    #(PERIOD_NS);
    core_rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;
    #(PERIOD_NS / 2.0);
    scan_en = 1'b1;
    #(PERIOD_NS / 2.0);

    // First pattern
    run_pattern(0, reset_edges > 0);
    $fclose(handle);

    // Core reset between patterns
    // The clocks stand low for a period before and after each edge of
    // core_rst_n, and core_clk alone pulses while it is low, so pclk flops
    // keep the fill. The next load shifts out the state that it left.
    if (reset_edges > 0) begin
      #(PERIOD_NS / 2.0);
      scan_en = 1'b0;
      scan_in = {PORTS{1'b0}};
      #(PERIOD_NS / 2.0);
      core_rst_n = 1'b0;
      $display("capture: core_rst_n low for %0d core_clk edges", reset_edges);
      #(PERIOD_NS / 2.0);
      capture_pulses(reset_edges);
      #(PERIOD_NS);
      core_rst_n = 1'b1;
      #(PERIOD_NS / 2.0);
      scan_en = 1'b1;
      #(PERIOD_NS / 2.0);

      // Second pattern
      handle = $fopen(reset_unload_file, "w");
      if (handle == 0) begin
        $display("capture: FAIL cannot write %0s", reset_unload_file);
        $finish;
      end
      run_pattern(1, 0);
    end
    $fclose(handle);
    $display("capture: unload written, %0d unknown bits", unknown_bits);
    $display("capture: DONE");
    $finish;
  end

  rfdac_top dut (
    .core_clk     (core_clk),
    .pclk         (pclk),
    .tck          (tck),
    .core_rst_n   (core_rst_n),
    .presetn      (presetn),
    .trst_n       (trst_n),
    .smp_valid    (8'd0),
    .smp_data     (256'd0),
    .code_i_unary (),
    .code_i_sign  (),
    .code_q_unary (),
    .code_q_sign  (),
    .code_trim_i  (),
    .code_trim_q  (),
    .apb_paddr    (12'd0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  (),
    .tap_tms      (1'b1),
    .tap_tdi      (1'b0),
    .tap_tdo      (),
    .test_mode    (1'b1),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
