// Channel partition testbench

`timescale 1ns / 1ps

module rfdac_channel_tb;

  localparam integer RESET_CYCLES = 128;
  localparam integer LATENCY = 16;
  localparam integer MAX_CYCLES = 40000;
  localparam integer MAX_LINES = 4096;
  localparam integer REPORT_LIMIT = 20;
  localparam [31:0]  ALL = 32'hffffffff;

  // Partition addresses and table seeds
  localparam [11:0] ADDR_COMMAND = 12'h000;
  localparam [11:0] ADDR_STATUS = 12'h001;
  localparam [11:0] ADDR_INFO = 12'h002;
  localparam [11:0] ADDR_COEF = 12'h010;
  localparam [31:0] SALT_A = 32'h0000a000;
  localparam [31:0] SALT_B = 32'h0000b000;

  // Clock and reset
  real    period_ns;
  reg     core_clk;
  reg     core_rst_n;
  integer edges;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.9042;
      $display("note: no +period_ns, core_clk runs at %0.4f ns", period_ns);
    end
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = !core_clk;
  end

  initial edges = 0;

  always @(posedge core_clk)
    edges <= edges + 1;

  // Ports of the partition
  reg         smp_valid;
  reg  [15:0] smp_i;
  reg  [15:0] smp_q;
  reg         cfg_valid;
  reg         cfg_write;
  reg  [11:0] cfg_addr;
  reg  [31:0] cfg_wdata;
  reg         bist_mode;
  reg         bist_valid;
  reg         bist_write;
  reg  [7:0]  bist_addr;
  reg         bist_data;
  reg         bist_compare;
  reg         bist_clear;
  reg         test_mode;
  reg         scan_en;
  reg  [3:0]  scan_in;
  wire [30:0] code_i_unary;
  wire        code_i_sign;
  wire [30:0] code_q_unary;
  wire        code_q_sign;
  wire [15:0] code_trim_i;
  wire [15:0] code_trim_q;
  wire        cfg_rvalid;
  wire [31:0] cfg_rdata;
  wire        cfg_error;
  wire [1:0]  sts_overload;
  wire [7:0]  bist_fail;
  wire [3:0]  scan_out;

  rfdac_channel dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .smp_valid    (smp_valid),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .code_i_unary (code_i_unary),
    .code_i_sign  (code_i_sign),
    .code_q_unary (code_q_unary),
    .code_q_sign  (code_q_sign),
    .code_trim_i  (code_trim_i),
    .code_trim_q  (code_trim_q),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rdata    (cfg_rdata),
    .cfg_error    (cfg_error),
    .sts_overload (sts_overload),
    .bist_mode    (bist_mode),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Reference model
  reg  [2:0]  model_taps;
  reg         taps_known;
  reg  [7:0]  stuck_mask;
  reg  [4:0]  stuck_bit;
  wire [30:0] exp_i_unary;
  wire        exp_i_sign;
  wire [30:0] exp_q_unary;
  wire        exp_q_sign;
  wire [15:0] exp_trim_i;
  wire [15:0] exp_trim_q;
  wire        exp_trim_known;
  wire        exp_rvalid;
  wire [31:0] exp_rdata;
  wire [31:0] exp_rmask;
  wire        exp_error;
  wire [1:0]  exp_flag_set;
  wire [1:0]  exp_flag_clear;
  wire [7:0]  exp_fail;
  wire        exp_fail_known;
  wire [31:0] model_release;

  rfdac_channel_ref model (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .test_mode           (test_mode),
    .taps                (model_taps),
    .stuck_mask          (stuck_mask),
    .stuck_bit           (stuck_bit),
    .smp_valid           (smp_valid),
    .smp_i               (smp_i),
    .smp_q               (smp_q),
    .cfg_valid           (cfg_valid),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .bist_mode           (bist_mode),
    .bist_valid          (bist_valid),
    .bist_write          (bist_write),
    .bist_addr           (bist_addr),
    .bist_data           (bist_data),
    .bist_compare        (bist_compare),
    .bist_clear          (bist_clear),
    .code_i_unary        (exp_i_unary),
    .code_i_sign         (exp_i_sign),
    .code_q_unary        (exp_q_unary),
    .code_q_sign         (exp_q_sign),
    .code_trim_i         (exp_trim_i),
    .code_trim_q         (exp_trim_q),
    .trim_known          (exp_trim_known),
    .cfg_rvalid          (exp_rvalid),
    .cfg_rdata           (exp_rdata),
    .cfg_rmask           (exp_rmask),
    .cfg_error           (exp_error),
    .overload_must_set   (exp_flag_set),
    .overload_must_clear (exp_flag_clear),
    .bist_fail           (exp_fail),
    .bist_fail_known     (exp_fail_known),
    .release_edge        (model_release)
  );

  // Run state
  string  test_name;
  integer failures;
  reg     checking;

  task fail(input string text);
    begin
      failures = failures + 1;
      if (failures <= REPORT_LIMIT)
        $display("FAIL cycle %0d: %s", edges, text);
    end
  endtask

  // Watchdog
  always @(posedge core_clk) begin
    if (edges > MAX_CYCLES) begin
      $display("FAIL watchdog: %0d cycles without an end", edges);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Vector files
  reg  [39:0]  stim_mem [0:MAX_LINES - 1];
  reg  [99:0]  expect_mem [0:MAX_LINES - 1];
  reg  [19:0]  coef_mem [0:15];
  reg  [35:0]  table_mem [0:1023];
  reg  [3:0]   flags_mem [0:0];
  integer      vector_lines;

  task load_case(input string name);
    string  stem;
    integer line;
    integer expect_lines;
    begin
      stem = $sformatf("tests/cases/chan_%s_t%0d", name, model_taps);
      for (line = 0; line < MAX_LINES; line = line + 1) begin
        stim_mem[line] = {4'hf, 36'd0};
        expect_mem[line] = {4'hf, 96'd0};
      end
      for (line = 0; line < 1024; line = line + 1)
        table_mem[line] = {4'hf, 32'd0};
      for (line = 0; line < 16; line = line + 1)
        coef_mem[line] = {4'hf, 16'd0};
      flags_mem[0] = 4'hf;
      $readmemh({stem, "_stim.hex"}, stim_mem);
      $readmemh({stem, "_expect.hex"}, expect_mem);
      $readmemh({stem, "_coef.hex"}, coef_mem);
      $readmemh({stem, "_flags.hex"}, flags_mem);
      $readmemh($sformatf("tests/cases/table_%s_t%0d.hex", name, model_taps), table_mem);
      vector_lines = 0;
      while (vector_lines < MAX_LINES && stim_mem[vector_lines][39:36] == 4'h0)
        vector_lines = vector_lines + 1;
      expect_lines = 0;
      while (expect_lines < MAX_LINES && expect_mem[expect_lines][99:96] == 4'h0)
        expect_lines = expect_lines + 1;
      if (vector_lines == 0 || expect_lines != vector_lines)
        fail($sformatf("%s: %0d stimulus lines and %0d expected lines", stem, vector_lines, expect_lines));
      if (table_mem[1023][35:32] != 4'h0)
        fail($sformatf("table of %s is short", name));
      for (line = 0; line < 16; line = line + 1)
        if (coef_mem[line][19:16] != 4'h0)
          fail($sformatf("%s_coef.hex is short", stem));
      if (flags_mem[0][3:2] != 2'b00)
        fail($sformatf("%s_flags.hex is missing", stem));
      $display("loaded %s: %0d lines", stem, vector_lines);
    end
  endtask

  // Expected answers queued by the tasks, indexed by the cycle they are due
  reg          slot_valid [0:15];
  reg          slot_error [0:15];
  reg  [31:0]  slot_data [0:15];
  reg  [31:0]  slot_mask [0:15];
  reg  [11:0]  slot_addr [0:15];

  // Vector playback state
  integer vector_start;
  real    vector_start_ns;
  real    vector_end_ns;
  reg     vector_on;
  integer vector_matched;
  integer vector_window;
  integer trim_skipped;

  // Sample driver modes
  localparam integer SAMPLES_IDLE = 0;
  localparam integer SAMPLES_VECTOR = 1;
  localparam integer SAMPLES_RANDOM = 2;
  localparam integer SAMPLES_EVERY = 3;
  localparam integer SAMPLES_ZERO = 4;
  localparam integer SAMPLES_CONSTANT = 5;
  reg [15:0] constant_i;
  reg [15:0] constant_q;
  integer sample_mode;
  integer sample_amplitude;
  integer sample_phase;

  // A negative amplitude gives full-scale samples of random sign
  localparam integer FULL_SCALE = -1;

  function [15:0] random_sample(input integer amplitude);
    integer value;
    begin
      if (amplitude < 0) begin
        random_sample = ($urandom % 2) ? 16'h7fff : 16'h8001;
      end else begin
        value = $urandom % (2 * amplitude + 1);
        random_sample = value - amplitude;
      end
    end
  endfunction

  task drive_samples;
    integer index;
    begin
      smp_valid = 1'b0;
      smp_i = $urandom;
      smp_q = $urandom;
      if (sample_mode == SAMPLES_VECTOR) begin
        index = edges - vector_start;
        if (index >= 0 && index < vector_lines) begin
          smp_valid = stim_mem[index][32];
          smp_i = stim_mem[index][31:16];
          smp_q = stim_mem[index][15:0];
        end
      end else if (sample_mode == SAMPLES_RANDOM) begin
        sample_phase = (sample_phase == 2) ? 0 : sample_phase + 1;
        if (sample_phase == 0) begin
          smp_valid = 1'b1;
          smp_i = random_sample(sample_amplitude);
          smp_q = random_sample(sample_amplitude);
        end
      end else if (sample_mode == SAMPLES_ZERO || sample_mode == SAMPLES_CONSTANT) begin
        sample_phase = (sample_phase == 2) ? 0 : sample_phase + 1;
        if (sample_phase == 0) begin
          smp_valid = 1'b1;
          smp_i = (sample_mode == SAMPLES_ZERO) ? 16'd0 : constant_i;
          smp_q = (sample_mode == SAMPLES_ZERO) ? 16'd0 : constant_q;
        end
      end else if (sample_mode == SAMPLES_EVERY) begin
        smp_valid = 1'b1;
        smp_i = random_sample(sample_amplitude);
        smp_q = random_sample(sample_amplitude);
      end
    end
  endtask

  // Advance to the next falling edge, where every input of the partition changes
  task step;
    begin
      @(negedge core_clk);
      drive_samples;
    end
  endtask

  // Compare every output with the model at the falling edge
  reg [63:0] dut_codes;
  reg [63:0] exp_codes;
  integer    slot;
  integer    line;
  reg [95:0] dut_word;

  always @(negedge core_clk) begin
    if (checking) begin
      dut_codes = {code_q_sign, code_q_unary, code_i_sign, code_i_unary};
      exp_codes = {exp_q_sign, exp_q_unary, exp_i_sign, exp_i_unary};
      if (dut_codes !== exp_codes)
        fail($sformatf("codes %h, model %h", dut_codes, exp_codes));

      if (exp_trim_known) begin
        if ({code_trim_q, code_trim_i} !== {exp_trim_q, exp_trim_i})
          fail($sformatf("trim %h, model %h", {code_trim_q, code_trim_i}, {exp_trim_q, exp_trim_i}));
      end else begin
        trim_skipped = trim_skipped + 1;
      end

      if (cfg_rvalid !== exp_rvalid)
        fail($sformatf("cfg_rvalid %b, model %b", cfg_rvalid, exp_rvalid));
      if (exp_rvalid && taps_known) begin
        if ((cfg_rdata & exp_rmask) !== (exp_rdata & exp_rmask))
          fail($sformatf("cfg_rdata %h, model %h (mask %h)", cfg_rdata, exp_rdata, exp_rmask));
        if (cfg_error !== exp_error)
          fail($sformatf("cfg_error %b, model %b", cfg_error, exp_error));
      end
      if (model.rst && (cfg_rdata !== 32'd0 || cfg_error !== 1'b0))
        fail($sformatf("answer in reset: cfg_rdata %h cfg_error %b", cfg_rdata, cfg_error));

      if ((exp_flag_set & ~sts_overload) != 2'b00 || (exp_flag_clear & sts_overload) != 2'b00 ||
          ^sts_overload === 1'bx)
        fail($sformatf("sts_overload %b, model must set %b, must clear %b", sts_overload, exp_flag_set,
                       exp_flag_clear));

      if (exp_fail_known && bist_fail !== exp_fail)
        fail($sformatf("bist_fail %b, model %b", bist_fail, exp_fail));
    end

    // Answers that a task queued
    slot = edges % 16;
    if (slot_valid[slot]) begin
      slot_valid[slot] = 1'b0;
      if (cfg_rvalid !== 1'b1)
        fail($sformatf("no answer to the access at %h", slot_addr[slot]));
      else if (cfg_error !== slot_error[slot])
        fail($sformatf("access at %h: cfg_error %b, expected %b", slot_addr[slot], cfg_error, slot_error[slot]));
      else if ((cfg_rdata & slot_mask[slot]) !== (slot_data[slot] & slot_mask[slot]))
        fail($sformatf("access at %h: cfg_rdata %h, expected %h", slot_addr[slot], cfg_rdata, slot_data[slot]));
    end

    // Compare with the expected vectors
    if (vector_on) begin
      line = edges - vector_start - LATENCY - 1;
      if (line >= 0 && line < vector_lines) begin
        dut_word = {code_trim_q, code_trim_i, code_q_sign, code_q_unary, code_i_sign, code_i_unary};
        vector_window = vector_window + 1;
        if (dut_word === expect_mem[line][95:0])
          vector_matched = vector_matched + 1;
        else
          fail($sformatf("line %0d: outputs %h, expected %h", line, dut_word, expect_mem[line][95:0]));
      end
    end
  end

  // Cycle and access helpers, called at a falling edge
  task cycles(input integer count);
    begin
      repeat (count) step;
    end
  endtask

  task cfg_idle;
    begin
      cfg_valid = 1'b0;
      cfg_write = $urandom;
      cfg_addr = $urandom;
      cfg_wdata = $urandom;
    end
  endtask

  task cfg_put(input reg write, input [11:0] addr, input [31:0] wdata);
    begin
      cfg_valid = 1'b1;
      cfg_write = write;
      cfg_addr = addr;
      cfg_wdata = wdata;
      step;
      cfg_idle;
    end
  endtask

  // Issue an access and expect its answer three cycles later
  task cfg_expect(input reg write, input [11:0] addr, input [31:0] wdata, input reg error,
                  input [31:0] rdata, input [31:0] mask);
    integer due;
    begin
      due = (edges + 3) % 16;
      slot_valid[due] = 1'b1;
      slot_error[due] = error;
      slot_data[due] = rdata;
      slot_mask[due] = mask;
      slot_addr[due] = addr;
      cfg_put(write, addr, wdata);
    end
  endtask

  task cfg_read(input [11:0] addr, output [31:0] rdata, output reg error);
    begin
      cfg_put(1'b0, addr, 32'd0);
      cycles(2);
      if (cfg_rvalid !== 1'b1)
        fail($sformatf("no answer to the read of %h", addr));
      rdata = cfg_rdata;
      error = cfg_error;
    end
  endtask

  // Reset helpers
  task reset_assert;
    begin
      core_rst_n = 1'b0;
    end
  endtask

  // Release the reset and return at the falling edge whose access is the first one accepted
  task reset_release;
    integer released;
    begin
      core_rst_n = 1'b1;
      released = edges;
      cycles(5);
      if (model_release != released + 6)
        fail($sformatf("model leaves reset at edge %0d, not %0d", model_release, released + 6));
    end
  endtask

  task reset_pulse;
    begin
      reset_assert;
      cycles(RESET_CYCLES);
      reset_release;
    end
  endtask

  // Table contents used by the runs
  function [31:0] mix(input [31:0] value);
    reg [31:0] x;
    begin
      x = value * 32'h9e3779b1;
      x = x ^ (x >> 15);
      x = x * 32'h85ebca6b;
      mix = x ^ (x >> 13);
    end
  endfunction

  task load_bank(input reg bank, input [31:0] salt);
    integer word;
    begin
      for (word = 0; word < 1024; word = word + 1)
        cfg_expect(1'b1, {1'b1, bank, word[9:0]}, mix(word + salt), 1'b0, 32'd0, ALL);
    end
  endtask

  task load_bank_from_file(input reg bank);
    integer word;
    begin
      for (word = 0; word < 1024; word = word + 1)
        cfg_expect(1'b1, {1'b1, bank, word[9:0]}, table_mem[word][31:0], 1'b0, 32'd0, ALL);
    end
  endtask

  task check_bank(input reg bank, input [31:0] salt);
    integer word;
    begin
      for (word = 0; word < 1024; word = word + 1)
        cfg_expect(1'b0, {1'b1, bank, word[9:0]}, $urandom, 1'b0, mix(word + salt), ALL);
    end
  endtask

  task write_coefficients_from_file;
    integer index;
    begin
      for (index = 0; index < 4 * model_taps; index = index + 1)
        cfg_expect(1'b1, ADDR_COEF + index, {$urandom, coef_mem[index][15:0]}, 1'b0, 32'd0, ALL);
      for (index = 4 * model_taps; index < 16; index = index + 1)
        if (coef_mem[index][15:0] != 16'd0)
          fail($sformatf("coefficient line %0d is not 0 for %0d taps", index, model_taps));
    end
  endtask

  task write_random_coefficients(input integer magnitude);
    integer index;
    begin
      for (index = 0; index < 4 * model_taps; index = index + 1)
        cfg_expect(1'b1, ADDR_COEF + index, random_sample(magnitude), 1'b0, 32'd0, ALL);
    end
  endtask

  task command(input [1:0] bits);
    begin
      cfg_expect(1'b1, ADDR_COMMAND, {30'd0, bits}, 1'b0, 32'd0, ALL);
    end
  endtask

  // Configure as the expected vectors assume, then play them
  task play_case(input string name);
    begin
      load_case(name);
      load_bank_from_file(1'b1);
      command(2'b10);
      write_coefficients_from_file;
      command(2'b01);
      cycles(30);
      play_vectors;
    end
  endtask

  task play_vectors;
    begin
      vector_start = edges;
      vector_start_ns = $realtime;
      vector_matched = 0;
      vector_window = 0;
      vector_on = 1'b1;
      sample_mode = SAMPLES_VECTOR;
      drive_samples;
      cycles(vector_lines);
      vector_end_ns = $realtime;
      sample_mode = SAMPLES_IDLE;
      cycles(LATENCY + 1);
      vector_on = 1'b0;
      $display("played %0d lines: %0d matched", vector_lines, vector_matched);
    end
  endtask

  // Take the tap count from INFO; the model follows it, and the FIR results check it
  task check_taps;
    reg [31:0] data;
    reg        error;
    begin
      cfg_read(ADDR_INFO, data, error);
      if (error !== 1'b0 || data < 1 || data > 4)
        fail($sformatf("INFO reads %h error %b, not a tap count of 1 to 4", data, error));
      else
        model_taps = data;
      step;
      taps_known = 1'b1;
      $display("INFO: %0d taps", model_taps);
    end
  endtask

  // MBIST operations as the top's controller sends them. Outside bist_mode the
  // operation pins carry junk, which the partition must ignore.
  task bist_idle;
    begin
      bist_valid = bist_mode ? 1'b0 : $urandom;
      bist_write = $urandom;
      bist_compare = bist_mode ? 1'b0 : $urandom;
      bist_clear = 1'b0;
      bist_addr = $urandom;
      bist_data = $urandom;
    end
  endtask

  task bist_enter;
    begin
      bist_mode = 1'b1;
      bist_idle;
    end
  endtask

  task bist_leave;
    begin
      bist_mode = 1'b0;
      bist_idle;
    end
  endtask

  task bist_op(input reg write, input [7:0] addr, input reg data);
    begin
      bist_valid = 1'b1;
      bist_write = write;
      bist_addr = addr;
      bist_data = data;
      bist_compare = !write;
      step;
      bist_idle;
    end
  endtask

  task bist_pulse_clear;
    begin
      bist_clear = 1'b1;
      step;
      bist_clear = 1'b0;
    end
  endtask

  // March C- with a solid background: one element, ascending or descending
  task march_element(input reg descending, input integer reads, input reg read_value,
                     input integer writes, input reg write_value);
    integer count;
    reg [7:0] addr;
    begin
      for (count = 0; count < 256; count = count + 1) begin
        addr = descending ? 255 - count : count;
        if (reads > 0)
          bist_op(1'b0, addr, read_value);
        if (writes > 0)
          bist_op(1'b1, addr, write_value);
      end
    end
  endtask

  task march_c_minus;
    begin
      march_element(1'b0, 0, 1'b0, 1, 1'b0);
      march_element(1'b0, 1, 1'b0, 1, 1'b1);
      march_element(1'b0, 1, 1'b1, 1, 1'b0);
      march_element(1'b1, 1, 1'b0, 1, 1'b1);
      march_element(1'b1, 1, 1'b1, 1, 1'b0);
      march_element(1'b0, 1, 1'b0, 0, 1'b0);
    end
  endtask

  // Expected fail bits of a stuck bit, by the wrapper names that the macro model matches
  function [7:0] stuck_macros(input string pattern);
    string  name;
    integer macro;
    integer index;
    begin
      stuck_macros = 8'd0;
      for (macro = 0; macro < 8; macro = macro + 1) begin
        name = $sformatf("rfdac_channel_tb.dut.u_lut.u_ram_%s%0d.u_macro", (macro < 4) ? "a" : "b", macro % 4);
        for (index = 0; index + pattern.len() <= name.len(); index = index + 1)
          if (name.substr(index, index + pattern.len() - 1) == pattern)
            stuck_macros[macro] = 1'b1;
      end
    end
  endfunction

  reg active_bank;

  task swap;
    begin
      command(2'b10);
      active_bank = !active_bank;
    end
  endtask

  task write_gain(input [15:0] gain);
    integer index;
    begin
      for (index = 0; index < 4 * model_taps; index = index + 1)
        cfg_expect(1'b1, ADDR_COEF + index, ((index == 0) || (index == 3)) ? gain : 16'd0, 1'b0, 32'd0, ALL);
    end
  endtask

  task expect_overload(input [1:0] flags);
    begin
      if (sts_overload !== flags)
        fail($sformatf("sts_overload %b, expected %b", sts_overload, flags));
      cfg_expect(1'b0, ADDR_STATUS, 32'd0, 1'b0, {29'd0, flags, active_bank}, 32'h0000000f);
      cycles(3);
    end
  endtask

  function [15:0] digit_cover(input integer index);
    begin
      case (index)
        0: digit_cover = 16'h980e;
        1: digit_cover = 16'hcbe5;
        2: digit_cover = 16'h5550;
        3: digit_cover = 16'hee37;
        4: digit_cover = 16'h269a;
        5: digit_cover = 16'h7dbc;
        6: digit_cover = 16'hf0c3;
        7: digit_cover = 16'h0329;
        default: digit_cover = 16'hbd7b;
      endcase
    end
  endfunction

  // Sustained traffic from the vectors, with the latency measured on a probe
  task run_workload;
    integer probe_edge;
    integer change_edge;
    integer waited;
    begin
      check_taps;

      // Measure the latency of one full-scale sample from the reset state
      $display("cycle %0d: measure the latency of one full-scale sample from the reset state", edges);
      cycles(30);
      smp_valid = 1'b1;
      smp_i = 16'h7fff;
      smp_q = 16'h8000;
      probe_edge = edges + 1;
      change_edge = -1;
      for (waited = 0; waited < 40 && change_edge < 0; waited = waited + 1) begin
        step;
        if ({code_q_sign, code_q_unary, code_i_sign, code_i_unary} !== 64'd0)
          change_edge = edges;
      end
      if (change_edge < 0) begin
        fail("the latency probe shows no code");
      end else begin
        $display("FIGURE latency_cycles %0d", change_edge - probe_edge);
        if (change_edge - probe_edge != LATENCY)
          fail($sformatf("latency %0d cycles, the specification's is %0d", change_edge - probe_edge, LATENCY));
      end
      cycles(30);
      reset_pulse;

      // Play the workload and count the code pairs that match
      $display("cycle %0d: play the workload and count the code pairs that match", edges);
      play_case("workload");
      cycles(10);
      if (sts_overload !== flags_mem[0][1:0])
        fail($sformatf("sts_overload %b after the workload, expected %b", sts_overload, flags_mem[0][1:0]));
      cfg_put(1'b0, ADDR_STATUS, 32'd0);
      cycles(3);
      $display("FIGURE code_pairs_per_cycle %0.4f", (vector_window > 0) ? (1.0 * vector_matched) / vector_window : 0.0);
      $display("FIGURE workload_start_ns %0.1f", vector_start_ns);
      $display("FIGURE workload_end_ns %0.1f", vector_end_ns);
      if (vector_window != vector_lines)
        fail($sformatf("window of %0d cycles for %0d lines", vector_window, vector_lines));
    end
  endtask

  // Full-scale vectors: outputs, sticky flags and their clearing
  task run_overload;
    begin
      check_taps;
      play_case("fullscale");
      cycles(20);
      if (flags_mem[0][1:0] != 2'b11)
        fail($sformatf("the full-scale case ends with flags %b", flags_mem[0][1:0]));
      active_bank = 1'b1;
      expect_overload(2'b11);

      // Flags stick while zero samples follow
      $display("cycle %0d: flags stick while zero samples follow", edges);
      sample_mode = SAMPLES_ZERO;
      cycles(300);
      expect_overload(2'b11);

      // Clear one rail, then the other
      $display("cycle %0d: clear one rail, then the other", edges);
      cfg_expect(1'b1, ADDR_STATUS, 32'h0000000b, 1'b0, 32'd0, ALL);
      cycles(8);
      expect_overload(2'b10);
      cfg_expect(1'b1, ADDR_STATUS, 32'h00000004, 1'b0, 32'd0, ALL);
      cycles(8);
      expect_overload(2'b00);

      // Set again by full-scale traffic at twice the gain, then cleared while it runs
      $display("cycle %0d: set again at twice the gain, then cleared while traffic runs", edges);
      write_gain(16'h7fff);
      command(2'b01);
      sample_mode = SAMPLES_RANDOM;
      sample_amplitude = FULL_SCALE;
      cycles(200);
      expect_overload(2'b11);
      cfg_expect(1'b1, ADDR_STATUS, 32'h00000006, 1'b0, 32'd0, ALL);
      cycles(100);
      sample_mode = SAMPLES_ZERO;
      cycles(40);
      expect_overload(2'b11);
      cfg_expect(1'b1, ADDR_STATUS, 32'h00000006, 1'b0, 32'd0, ALL);
      cycles(8);
      expect_overload(2'b00);
    end
  endtask

  // Resets at the minimum length: mid-traffic, around an access, and the first cycles after release
  task run_reset;
    integer offset;
    integer kind;
    integer word;
    integer round;
    integer issue_edge;
    integer assert_edge;
    reg     answered;
    reg [31:0] old_value;
    reg [31:0] new_value;
    reg [31:0] data;
    reg        error;
    begin
      check_taps;
      load_case("passthru");
      for (word = 0; word < 16; word = word + 1)
        if (coef_mem[word][15:0] != (((word == 0) || (word == 3)) ? 16'h4000 : 16'h0000))
          fail("the pass-through case does not use the reset coefficients");

      // Leave bank B active, with other words and coefficients than after reset
      $display("cycle %0d: bank B active, coefficients away from reset values", edges);
      load_bank(1'b1, SALT_B);
      swap;
      load_bank_from_file(1'b0);
      write_random_coefficients(16000);
      command(2'b01);
      write_random_coefficients(16000);

      // Reset in mid-traffic; samples and accesses during reset are dropped
      $display("cycle %0d: reset in mid-traffic", edges);
      sample_mode = SAMPLES_RANDOM;
      sample_amplitude = 30000;
      cycles(150);
      assert_edge = edges;
      reset_assert;
      sample_mode = SAMPLES_EVERY;
      while (edges < assert_edge + RESET_CYCLES) begin
        if (edges >= assert_edge + 3) begin
          cfg_valid = 1'b1;
          cfg_write = $urandom;
          case ($urandom % 4)
            0: cfg_addr = ADDR_COMMAND;
            1: cfg_addr = ADDR_STATUS;
            2: cfg_addr = ADDR_COEF + ($urandom % (4 * model_taps));
            default: cfg_addr = 12'hc00 + ($urandom % 1024);
          endcase
          cfg_wdata = $urandom;
        end
        step;
        cfg_idle;
      end
      active_bank = 1'b0;
      reset_release;
      sample_mode = SAMPLES_IDLE;
      play_vectors;

      // Registers are back at their reset values
      $display("cycle %0d: registers are back at their reset values", edges);
      cfg_expect(1'b0, ADDR_STATUS, 32'd0, 1'b0, 32'd0, ALL);
      for (word = 0; word < 16; word = word + 1)
        if (word < 4 * model_taps)
          cfg_expect(1'b0, ADDR_COEF + word, 32'd0, 1'b0, {16'd0, coef_mem[word][15:0]}, ALL);
      cycles(4);

      // Reset asserted in each cycle around a table access
      $display("cycle %0d: reset asserted in each cycle around a table access", edges);
      sample_mode = SAMPLES_RANDOM;
      round = 0;
      for (offset = -3; offset <= 4; offset = offset + 1) begin
        for (kind = 0; kind < 2; kind = kind + 1) begin
          word = 64 + 8 * round;
          round = round + 1;
          old_value = mix(word + SALT_B);
          new_value = ~mix(word + 32'h5eed);
          cycles(20);
          issue_edge = edges + 4;
          assert_edge = issue_edge + offset;
          answered = 1'b0;
          while (edges < assert_edge + RESET_CYCLES) begin
            if (edges == assert_edge)
              reset_assert;
            if (edges == issue_edge) begin
              cfg_valid = 1'b1;
              cfg_write = (kind == 0);
              cfg_addr = 12'hc00 + word;
              cfg_wdata = new_value;
            end
            step;
            cfg_idle;
            if (edges == issue_edge + 3)
              answered = cfg_rvalid;
          end
          reset_release;
          if (answered !== (offset >= 1))
            fail($sformatf("access %0d cycles before reset: answered %b", offset, answered));
          if (kind == 0 && (offset == -1 || offset == 0))
            model.table_known[1024 + word] = 1'b0;
          cfg_read(12'hc00 + word, data, error);
          if (kind == 0 && offset >= 1 && data !== new_value)
            fail($sformatf("write answered before reset is lost: %h", data));
          if ((kind == 1 || offset <= -2) && data !== old_value)
            fail($sformatf("dropped access changed the word: %h", data));
          if (data !== old_value && data !== new_value)
            fail($sformatf("word torn by reset: %h", data));
          if (kind == 0 && (offset == -1 || offset == 0)) begin
            $display("table write issued %0d cycles before the reset: %s", offset,
                     (data === new_value) ? "written" : "dropped");
            model.table_word[1024 + word] = data;
            model.table_known[1024 + word] = 1'b1;
          end
        end
      end

      // Accesses in each of the first cycles after release: writes, then reads
      $display("cycle %0d: accesses in each of the first cycles after release", edges);
      for (kind = 0; kind < 2; kind = kind + 1) begin
        reset_assert;
        cycles(RESET_CYCLES);
        core_rst_n = 1'b1;
        issue_edge = edges;
        for (round = 0; round < 8; round = round + 1) begin
          word = 300 + round;
          if (round >= 5)
            cfg_expect(kind == 0, 12'hc00 + word, ~mix(word + SALT_B), 1'b0,
                       (kind == 0) ? 32'd0 : mix(word + SALT_B), ALL);
          else
            cfg_put(kind == 0, 12'hc00 + word, ~mix(word + SALT_B));
        end
        if (model_release != issue_edge + 6)
          fail($sformatf("model leaves reset at edge %0d, not %0d", model_release, issue_edge + 6));
        cycles(4);
        for (round = 0; round < 8; round = round + 1) begin
          word = 300 + round;
          cfg_expect(1'b0, 12'hc00 + word, 32'd0, 1'b0,
                     (kind == 0 && round >= 5) ? ~mix(word + SALT_B) : mix(word + SALT_B), ALL);
        end
        cycles(4);
        if (kind == 0)
          for (round = 5; round < 8; round = round + 1)
            cfg_expect(1'b1, 12'hc00 + 300 + round, mix(300 + round + SALT_B), 1'b0, 32'd0, ALL);
      end
      cycles(40);

      // Test mode bypasses the synchronizer: reset acts at the next edge, and so does its release
      $display("cycle %0d: test mode bypasses the synchronizer", edges);
      test_mode = 1'b1;
      cycles(4);
      reset_assert;
      cfg_put(1'b1, ADDR_COMMAND, 32'h00000002);
      cycles(RESET_CYCLES - 1);
      core_rst_n = 1'b1;
      cfg_expect(1'b0, ADDR_STATUS, 32'd0, 1'b0, 32'd0, 32'h00000001);
      cycles(8);

      // Every register clears on a single edge, checked with one-cycle resets in test mode
      // while accesses, MBIST operations and samples are in flight
      $display("cycle %0d: one-cycle resets in test mode", edges);
      for (round = 0; round < 4; round = round + 1) begin
        write_random_coefficients(16000);
        command(2'b01);
        swap;
        sample_mode = SAMPLES_RANDOM;
        sample_amplitude = 30000;
        cycles(60);
        if (round == 3) begin
          bist_enter;
          step;
          bist_op(1'b1, 8'h21, 1'b1);
          bist_op(1'b0, 8'h21, 1'b0);
          bist_op(1'b0, 8'h21, 1'b0);
        end
        cfg_put(1'b0, ADDR_STATUS, 32'd0);
        cfg_put(1'b0, 12'h800 + round, 32'd0);
        if (round >= 2)
          cfg_put(1'b0, ADDR_COEF, 32'd0);
        reset_assert;
        if (round == 3)
          bist_leave;
        step;
        core_rst_n = 1'b1;
        active_bank = 1'b0;
        cycles(60);
      end
      test_mode = 1'b0;
      cycles(20);
    end
  endtask

  // Coefficients, bank swap, status, errors and back-to-back accesses
  task run_config;
    integer index;
    integer round;
    reg [11:0] addr;
    reg [15:0] value;
    begin
      check_taps;
      active_bank = 1'b0;

      // INFO is read-only
      $display("cycle %0d: INFO is read-only", edges);
      cfg_expect(1'b1, ADDR_INFO, 32'h00000007, 1'b1, 32'd0, ALL);
      cycles(3);
      cfg_expect(1'b0, ADDR_INFO, 32'd0, 1'b0, model_taps, ALL);
      cfg_expect(1'b0, ADDR_COMMAND, 32'd0, 1'b0, 32'd0, ALL);

      // Both banks and a first coefficient set
      $display("cycle %0d: both banks and a first coefficient set", edges);
      load_bank(1'b1, SALT_B);
      swap;
      load_bank(1'b0, SALT_A);
      write_random_coefficients(20000);
      command(2'b01);
      sample_mode = SAMPLES_RANDOM;
      sample_amplitude = 20000;
      cycles(60);

      // New shadow set, applied later in each phase of the sample strobe
      $display("cycle %0d: new shadow set, applied later in each phase of the sample strobe", edges);
      for (round = 0; round < 3; round = round + 1) begin
        write_random_coefficients(20000);
        cycles(30 + round);
        command(2'b01);
        cycles(40);
      end

      // Coefficients that give every radix-4 digit of every multiplier, so each digit
      // selection is seen in the codes; the rotation moves each value through every slot
      $display("cycle %0d: coefficients covering every radix-4 digit of every multiplier", edges);
      sample_amplitude = 3000;
      for (round = 0; round < 9; round = round + 1) begin
        for (index = 0; index < 4 * model_taps; index = index + 1)
          cfg_put(1'b1, ADDR_COEF + index, digit_cover((round + index) % 9));
        command(2'b01);
        cycles(36);
      end
      sample_amplitude = 20000;

      // Bank swap in mid-traffic, then apply and swap in one write
      $display("cycle %0d: bank swap in mid-traffic, then apply and swap in one write", edges);
      swap;
      cycles(40);
      swap;
      cycles(41);
      write_random_coefficients(20000);
      cycles(20);
      cfg_expect(1'b1, ADDR_COMMAND, 32'h00000003, 1'b0, 32'd0, ALL);
      active_bank = !active_bank;
      cycles(40);

      // Back-to-back: swap, status, swap, status
      $display("cycle %0d: back-to-back swap and status", edges);
      swap;
      cfg_expect(1'b0, ADDR_STATUS, 32'd0, 1'b0, {31'd0, active_bank}, 32'h00000009);
      swap;
      cfg_expect(1'b0, ADDR_STATUS, 32'd0, 1'b0, {31'd0, active_bank}, 32'h00000009);
      swap;
      swap;
      cycles(30);

      // Back-to-back: coefficient write, read back, apply; apply before a write
      $display("cycle %0d: back-to-back coefficient write, read and apply", edges);
      value = random_sample(20000);
      cfg_expect(1'b1, ADDR_COEF + 1, {16'hdead, value}, 1'b0, 32'd0, ALL);
      cfg_expect(1'b0, ADDR_COEF + 1, 32'd0, 1'b0, {16'd0, value}, ALL);
      cfg_expect(1'b1, ADDR_COEF, random_sample(20000), 1'b0, 32'd0, ALL);
      command(2'b01);
      cfg_expect(1'b1, ADDR_COEF + 3, random_sample(20000), 1'b0, 32'd0, ALL);
      cycles(40);
      command(2'b01);
      command(2'b01);
      cycles(40);

      // Unmapped addresses answer an error and change nothing
      $display("cycle %0d: unmapped addresses answer an error and change nothing", edges);
      for (index = 3; index < 16; index = index + 1) begin
        cfg_expect(1'b1, index, $urandom, 1'b1, 32'd0, ALL);
        cfg_expect(1'b0, index, 32'd0, 1'b1, 32'd0, ALL);
      end
      for (index = 4 * model_taps; index < 16; index = index + 1) begin
        cfg_expect(1'b1, ADDR_COEF + index, $urandom, 1'b1, 32'd0, ALL);
        cfg_expect(1'b0, ADDR_COEF + index, 32'd0, 1'b1, 32'd0, ALL);
      end
      for (index = 0; index < 24; index = index + 1) begin
        case (index)
          0: addr = 12'h020;
          1: addr = 12'h021;
          2: addr = 12'h030;
          3: addr = 12'h040;
          4: addr = 12'h080;
          5: addr = 12'h0ff;
          6: addr = 12'h100;
          7: addr = 12'h200;
          8: addr = 12'h3ff;
          9: addr = 12'h400;
          10: addr = 12'h401;
          11: addr = 12'h410;
          12: addr = 12'h555;
          13: addr = 12'h7fe;
          14: addr = 12'h7ff;
          15: addr = 12'h601;
          default: addr = 12'h020 + ($urandom % 12'h7e0);
        endcase
        cfg_expect(1'b1, addr, $urandom, 1'b1, 32'd0, ALL);
        cfg_expect(1'b0, addr, 32'd0, 1'b1, 32'd0, ALL);
      end
      for (index = 0; index < 4 * model_taps; index = index + 1)
        cfg_put(1'b0, ADDR_COEF + index, 32'd0);
      cfg_put(1'b0, ADDR_STATUS, 32'd0);
      command(2'b01);
      cycles(40);

      // Overload flags: set by large gains, cleared by writing 1
      $display("cycle %0d: overload flags", edges);
      write_gain(16'h7fff);
      command(2'b01);
      sample_amplitude = FULL_SCALE;
      cycles(200);

      // Zero samples flush the held history, so that no new overload follows
      $display("cycle %0d: zero samples flush the held history, so that no new overload follows", edges);
      sample_mode = SAMPLES_ZERO;
      cycles(40);
      expect_overload(2'b11);
      cfg_expect(1'b1, ADDR_STATUS, 32'h0000000b, 1'b0, 32'd0, ALL);
      cycles(8);
      expect_overload(2'b10);
      cfg_expect(1'b1, ADDR_STATUS, 32'h00000005, 1'b0, 32'd0, ALL);
      cycles(8);
      expect_overload(2'b00);
      write_gain(16'h4000);
      command(2'b01);

      // Random accesses back to back over the whole map
      $display("cycle %0d: random accesses back to back over the whole map", edges);
      sample_mode = SAMPLES_RANDOM;
      sample_amplitude = 20000;
      cycles(40);
      for (round = 0; round < 400; round = round + 1) begin
        case ($urandom % 8)
          0: addr = ADDR_COMMAND;
          1: addr = ADDR_STATUS;
          2: addr = ADDR_INFO;
          3: addr = ADDR_COEF + ($urandom % 16);
          4: addr = 12'h800 + ($urandom % 1024);
          5: addr = 12'hc00 + ($urandom % 1024);
          6: addr = $urandom % 16;
          default: addr = $urandom;
        endcase
        if (addr == ADDR_COMMAND) begin
          value = $urandom % 4;
          cfg_put(1'b1, addr, value);
          if (value[1])
            active_bank = !active_bank;
        end else if (addr == ADDR_INFO) begin
          cfg_put(1'b0, addr, 32'd0);
        end else begin
          cfg_put($urandom, addr, $urandom);
        end
      end
      cycles(40);
    end
  endtask

  // Table access: shadow only, every word, not during MBIST
  task run_table;
    integer index;
    integer word;
    begin
      check_taps;
      active_bank = 1'b0;
      sample_mode = SAMPLES_RANDOM;
      sample_amplitude = 16000;

      // Every word of both banks through the shadow side
      $display("cycle %0d: every word of both banks through the shadow side", edges);
      load_bank(1'b1, SALT_B);
      check_bank(1'b1, SALT_B);
      swap;
      load_bank(1'b0, SALT_A);
      check_bank(1'b0, SALT_A);

      // The active bank answers errors and keeps its words
      $display("cycle %0d: the active bank answers errors and keeps its words", edges);
      for (index = 0; index < 64; index = index + 1) begin
        word = $urandom % 1024;
        cfg_expect(1'b1, 12'hc00 + word, $urandom, 1'b1, 32'd0, ALL);
        cfg_expect(1'b0, 12'hc00 + word, 32'd0, 1'b1, 32'd0, ALL);
      end
      swap;
      check_bank(1'b1, SALT_B);
      for (index = 0; index < 64; index = index + 1) begin
        word = $urandom % 1024;
        cfg_expect(1'b1, 12'h800 + word, $urandom, 1'b1, 32'd0, ALL);
        cfg_expect(1'b0, 12'h800 + word, 32'd0, 1'b1, 32'd0, ALL);
      end
      swap;
      check_bank(1'b0, SALT_A);
      cycles(20);

      // Accesses around the rise of bist_mode
      $display("cycle %0d: accesses around the rise of bist_mode", edges);
      cfg_expect(1'b1, 12'h800 + 10, 32'h12345678, 1'b0, 32'd0, ALL);
      bist_enter;
      cfg_expect(1'b1, 12'h800 + 11, 32'h9abcdef0, 1'b1, 32'd0, ALL);
      cfg_expect(1'b0, 12'h800 + 10, 32'd0, 1'b1, 32'd0, ALL);
      cfg_expect(1'b1, 12'hc00 + 12, 32'h0f0f0f0f, 1'b1, 32'd0, ALL);
      cfg_expect(1'b0, ADDR_STATUS, 32'd0, 1'b0, {28'd0, 1'b1, 2'd0, active_bank}, 32'h00000009);
      cfg_expect(1'b0, ADDR_COEF, 32'd0, 1'b0, 32'h00000000, 32'h0);
      for (index = 0; index < 16; index = index + 1) begin
        word = $urandom % 1024;
        cfg_expect($urandom, {1'b1, index[0], word[9:0]}, $urandom, 1'b1, 32'd0, ALL);
        cycles($urandom % 3);
      end

      // Accesses at the fall of bist_mode work again
      $display("cycle %0d: accesses at the fall of bist_mode work again", edges);
      bist_leave;
      cfg_expect(1'b0, 12'h800 + 10, 32'd0, 1'b0, 32'h12345678, ALL);
      cfg_expect(1'b0, 12'h800 + 11, 32'd0, 1'b0, mix(11 + SALT_A), ALL);
      cfg_expect(1'b0, ADDR_STATUS, 32'd0, 1'b0, {31'd0, active_bank}, 32'h00000009);
      cycles(40);
    end
  endtask

  // Input that makes 2 * x * coefficient equal 2 * target modulo 2^16, for an odd coefficient
  function integer solve_input(input integer target, input integer coefficient);
    integer inverse;
    integer value;
    begin
      inverse = coefficient & 32'h7fff;
      repeat (4)
        inverse = (inverse * (2 - coefficient * inverse)) & 32'h7fff;
      value = (target * inverse) & 32'h7fff;
      solve_input = (value >= 16384) ? value - 32768 : value;
    end
  endfunction

  function integer odd_coefficient(input integer dummy);
    begin
      odd_coefficient = ($urandom % 8192) * 2 - 8191;
    end
  endfunction

  // Pin each accumulator on the rounding threshold of the scale stage, one multiplier at a time.
  // A product ending in 0xfffe plus a helper ending in 0x8002 sits exactly on the half step, so it
  // rounds up; a product ending in 0x0000 plus a helper ending in 0x7ffe rounds down. A single bit
  // lost or gained in either product moves u by one step, which the modulator then shows in the codes.
  task run_rounding;
    integer tap;
    integer rail;
    integer source;
    integer pattern;
    integer target;
    integer helper;
    integer index;
    integer target_coef;
    integer helper_coef;
    integer target_input;
    integer helper_input;
    begin
      check_taps;
      for (tap = 0; tap < model_taps; tap = tap + 1) begin
        $display("cycle %0d: rounding threshold on the multipliers of tap %0d", edges, tap);
        for (rail = 0; rail < 2; rail = rail + 1) begin
          for (source = 0; source < 2; source = source + 1) begin
            for (pattern = 0; pattern < 2; pattern = pattern + 1) begin
              target = 4 * tap + 2 * rail + source;
              helper = 4 * tap + 2 * rail + 1 - source;
              helper_coef = odd_coefficient(0);
              if (pattern == 0) begin
                target_coef = odd_coefficient(0);
                target_input = solve_input(32'h7fff, target_coef);
                helper_input = solve_input(32'h4001, helper_coef);
              end else begin
                target_coef = 2 * odd_coefficient(0);
                target_input = 16384;
                helper_input = solve_input(32'h3fff, helper_coef);
              end
              for (index = 0; index < 4 * model_taps; index = index + 1)
                cfg_put(1'b1, ADDR_COEF + index, (index == target) ? target_coef :
                                                 (index == helper) ? helper_coef : 0);
              command(2'b01);
              constant_i = (source == 0) ? target_input : helper_input;
              constant_q = (source == 0) ? helper_input : target_input;
              sample_mode = SAMPLES_CONSTANT;
              cycles(48);
            end
          end
        end
      end
      sample_mode = SAMPLES_ZERO;
      cycles(30);
    end
  endtask

  // March C- through the MBIST port with a given set of faulty macros
  task run_march(input [7:0] expected);
    integer index;
    begin
      check_taps;
      active_bank = 1'b0;
      load_bank(1'b1, SALT_B);
      swap;
      sample_mode = SAMPLES_RANDOM;
      sample_amplitude = 16000;
      cycles(40);

      // A window of bist_mode without operations blanks the trim words and rejects table accesses.
      // Its idle cycles carry write, compare and data at 1 with valid at 0, which must change nothing.
      $display("cycle %0d: a window of bist_mode without operations", edges);
      for (index = 0; index < 4; index = index + 1)
        cfg_expect(1'b1, 12'h800 + 256 * index + 8'h33, mix(index), 1'b0, 32'd0, ALL);
      bist_enter;
      cfg_expect(1'b0, 12'h800 + 5, 32'd0, 1'b1, 32'd0, ALL);
      cfg_expect(1'b1, 12'hc00 + 6, 32'h0, 1'b1, 32'd0, ALL);
      for (index = 0; index < 8; index = index + 1) begin
        bist_write = index[0];
        bist_compare = 1'b1;
        bist_data = 1'b1;
        bist_addr = 8'h33;
        step;
      end
      bist_leave;
      for (index = 0; index < 4; index = index + 1)
        cfg_expect(1'b0, 12'h800 + 256 * index + 8'h33, 32'd0, 1'b0, mix(index), ALL);
      cycles(30);

      // A wrong expectation fails all eight macros, and the clear takes it back
      $display("cycle %0d: a wrong expectation fails all eight macros, and the clear takes it back", edges);
      bist_enter;
      step;
      bist_pulse_clear;
      bist_op(1'b1, 8'h5a, 1'b0);
      bist_op(1'b0, 8'h5a, 1'b1);
      cycles(3);
      if (bist_fail !== 8'hff)
        fail($sformatf("bist_fail %b after a wrong expectation", bist_fail));
      bist_pulse_clear;
      cycles(2);
      if (bist_fail !== 8'h00)
        fail($sformatf("bist_fail %b after bist_clear", bist_fail));

      // March C- on all eight macros
      $display("cycle %0d: March C- on all eight macros", edges);
      bist_pulse_clear;
      march_c_minus;
      cycles(4);
      $display("March C- done, bist_fail %b", bist_fail);
      if (bist_fail !== expected)
        fail($sformatf("bist_fail %b, expected %b", bist_fail, expected));
      bist_leave;
      cycles(40);
    end
  endtask

  task run_bist;
    begin
      run_march(8'h00);
    end
  endtask

  task run_bist_stuck;
    begin
      if (stuck_mask == 8'd0)
        fail("no stuck macro given by +stuck_ram and +stuck_bit");
      run_march(stuck_mask);
      bist_enter;
      step;
      bist_pulse_clear;
      cycles(2);
      if (bist_fail !== 8'h00)
        fail($sformatf("bist_fail %b after bist_clear", bist_fail));
      march_c_minus;
      cycles(4);
      if (bist_fail !== stuck_mask)
        fail($sformatf("bist_fail %b on the second run, expected %b", bist_fail, stuck_mask));
      bist_leave;
      reset_pulse;
      if (bist_fail !== 8'h00)
        fail($sformatf("bist_fail %b after reset", bist_fail));
    end
  endtask

  // Run selection
  string  pattern;
  integer bit_index;

  initial begin
    failures = 0;
    checking = 1'b0;
    vector_on = 1'b0;
    vector_start = 0;
    vector_lines = 0;
    trim_skipped = 0;
    sample_mode = SAMPLES_IDLE;
    sample_amplitude = 0;
    sample_phase = 0;
    for (slot = 0; slot < 16; slot = slot + 1)
      slot_valid[slot] = 1'b0;
    model_taps = 3'd4;
    taps_known = 1'b0;
    stuck_mask = 8'd0;
    stuck_bit = 5'd0;
    if ($value$plusargs("stuck_ram=%s", pattern) && $value$plusargs("stuck_bit=%d", bit_index)) begin
      stuck_mask = stuck_macros(pattern);
      stuck_bit = bit_index;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    core_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'd0;
    bist_mode = 1'b0;
    bist_idle;
    cfg_idle;

    // Power-up reset at the minimum length; judge outputs once it has acted
    step;
    cycles(4);
    checking = 1'b1;
    cycles(RESET_CYCLES - 5);
    reset_release;
    $display("run %s, period %0.4f ns", test_name, period_ns);

    case (test_name)
      "workload":   run_workload;
      "reset":      run_reset;
      "config":     run_config;
      "table":      run_table;
      "bist":       run_bist;
      "bist_stuck": run_bist_stuck;
      "overload":   run_overload;
      "rounding":   run_rounding;
      default:      fail($sformatf("unknown run %s", test_name));
    endcase

    cycles(LATENCY + 4);
    $display("FIGURE cycles %0d", edges);
    if (trim_skipped > 0)
      $display("note: %0d cycles of trim words from table words that no access had written", trim_skipped);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
