// MBIST operations at the partition pins

`timescale 1ns/1ps

module mbist_pin_monitor (
  input wire       bist_mode,
  input wire       bist_valid,
  input wire       bist_write,
  input wire       bist_compare,
  input wire       bist_clear
);

  integer mode_cycles;
  integer operations;
  integer writes;
  integer compares;
  integer clears;
  integer unknown_cycles;
  integer mode_first;
  integer mode_last;
  reg     passed;

  initial begin
    mode_cycles = 0;
    operations = 0;
    writes = 0;
    compares = 0;
    clears = 0;
    unknown_cycles = 0;
    mode_first = -1;
    mode_last = -1;
  end

  // Sample halfway between the core clock's rising edges
  // The pins change a few zero-delay steps after each rising edge, so the
  // falling edge of the bench's own clock sees them settled.
  always @(negedge rfdac_top_mbist_tb.core_clk) begin
    if (rfdac_top_mbist_tb.watching) begin
      if (^{bist_mode, bist_valid, bist_write, bist_compare, bist_clear} === 1'bx)
        unknown_cycles = unknown_cycles + 1;
      if (bist_mode === 1'b1) begin
        mode_cycles = mode_cycles + 1;
        if (mode_first < 0)
          mode_first = rfdac_top_mbist_tb.core_edges;
        mode_last = rfdac_top_mbist_tb.core_edges;
      end
      if (bist_valid === 1'b1) begin
        operations = operations + 1;
        if (bist_write === 1'b1)
          writes = writes + 1;
        if (bist_compare === 1'b1)
          compares = compares + 1;
      end
      if (bist_clear === 1'b1)
        clears = clears + 1;
    end
  end

  // Report when the bench asks
  always @(posedge rfdac_top_mbist_tb.report_monitors) begin
    passed = unknown_cycles == 0 && mode_cycles == rfdac_top_mbist_tb.RUN_CYCLES &&
             mode_last - mode_first + 1 == mode_cycles &&
             operations == rfdac_top_mbist_tb.OPERATIONS && writes == rfdac_top_mbist_tb.OPERATIONS / 2 &&
             compares == rfdac_top_mbist_tb.OPERATIONS / 2 && clears == 1 &&
             mode_first == rfdac_top_mbist_tb.pin_mode_first;
    $display("mbist: check pins %m: bist_mode for %0d cycles from edge %0d, %0d operations, %0d writes, %0d compares, %0d clears, %0d unknown cycles: %0s",
             mode_cycles, mode_first, operations, writes, compares, clears, unknown_cycles,
             passed ? "PASS" : "FAIL");
    rfdac_top_mbist_tb.channels_reported = rfdac_top_mbist_tb.channels_reported + 1;
    rfdac_top_mbist_tb.checks = rfdac_top_mbist_tb.checks + 1;
    if (!passed)
      rfdac_top_mbist_tb.failures = rfdac_top_mbist_tb.failures + 1;
  end

endmodule
