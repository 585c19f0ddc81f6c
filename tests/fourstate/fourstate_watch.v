// Unknown-value watch of one signal

`timescale 1ns/100fs

module fourstate_watch #(
  parameter NAME   = "signal",
  parameter KIND   = "output",
  parameter WIDTH  = 1,
  parameter JUDGED = 1
) (
  input  wire             clk,
  input  wire             checking,
  input  wire             report,
  input  wire [WIDTH-1:0] value
);

  integer samples;
  integer unknown_samples;
  integer unknown_bits;
  integer bit_index;
  realtime last_unknown;
  reg      seen_unknown;

  initial begin
    samples = 0;
    unknown_samples = 0;
    seen_unknown = 1'b0;
    last_unknown = 0.0;
  end

  // Sample on each rising edge of the sampling clock
  always @(posedge clk) begin
    if (^value === 1'bx) begin
      seen_unknown = 1'b1;
      last_unknown = $realtime;
      if (checking) begin
        if (unknown_samples == 0) begin
          unknown_bits = 0;
          for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1)
            if (value[bit_index] === 1'bx || value[bit_index] === 1'bz)
              unknown_bits = unknown_bits + 1;
          if (JUDGED)
            $display("fourstate: %0s %0s unknown at %0.1f ns after reset (%0d of %0d bits)",
                     KIND, NAME, $realtime, unknown_bits, WIDTH);
        end
        unknown_samples = unknown_samples + 1;
      end
    end
    if (checking)
      samples = samples + 1;
  end

  // Report at the end
  always @(posedge report) begin
    if (!JUDGED)
      $display("fourstate: %0s %0s: not judged, %0s after reset (%0d of %0d samples unknown)",
               KIND, NAME, unknown_samples != 0 ? "unknown" : "known", unknown_samples, samples);
    else if (samples == 0)
      $display("fourstate: %0s %0s: never sampled: FAIL", KIND, NAME);
    else if (unknown_samples != 0)
      $display("fourstate: %0s %0s: unknown in %0d of %0d samples after reset: FAIL",
               KIND, NAME, unknown_samples, samples);
    else if (seen_unknown)
      $display("fourstate: %0s %0s: last unknown at %0.1f ns, known in %0d samples after reset: PASS",
               KIND, NAME, last_unknown, samples);
    else
      $display("fourstate: %0s %0s: never unknown, known in %0d samples after reset: PASS",
               KIND, NAME, samples);
  end

endmodule
