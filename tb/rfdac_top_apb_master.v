`timescale 1ns/1ps
// APB3 master for the top-level testbench

module rfdac_top_apb_master (
  input             pclk,
  input             presetn,
  output reg [11:0] paddr,
  output reg        psel,
  output reg        penable,
  output reg        pwrite,
  output reg [31:0] pwdata,
  input      [31:0] prdata,
  input             pready,
  input             pslverr
);

  // Outcome codes of one access
  localparam OKAY      = 0;
  localparam SLVERR    = 1;
  localparam TIMEOUT   = 2;
  localparam ABANDONED = 3;

  // pready is judged 1 ns before the rising edge that completes the access
  real     sample_offset;
  integer  wait_limit;
  realtime return_time;
  reg      start_now;
  integer  unknown_count;

  initial begin
    paddr = 12'h0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = 32'h0;
    sample_offset = 4.0;
    wait_limit = 100;
    return_time = -1.0;
    start_now = 1'b0;
    unknown_count = 0;
  end

  // One transfer. It starts at once when called at the falling edge where the last one
  // ended (or when start_now is set), else at the next falling edge, and it returns at
  // the falling edge after the completing rising edge, so that accesses can run back to
  // back. Like any APB host, it abandons a transfer when presetn falls during it; a
  // transfer begun while presetn is low is carried on, to see how the bank answers.
  task access(input write, input [11:0] address, input [31:0] wdata,
              output [31:0] rdata, output integer status, output integer wait_cycles);
    reg done;
    reg began_in_reset;
    begin
      if (!start_now && $realtime != return_time)
        @(negedge pclk);
      start_now = 1'b0;
      began_in_reset = !presetn;

      // Setup phase
      psel = 1'b1;
      penable = 1'b0;
      pwrite = write;
      paddr = address;
      pwdata = write ? wdata : ~wdata;
      rdata = 32'h0;
      status = OKAY;
      wait_cycles = 0;
      done = 1'b0;
      #(sample_offset);
      if (!presetn && !began_in_reset) begin
        status = ABANDONED;
        done = 1'b1;
      end
      @(negedge pclk);

      // Access phase
      penable = 1'b1;
      while (!done) begin
        #(sample_offset);
        if (!presetn && !began_in_reset) begin
          status = ABANDONED;
          done = 1'b1;
        end else if (pready === 1'b1) begin
          rdata = prdata;
          status = (pslverr === 1'b0) ? OKAY : SLVERR;
          if (pslverr !== 1'b0 && pslverr !== 1'b1)
            unknown_count = unknown_count + 1;
          if (!write && ^prdata === 1'bx && pslverr === 1'b0)
            unknown_count = unknown_count + 1;
          done = 1'b1;
        end else if (pready !== 1'b0) begin
          unknown_count = unknown_count + 1;
        end
        if (!done) begin
          wait_cycles = wait_cycles + 1;
          if (wait_cycles > wait_limit) begin
            status = TIMEOUT;
            done = 1'b1;
          end
        end
        if (done && status == ABANDONED) begin
          psel = 1'b0;
          penable = 1'b0;
        end
        @(negedge pclk);
      end
      psel = 1'b0;
      penable = 1'b0;
      return_time = $realtime;
    end
  endtask

endmodule
