// Scan shift driver and checker

`timescale 1ns/1ps

module scan_shift_checker #(
  parameter PORTS      = 4,
  parameter MAX_LENGTH = 4096,
  parameter PERIOD_NS  = 10
) (
  output reg              clk,
  output reg [PORTS-1:0]  scan_in,
  input  wire [PORTS-1:0] scan_out
);

  localparam MAX_DEPTH = MAX_LENGTH + 64;

  // Chain table
  // One word a port: bit 16 set when the chain inverts, bits 15:0 its length.
  reg [31:0] chain_word [0:PORTS-1];
  reg [4095:0] table_file;
  integer length [0:PORTS-1];
  reg     invert [0:PORTS-1];
  integer checked [0:PORTS-1];
  integer mismatches [0:PORTS-1];
  reg     pattern [0:PORTS*MAX_DEPTH-1];

  integer port;
  integer cycle;
  integer longest;
  integer depth;
  integer cycles;
  integer failed_chains;
  integer bit_index;
  reg [31:0] state;
  reg expected;

  initial begin
    clk = 1'b0;
    scan_in = {PORTS{1'b0}};

    // Read the chains
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("scan: FAIL no +chains= table given");
      $finish;
    end
    for (port = 0; port < PORTS; port = port + 1)
      chain_word[port] = 32'hxxxxxxxx;
    $readmemh(table_file, chain_word);
    longest = 0;
    for (port = 0; port < PORTS; port = port + 1) begin
      if (^chain_word[port] === 1'bx || chain_word[port][15:0] == 0 || chain_word[port][15:0] > MAX_LENGTH) begin
        $display("scan: FAIL no usable table entry for port %0d", port);
        $finish;
      end
      length[port] = chain_word[port][15:0];
      invert[port] = chain_word[port][16];
      checked[port] = 0;
      mismatches[port] = 0;
      if (length[port] > longest)
        longest = length[port];
    end
    depth = longest + 64;
    cycles = depth + longest;

    // Make the patterns
    // A one and then a zero walk across the first 32 bits, at a place that
    // differs by port, and random bits follow, so a swapped or shortened chain
    // shows within a few bits.
    for (port = 0; port < PORTS; port = port + 1) begin
      state = 32'h2545f491 ^ (port * 32'h9e3779b9);
      for (bit_index = 0; bit_index < depth; bit_index = bit_index + 1) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        if (bit_index < 16)
          pattern[port*MAX_DEPTH + bit_index] = (bit_index == port % 16);
        else if (bit_index < 32)
          pattern[port*MAX_DEPTH + bit_index] = (bit_index - 16 != port % 16);
        else
          pattern[port*MAX_DEPTH + bit_index] = state[7];
      end
    end
    $display("scan: %0d chains, longest %0d flops, %0d pattern bits, %0d shift cycles", PORTS, longest, depth, cycles);

    // Shift
    // Each bit is applied while the clock is low and the outputs are strobed
    // just before the rising edge, so the bit applied before edge k leaves a
    // chain of length L before edge k + L.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (port = 0; port < PORTS; port = port + 1)
        scan_in[port] = (cycle < depth) ? pattern[port*MAX_DEPTH + cycle] : 1'b0;
      #(PERIOD_NS / 2.0 - 1.0);
      for (port = 0; port < PORTS; port = port + 1) begin
        if (cycle >= length[port] && cycle - length[port] < depth) begin
          expected = pattern[port*MAX_DEPTH + cycle - length[port]] ^ invert[port];
          checked[port] = checked[port] + 1;
          if (scan_out[port] !== expected) begin
            if (mismatches[port] < 3)
              $display("scan: chain at port %0d: bit %0d read %b, expected %b at cycle %0d",
                       port, cycle - length[port], scan_out[port], expected, cycle);
            mismatches[port] = mismatches[port] + 1;
          end
        end
      end
      #1.0;
      clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      if (cycle % 500 == 499)
        $display("scan: %0d of %0d cycles shifted", cycle + 1, cycles);
    end

    // Report each chain
    failed_chains = 0;
    for (port = 0; port < PORTS; port = port + 1) begin
      if (mismatches[port] != 0 || checked[port] != depth)
        failed_chains = failed_chains + 1;
      $display("scan: chain scan_in[%0d] to scan_out[%0d] length %0d %s: %0d bits checked, %0d mismatches: %s",
               port, port, length[port], invert[port] ? "inverting" : "non-inverting",
               checked[port], mismatches[port],
               (mismatches[port] == 0 && checked[port] == depth) ? "PASS" : "FAIL");
    end
    $display("scan: %s", failed_chains == 0 ? "SCAN PASS" : "SCAN FAIL");
    $finish;
  end

endmodule
