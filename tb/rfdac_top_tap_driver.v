`timescale 1ns/1ps
// IEEE 1149.1 driver for the top-level testbench

module rfdac_top_tap_driver (
  input      tck,
  output reg tms,
  output reg tdi,
  input      tdo
);

  // TMS and TDI change on the falling edge; TDO is read halfway to the rising edge
  real    sample_offset;
  integer unknown_count;
  integer active_outside_shift;
  reg     shifting;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
    shifting = 1'b0;
    sample_offset = 5.0;
    unknown_count = 0;
    active_outside_shift = 0;
  end

  // TDO is read in every step; outside Shift-IR and Shift-DR it must be 0
  task step(input tms_value, input tdi_value, output tdo_value);
    begin
      @(negedge tck);
      tms = tms_value;
      tdi = tdi_value;
      #(sample_offset);
      tdo_value = tdo;
      if (!shifting && tdo !== 1'b0)
        active_outside_shift = active_outside_shift + 1;
    end
  endtask

  // Enter Run-Test/Idle from Test-Logic-Reset or stay there
  task idle(input integer cycles);
    integer k;
    reg ignored;
    begin
      for (k = 0; k < cycles; k = k + 1)
        step(1'b0, 1'b0, ignored);
    end
  endtask

  // Five TMS ones reach Test-Logic-Reset from any state
  task reset_by_tms;
    integer k;
    reg ignored;
    begin
      for (k = 0; k < 5; k = k + 1)
        step(1'b1, 1'b0, ignored);
      step(1'b0, 1'b0, ignored);
    end
  endtask

  // From Run-Test/Idle through Shift-IR and back to Run-Test/Idle
  task shift_ir(input [3:0] instruction, output [3:0] captured);
    integer k;
    reg ignored;
    reg bit_out;
    begin
      step(1'b1, 1'b0, ignored);
      step(1'b1, 1'b0, ignored);
      step(1'b0, 1'b0, ignored);
      step(1'b0, 1'b0, ignored);
      shifting = 1'b1;
      for (k = 0; k < 4; k = k + 1) begin
        step(k == 3, instruction[k], bit_out);
        if (bit_out !== 1'b0 && bit_out !== 1'b1)
          unknown_count = unknown_count + 1;
        captured[k] = bit_out;
      end
      shifting = 1'b0;
      step(1'b1, 1'b0, ignored);
      step(1'b0, 1'b0, ignored);
    end
  endtask

  // From Run-Test/Idle through Capture-DR, Shift-DR and Update-DR back to Run-Test/Idle
  task shift_dr(input integer length, input [127:0] data_in, output [127:0] data_out);
    integer k;
    reg ignored;
    reg bit_out;
    begin
      data_out = 128'h0;
      step(1'b1, 1'b0, ignored);
      step(1'b0, 1'b0, ignored);
      step(1'b0, 1'b0, ignored);
      shifting = 1'b1;
      for (k = 0; k < length; k = k + 1) begin
        step(k == length - 1, data_in[k], bit_out);
        if (bit_out !== 1'b0 && bit_out !== 1'b1)
          unknown_count = unknown_count + 1;
        data_out[k] = bit_out;
      end
      shifting = 1'b0;
      step(1'b1, 1'b0, ignored);
      step(1'b0, 1'b0, ignored);
    end
  endtask

  // As shift_dr, with a stay of two cycles in Pause-DR after the first pause_at bits
  task shift_dr_paused(input integer length, input integer pause_at, input [127:0] data_in,
                       output [127:0] data_out);
    integer k;
    reg ignored;
    reg bit_out;
    begin
      data_out = 128'h0;
      step(1'b1, 1'b0, ignored);
      step(1'b0, 1'b0, ignored);
      step(1'b0, 1'b0, ignored);
      shifting = 1'b1;
      for (k = 0; k < length; k = k + 1) begin
        step(k == length - 1 || k == pause_at - 1, data_in[k], bit_out);
        if (bit_out !== 1'b0 && bit_out !== 1'b1)
          unknown_count = unknown_count + 1;
        data_out[k] = bit_out;
        if (k == pause_at - 1 && k != length - 1) begin
          shifting = 1'b0;
          step(1'b0, 1'b0, ignored);
          step(1'b0, 1'b0, ignored);
          step(1'b1, 1'b0, ignored);
          step(1'b0, 1'b0, ignored);
          shifting = 1'b1;
        end
      end
      shifting = 1'b0;
      step(1'b1, 1'b0, ignored);
      step(1'b0, 1'b0, ignored);
    end
  endtask

  // As shift_ir, with a stay of two cycles in Pause-IR after the first pause_at bits
  task shift_ir_paused(input [3:0] instruction, input integer pause_at, output [3:0] captured);
    integer k;
    reg ignored;
    reg bit_out;
    begin
      step(1'b1, 1'b0, ignored);
      step(1'b1, 1'b0, ignored);
      step(1'b0, 1'b0, ignored);
      step(1'b0, 1'b0, ignored);
      shifting = 1'b1;
      for (k = 0; k < 4; k = k + 1) begin
        step(k == 3 || k == pause_at - 1, instruction[k], bit_out);
        if (bit_out !== 1'b0 && bit_out !== 1'b1)
          unknown_count = unknown_count + 1;
        captured[k] = bit_out;
        if (k == pause_at - 1 && k != 3) begin
          shifting = 1'b0;
          step(1'b0, 1'b0, ignored);
          step(1'b0, 1'b0, ignored);
          step(1'b1, 1'b0, ignored);
          step(1'b0, 1'b0, ignored);
          shifting = 1'b1;
        end
      end
      shifting = 1'b0;
      step(1'b1, 1'b0, ignored);
      step(1'b0, 1'b0, ignored);
    end
  endtask

  // Capture-DR straight to Exit1-DR, so Update-DR takes the captured value;
  // with pause, through Pause-DR and Exit2-DR on the way
  task pass_dr(input pause);
    reg ignored;
    begin
      step(1'b1, 1'b0, ignored);
      step(1'b0, 1'b0, ignored);
      step(1'b1, 1'b0, ignored);
      if (pause) begin
        step(1'b0, 1'b0, ignored);
        step(1'b1, 1'b0, ignored);
      end
      step(1'b1, 1'b0, ignored);
      step(1'b0, 1'b0, ignored);
    end
  endtask

  // The same for the instruction register, which then takes its capture value
  task pass_ir(input pause);
    reg ignored;
    begin
      step(1'b1, 1'b0, ignored);
      step(1'b1, 1'b0, ignored);
      step(1'b0, 1'b0, ignored);
      step(1'b1, 1'b0, ignored);
      if (pause) begin
        step(1'b0, 1'b0, ignored);
        step(1'b1, 1'b0, ignored);
      end
      step(1'b1, 1'b0, ignored);
      step(1'b0, 1'b0, ignored);
    end
  endtask

endmodule
