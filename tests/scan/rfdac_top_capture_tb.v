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
  reg [4095:0]    load_file;
  reg [4095:0]    unload_file;
  integer         load_cycles;
  integer         unload_cycles;
  integer         captures;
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
    handle = $fopen(unload_file, "w");
    if (handle == 0) begin
      $display("capture: FAIL cannot write %0s", unload_file);
      $finish;
    end

    // Reset between patterns
    // Test mode bypasses the synchronizers, so the resets act at once, and
    // scan_en is low so that the synchronous resets load. Two tck pulses
    // clear the TAP's flops with a synchronous reset, such as its result
    // acknowledge, which a core_clk synchronizer in a chain samples. tck
    // then stands still, so the TAP stays in Test-Logic-Reset.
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
    core_rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;
    #(PERIOD_NS / 2.0);
    scan_en = 1'b1;
    #(PERIOD_NS / 2.0);

    // Load
    $display("capture: loading %0d cycles", load_cycles);
    for (cycle = 0; cycle < load_cycles; cycle = cycle + 1)
      shift_cycle(load_bits[cycle], 0);

    // Capture
    // scan_en falls with both clocks low. Only core_clk pulses, once per
    // capture, at the shift rate.
    #(PERIOD_NS / 2.0);
    scan_en = 1'b0;
    scan_in = {PORTS{1'b0}};
    #(PERIOD_NS / 2.0);
    $display("capture: %0d core_clk captures", captures);
    repeat (captures) begin
      #(PERIOD_NS / 2.0);
      core_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end
    #(PERIOD_NS / 2.0);
    scan_en = 1'b1;
    #(PERIOD_NS / 2.0);

    // Unload
    $display("capture: unloading %0d cycles", unload_cycles);
    for (cycle = 0; cycle < unload_cycles; cycle = cycle + 1)
      shift_cycle({PORTS{1'b0}}, 1);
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
