// Scan pattern bench of both levels

`timescale 1ns/1ps

module scan_pattern_tb;

  // Sizes, timing, the design under test and the scan cells
  // The runner writes these includes into its output folder from the STIL
  // file: bench_sizes.vh gives INPUTS, STROBED, CELLS and the event times,
  // bench_dut.vh the instance, bench_cells.vh the forcing and spoiling tasks.
  `include "bench_sizes.vh"

  reg  [INPUTS-1:0]  input_bits;
  wire [STROBED-1:0] strobed_bits;
  reg  [INPUTS-1:0]  levels;
  reg  [INPUTS-1:0]  pulses;
  reg  [STROBED-1:0] expected_outputs;
  reg  [STROBED-1:0] care_outputs;
  integer            care_count;
  reg  [CELLS-1:0]   load_bits;
  reg  [CELLS-1:0]   expected_cells;
  wire [CELLS-1:0]   observed;
  reg  [CELLS-1:0]   observed_now;
  reg  [4095:0]      mode;
  reg  [4095:0]      setup_file;
  reg  [4095:0]      data_file;
  reg  [4095:0]      report_file;
  integer            setup_handle;
  integer            data_handle;
  integer            report_handle;
  integer            count;
  integer            index;
  integer            pattern;
  integer            vectors;
  integer            vector_number;
  integer            column;
  integer            compared;
  integer            mismatches;
  integer            strobe_mismatches;
  integer            strobes;
  integer            strobes_before;
  integer            strobe_mismatches_before;
  integer            patterns_done;
  integer            load_errors;
  integer            status;

  `include "bench_dut.vh"
  `include "bench_cells.vh"

  // Apply one vector
  // Inputs change at the start of the period with every pulsed input low,
  // the strobed outputs are compared at the strobe, and each pulsed input
  // is high from its rise to its fall. The columns are searched one by one
  // only when the masked comparison of the whole word fails, because a loop
  // over every output in every vector slows the serial runs.
  task apply_vector;
    begin
      input_bits = levels & ~pulses;
      #(STROBE_NS);
      strobes = strobes + care_count;
      if (((strobed_bits ^ expected_outputs) & care_outputs) !== {STROBED{1'b0}})
        for (column = 0; column < STROBED; column = column + 1)
          if (care_outputs[column] && strobed_bits[column] !== expected_outputs[column]) begin
            strobe_mismatches = strobe_mismatches + 1;
            $fdisplay(report_handle, "strobe %0d %0d %b %b", vector_number, column, expected_outputs[column],
                      strobed_bits[column]);
          end
      #(RISE_NS - STROBE_NS);
      input_bits = input_bits | pulses;
      #(FALL_NS - RISE_NS);
      input_bits = input_bits & ~pulses;
      #(PERIOD_NS - FALL_NS);
      vector_number = vector_number + 1;
    end
  endtask

  // Read one vector line: levels, pulses, expected strobes, strobe mask and strobe count
  task read_vector(input integer handle);
    begin
      status = $fscanf(handle, "%b %b %b %b %d\n", levels, pulses, expected_outputs, care_outputs, care_count);
      if (status != 5) begin
        $display("bench: FAIL vector %0d not read", vector_number);
        $finish;
      end
    end
  endtask

  // Load every scan cell at once
  // Every cell sees its value at its scan input while the shift vector's
  // clocks rise, and its own scan input again while they are high, so that
  // the latches open in the high phase take the loaded values. Elements
  // clocked by the edge that are not scan cells are spoiled to X, as the
  // pattern generator assumes after a serial load.
  task forced_load;
    begin
      input_bits = levels & ~pulses;
      force_cells;
      #(RISE_NS / 2.0);
      record_clocks;
      #(RISE_NS / 2.0);
      input_bits = input_bits | pulses;
      #((FALL_NS - RISE_NS) / 4.0);
      release_cells;
      spoil_clocked;
      #((FALL_NS - RISE_NS) * 3.0 / 4.0);
      input_bits = input_bits & ~pulses;
      #(PERIOD_NS - FALL_NS);
      vector_number = vector_number + 1;
    end
  endtask

  initial begin
    input_bits = {INPUTS{1'b0}};
    strobes = 0;
    strobe_mismatches = 0;
    patterns_done = 0;
    load_errors = 0;
    vector_number = 0;
    if (!$value$plusargs("mode=%s", mode) || !$value$plusargs("setup=%s", setup_file) ||
        !$value$plusargs("data=%s", data_file) || !$value$plusargs("report=%s", report_file)) begin
      $display("bench: FAIL plusargs mode, setup, data and report are needed");
      $finish;
    end
    setup_handle = $fopen(setup_file, "r");
    data_handle = $fopen(data_file, "r");
    report_handle = $fopen(report_file, "w");
    if (setup_handle == 0 || data_handle == 0 || report_handle == 0) begin
      $display("bench: FAIL cannot open the setup, data or report file");
      $finish;
    end
    init_cells;

    // Run the test setup
    status = $fscanf(setup_handle, "%d\n", count);
    $display("bench: test setup of %0d vectors", count);
    $fflush;
    for (index = 0; index < count; index = index + 1) begin
      read_vector(setup_handle);
      apply_vector;
    end

    // Play the serial vectors
    if (mode == "serial") begin
      status = $fscanf(data_handle, "%d\n", count);
      $display("bench: %0d serial vectors", count);
      for (index = 0; index < count; index = index + 1) begin
        read_vector(data_handle);
        apply_vector;
        if (index % 2000 == 1999) begin
          $display("bench: %0d vectors, %0d strobes, %0d mismatches", index + 1, strobes, strobe_mismatches);
          $fflush;
        end
      end
      $display("bench: DONE %0d vectors, %0d strobes, %0d mismatches", vector_number, strobes, strobe_mismatches);
    end

    // Load, capture and compare each forced pattern
    else begin
      while ($fscanf(data_handle, "%d %d\n", pattern, vectors) == 2) begin
        status = $fscanf(data_handle, "%b\n%b\n", load_bits, expected_cells);
        if (status != 2) begin
          $display("bench: FAIL pattern %0d not read", pattern);
          $finish;
        end
        read_vector(data_handle);
        forced_load;
        strobes_before = strobes;
        strobe_mismatches_before = strobe_mismatches;

        // Check that every cell took its load
        // The cells are read into a register first, because reading one
        // bit of the observed wire at a time is slow.
        observed_now = observed;
        if (observed_now !== load_bits)
          for (index = 0; index < CELLS; index = index + 1)
            if (observed_now[index] !== load_bits[index]) begin
              load_errors = load_errors + 1;
              $fdisplay(report_handle, "load %0d %0d %b %b", pattern, index, load_bits[index], observed_now[index]);
            end
        for (index = 0; index < vectors; index = index + 1) begin
          read_vector(data_handle);
          apply_vector;
        end
        compared = 0;
        mismatches = 0;
        observed_now = observed;
        for (index = 0; index < CELLS; index = index + 1)
          if (expected_cells[index] !== 1'bx) begin
            compared = compared + 1;
            if (observed_now[index] !== expected_cells[index]) begin
              mismatches = mismatches + 1;
              $fdisplay(report_handle, "mismatch %0d %0d %b %b", pattern, index, expected_cells[index],
                        observed_now[index]);
            end
          end
        $fdisplay(report_handle, "simulated %0d %b", pattern, observed_now);
        $fdisplay(report_handle, "pattern %0d %0d %0d %0d %0d", pattern, compared, mismatches,
                  strobes - strobes_before, strobe_mismatches - strobe_mismatches_before);
        $display("bench: pattern %0d: %0d cells compared, %0d mismatches, %0d outputs strobed, %0d output mismatches",
                 pattern, compared, mismatches, strobes - strobes_before, strobe_mismatches - strobe_mismatches_before);
        $fflush;
        patterns_done = patterns_done + 1;
      end
      $display("bench: DONE %0d patterns, %0d load errors, %0d strobes, %0d strobe mismatches", patterns_done,
               load_errors, strobes, strobe_mismatches);
    end
    $fclose(report_handle);
    $finish;
  end

endmodule
