// MBIST operations at one macro

`timescale 1ns/1ps

module mbist_macro_monitor (
  input wire clk,
  input wire ce_in,
  input wire we_in
);

  integer operations;
  integer writes;
  integer pulses;
  integer unknown_cycles;
  integer first_edge;
  integer last_edge;
  reg     passed;

  initial begin
    operations = 0;
    writes = 0;
    pulses = 0;
    unknown_cycles = 0;
    first_edge = -1;
    last_edge = -1;
  end

  // Count the operations that the collar drives in test mode
  // At the falling edge the enables show the operation of the next rising
  // edge, and the bench's copy of the collar's mode tells whether the collar
  // drives it.
  always @(negedge rfdac_top_mbist_tb.core_clk) begin
    if (rfdac_top_mbist_tb.collar_mode) begin
      if (^{ce_in, we_in} === 1'bx)
        unknown_cycles = unknown_cycles + 1;
      if (ce_in === 1'b1) begin
        operations = operations + 1;
        if (first_edge < 0)
          first_edge = rfdac_top_mbist_tb.core_edges + 1;
        last_edge = rfdac_top_mbist_tb.core_edges + 1;
        if (we_in === 1'b1)
          writes = writes + 1;
      end
    end
  end

  // Count the pulses of the gated macro clock in the same window
  always @(posedge clk) begin
    if (rfdac_top_mbist_tb.macro_window)
      pulses = pulses + 1;
  end

  // Report when the bench asks
  // Consecutive operations show that the march runs at one operation per
  // core cycle.
  always @(posedge rfdac_top_mbist_tb.report_monitors) begin
    passed = unknown_cycles == 0 && operations == rfdac_top_mbist_tb.OPERATIONS &&
             writes == rfdac_top_mbist_tb.OPERATIONS / 2 && pulses == operations &&
             last_edge - first_edge + 1 == operations;
    $display("mbist: check macro %m: %0d operations on edges %0d to %0d, %0d writes, %0d clock pulses, %0d unknown cycles: %0s",
             operations, first_edge, last_edge, writes, pulses, unknown_cycles, passed ? "PASS" : "FAIL");
    rfdac_top_mbist_tb.macros_reported = rfdac_top_mbist_tb.macros_reported + 1;
    rfdac_top_mbist_tb.checks = rfdac_top_mbist_tb.checks + 1;
    if (!passed)
      rfdac_top_mbist_tb.failures = rfdac_top_mbist_tb.failures + 1;
  end

endmodule
