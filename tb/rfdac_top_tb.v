`timescale 1ns/1ps
// Top-level testbench

module rfdac_top_tb;

  // APB and core register addresses
  localparam [11:0] APB_ID       = 12'h000;
  localparam [11:0] APB_STATUS   = 12'h004;
  localparam [11:0] APB_CFG_ADDR = 12'h008;
  localparam [11:0] APB_CFG_DATA = 12'h00C;
  localparam [31:0] ID_VALUE     = 32'h5244_4301;
  localparam [31:0] IDCODE_VALUE = 32'h1DAC_7001;
  localparam [3:0]  BROADCAST    = 4'd8;
  localparam [3:0]  TOP          = 4'd9;
  localparam [11:0] COMMAND      = 12'h000;
  localparam [11:0] CH_STATUS    = 12'h001;
  localparam [11:0] CH_INFO      = 12'h002;
  localparam [11:0] COEF_BASE    = 12'h010;
  localparam [11:0] TABLE_A      = 12'h800;
  localparam [11:0] TABLE_B      = 12'hC00;
  localparam [11:0] MAP          = 12'h001;
  localparam [11:0] DELAY        = 12'h002;
  localparam [11:0] MAP_ACTIVE   = 12'h003;
  localparam [11:0] DELAY_ACTIVE = 12'h004;
  localparam [11:0] OVERLOAD     = 12'h005;
  localparam [11:0] MBIST_STATUS = 12'h008;
  localparam [11:0] MBIST_FAIL_LO = 12'h009;
  localparam [11:0] MBIST_FAIL_HI = 12'h00A;
  localparam [23:0] MAP_IDENTITY = 24'hFAC688;
  localparam [3:0]  IR_IDCODE    = 4'b0001;
  localparam [3:0]  IR_MBIST_CTRL = 4'b1000;
  localparam [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam [3:0]  IR_BYPASS    = 4'b1111;
  localparam OKAY    = 0;
  localparam SLVERR  = 1;
  localparam TIMEOUT = 2;

  // Minimum reset lengths and the march length
  localparam CORE_RESET_CYCLES = 128;
  localparam APB_RESET_CYCLES  = 4;
  localparam TAP_RESET_CYCLES  = 4;
  localparam MARCH_OPERATIONS  = 2560;
  localparam RUN_CYCLES        = 2568;
  localparam MARCH_STOP_CYCLES = 498;

  // Stimulus sources
  localparam SOURCE_IDLE    = 0;
  localparam SOURCE_FILE    = 1;
  localparam SOURCE_RANDOM  = 2;
  localparam SOURCE_IMPULSE = 3;
  localparam SOURCE_ZERO    = 4;

  // Clocks and resets
  reg  core_clk = 1'b0;
  reg  pclk = 1'b0;
  reg  tck = 1'b0;
  reg  core_rst_n = 1'b0;
  reg  presetn = 1'b0;
  reg  trst_n = 1'b0;
  real core_period;
  real core_half;
  real pclk_half;
  real tck_half;
  real pclk_extra;

  // Design ports
  reg    [7:0] smp_valid;
  reg  [255:0] smp_data;
  wire [247:0] code_i_unary;
  wire   [7:0] code_i_sign;
  wire [247:0] code_q_unary;
  wire   [7:0] code_q_sign;
  wire [127:0] code_trim_i;
  wire [127:0] code_trim_q;
  wire  [11:0] apb_paddr;
  wire         apb_psel;
  wire         apb_penable;
  wire         apb_pwrite;
  wire  [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         tap_tms;
  wire         tap_tdi;
  wire         tap_tdo;
  reg          test_mode = 1'b0;
  reg          scan_en = 1'b0;
  reg   [35:0] scan_in = 36'h0;
  wire  [35:0] scan_out;

  rfdac_top dut (
    .core_clk     (core_clk),
    .pclk         (pclk),
    .tck          (tck),
    .core_rst_n   (core_rst_n),
    .presetn      (presetn),
    .trst_n       (trst_n),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .code_i_unary (code_i_unary),
    .code_i_sign  (code_i_sign),
    .code_q_unary (code_q_unary),
    .code_q_sign  (code_q_sign),
    .code_trim_i  (code_trim_i),
    .code_trim_q  (code_trim_q),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .tap_tms      (tap_tms),
    .tap_tdi      (tap_tdi),
    .tap_tdo      (tap_tdo),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  rfdac_top_apb_master apb (
    .pclk    (pclk),
    .presetn (presetn),
    .paddr   (apb_paddr),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  rfdac_top_tap_driver tap (
    .tck (tck),
    .tms (tap_tms),
    .tdi (tap_tdi),
    .tdo (tap_tdo)
  );

  rfdac_top_model model ();

  // Run state
  reg [8*32-1:0] test_name;
  integer error_count = 0;
  integer taps;
  integer edge_number = 0;

  // Loop bounds held in variables, so that compilers keep the loops rolled
  integer lanes = 8;
  integer quarters = 4;
  integer codes = 16;
  realtime watchdog_ns;

  // Start the core clock at the period that sign-off passes in
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.9042;
    core_half = core_period / 2.0;
    forever #(core_half) core_clk = ~core_clk;
  end

  // Run pclk and tck from unrelated phases; pclk_extra stretches one low phase
  initial begin
    pclk_half = 5.0;
    pclk_extra = 0.0;
    #(2.713);
    forever begin
      pclk = 1'b1;
      #(pclk_half);
      pclk = 1'b0;
      #(pclk_half + pclk_extra);
      pclk_extra = 0.0;
    end
  end

  initial begin
    tck_half = 10.0;
    #(6.351);
    forever #(tck_half) tck = ~tck;
  end

  // Count core edges and follow the specified reset timing of the core domain
  reg [2:0] core_sync_clear = 3'b000;
  reg [1:0] core_sync_plain = 2'b00;
  reg       hold_at_edge = 1'b1;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      core_sync_clear <= 3'b000;
    else
      core_sync_clear <= {core_sync_clear[1:0], 1'b1};
  end

  always @(posedge core_clk) begin
    core_sync_plain <= {core_sync_plain[0], core_sync_clear[2]};
    hold_at_edge <= ~core_sync_plain[1];
    edge_number = edge_number + 1;
  end

  // Report a fault
  task automatic fault(input string message);
    begin
      error_count = error_count + 1;
      $display("ERROR %0.1f ns %0s", $realtime, message);
    end
  endtask

  // Stop after many faults
  always begin : error_limit
    wait (error_count >= 40);
    $display("too many errors");
    finish_run;
  end

  task automatic note(input string message);
    begin
      $display("[%0.1f ns] %0s", $realtime, message);
    end
  endtask

  task finish_run;
    begin
      if (apb.unknown_count != 0) begin
        error_count = error_count + 1;
        $display("ERROR APB master saw %0d unknown pready, pslverr or prdata values", apb.unknown_count);
      end
      if (tap.active_outside_shift != 0) begin
        error_count = error_count + 1;
        $display("ERROR tap_tdo was not 0 outside Shift-IR and Shift-DR in %0d TAP cycles", tap.active_outside_shift);
      end
      if (tap.unknown_count != 0) begin
        error_count = error_count + 1;
        $display("ERROR TAP driver saw %0d unknown tdo values", tap.unknown_count);
      end
      $display("test %0s: %0d errors", test_name, error_count);
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish(0);
    end
  endtask

  // Output word of one channel in the vector layout
  function [95:0] channel_word(input integer channel);
    channel_word = {code_trim_q[16 * channel +: 16], code_trim_i[16 * channel +: 16],
                    code_q_sign[channel], code_q_unary[31 * channel +: 31],
                    code_i_sign[channel], code_i_unary[31 * channel +: 31]};
  endfunction

  function integer popcount31(input [30:0] bits);
    integer k;
    begin
      popcount31 = 0;
      for (k = 0; k < 31; k = k + 1)
        popcount31 = popcount31 + bits[k];
    end
  endfunction

  function [31:0] xorshift(input [31:0] value);
    reg [31:0] x;
    begin
      x = value;
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      xorshift = x;
    end
  endfunction

  // Table contents used by the runs; pattern 2 is pattern 1 inverted
  function [31:0] table_value(input integer pattern, input integer index);
    reg [31:0] h;
    begin
      h = (index + 1) * 32'h9E37_79B1 + (pattern == 2 ? 1 : pattern) * 32'h85EB_CA6B;
      h = h ^ (h >> 15);
      h = h * 32'h2C1B_3C6D;
      h = h ^ (h >> 12);
      table_value = (pattern == 2) ? ~h : h;
    end
  endfunction

  // ------------------------------------------------------------------
  // Sample source, reference model and output checks, once per core cycle
  // ------------------------------------------------------------------

  localparam RECORD_DEPTH = 8192;
  localparam LINES_MAX = 4096;

  integer source_mode = SOURCE_IDLE;
  integer random_count = 0;
  reg  [31:0] random_state [0:7];
  integer amplitude_shift [0:7];
  integer valid_phase [0:7];
  reg  [7:0] impulse_mask = 8'h00;
  reg [31:0] impulse_word = 32'h8000_8000;
  integer impulse_edge = -1;

  reg  [7:0] last_valid = 8'h00;
  reg [255:0] last_data = 256'h0;

  reg check_model = 1'b0;
  reg check_zero_in_reset = 1'b0;
  reg check_trim_zero = 1'b0;
  integer model_mismatches = 0;

  // recorded window for the searches
  reg record_on = 1'b0;
  integer record_count = 0;
  reg   [7:0] record_valid [0:RECORD_DEPTH-1];
  reg [255:0] record_data  [0:RECORD_DEPTH-1];
  reg         record_hold  [0:RECORD_DEPTH-1];
  reg [767:0] record_seen  [0:RECORD_DEPTH-1];
  integer     record_edge  [0:RECORD_DEPTH-1];

  // workload playback
  reg [263:0] stim_line   [0:LINES_MAX-1];
  reg [767:0] expect_line [0:LINES_MAX-1];
  integer file_lines = 0;
  integer play_index = 0;
  integer play_first_edge = -1;
  reg     file_check = 1'b0;
  integer file_checked = 0;
  integer file_match [0:7];
  realtime window_start_ns;
  realtime window_end_ns;

  // latency measurement
  integer latency [0:7];

  reg [767:0] seen_now;

  initial begin : source_setup
    integer c;
    for (c = 0; c < lanes; c = c + 1) begin
      random_state[c] = 32'h1234_5677 + 32'h0101_0F1B * c;
      amplitude_shift[c] = 1 + (c % 4);
      valid_phase[c] = 0;
      file_match[c] = 0;
      latency[c] = -1;
    end
    smp_valid = 8'h00;
    smp_data = 256'h0;
  end

  // Compare one recorded or live output against a model slot
  function automatic integer model_differs(input integer slot, input [767:0] seen, input integer report);
    integer n;
    reg [95:0] expected;
    reg [95:0] got;
    begin
      model_differs = 0;
      for (n = 0; n < lanes; n = n + 1) begin
        expected = model.out_word[slot * 8 + n];
        got = seen[96 * n +: 96];
        if (got[63:0] !== expected[63:0] || (model.out_known[slot * 8 + n] && got[95:64] !== expected[95:64])) begin
          model_differs = model_differs + 1;
          if (report != 0)
            $display("  channel %0d expected %h%s got %h", n, expected,
                     model.out_known[slot * 8 + n] ? "" : " (trim undefined)", got);
        end
      end
    end
  endfunction

  always @(negedge core_clk) begin : cycle
    integer n;
    integer line;
    integer differing;
    reg  [7:0] next_valid;
    reg [255:0] next_data;
    reg [15:0] sample_i;
    reg [15:0] sample_q;

    // Outputs after the edge that captured last_valid and last_data
    for (n = 0; n < lanes; n = n + 1)
      seen_now[96 * n +: 96] = channel_word(n);

    if (record_on && record_count < RECORD_DEPTH) begin
      record_valid[record_count] = last_valid;
      record_data[record_count] = last_data;
      record_hold[record_count] = hold_at_edge;
      record_seen[record_count] = seen_now;
      record_edge[record_count] = edge_number;
      record_count = record_count + 1;
    end

    // Shadow registers follow the core reset as well
    if (hold_at_edge)
      model.shadow_reset;
    model.step(0, last_valid, last_data, hold_at_edge);

    if (check_model && !record_on) begin
      differing = model_differs(0, seen_now, 0);
      if (differing != 0) begin
        model_mismatches = model_mismatches + 1;
        if (model_mismatches <= 5) begin
          $display("ERROR %0.1f ns edge %0d: outputs differ from the reference model", $realtime, edge_number);
          differing = model_differs(0, seen_now, 1);
        end
        error_count = error_count + 1;
      end
    end

    if (check_zero_in_reset && hold_at_edge && seen_now !== 768'h0) begin
      error_count = error_count + 1;
      if (error_count < 20)
        $display("ERROR %0.1f ns edge %0d: outputs not 0 while the core is in reset: %h", $realtime, edge_number, seen_now);
    end

    if (check_trim_zero && ({code_trim_q, code_trim_i} !== 256'h0)) begin
      error_count = error_count + 1;
      if (error_count < 20)
        $display("ERROR %0.1f ns edge %0d: trim words not 0 during MBIST: %h %h", $realtime, edge_number, code_trim_q, code_trim_i);
    end

    // Workload comparison, line k after the edge that ends cycle k + 19
    if (file_check && play_first_edge >= 0) begin
      line = edge_number - play_first_edge - 19;
      if (line >= 0 && line < file_lines) begin
        if (line == 0)
          window_start_ns = $realtime;
        for (n = 0; n < lanes; n = n + 1) begin
          if (seen_now[96 * n +: 96] === expect_line[line][96 * n +: 96]) begin
            file_match[n] = file_match[n] + 1;
          end else begin
            error_count = error_count + 1;
            if (error_count < 20)
              $display("ERROR %0.1f ns workload line %0d channel %0d: expected %h got %h", $realtime, line, n,
                       expect_line[line][96 * n +: 96], seen_now[96 * n +: 96]);
          end
        end
        file_checked = line + 1;
        if (line == file_lines - 1)
          window_end_ns = $realtime;
      end
    end

    // Latency: first output that leaves the idle code after the impulse
    if (impulse_edge >= 0) begin
      for (n = 0; n < lanes; n = n + 1) begin
        if (latency[n] < 0 && seen_now[96 * n +: 64] !== 64'h0)
          latency[n] = edge_number - impulse_edge;
      end
    end

    // Choose the next sample of every input channel
    next_valid = 8'h00;
    next_data = 256'h0;
    case (source_mode)
      SOURCE_FILE: begin
        if (play_index < file_lines) begin
          next_valid = stim_line[play_index][263:256];
          next_data = stim_line[play_index][255:0];
          if (play_index == 0)
            play_first_edge = edge_number + 1;
          play_index = play_index + 1;
        end else begin
          source_mode = SOURCE_IDLE;
        end
      end
      SOURCE_RANDOM: begin
        for (n = 0; n < lanes; n = n + 1) begin
          random_state[n] = xorshift(random_state[n]);
          if (((random_count + valid_phase[n]) % 3) == 0) begin
            next_valid[n] = 1'b1;
            sample_i = $signed(random_state[n][31:16]) >>> amplitude_shift[n];
            sample_q = $signed(random_state[n][15:0]) >>> amplitude_shift[n];
            next_data[32 * n +: 32] = {sample_i, sample_q};
          end else begin
            next_data[32 * n +: 32] = random_state[n];
          end
        end
        random_count = random_count + 1;
      end
      SOURCE_ZERO: begin
        for (n = 0; n < lanes; n = n + 1)
          next_valid[n] = ((random_count + valid_phase[n]) % 3) == 0;
        random_count = random_count + 1;
      end
      SOURCE_IMPULSE: begin
        next_valid = impulse_mask;
        for (n = 0; n < lanes; n = n + 1)
          next_data[32 * n +: 32] = impulse_mask[n] ? impulse_word : 32'h0;
        if (impulse_mask != 8'h00)
          impulse_edge = edge_number + 1;
        impulse_mask = 8'h00;
      end
      default: begin
        for (n = 0; n < lanes; n = n + 1) begin
          random_state[n] = xorshift(random_state[n]);
          next_data[32 * n +: 32] = random_state[n];
        end
      end
    endcase
    smp_valid = next_valid;
    smp_data = next_data;
    last_valid = next_valid;
    last_data = next_data;
  end

  task automatic core_cycles(input integer count);
    begin
      repeat (count) @(negedge core_clk);
    end
  endtask

  // ------------------------------------------------------------------
  // APB and core-side access
  // ------------------------------------------------------------------

  // One process makes every transfer, checks the answer and keeps the model's
  // shadows equal to what a completed write changed. Callers only post a request.
  localparam OP_APB        = 0;
  localparam OP_CORE       = 1;
  localparam OP_CORE_NEXT  = 2;
  localparam OP_READY      = 3;
  localparam OP_FIRST_CORE = 4;

  reg        cfg_addr_known = 1'b1;
  reg [31:0] cfg_addr_value = 32'h0;
  reg  [3:0] ir_loaded = IR_IDCODE;
  integer    start_edge;
  reg        mirror_tables = 1'b1;
  integer    last_wait_cycles = 0;

  reg        op_pending = 1'b0;
  reg        op_done = 1'b0;
  integer    op_kind;
  reg        op_write;
  reg  [3:0] op_target;
  reg [11:0] op_word;
  reg [31:0] op_wdata;
  reg        op_check;
  integer    op_expect_status;
  reg [31:0] op_expect_value;
  reg [31:0] op_mask;
  integer    op_limit;
  reg [31:0] op_rdata;
  integer    op_status;

  always begin : access_process
    reg [31:0] address_value;
    reg [31:0] scratch;
    reg [11:0] address;
    reg        write;
    reg [31:0] wdata;
    integer    status;
    integer    waits;
    integer    polls;
    integer    step_number;
    integer    c;
    reg        ready;
    reg        done;

    wait (op_pending);
    op_pending = 1'b0;

    // Each request is a short list of transfers: CFG_ADDR, STATUS polls, then the access
    step_number = 0;
    done = 1'b0;
    ready = 1'b0;
    polls = 0;
    address_value = {op_kind == OP_CORE_NEXT, 15'h0, op_target, op_word};
    while (!done) begin
      if (op_kind == OP_APB) begin
        write = op_write;
        address = op_word;
        wdata = op_wdata;
        done = 1'b1;
      end else if ((step_number == 0 || op_kind == OP_FIRST_CORE) && op_kind != OP_READY &&
                   (!cfg_addr_known || cfg_addr_value !== address_value)) begin
        write = 1'b1;
        address = APB_CFG_ADDR;
        wdata = address_value;
      end else if ((op_kind == OP_READY || op_kind == OP_FIRST_CORE) && !ready) begin
        write = 1'b0;
        address = APB_STATUS;
        wdata = 32'h0;
        polls = polls + 1;
      end else begin
        write = op_write;
        address = APB_CFG_DATA;
        wdata = op_wdata;
        done = 1'b1;
      end

      apb.access(write, address, wdata, scratch, status, waits);
      if ((write || status == SLVERR) && (status == OKAY || status == SLVERR) && scratch !== 32'h0) begin
        error_count = error_count + 1;
        $display("ERROR %0.1f ns APB %0s of 0x%03h returned prdata 0x%08h, expected 0", $realtime,
                 write ? "write" : "read with pslverr", address, scratch);
      end
      if (status == TIMEOUT) begin
        error_count = error_count + 1;
        $display("ERROR %0.1f ns APB %0s of 0x%03h never completed", $realtime, write ? "write" : "read", address);
      end

      // Right after presetn the bank answers pslverr at once until it leaves reset
      if (address == APB_CFG_ADDR && !done) begin
        if (op_kind == OP_FIRST_CORE && status == SLVERR && waits == 0 && step_number < 8) begin
          cfg_addr_known = 1'b0;
        end else begin
          if (status != OKAY) begin
            error_count = error_count + 1;
            $display("ERROR %0.1f ns CFG_ADDR write of 0x%08h ended with %0d", $realtime, address_value, status);
          end
          cfg_addr_known = 1'b1;
          cfg_addr_value = address_value;
        end
      end
      if (address == APB_STATUS && !done) begin
        ready = (status == OKAY && scratch[0] === 1'b1);
        if (op_kind == OP_READY && ready)
          done = 1'b1;
        if (status == TIMEOUT)
          done = 1'b1;
        if (!ready && polls >= op_limit) begin
          error_count = error_count + 1;
          $display("ERROR %0.1f ns core_ready not seen after %0d STATUS reads", $realtime, polls);
          done = 1'b1;
        end
      end
      step_number = step_number + 1;
    end
    op_rdata = scratch;
    op_status = status;
    last_wait_cycles = waits;

    // Auto-increment follows every core access that crossed
    if (op_kind == OP_CORE_NEXT && address == APB_CFG_DATA)
      cfg_addr_value[11:0] = cfg_addr_value[11:0] + 12'd1;

    // Keep the model's shadows equal to what a completed write changed
    if (address == APB_CFG_DATA && write && status == OKAY) begin
      for (c = 0; c < lanes; c = c + 1) begin
        if (op_target == BROADCAST || op_target == c) begin
          if (op_word >= COEF_BASE && op_word < COEF_BASE + 16)
            model.coef_shadow[c][op_word - COEF_BASE] = op_wdata[15:0];
          if (op_word >= TABLE_A && mirror_tables)
            model.set_table(c, op_word[10], op_word[9:0], op_wdata);
          if (op_word == CH_STATUS) begin
            if (op_wdata[1]) model.overload_i[c] = 1'b0;
            if (op_wdata[2]) model.overload_q[c] = 1'b0;
          end
        end
      end
      if (op_target == TOP && op_word == MAP)
        model.map_shadow = op_wdata[23:0];
      if (op_target == TOP && op_word == DELAY)
        model.delay_shadow = op_wdata;
    end

    // Judge the answer
    if (op_check && op_kind != OP_READY) begin
      if (status != op_expect_status) begin
        error_count = error_count + 1;
        $display("ERROR %0.1f ns %0s %0s of %0s 0x%03h: pslverr %0d, expected %0d", $realtime,
                 op_kind == OP_APB ? "APB" : "core", write ? "write" : "read",
                 op_kind == OP_APB ? "address" : $sformatf("target %0d word", op_target), op_word,
                 status, op_expect_status);
      end else if (!write && status == OKAY && (scratch & op_mask) !== (op_expect_value & op_mask)) begin
        error_count = error_count + 1;
        $display("ERROR %0.1f ns %0s read of %0s 0x%03h: 0x%08h, expected 0x%08h under mask 0x%08h", $realtime,
                 op_kind == OP_APB ? "APB" : "core",
                 op_kind == OP_APB ? "address" : $sformatf("target %0d word", op_target), op_word,
                 scratch, op_expect_value, op_mask);
      end else if (!write && status == SLVERR && scratch !== 32'h0) begin
        error_count = error_count + 1;
        $display("ERROR %0.1f ns read of 0x%03h with pslverr returned 0x%08h", $realtime, op_word, scratch);
      end
    end
    op_done = 1'b1;
  end

  task automatic run_op(input integer kind, input write, input [3:0] target, input [11:0] word, input [31:0] wdata,
                        input check, input integer expect_status, input [31:0] expect_value, input [31:0] mask);
    begin
      op_kind = kind;
      op_write = write;
      op_target = target;
      op_word = word;
      op_wdata = wdata;
      op_check = check;
      op_expect_status = expect_status;
      op_expect_value = expect_value;
      op_mask = mask;
      op_limit = 400;
      op_done = 1'b0;
      op_pending = 1'b1;
      wait (op_done);
    end
  endtask

  task automatic apb_access(input write, input [11:0] address, input [31:0] wdata,
                            output [31:0] rdata, output integer status);
    begin
      run_op(OP_APB, write, 4'd0, address, wdata, 1'b0, OKAY, 32'h0, 32'h0);
      rdata = op_rdata;
      status = op_status;
    end
  endtask

  task automatic apb_read_expect(input [11:0] address, input [31:0] expected, input [31:0] mask,
                                 input integer expected_status);
    begin
      run_op(OP_APB, 1'b0, 4'd0, address, 32'h0, 1'b1, expected_status, expected, mask);
    end
  endtask

  task automatic apb_write_expect(input [11:0] address, input [31:0] value, input integer expected_status);
    begin
      run_op(OP_APB, 1'b1, 4'd0, address, value, 1'b1, expected_status, 32'h0, 32'h0);
    end
  endtask

  // CFG_ADDR is written only when it differs from what the bench last wrote
  task automatic set_cfg_addr(input increment, input [3:0] target, input [11:0] word);
    reg [31:0] ignored;
    integer status;
    begin
      if (!cfg_addr_known || cfg_addr_value !== {increment, 15'h0, target, word}) begin
        apb_access(1'b1, APB_CFG_ADDR, {increment, 15'h0, target, word}, ignored, status);
        if (status != OKAY)
          fault("CFG_ADDR write answered pslverr");
        cfg_addr_known = 1'b1;
        cfg_addr_value = {increment, 15'h0, target, word};
      end
    end
  endtask

  task automatic core_access(input write, input [3:0] target, input [11:0] word, input [31:0] wdata,
                             output [31:0] rdata, output integer status);
    begin
      run_op(OP_CORE, write, target, word, wdata, 1'b0, OKAY, 32'h0, 32'h0);
      rdata = op_rdata;
      status = op_status;
    end
  endtask

  // Auto-incrementing write, for blocks of consecutive words
  task automatic core_write_next(input [3:0] target, input [11:0] word, input [31:0] data);
    begin
      run_op(OP_CORE_NEXT, 1'b1, target, word, data, 1'b1, OKAY, 32'h0, 32'h0);
    end
  endtask

  task automatic core_read_next_expect(input [3:0] target, input [11:0] word, input [31:0] expected,
                                      input [31:0] mask);
    begin
      run_op(OP_CORE_NEXT, 1'b0, target, word, 32'h0, 1'b1, OKAY, expected, mask);
    end
  endtask

  task automatic core_write(input [3:0] target, input [11:0] word, input [31:0] data);
    begin
      run_op(OP_CORE, 1'b1, target, word, data, 1'b1, OKAY, 32'h0, 32'h0);
    end
  endtask

  task automatic core_read(input [3:0] target, input [11:0] word, output [31:0] value);
    begin
      run_op(OP_CORE, 1'b0, target, word, 32'h0, 1'b1, OKAY, 32'h0, 32'h0);
      value = op_rdata;
    end
  endtask

  task automatic core_read_expect(input [3:0] target, input [11:0] word, input [31:0] expected, input [31:0] mask);
    begin
      run_op(OP_CORE, 1'b0, target, word, 32'h0, 1'b1, OKAY, expected, mask);
    end
  endtask

  task automatic core_expect_error(input write, input [3:0] target, input [11:0] word, input [31:0] data);
    begin
      run_op(OP_CORE, write, target, word, data, 1'b1, SLVERR, 32'h0, 32'h0);
    end
  endtask

  task automatic expect_at_once(input string what);
    begin
      if (last_wait_cycles != 0)
        fault($sformatf("%0s ended after %0d wait cycles, not in its first access cycle", what, last_wait_cycles));
    end
  endtask

  // Poll STATUS back to back until core_ready
  task automatic wait_core_ready;
    begin
      run_op(OP_READY, 1'b0, 4'd0, 12'h0, 32'h0, 1'b0, OKAY, 32'h0, 32'h0);
    end
  endtask

  // A core access in the first APB cycle after core_ready is seen
  task automatic first_core_access(input write, input [3:0] target, input [11:0] word, input [31:0] wdata,
                                   output [31:0] rdata, output integer status);
    begin
      run_op(OP_FIRST_CORE, write, target, word, wdata, 1'b0, OKAY, 32'h0, 32'h0);
      rdata = op_rdata;
      status = op_status;
    end
  endtask

  // Load rows of a table with auto-increment
  task automatic load_block(input [3:0] target, input which_bank, input integer first_row, input integer end_row,
                            input integer columns, input integer pattern);
    integer row;
    integer column;
    begin
      for (row = first_row; row < end_row; row = row + 1)
        for (column = 0; column < columns; column = column + 1)
          core_write_next(target, (which_bank ? TABLE_B : TABLE_A) + 32 * row + column,
                          table_value(pattern, 32 * row + column));
    end
  endtask

  task automatic load_rows(input [3:0] target, input which_bank, input integer rows, input integer columns,
                           input integer pattern);
    begin
      load_block(target, which_bank, 0, rows, columns, pattern);
    end
  endtask

  // Coefficient sets: 0 pass-through, 1 and 2 near unit gain, 3 with gain near two on I.
  // Sets 4 to 7 rotate four words through the taps. In radix 4 their digits are
  // 1 -2 1 -1 2 -2 1 -1, -2 1 -1 2 -2 1 -1 2, 1 -1 2 -2 1 -1 2 -2 and
  // -1 2 -2 1 -1 2 -2 1 from the least significant, so every multiplier meets
  // every digit value at every position over the four sets.
  function [15:0] coef_value(input integer set, input integer channel, input integer k);
    integer tap_number;
    integer j;
    integer value;
    begin
      tap_number = k / 4;
      j = k % 4;
      if (set >= 4) begin
        case ((set + tap_number + j) % 4)
          0:       value = 16'hC9C9;
          1:       value = 16'h7272;
          2:       value = 16'h9C9D;
          default: value = 16'h2727;
        endcase
      end else if (set == 0) begin
        value = (tap_number == 0 && (j == 0 || j == 3)) ? 16384 : 0;
      end else if (tap_number == 0 && (j == 0 || j == 3)) begin
        value = 16384 - 900 * set + 113 * channel + 57 * j;
        if (set == 3 && j == 0)
          value = 32767 - 5 * channel;
      end else if (j == 0 || j == 3) begin
        value = 700 * set - 260 * tap_number + 31 * channel - 400;
      end else begin
        value = 250 * set - 90 * tap_number - 37 * channel + 41 * j - 120;
      end
      coef_value = value[15:0];
    end
  endfunction

  task automatic write_coefficients(input [3:0] target, input integer set);
    integer k;
    integer channel;
    begin
      channel = (target == BROADCAST) ? 0 : target;
      for (k = 0; k < 4 * taps; k = k + 1)
        core_write_next(target, COEF_BASE + k, {16'h0, coef_value(set, channel, k)});
    end
  endtask

  // Apply the shadows to model slot 0 where the data path is idle and timing does not matter
  task automatic model_apply_all(input apply_coefficients, input swap);
    integer c;
    begin
      for (c = 0; c < lanes; c = c + 1) begin
        if (apply_coefficients)
          model.apply_coef(0, c);
        if (swap)
          model.swap_bank(0, c);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // Core reset asserted and released at falling core_clk edges, away from the capturing edge
  task automatic core_reset_pulse(input integer cycles);
    begin
      @(negedge core_clk);
      core_rst_n = 1'b0;
      repeat (cycles) @(posedge core_clk);
      @(negedge core_clk);
      core_rst_n = 1'b1;
    end
  endtask

  // Resets change away from the edges of the clock they enter, as the timing assumes
  realtime last_pclk_edge = 0.0;
  realtime last_tck_edge = 0.0;

  always @(pclk)
    last_pclk_edge = $realtime;

  always @(tck)
    last_tck_edge = $realtime;

  task automatic away_from_edges;
    begin
      if ($realtime - last_pclk_edge < 0.5 || $realtime - last_pclk_edge > pclk_half - 0.5 ||
          $realtime - last_tck_edge < 0.5 || $realtime - last_tck_edge > tck_half - 0.5)
        #(1.0);
    end
  endtask

  task automatic apb_reset_pulse(input integer cycles);
    begin
      away_from_edges;
      presetn = 1'b0;
      repeat (cycles) @(posedge pclk);
      @(negedge pclk);
      presetn = 1'b1;
      cfg_addr_known = 1'b1;
      cfg_addr_value = 32'h0;
    end
  endtask

  // TMS is held at 1 while trst_n rises, so the TAP stays in Test-Logic-Reset
  task automatic tap_reset_pulse(input integer cycles);
    begin
      tap.tms = 1'b1;
      away_from_edges;
      trst_n = 1'b0;
      repeat (cycles) @(posedge tck);
      @(negedge tck);
      trst_n = 1'b1;
      ir_loaded = IR_IDCODE;
    end
  endtask

  // Reset pulses and single APB transfers that run beside a test. Tests post
  // requests to these agents instead of using fork and join, because Verilator
  // loses a fork's join state when it splits a long process into C++ functions.
  reg     core_reset_pending = 1'b0;
  reg     core_reset_busy = 1'b0;
  real    core_reset_delay;
  integer core_reset_length;

  always begin : core_reset_agent
    wait (core_reset_pending);
    core_reset_pending = 1'b0;
    if (core_reset_delay > 0.0)
      #(core_reset_delay);
    core_reset_pulse(core_reset_length);
    core_reset_busy = 1'b0;
  end

  reg     apb_reset_pending = 1'b0;
  reg     apb_reset_busy = 1'b0;
  real    apb_reset_delay;

  always begin : apb_reset_agent
    wait (apb_reset_pending);
    apb_reset_pending = 1'b0;
    if (apb_reset_delay > 0.0)
      #(apb_reset_delay);
    apb_reset_pulse(APB_RESET_CYCLES);
    apb_reset_busy = 1'b0;
  end

  reg     tap_reset_pending = 1'b0;
  reg     tap_reset_busy = 1'b0;
  real    tap_reset_delay;

  always begin : tap_reset_agent
    wait (tap_reset_pending);
    tap_reset_pending = 1'b0;
    if (tap_reset_delay > 0.0)
      #(tap_reset_delay);
    tap_reset_pulse(TAP_RESET_CYCLES);
    tap_reset_busy = 1'b0;
  end

  reg        side_pending = 1'b0;
  reg        side_busy = 1'b0;
  real       side_delay;
  reg        side_write;
  reg [11:0] side_address;
  reg [31:0] side_wdata;
  reg [31:0] side_rdata;
  integer    side_status;

  always begin : side_access_agent
    wait (side_pending);
    side_pending = 1'b0;
    if (side_delay > 0.0)
      #(side_delay);
    apb_access(side_write, side_address, side_wdata, side_rdata, side_status);
    side_busy = 1'b0;
  end

  task automatic start_core_reset(input real delay, input integer cycles);
    begin
      core_reset_delay = delay;
      core_reset_length = cycles;
      core_reset_busy = 1'b1;
      core_reset_pending = 1'b1;
    end
  endtask

  // presetn and trst_n pulses always have their minimum lengths
  task automatic start_apb_reset(input real delay);
    begin
      apb_reset_delay = delay;
      apb_reset_busy = 1'b1;
      apb_reset_pending = 1'b1;
    end
  endtask

  task automatic start_tap_reset(input real delay);
    begin
      tap_reset_delay = delay;
      tap_reset_busy = 1'b1;
      tap_reset_pending = 1'b1;
    end
  endtask

  task automatic start_side_access(input real delay, input write, input [11:0] address, input [31:0] wdata);
    begin
      side_delay = delay;
      side_write = write;
      side_address = address;
      side_wdata = wdata;
      side_busy = 1'b1;
      side_pending = 1'b1;
    end
  endtask

  task automatic wait_agents;
    begin
      wait (!core_reset_busy && !apb_reset_busy && !tap_reset_busy && !side_busy);
    end
  endtask

  // Release the three resets from time zero at their minimum lengths
  initial begin : release_core_reset
    repeat (8) @(posedge core_clk);
    check_zero_in_reset = 1'b1;
    repeat (CORE_RESET_CYCLES - 8) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  initial begin : release_apb_reset
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
  end

  initial begin : release_tap_reset
    repeat (TAP_RESET_CYCLES) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
  end

  // Wait for all three releases, then check the identification and tap count
  task power_up;
    reg [31:0] value;
    integer c;
    begin
      wait (core_rst_n === 1'b1 && presetn === 1'b1 && trst_n === 1'b1);
      cfg_addr_known = 1'b1;
      cfg_addr_value = 32'h0;
      ir_loaded = IR_IDCODE;
      wait_core_ready;
      apb_read_expect(APB_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY);
      core_read(4'd0, CH_INFO, value);
      taps = value[2:0];
      if (taps < 1 || taps > 4) begin
        fault($sformatf("INFO reports %0d taps", taps));
        taps = 3;
      end
      model.taps = taps;
      for (c = 1; c < lanes; c = c + 1)
        core_read_expect(c, CH_INFO, taps, 32'h7);
      note($sformatf("out of reset, %0d taps", taps));
      tap.idle(1);
    end
  endtask

  // ------------------------------------------------------------------
  // TAP and MBIST
  // ------------------------------------------------------------------

  // Scans run in one process; callers post a request
  reg         scan_pending = 1'b0;
  reg         scan_done = 1'b0;
  reg         scan_ir;
  reg   [3:0] scan_instruction;
  integer     scan_length;
  reg [127:0] scan_in_bits;
  reg [127:0] scan_out_bits;

  always begin : scan_process
    reg [3:0] captured;
    wait (scan_pending);
    scan_pending = 1'b0;
    if (scan_ir) begin
      tap.shift_ir(scan_instruction, captured);
      if (captured !== 4'b0001) begin
        error_count = error_count + 1;
        $display("ERROR %0.1f ns IR capture gave %b, expected 0001", $realtime, captured);
      end
    end else begin
      tap.shift_dr(scan_length, scan_in_bits, scan_out_bits);
    end
    scan_done = 1'b1;
  end

  task automatic tap_ir(input [3:0] instruction);
    begin
      scan_ir = 1'b1;
      scan_instruction = instruction;
      scan_done = 1'b0;
      scan_pending = 1'b1;
      wait (scan_done);
      ir_loaded = instruction;
    end
  endtask

  task automatic tap_dr(input integer length, input [127:0] data_in, output [127:0] data_out);
    begin
      scan_ir = 1'b0;
      scan_length = length;
      scan_in_bits = data_in;
      scan_done = 1'b0;
      scan_pending = 1'b1;
      wait (scan_done);
      data_out = scan_out_bits;
    end
  endtask

  task automatic mbist_start;
    reg [127:0] ignored;
    begin
      if (ir_loaded != IR_MBIST_CTRL)
        tap_ir(IR_MBIST_CTRL);
      tap_dr(1, 128'h1, ignored);
      start_edge = edge_number;
    end
  endtask

  // Capture the first three bits of MBIST_STATUS: done, rejected, pending
  task automatic mbist_poll(output done, output rejected, output pending);
    reg [127:0] captured;
    begin
      if (ir_loaded != IR_MBIST_STATUS)
        tap_ir(IR_MBIST_STATUS);
      tap_dr(3, 128'h0, captured);
      done = captured[0];
      rejected = captured[1];
      pending = captured[2];
    end
  endtask

  task automatic mbist_capture(output [66:0] status);
    reg [127:0] captured;
    begin
      if (ir_loaded != IR_MBIST_STATUS)
        tap_ir(IR_MBIST_STATUS);
      tap_dr(67, 128'h0, captured);
      status = captured[66:0];
    end
  endtask

  // Poll until pending clears; done must stay 0 until the march can have finished
  task automatic mbist_wait_result(input integer limit, output [66:0] status, output integer cycles);
    reg done;
    reg rejected;
    reg pending;
    integer polls;
    begin
      polls = 0;
      pending = 1'b1;
      while (pending === 1'b1 && polls < limit) begin
        mbist_poll(done, rejected, pending);
        if (pending === 1'b1 && done !== 1'b0)
          fault("MBIST_STATUS shows done while the start is pending");
        if (done === 1'b1 && edge_number - start_edge < MARCH_OPERATIONS)
          fault($sformatf("done after %0d core cycles, sooner than the march can end", edge_number - start_edge));
        polls = polls + 1;
      end
      cycles = edge_number - start_edge;
      if (pending !== 1'b0)
        fault($sformatf("MBIST result still pending after %0d polls", limit));
      mbist_capture(status);
    end
  endtask

  // Read the MBIST mirror over APB
  task automatic mbist_mirror(output [2:0] status_bits, output [63:0] fail);
    reg [31:0] value;
    begin
      core_read(TOP, MBIST_STATUS, value);
      status_bits = value[2:0];
      core_read(TOP, MBIST_FAIL_LO, value);
      fail[31:0] = value;
      core_read(TOP, MBIST_FAIL_HI, value);
      fail[63:32] = value;
    end
  endtask

  // ------------------------------------------------------------------
  // Recorded windows: where a change lands at an edge the bench cannot see,
  // replay the model from the window start for each candidate edge
  // ------------------------------------------------------------------

  // Replays and slot copies run in one process; callers post a request
  reg     replay_pending = 1'b0;
  reg     replay_done = 1'b0;
  reg     replay_copy;
  integer replay_top_at;
  integer replay_swap_at;
  integer replay_coef_at;
  integer replay_matched;

  always begin : replay_process
    integer r;
    integer c;
    wait (replay_pending);
    replay_pending = 1'b0;
    if (replay_copy) begin
      model.copy_slot(replay_top_at, replay_swap_at);
    end else begin
      model.copy_slot(1, 2);
      replay_matched = record_count;
      for (r = 0; r < record_count && replay_matched == record_count; r = r + 1) begin
        if (r == replay_top_at)
          model.apply_top(2);
        for (c = 0; c < lanes; c = c + 1) begin
          if (r == replay_swap_at)
            model.swap_bank(2, c);
          if (r == replay_coef_at)
            model.apply_coef(2, c);
        end
        model.step(2, record_valid[r], record_data[r], record_hold[r]);
        if (model_differs(2, record_seen[r], 0) != 0)
          replay_matched = r;
      end
    end
    replay_done = 1'b1;
  end

  task automatic copy_slot(input integer source, input integer target);
    begin
      replay_copy = 1'b1;
      replay_top_at = source;
      replay_swap_at = target;
      replay_done = 1'b0;
      replay_pending = 1'b1;
      wait (replay_done);
    end
  endtask

  task automatic record_begin;
    begin
      @(posedge core_clk);
      copy_slot(0, 1);
      record_count = 0;
      record_on = 1'b1;
    end
  endtask

  task automatic record_end;
    begin
      @(posedge core_clk);
      record_on = 1'b0;
      if (record_count >= RECORD_DEPTH)
        fault("recorded window overflowed");
    end
  endtask

  // Replay slot 1 into slot 2, with events ahead of the given record indices (-1 for none)
  task automatic replay(input integer top_apply_at, input integer swap_at, input integer coef_at,
                        output integer matched);
    begin
      replay_copy = 1'b0;
      replay_top_at = top_apply_at;
      replay_swap_at = swap_at;
      replay_coef_at = coef_at;
      replay_done = 1'b0;
      replay_pending = 1'b1;
      wait (replay_done);
      matched = replay_matched;
    end
  endtask

  task automatic report_replay(input integer top_apply_at, input integer swap_at, input integer coef_at);
    integer matched;
    integer differing;
    begin
      replay(top_apply_at, swap_at, coef_at, matched);
      if (matched < record_count) begin
        $display("  first difference at edge %0d:", record_edge[matched]);
        differing = model_differs(2, record_seen[matched], 1);
      end
    end
  endtask

  // Top APPLY: one edge for map and delays of all channels
  task automatic search_top_apply(input integer last_candidate);
    integer candidate;
    integer found;
    integer matched;
    integer best;
    integer best_matched;
    begin
      found = -1;
      best = 0;
      best_matched = -1;
      for (candidate = 0; candidate <= last_candidate && found < 0; candidate = candidate + 1) begin
        replay(candidate, -1, -1, matched);
        if (matched == record_count)
          found = candidate;
        else if (matched > best_matched) begin
          best_matched = matched;
          best = candidate;
        end
      end
      if (found >= 0) begin
        copy_slot(2, 0);
        note($sformatf("map and delays switched together on all channels at edge %0d", record_edge[found] - 1));
      end else begin
        fault("no single edge explains the outputs after the top APPLY");
        $display("  closest: active set changed at edge %0d", record_edge[best] - 1);
        report_replay(best, -1, -1);
        check_model = 1'b0;
      end
    end
  endtask

  // Partition COMMAND by broadcast. With SWAP the trim words show the edge at which
  // every channel first reads the new bank; the new coefficients reach the codes
  // nine edges later (APPLY at E+1 reaches the codes at E+13, the bank at E+4).
  task automatic search_partition_command(input swap, input apply_coefficients);
    integer r;
    integer n;
    integer index;
    integer last_old;
    integer first_new;
    integer torn;
    integer candidate;
    integer found;
    integer matched;
    integer old_word;
    integer new_word;
    reg [95:0] seen;
    reg old_match;
    reg new_match;
    begin
      found = -1;
      if (swap) begin
        last_old = -1;
        first_new = record_count;
        torn = 0;
        for (r = 0; r < record_count; r = r + 1) begin
          for (n = 0; n < lanes; n = n + 1) begin
            seen = record_seen[r][96 * n +: 96];
            index = 32 * popcount31(seen[30:0]) + popcount31(seen[62:32]);
            old_word = model.table_index(n, model.bank[8 + n], index);
            new_word = model.table_index(n, ~model.bank[8 + n], index);
            if (model.table_known[old_word] && model.table_known[new_word]) begin
              old_match = seen[95:64] === model.table_word[old_word];
              new_match = seen[95:64] === model.table_word[new_word];
              if (!old_match && !new_match) begin
                torn = torn + 1;
                if (torn <= 3)
                  fault($sformatf("edge %0d channel %0d: trim %h is from neither bank (%h, %h) at index %0d",
                                  record_edge[r], n, seen[95:64], model.table_word[old_word],
                                  model.table_word[new_word], index));
              end else if (old_match && !new_match) begin
                if (r > last_old) last_old = r;
              end else if (new_match && !old_match) begin
                if (r < first_new) first_new = r;
              end
            end
          end
        end
        if (last_old >= first_new || first_new >= record_count) begin
          fault($sformatf("channels do not switch bank on one edge: last old word at edge %0d, first new at %0d",
                          last_old >= 0 ? record_edge[last_old] : -1,
                          first_new < record_count ? record_edge[first_new] : -1));
          check_model = 1'b0;
        end else begin
          for (candidate = last_old + 1; candidate <= first_new && found < 0; candidate = candidate + 1) begin
            if (candidate >= 16) begin
              replay(-1, candidate - 16, apply_coefficients ? candidate - 7 : -1, matched);
              if (matched == record_count)
                found = candidate;
            end
          end
          if (found >= 0) begin
            copy_slot(2, 0);
            note($sformatf("all channels show the new bank from edge %0d%s", record_edge[found],
                           apply_coefficients ? " and the new coefficients 9 edges later" : ""));
          end else begin
            fault($sformatf("bank switch at edge %0d but the codes do not follow the new coefficients 9 edges later",
                            record_edge[first_new]));
            report_replay(-1, first_new - 16, apply_coefficients ? first_new - 7 : -1);
            for (candidate = 16; candidate < record_count && found < 0; candidate = candidate + 1) begin
              replay(-1, first_new - 16, candidate, matched);
              if (matched == record_count)
                found = candidate;
            end
            if (found >= 0)
              $display("  the codes fit coefficients applied %0d edges after the bank switch", found + 16 - first_new);
            check_model = 1'b0;
          end
        end
      end else begin
        for (candidate = 0; candidate < record_count && found < 0; candidate = candidate + 1) begin
          replay(-1, -1, candidate, matched);
          if (matched == record_count)
            found = candidate;
        end
        if (found >= 0) begin
          copy_slot(2, 0);
          note($sformatf("all channels use the new coefficients from edge %0d", record_edge[found] + 16));
        end else begin
          fault("no single edge explains the codes after the coefficient APPLY");
          check_model = 1'b0;
        end
      end
    end
  endtask
  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  localparam TABLE_ROWS = 12;
  localparam TABLE_COLUMNS = 12;

  function integer count_lines(input [8*80-1:0] name);
    integer handle;
    integer length;
    reg [8*300-1:0] text;
    begin
      count_lines = 0;
      handle = $fopen(name, "r");
      if (handle == 0) begin
        count_lines = -1;
      end else begin
        while (!$feof(handle)) begin
          text = 0;
          length = $fgets(text, handle);
          if (length > 8 && text[8 * length - 1 -: 16] != "//")
            count_lines = count_lines + 1;
        end
        $fclose(handle);
      end
    end
  endfunction

  task automatic start_random_traffic;
    begin
      @(posedge core_clk);
      random_count = 0;
      source_mode = SOURCE_RANDOM;
    end
  endtask

  // End with 24 zero samples, enough to empty a 15-sample alignment buffer and the
  // interpolator history, so that an overloading channel goes quiet
  task automatic stop_traffic;
    begin
      @(posedge core_clk);
      source_mode = SOURCE_ZERO;
      core_cycles(72);
      @(posedge core_clk);
      source_mode = SOURCE_IDLE;
    end
  endtask

  // Sustained traffic from the vectors, then the latency of an impulse
  task test_workload;
    reg [8*80-1:0] name;
    reg [31:0] config_word [0:1];
    reg [15:0] coef_word [0:15];
    reg [31:0] table_file [0:1023];
    reg needed [0:1023];
    integer lines;
    integer k;
    integer n;
    integer index;
    integer loaded;
    integer least;
    integer most;
    begin
      power_up;

      // Read the vectors made for this tap count
      $sformat(name, "tests/cases/top_workload_t%0d_stim.hex", taps);
      file_lines = count_lines(name);
      $readmemh(name, stim_line);
      $sformat(name, "tests/cases/top_workload_t%0d_expect.hex", taps);
      lines = count_lines(name);
      $readmemh(name, expect_line);
      $sformat(name, "tests/cases/top_workload_t%0d_cfg.hex", taps);
      $readmemh(name, config_word);
      $sformat(name, "tests/cases/top_workload_t%0d_coef.hex", taps);
      $readmemh(name, coef_word);
      $sformat(name, "tests/cases/top_workload_t%0d_table.hex", taps);
      $readmemh(name, table_file);
      if (file_lines <= 0 || file_lines != lines || file_lines > LINES_MAX) begin
        fault($sformatf("workload vectors unusable: %0d stimulus and %0d expected lines", file_lines, lines));
        file_lines = 0;
      end
      note($sformatf("workload of %0d cycles, map 0x%06h, delays 0x%08h", file_lines, config_word[0], config_word[1]));

      // Load only the table words that the expected codes index, and word 0 for idle cycles
      for (k = 0; k < 1024; k = k + 1)
        needed[k] = 1'b0;
      needed[0] = 1'b1;
      for (k = 0; k < file_lines; k = k + 1) begin
        for (n = 0; n < lanes; n = n + 1) begin
          index = 32 * popcount31(expect_line[k][96 * n +: 31]) + popcount31(expect_line[k][96 * n + 32 +: 31]);
          needed[index] = 1'b1;
        end
      end
      loaded = 0;
      for (k = 0; k < 1024; k = k + 1) begin
        if (needed[k]) begin
          core_write_next(BROADCAST, TABLE_B + k, table_file[k]);
          loaded = loaded + 1;
        end
      end
      note($sformatf("broadcast %0d of 1024 table words into bank B", loaded));

      // Swap, coefficients, map and delays
      core_write(BROADCAST, COMMAND, 32'h2);
      model_apply_all(1'b0, 1'b1);
      for (k = 0; k < 4 * taps; k = k + 1)
        core_write_next(BROADCAST, COEF_BASE + k, {16'h0, coef_word[k]});
      core_write(BROADCAST, COMMAND, 32'h1);
      model_apply_all(1'b1, 1'b0);
      core_write(TOP, MAP, config_word[0]);
      core_write(TOP, DELAY, config_word[1]);
      core_write(TOP, COMMAND, 32'h1);
      model.apply_top(0);
      core_read_expect(TOP, MAP_ACTIVE, config_word[0], 32'h00FF_FFFF);
      core_read_expect(TOP, DELAY_ACTIVE, config_word[1], 32'hFFFF_FFFF);
      for (n = 0; n < lanes; n = n + 1)
        core_read_expect(n, CH_STATUS, 32'h1, 32'hF);
      core_cycles(40);
      check_model = 1'b1;

      // Play the vectors and compare every output of every cycle
      @(posedge core_clk);
      play_index = 0;
      play_first_edge = -1;
      file_checked = 0;
      file_check = 1'b1;
      source_mode = SOURCE_FILE;
      while (file_checked < file_lines)
        @(negedge core_clk);
      file_check = 1'b0;
      least = file_lines;
      for (n = 0; n < lanes; n = n + 1)
        if (file_match[n] < least)
          least = file_match[n];
      note($sformatf("%0d of %0d cycles matched on the worst channel", least, file_lines));
      $display("FIGURE code_pairs_per_cycle %0.3f", file_lines > 0 ? (1.0 * least) / file_lines : 0.0);
      $display("FIGURE cycles %0d", file_lines);
      $display("FIGURE window_start_ns %0.1f", window_start_ns);
      $display("FIGURE window_end_ns %0.1f", window_end_ns);

      // No overload on this case
      core_cycles(40);
      for (n = 0; n < lanes; n = n + 1)
        core_read_expect(n, CH_STATUS, {29'h0, model.overload_q[n], model.overload_i[n], 1'b1}, 32'hF);

      // Impulse on every channel at zero delay after a core reset
      core_reset_pulse(CORE_RESET_CYCLES);
      wait_core_ready;
      core_cycles(40);
      @(posedge core_clk);
      impulse_mask = 8'hFF;
      source_mode = SOURCE_IMPULSE;
      core_cycles(40);
      source_mode = SOURCE_IDLE;
      least = 1000;
      most = -1;
      for (n = 0; n < lanes; n = n + 1) begin
        if (latency[n] < least) least = latency[n];
        if (latency[n] > most) most = latency[n];
        if (latency[n] != 19)
          fault($sformatf("channel %0d latency %0d cycles, specified 19", n, latency[n]));
      end
      $display("FIGURE latency_cycles %0d", most);
      $display("FIGURE latency_spread_cycles %0d", most - least);
      core_cycles(40);
    end
  endtask

  // core_rst_n alone in mid-traffic, during and around bridge transfers
  task test_reset_core;
    reg [31:0] value;
    reg [31:0] old_value;
    reg [31:0] written;
    reg [11:0] word;
    integer status;
    integer first_status;
    integer trial;
    integer channel;
    integer index;
    integer k;
    integer n;
    begin
      power_up;

      // Bank B holds pattern 1 and becomes active, bank A holds pattern 2
      load_rows(BROADCAST, 1'b1, TABLE_ROWS, TABLE_COLUMNS, 1);
      core_write(BROADCAST, COMMAND, 32'h2);
      model_apply_all(1'b0, 1'b1);
      load_rows(BROADCAST, 1'b0, TABLE_ROWS, TABLE_COLUMNS, 2);
      for (n = 0; n < lanes; n = n + 1)
        write_coefficients(n, 1);
      core_write(BROADCAST, COMMAND, 32'h1);
      model_apply_all(1'b1, 1'b0);
      core_write(TOP, MAP, 32'h0029_C8E5);
      core_write(TOP, DELAY, 32'h7F30_5A19);
      core_write(TOP, COMMAND, 32'h1);
      model.apply_top(0);
      core_cycles(30);
      start_random_traffic;
      core_cycles(40);
      check_model = 1'b1;
      core_cycles(200);

      // Long reset over an in-flight write; APB stays usable meanwhile
      note("core reset over a coefficient write, APB used during the reset");
      set_cfg_addr(1'b0, 4'd2, COEF_BASE + 4);
      start_core_reset(23.0, 600);
      apb_access(1'b1, APB_CFG_DATA, 32'h0000_1357, value, status);
      if (status == TIMEOUT)
        fault("in-flight write hung over the core reset");
      wait (core_rst_n === 1'b0);
      #(100.0);
      apb_read_expect(APB_STATUS, 32'h0, 32'h1, OKAY);
      apb_read_expect(APB_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY);
      apb_write_expect(APB_CFG_ADDR, {16'h0, 4'd1, TABLE_B + 12'd5}, OKAY);
      apb_read_expect(APB_CFG_ADDR, {16'h0, 4'd1, TABLE_B + 12'd5}, 32'h8000_FFFF, OKAY);
      cfg_addr_value = {16'h0, 4'd1, TABLE_B + 12'd5};
      apb_read_expect(APB_CFG_DATA, 32'h0, 32'h0, SLVERR);
      expect_at_once("CFG_DATA read during core reset");
      apb_write_expect(APB_CFG_DATA, 32'hBAD0_0005, SLVERR);
      expect_at_once("CFG_DATA write during core reset");
      if (core_rst_n !== 1'b0)
        fault("core reset ended ahead of the APB checks");
      wait_agents;
      first_core_access(1'b1, 4'd1, TABLE_B + 12'd6, 32'h600D_0006, value, first_status);
      if (first_status != OKAY)
        fault("first write after core_ready answered pslverr");

      // What the reset cleared and what it left
      note("checking reset values and tables after the core reset");
      core_read_expect(4'd1, TABLE_B + 12'd5, table_value(1, 5), 32'hFFFF_FFFF);
      core_read_expect(4'd1, TABLE_B + 12'd6, 32'h600D_0006, 32'hFFFF_FFFF);
      for (k = 0; k < 4 * taps; k = k + 1)
        core_read_expect(4'd2, COEF_BASE + k, {16'h0, coef_value(0, 2, k)}, 32'hFFFF_FFFF);
      core_read_expect(TOP, MAP, MAP_IDENTITY, 32'hFFFF_FFFF);
      core_read_expect(TOP, DELAY, 32'h0, 32'hFFFF_FFFF);
      core_read_expect(TOP, MAP_ACTIVE, MAP_IDENTITY, 32'hFFFF_FFFF);
      core_read_expect(TOP, DELAY_ACTIVE, 32'h0, 32'hFFFF_FFFF);
      core_read_expect(TOP, MBIST_STATUS, 32'h0, 32'h7);
      for (n = 0; n < lanes; n = n + 1) begin
        core_read_expect(n, CH_STATUS, 32'h0, 32'hF);
        core_read_expect(n, TABLE_B + 32 * (n % TABLE_ROWS) + n, table_value(1, 32 * (n % TABLE_ROWS) + n), 32'hFFFF_FFFF);
      end
      core_expect_error(1'b0, 4'd0, TABLE_A + 12'd1, 32'h0);
      apb_read_expect(APB_STATUS, 32'h3, 32'h7, OKAY);
      core_read_expect(4'd0, TABLE_B + 12'd1, table_value(1, 1), 32'hFFFF_FFFF);
      apb_read_expect(APB_STATUS, 32'h1, 32'h7, OKAY);

      // Minimum-length resets at every few core cycles of a table write
      note("minimum-length core resets across a table write");
      for (trial = 0; trial < 24; trial = trial + 1) begin
        channel = trial % 8;
        index = 32 * (trial % TABLE_ROWS) + 1 + (trial % (TABLE_COLUMNS - 1));
        word = TABLE_B + index;
        old_value = model.table_word[model.table_index(channel, 1, index)];
        written = {trial[7:0], 8'h5C, ~old_value[15:0]};
        set_cfg_addr(1'b0, channel, word);
        start_core_reset(3.7 * trial, CORE_RESET_CYCLES);
        apb_access(1'b1, APB_CFG_DATA, written, value, status);
        wait_agents;
        first_core_access(1'b1, (channel + 1) % 8, TABLE_B + 12'd0, {trial[15:0], 16'hF1F1}, value, first_status);
        if (first_status != OKAY)
          fault("first write after core_ready answered pslverr");
        core_read(channel, word, value);
        if (status == OKAY && value !== written)
          fault($sformatf("trial %0d: write answered okay but the word reads 0x%08h, written 0x%08h", trial, value, written));
        else if (status == SLVERR && value !== written && value !== old_value)
          fault($sformatf("trial %0d: word reads 0x%08h, neither old 0x%08h nor new 0x%08h", trial, value, old_value, written));
        else if (status == TIMEOUT)
          fault($sformatf("trial %0d: write hung", trial));
        model.set_table(channel, 1, index, value);
        core_read_expect((channel + 1) % 8, TABLE_B + 12'd0, {trial[15:0], 16'hF1F1}, 32'hFFFF_FFFF);
      end

      // A completed SWAP is not replayed after the reset
      note("no replay of a completed SWAP after a core reset");
      check_model = 1'b0;
      core_write(4'd4, COMMAND, 32'h2);
      core_read_expect(4'd4, CH_STATUS, 32'h1, 32'h1);
      core_reset_pulse(CORE_RESET_CYCLES);
      wait_core_ready;
      for (n = 0; n < lanes; n = n + 1)
        core_read_expect(n, CH_STATUS, 32'h0, 32'h1);
      #(300.0);
      core_read_expect(4'd4, CH_STATUS, 32'h0, 32'h1);
      check_model = 1'b1;
      core_cycles(100);
      stop_traffic;
      core_cycles(60);
    end
  endtask

  // presetn alone in each cycle of a bridge transfer, with traffic running
  task test_reset_apb;
    reg [31:0] value;
    reg [31:0] old_value;
    reg [31:0] written;
    reg [31:0] posted;
    reg [31:0] post_value;
    reg [11:0] word;
    reg [11:0] post_word;
    reg [7:0] banks_before;
    reg [7:0] banks_after;
    integer status;
    integer post_status;
    integer trial;
    integer channel;
    integer post_channel;
    integer tries;
    integer n;
    reg okay_seen;
    reg swap_trial;
    realtime began;
    real duration;
    begin
      power_up;

      // Equal tables in both banks, so a SWAP never changes a trim word
      load_rows(BROADCAST, 1'b1, TABLE_ROWS, TABLE_COLUMNS, 1);
      core_write(BROADCAST, COMMAND, 32'h2);
      model_apply_all(1'b0, 1'b1);
      load_rows(BROADCAST, 1'b0, TABLE_ROWS, TABLE_COLUMNS, 1);
      for (n = 0; n < lanes; n = n + 1)
        write_coefficients(n, 2);
      core_write(BROADCAST, COMMAND, 32'h1);
      model_apply_all(1'b1, 1'b0);
      core_write(TOP, MAP, 32'h00D1_A4E8);
      core_write(TOP, DELAY, 32'h0F1E_2D3C);
      core_write(TOP, COMMAND, 32'h1);
      model.apply_top(0);
      core_cycles(30);
      start_random_traffic;
      core_cycles(40);
      check_model = 1'b1;

      // Length of an undisturbed write
      set_cfg_addr(1'b0, 4'd0, COEF_BASE);
      began = $realtime;
      core_write(4'd0, COEF_BASE, {16'h0, coef_value(2, 0, 0)});
      duration = $realtime - began;
      note($sformatf("a core write takes %0.1f ns on APB", duration));

      for (trial = 0; trial < 30; trial = trial + 1) begin
        channel = trial % 8;
        swap_trial = (trial % 5) == 4;
        word = swap_trial ? COMMAND : COEF_BASE + 4 * (trial % taps) + ((trial / 8) % 4);
        old_value = swap_trial ? 32'h0 : {16'h0, model.coef_shadow[channel][word - COEF_BASE]};
        written = swap_trial ? 32'h2 : {16'h0, old_value[15:0] ^ 16'h5A5A ^ trial[15:0]};
        for (n = 0; n < lanes; n = n + 1)
          banks_before[n] = model.bank[n];
        set_cfg_addr(1'b0, swap_trial ? BROADCAST : channel, word);
        post_channel = (channel + 3) % 8;
        post_word = COEF_BASE + 4 * ((trial + 1) % taps) + 1;
        posted = {16'h0, 16'hC000 + trial[15:0]};
        start_side_access(0.0, 1'b1, APB_CFG_DATA, written);
        #(2.0 + (duration + 20.0) * trial / 30.0);
        away_from_edges;
        presetn = 1'b0;

        // The reset reaches the bank after two pclk edges; an access whose setup
        // meets it ends at once with pslverr, and presetn rises after four edges
        repeat (2) @(posedge pclk);
        @(negedge pclk);
        wait (!side_busy);
        if (trial % 3 == 0) begin
          apb.wait_limit = 3;
          apb_access(1'b0, APB_ID, 32'h0, post_value, post_status);
          apb.wait_limit = 100;
          if (post_status != SLVERR || last_wait_cycles != 0)
            fault($sformatf("trial %0d: ID read during presetn answered %0d after %0d wait cycles, expected pslverr at once",
                            trial, post_status, last_wait_cycles));
        end else begin
          repeat (2) @(posedge pclk);
          @(negedge pclk);
        end
        presetn = 1'b1;
        cfg_addr_known = 1'b1;
        cfg_addr_value = 32'h0;
        apb.start_now = 1'b1;

        // Accesses from the first cycle after the reset: pslverr at once until the
        // bank leaves reset at the fifth pclk edge, then normal answers
        apb.wait_limit = 3;
        tries = 0;
        okay_seen = 1'b0;
        while (!okay_seen && tries < 8) begin
          if (trial % 2 == 0)
            apb_access(1'b0, APB_ID, 32'h0, post_value, post_status);
          else
            apb_access(1'b1, APB_CFG_ADDR, {16'h0, post_channel[3:0], post_word}, post_value, post_status);
          if (post_status == OKAY) begin
            okay_seen = 1'b1;
            if (trial % 2 == 0 && post_value !== ID_VALUE)
              fault($sformatf("ID reads 0x%08h after presetn", post_value));
          end else if (post_status != SLVERR || last_wait_cycles != 0) begin
            fault($sformatf("trial %0d: access %0d after presetn answered %0d after %0d wait cycles",
                            trial, tries, post_status, last_wait_cycles));
          end
          tries = tries + 1;
        end
        apb.wait_limit = 100;
        if (!okay_seen)
          fault($sformatf("trial %0d: no APB access accepted within 8 accesses of presetn release", trial));
        if (trial % 2 == 0) begin
          apb_read_expect(APB_CFG_ADDR, 32'h0, 32'hFFFF_FFFF, OKAY);
          apb_read_expect(APB_STATUS, 32'h0, 32'h2, OKAY);
        end
        if (trial % 2 == 1) begin
          cfg_addr_value = {16'h0, post_channel[3:0], post_word};
          tries = 0;
          post_status = SLVERR;
          while (post_status != OKAY && tries < 200) begin
            apb_access(1'b1, APB_CFG_DATA, posted, post_value, post_status);
            tries = tries + 1;
          end
          if (post_status != OKAY)
            fault("no CFG_DATA write accepted after presetn");
          else
            model.coef_shadow[post_channel][post_word - COEF_BASE] = posted[15:0];
        end
        wait_agents;
        status = side_status;
        wait_core_ready;

        // The in-flight write landed at most once, and never late
        if (status == TIMEOUT)
          fault($sformatf("trial %0d: write hung", trial));
        if (swap_trial) begin
          for (n = 0; n < lanes; n = n + 1) begin
            core_read(n, CH_STATUS, value);
            banks_after[n] = value[0];
          end
          if (banks_after != banks_before && banks_after != ~banks_before)
            fault($sformatf("trial %0d: SWAP by broadcast left banks %b from %b", trial, banks_after, banks_before));
          if (status == OKAY && banks_after != ~banks_before)
            fault($sformatf("trial %0d: SWAP answered okay but banks went %b to %b", trial, banks_before, banks_after));
          for (n = 0; n < lanes; n = n + 1)
            model.bank[n] = banks_after[n];
        end else begin
          core_read(channel, word, value);
          if (status == OKAY && value !== written)
            fault($sformatf("trial %0d: write answered okay but reads 0x%08h, written 0x%08h", trial, value, written));
          else if (value !== written && value !== old_value)
            fault($sformatf("trial %0d: reads 0x%08h, neither old 0x%08h nor new 0x%08h", trial, value, old_value, written));
          model.coef_shadow[channel][word - COEF_BASE] = value[15:0];
        end
        if (trial % 2 == 1)
          core_read_expect(post_channel, post_word, posted, 32'hFFFF);

        // Core registers are left alone
        core_read_expect(TOP, MAP, {8'h0, model.map_shadow}, 32'hFFFF_FFFF);
        core_read_expect(TOP, DELAY, model.delay_shadow, 32'hFFFF_FFFF);
        core_read_expect(TOP, MAP_ACTIVE, {8'h0, model.map_shadow}, 32'hFFFF_FFFF);
        core_read_expect(TOP, DELAY_ACTIVE, model.delay_shadow, 32'hFFFF_FFFF);
        #(150.0);
        if (swap_trial) begin
          for (n = 0; n < lanes; n = n + 1)
            core_read_expect(n, CH_STATUS, {31'h0, model.bank[n]}, 32'h1);
        end else begin
          core_read_expect(channel, word, {16'h0, model.coef_shadow[channel][word - COEF_BASE]}, 32'hFFFF);
        end
      end

      // A completed SWAP is not replayed by presetn
      note("no replay of a completed SWAP after presetn");
      core_write(BROADCAST, COMMAND, 32'h2);
      model_apply_all(1'b0, 1'b1);
      @(negedge pclk);
      apb_reset_pulse(APB_RESET_CYCLES);
      wait_core_ready;
      #(200.0);
      for (n = 0; n < lanes; n = n + 1)
        core_read_expect(n, CH_STATUS, {31'h0, model.bank[n]}, 32'h1);
      core_cycles(100);
      stop_traffic;
      core_cycles(60);
    end
  endtask

  // Marker words in bank B, one per quarter and channel, kept outside the model
  function [11:0] pattern_index(input integer k);
    pattern_index = 1 + 299 * k;
  endfunction

  task automatic write_pattern(input integer seed);
    integer c;
    integer k;
    begin
      for (c = 0; c < lanes; c = c + 1)
        for (k = 0; k < quarters; k = k + 1)
          core_write(c, TABLE_B + pattern_index(k), table_value(seed, 8 * k + c));
    end
  endtask

  task automatic check_pattern(input integer seed);
    integer c;
    integer k;
    begin
      for (c = 0; c < lanes; c = c + 1)
        for (k = 0; k < quarters; k = k + 1)
          core_read_expect(c, TABLE_B + pattern_index(k), table_value(seed, 8 * k + c), 32'hFFFF_FFFF);
    end
  endtask

  // MBIST must stay idle; done keeps the given value
  task automatic check_no_run(input real duration, input expected_done);
    reg [31:0] value;
    realtime end_time;
    begin
      end_time = $realtime + duration;
      while ($realtime < end_time) begin
        core_read(TOP, MBIST_STATUS, value);
        if (value[1] !== 1'b0)
          fault("MBIST running although no start was accepted");
        if (value[0] !== expected_done)
          fault($sformatf("MBIST done reads %b, expected %b", value[0], expected_done));
        #(400.0);
      end
    end
  endtask

  task automatic expect_result(input [66:0] result, input done, input rejected, input [63:0] fail);
    begin
      if (result[0] !== done || result[1] !== rejected || result[2] !== 1'b0 || result[66:3] !== fail)
        fault($sformatf("MBIST_STATUS done %b rejected %b pending %b fail %h, expected done %b rejected %b fail %h",
                        result[0], result[1], result[2], result[66:3], done, rejected, fail));
    end
  endtask

  task automatic expect_idcode;
    reg [127:0] captured;
    begin
      tap_dr(32, 128'h0, captured);
      if (captured[31:0] !== IDCODE_VALUE)
        fault($sformatf("IDCODE reads 0x%08h", captured[31:0]));
    end
  endtask

  task automatic check_bypass(input [3:0] instruction);
    reg [127:0] captured;
    reg [15:0] pattern;
    begin
      pattern = 16'hA5C3 ^ {instruction, instruction, instruction, instruction};
      tap_ir(instruction);
      tap_dr(16, {112'h0, pattern}, captured);
      if (captured[0] !== 1'b0 || captured[15:1] !== pattern[14:0])
        fault($sformatf("instruction %b: bypass shifted out %h for %h", instruction, captured[15:0], pattern));
    end
  endtask

  // trst_n alone never starts MBIST, idle or in a run
  task test_reset_tap;
    reg [66:0] result;
    reg [31:0] value;
    reg done;
    reg rejected;
    reg pending;
    integer cycles;
    integer polls;
    begin
      power_up;
      mirror_tables = 1'b0;
      start_random_traffic;
      core_cycles(40);
      check_model = 1'b1;
      expect_idcode;

      note("one run, then trst_n");
      mbist_start;
      mbist_wait_result(80, result, cycles);
      expect_result(result, 1'b1, 1'b0, 64'h0);
      write_pattern(3);
      @(negedge tck);
      tap_reset_pulse(TAP_RESET_CYCLES);
      tap.idle(1);
      expect_idcode;
      check_no_run(4000.0, 1'b1);
      check_pattern(3);

      note("start in the first cycle after trst_n");
      @(negedge tck);
      tap_reset_pulse(TAP_RESET_CYCLES);
      tap.idle(1);
      mbist_start;
      mbist_wait_result(80, result, cycles);
      expect_result(result, 1'b1, 1'b0, 64'h0);

      note("three runs, then trst_n");
      mbist_start;
      mbist_wait_result(80, result, cycles);
      expect_result(result, 1'b1, 1'b0, 64'h0);
      mbist_start;
      mbist_wait_result(80, result, cycles);
      expect_result(result, 1'b1, 1'b0, 64'h0);
      write_pattern(4);
      @(negedge tck);
      tap_reset_pulse(TAP_RESET_CYCLES);
      tap.idle(1);
      expect_idcode;
      check_no_run(4000.0, 1'b1);
      check_pattern(4);

      note("trst_n during a run");
      mbist_start;
      #(1000.0);
      core_read_expect(TOP, MBIST_STATUS, 32'h2, 32'h7);
      @(negedge tck);
      tap_reset_pulse(TAP_RESET_CYCLES);
      tap.idle(1);
      expect_idcode;
      polls = 0;
      value = 32'h2;
      while (value[1] === 1'b1 && polls < 20) begin
        #(300.0);
        core_read(TOP, MBIST_STATUS, value);
        polls = polls + 1;
      end
      if (value[2:0] !== 3'b001)
        fault($sformatf("run interrupted by trst_n ended with MBIST_STATUS %b", value[2:0]));
      #(500.0);
      mbist_poll(done, rejected, pending);
      if (done !== 1'b0 || rejected !== 1'b0 || pending !== 1'b0)
        fault($sformatf("TAP took a result after trst_n: done %b rejected %b pending %b", done, rejected, pending));
      check_no_run(2000.0, 1'b1);
      stop_traffic;
      core_cycles(60);
    end
  endtask

  // Register map, error answers, auto-increment, broadcast and resets across bridge transfers
  task test_bridge;
    integer round;
    reg [31:0] value;
    reg [31:0] old_value;
    reg [31:0] written;
    reg [31:0] marker;
    reg [11:0] word;
    integer status;
    integer first_status;
    integer combo;
    integer count;
    integer channel;
    integer index;
    integer k;
    integer n;
    real step;
    real offset;
    realtime began;
    real duration;
    begin
      power_up;
      check_model = 1'b1;

      note("APB registers");
      apb_read_expect(APB_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY);
      apb_write_expect(APB_ID, 32'h0, SLVERR);
      apb_read_expect(APB_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY);
      apb_read_expect(APB_STATUS, 32'h1, 32'h7, OKAY);
      apb_write_expect(APB_STATUS, 32'h0, SLVERR);
      apb_write_expect(APB_CFG_ADDR, 32'hFFFF_FFFF, OKAY);
      apb_read_expect(APB_CFG_ADDR, 32'h8000_FFFF, 32'hFFFF_FFFF, OKAY);
      apb_write_expect(APB_CFG_ADDR, 32'h8000_9ABC, OKAY);
      apb_read_expect(APB_CFG_ADDR, 32'h8000_9ABC, 32'hFFFF_FFFF, OKAY);
      cfg_addr_value = 32'h8000_9ABC;
      apb_read_expect(12'h010, 32'h0, 32'h0, SLVERR);
      apb_write_expect(12'h010, 32'h1, SLVERR);
      apb_read_expect(12'hFFC, 32'h0, 32'h0, SLVERR);
      apb_write_expect(12'h800, 32'h1, SLVERR);

      note("error answers of the core side");
      for (k = 10; k < 16; k = k + 1) begin
        core_expect_error(1'b0, k, CH_STATUS, 32'h0);
        core_expect_error(1'b1, k, CH_STATUS, 32'h0);
      end
      core_expect_error(1'b0, BROADCAST, CH_STATUS, 32'h0);
      core_expect_error(1'b0, 4'd3, 12'h003, 32'h0);
      core_expect_error(1'b1, 4'd3, 12'h100, 32'h0);
      core_expect_error(1'b0, 4'd3, 12'h7FF, 32'h0);
      apb_read_expect(APB_STATUS, 32'h3, 32'h7, OKAY);
      if (taps < 4) begin
        core_expect_error(1'b1, 4'd5, COEF_BASE + 4 * taps, 32'h1234);
        core_expect_error(1'b0, 4'd5, COEF_BASE + 15, 32'h0);
      end
      core_expect_error(1'b0, 4'd6, TABLE_A + 12'd7, 32'h0);
      core_expect_error(1'b1, 4'd6, TABLE_A + 12'd7, 32'h1);
      core_expect_error(1'b1, BROADCAST, TABLE_A + 12'd7, 32'h1);
      core_read_expect(4'd2, COMMAND, 32'h0, 32'hFFFF_FFFF);
      apb_read_expect(APB_STATUS, 32'h1, 32'h7, OKAY);
      core_expect_error(1'b0, TOP, 12'h006, 32'h0);
      core_expect_error(1'b0, TOP, 12'h007, 32'h0);
      core_expect_error(1'b0, TOP, 12'h00B, 32'h0);
      core_expect_error(1'b1, TOP, 12'h0FF, 32'h1);
      core_read_expect(TOP, COMMAND, 32'h0, 32'hFFFF_FFFF);
      core_read_expect(TOP, OVERLOAD, 32'h0, 32'hFFFF_FFFF);
      for (n = 0; n < lanes; n = n + 1) begin
        core_read_expect(n, CH_STATUS, {31'h0, model.bank[n]}, 32'hF);
        if (model.overload_i[n] || model.overload_q[n])
          fault($sformatf("the model still overloads channel %0d after the zero samples", n));
      end
      core_expect_error(1'b1, TOP, MAP_ACTIVE, 32'h0);
      core_expect_error(1'b1, TOP, DELAY_ACTIVE, 32'h1);
      core_expect_error(1'b1, TOP, OVERLOAD, 32'h0);
      core_expect_error(1'b1, TOP, MBIST_STATUS, 32'h1);
      core_expect_error(1'b1, TOP, MBIST_FAIL_HI, 32'h0);
      core_expect_error(1'b1, 4'd2, CH_INFO, 32'h1);
      core_read_expect(4'd2, CH_INFO, taps, 32'hFFFF_FFFF);
      core_read_expect(TOP, MAP_ACTIVE, MAP_IDENTITY, 32'hFFFF_FFFF);
      core_read_expect(TOP, MBIST_STATUS, 32'h0, 32'h7);
      core_read_expect(TOP, MBIST_FAIL_LO, 32'h0, 32'hFFFF_FFFF);
      core_read_expect(TOP, MBIST_FAIL_HI, 32'h0, 32'hFFFF_FFFF);
      for (k = 0; k < 4 * taps; k = k + 1)
        core_read_expect(4'd7, COEF_BASE + k, {16'h0, coef_value(0, 7, k)}, 32'hFFFF_FFFF);

      note("top shadow and active registers");
      core_write(TOP, MAP, 32'h0005_39B7);
      core_write(TOP, DELAY, 32'hF0E1_D2C3);
      core_read_expect(TOP, MAP, 32'h0005_39B7, 32'h00FF_FFFF);
      core_read_expect(TOP, DELAY, 32'hF0E1_D2C3, 32'hFFFF_FFFF);
      core_read_expect(TOP, MAP_ACTIVE, MAP_IDENTITY, 32'h00FF_FFFF);
      core_read_expect(TOP, DELAY_ACTIVE, 32'h0, 32'hFFFF_FFFF);

      // A top COMMAND without APPLY, and a partition's APPLY on the same word
      // address, leave the top's active set alone
      core_write(TOP, COMMAND, 32'h0);
      core_read_expect(TOP, MAP_ACTIVE, MAP_IDENTITY, 32'h00FF_FFFF);
      core_write(4'd3, COMMAND, 32'h1);
      model.apply_coef(0, 3);
      core_read_expect(TOP, MAP_ACTIVE, MAP_IDENTITY, 32'h00FF_FFFF);
      core_read_expect(TOP, DELAY_ACTIVE, 32'h0, 32'hFFFF_FFFF);
      core_write(TOP, COMMAND, 32'h1);
      model.apply_top(0);
      core_read_expect(TOP, MAP_ACTIVE, 32'h0005_39B7, 32'h00FF_FFFF);
      core_read_expect(TOP, DELAY_ACTIVE, 32'hF0E1_D2C3, 32'hFFFF_FFFF);
      core_write(TOP, MAP, {8'h0, MAP_IDENTITY});
      core_write(TOP, DELAY, 32'h0);
      core_write(TOP, COMMAND, 32'h1);
      model.apply_top(0);
      core_read_expect(TOP, MAP_ACTIVE, MAP_IDENTITY, 32'h00FF_FFFF);

      note("auto-increment");
      for (k = 0; k < quarters; k = k + 1)
        core_write_next(4'd3, TABLE_B + 40 + k, 32'h4000_0000 + k);
      apb_read_expect(APB_CFG_ADDR, {1'b1, 15'h0, 4'd3, TABLE_B + 12'd44}, 32'h8000_FFFF, OKAY);
      set_cfg_addr(1'b1, 4'd3, TABLE_B + 12'd40);
      for (k = 0; k < quarters; k = k + 1)
        apb_read_expect(APB_CFG_DATA, 32'h4000_0000 + k, 32'hFFFF_FFFF, OKAY);
      apb_read_expect(APB_CFG_ADDR, {1'b1, 15'h0, 4'd3, TABLE_B + 12'd44}, 32'h8000_FFFF, OKAY);
      set_cfg_addr(1'b1, 4'd3, TABLE_A + 12'd10);
      apb_read_expect(APB_CFG_DATA, 32'h0, 32'h0, SLVERR);
      apb_read_expect(APB_CFG_ADDR, {1'b1, 15'h0, 4'd3, TABLE_A + 12'd11}, 32'hFFFF_FFFF, OKAY);
      apb_read_expect(APB_STATUS, 32'h3, 32'h7, OKAY);
      set_cfg_addr(1'b1, 4'd3, 12'hFFF);
      apb_write_expect(APB_CFG_DATA, 32'h0FFF_0FFF, OKAY);
      apb_read_expect(APB_CFG_ADDR, {1'b1, 15'h0, 4'd3, 12'h000}, 32'hFFFF_FFFF, OKAY);
      apb_read_expect(APB_STATUS, 32'h1, 32'h7, OKAY);
      core_read_expect(4'd3, 12'hFFF, 32'h0FFF_0FFF, 32'hFFFF_FFFF);
      set_cfg_addr(1'b1, 4'd12, 12'h010);
      apb_read_expect(APB_CFG_DATA, 32'h0, 32'h0, SLVERR);
      expect_at_once("CFG_DATA read of an invalid target");
      apb_read_expect(APB_CFG_ADDR, {1'b1, 15'h0, 4'd12, 12'h010}, 32'hFFFF_FFFF, OKAY);
      set_cfg_addr(1'b1, BROADCAST, 12'h010);
      apb_read_expect(APB_CFG_DATA, 32'h0, 32'h0, SLVERR);
      expect_at_once("CFG_DATA read of the broadcast target");
      apb_read_expect(APB_CFG_ADDR, {1'b1, 15'h0, BROADCAST, 12'h010}, 32'hFFFF_FFFF, OKAY);
      cfg_addr_known = 1'b0;

      note("broadcast writes");
      core_write(BROADCAST, COEF_BASE + 1, 32'h0000_0F0F);
      core_write(BROADCAST, TABLE_B + 12'd33, 32'h1357_9BDF);
      for (n = 0; n < lanes; n = n + 1) begin
        core_read_expect(n, COEF_BASE + 1, 32'h0000_0F0F, 32'hFFFF_FFFF);
        core_read_expect(n, TABLE_B + 12'd33, 32'h1357_9BDF, 32'hFFFF_FFFF);
      end

      // One word in each quarter of the shadow bank of every channel, written
      // before any is read back, then the same after a SWAP. Table word 0, which
      // the idle data path reads, is left alone, so the SWAP's edge cannot show.
      note("table words in every quarter of both banks");
      for (round = 0; round < 2; round = round + 1) begin
        for (n = 0; n < lanes; n = n + 1)
          for (k = 0; k < quarters; k = k + 1)
            core_write(n, (model.bank[n] ? TABLE_A : TABLE_B) + 256 * k + 17 + 8 * n,
                       table_value(5 + round, 256 * k + 8 * n));
        for (n = 0; n < lanes; n = n + 1) begin
          for (k = 0; k < quarters; k = k + 1)
            core_read_expect(n, (model.bank[n] ? TABLE_A : TABLE_B) + 256 * k + 17 + 8 * n,
                             table_value(5 + round, 256 * k + 8 * n), 32'hFFFF_FFFF);
          core_expect_error(1'b0, n, (model.bank[n] ? TABLE_B : TABLE_A) + 256 * (n % 4) + 17 + 8 * n, 32'h0);
        end
        core_write(BROADCAST, COMMAND, 32'h2);
        model_apply_all(1'b0, 1'b1);
      end

      // Length of an undisturbed table write
      set_cfg_addr(1'b0, 4'd0, TABLE_B + 12'd600);
      began = $realtime;
      core_write(4'd0, TABLE_B + 12'd600, 32'h0);
      duration = $realtime - began;
      note($sformatf("a core write takes %0.1f ns on APB", duration));

      // Combinations: core alone, APB alone, TAP alone, core and APB together,
      // APB then core, all three; asserted across one table write
      count = 0;
      for (combo = 0; combo < 6; combo = combo + 1) begin
        step = (combo == 0) ? core_period : (combo == 2) ? 9.7 : 2.9;
        note($sformatf("reset combination %0d, one trial every %0.2f ns", combo, step));
        for (offset = 0.0; offset < duration + 12.0; offset = offset + step) begin
          channel = count % 8;
          index = 512 + (count % 256);
          word = TABLE_B + index;
          old_value = {count[15:0], 16'h0B0B};
          written = ~old_value;
          marker = {count[15:0], 16'h3C3C};
          core_write(channel, word, old_value);
          set_cfg_addr(1'b0, channel, word);
          if (combo == 0 || combo == 3 || combo == 5)
            start_core_reset(offset, CORE_RESET_CYCLES);
          if (combo == 4)
            start_core_reset(offset + 17.0, CORE_RESET_CYCLES);
          if (combo == 1 || combo >= 3)
            start_apb_reset(offset);
          if (combo == 2 || combo == 5)
            start_tap_reset(offset);
          apb_access(1'b1, APB_CFG_DATA, written, value, status);
          wait_agents;
          first_core_access(1'b1, (channel + 1) % 8, TABLE_B + 12'd512 + count % 256, marker, value, first_status);
          if (first_status != OKAY)
            fault("first write after the resets answered pslverr");
          core_read(channel, word, value);
          if (status == TIMEOUT)
            fault($sformatf("combination %0d offset %0.2f ns: write hung", combo, offset));
          else if ((status == OKAY || combo == 2) && value !== written)
            fault($sformatf("combination %0d offset %0.2f ns: write answered %0d but the word reads 0x%08h, written 0x%08h",
                            combo, offset, status, value, written));
          else if (value !== written && value !== old_value)
            fault($sformatf("combination %0d offset %0.2f ns: word reads 0x%08h, neither 0x%08h nor 0x%08h",
                            combo, offset, value, old_value, written));
          core_read_expect((channel + 1) % 8, TABLE_B + 12'd512 + count % 256, marker, 32'hFFFF_FFFF);
          if (count % 4 == 0) begin
            core_write(channel, word, marker ^ 32'hFFFF);
            #(150.0);
            core_read_expect(channel, word, marker ^ 32'hFFFF, 32'hFFFF_FFFF);
          end
          if (combo == 2 || combo == 5)
            tap.idle(1);
          count = count + 1;
        end
      end
      note($sformatf("%0d reset trials", count));
      expect_idcode;
    end
  endtask

  // Map, delay, coefficient and bank changes in mid-traffic
  task test_mapdelay;
    reg [31:0] overload_word;
    integer coefficient_set;
    integer n;
    begin
      power_up;

      // Rows 12 to 31 hold only columns 0 to 3, so that magnitudes from 12 up on I
      // reach known words in table quarters 1 to 3
      load_rows(BROADCAST, 1'b1, TABLE_ROWS, TABLE_COLUMNS, 1);
      load_block(BROADCAST, 1'b1, TABLE_ROWS, 32, 4, 1);
      core_write(BROADCAST, COMMAND, 32'h2);
      model_apply_all(1'b0, 1'b1);
      load_rows(BROADCAST, 1'b0, TABLE_ROWS, TABLE_COLUMNS, 2);
      load_block(BROADCAST, 1'b0, TABLE_ROWS, 32, 4, 2);
      for (n = 0; n < lanes; n = n + 1)
        write_coefficients(n, 1);
      core_write(BROADCAST, COMMAND, 32'h1);
      model_apply_all(1'b1, 1'b0);

      // Input channels 4 to 7 carry their valids a cycle or two later than 0 to 3
      for (n = 0; n < lanes; n = n + 1) begin
        valid_phase[n] = (n < 4) ? 0 : (n < 6) ? 1 : 2;
        amplitude_shift[n] = (n == 0 || n == 5) ? 0 : 1 + (n % 3);
      end
      core_write(TOP, MAP, {8'h0, 3'd1, 3'd0, 3'd3, 3'd2, 3'd5, 3'd4, 3'd7, 3'd6});
      core_write(TOP, DELAY, {4'd15, 4'd0, 4'd7, 4'd3, 4'd12, 4'd1, 4'd9, 4'd5});
      core_write(TOP, COMMAND, 32'h1);
      model.apply_top(0);
      core_cycles(30);
      start_random_traffic;
      core_cycles(40);
      check_model = 1'b1;
      core_cycles(150);

      note("map and delay change: 5 to 6, 9 to 0, 1 to 15, 12 to 11, 3 to 4, 7 to 8, 0 to 15, 15 to 14");
      core_write(TOP, MAP, {8'h0, 3'd6, 3'd7, 3'd4, 3'd5, 3'd2, 3'd3, 3'd0, 3'd1});
      core_write(TOP, DELAY, {4'd14, 4'd15, 4'd8, 4'd4, 4'd11, 4'd15, 4'd0, 4'd6});
      core_cycles(20);
      record_begin;
      core_write(TOP, COMMAND, 32'h1);
      core_cycles(80);
      record_end;
      search_top_apply(record_count - 50);
      core_cycles(150);

      note("map change across valid phases, delays 15 to 0 and 0 to 15");
      core_write(TOP, MAP, {8'h0, 3'd0, 3'd4, 3'd6, 3'd2, 3'd1, 3'd7, 3'd3, 3'd5});
      core_write(TOP, DELAY, {4'd0, 4'd0, 4'd15, 4'd15, 4'd2, 4'd0, 4'd15, 4'd13});
      core_cycles(20);
      record_begin;
      core_write(TOP, COMMAND, 32'h1);
      core_cycles(80);
      record_end;
      search_top_apply(record_count - 50);
      core_cycles(150);

      note("APPLY and SWAP by broadcast in one write");
      write_coefficients(BROADCAST, 2);
      core_cycles(20);
      record_begin;
      core_write(BROADCAST, COMMAND, 32'h3);
      core_cycles(80);
      record_end;
      search_partition_command(1'b1, 1'b1);
      core_cycles(150);

      note("APPLY by broadcast of a set with gain near two");
      write_coefficients(BROADCAST, 3);
      core_cycles(20);
      record_begin;
      core_write(BROADCAST, COMMAND, 32'h1);
      core_cycles(80);
      record_end;
      search_partition_command(1'b0, 1'b1);
      core_cycles(300);

      // Full-scale samples on every input drive I through all four table quarters,
      // in bank A and then in bank B
      note("full-scale samples, then SWAP alone by broadcast");
      for (n = 0; n < lanes; n = n + 1)
        amplitude_shift[n] = 0;
      core_cycles(800);
      record_begin;
      core_write(BROADCAST, COMMAND, 32'h2);
      core_cycles(80);
      record_end;
      search_partition_command(1'b1, 1'b0);
      core_cycles(800);

      // Sticky overload flags against the model, then cleared
      stop_traffic;
      core_cycles(60);
      overload_word = 32'h0;
      for (n = 0; n < lanes; n = n + 1) begin
        core_read_expect(n, CH_STATUS, {29'h0, model.overload_q[n], model.overload_i[n], model.bank[n]}, 32'hF);
        overload_word[2 * n] = model.overload_i[n];
        overload_word[2 * n + 1] = model.overload_q[n];
      end
      note($sformatf("overload flags 0x%04h", overload_word));
      core_cycles(100);
      for (n = 0; n < lanes; n = n + 1)
        core_read_expect(n, CH_STATUS, {29'h0, model.overload_q[n], model.overload_i[n], model.bank[n]}, 32'hF);
      if (overload_word == 32'h0)
        fault("no channel overloaded, so the flags went untested");
      core_read_expect(TOP, OVERLOAD, overload_word, 32'hFFFF_FFFF);
      for (n = 0; n < lanes; n = n + 1) begin
        core_write(n, CH_STATUS, 32'h6);
        core_read_expect(n, CH_STATUS, {31'h0, model.bank[n]}, 32'hF);
      end
      core_read_expect(TOP, OVERLOAD, 32'h0, 32'hFFFF_FFFF);
      core_cycles(60);

      // Apply each digit-rich set while the data path holds only zeros, so that the
      // edge of the APPLY cannot show, then run traffic at an eighth and a sixteenth
      // of full scale to stay clear of saturation
      note("coefficient sets that take every multiplier digit");
      for (n = 0; n < lanes; n = n + 1)
        amplitude_shift[n] = 3 + (n % 2);
      for (coefficient_set = 4; coefficient_set < 8; coefficient_set = coefficient_set + 1) begin
        write_coefficients(BROADCAST, coefficient_set);
        core_write(BROADCAST, COMMAND, 32'h1);
        model_apply_all(1'b1, 1'b0);
        start_random_traffic;
        core_cycles(3000);
        stop_traffic;
      end
      for (n = 0; n < lanes; n = n + 1)
        core_read_expect(n, CH_STATUS, {29'h0, model.overload_q[n], model.overload_i[n], model.bank[n]}, 32'hF);
      core_cycles(60);
    end
  endtask

  // March C- through the TAP, repeated runs, rejected starts, starts and resets around runs
  task test_mbist;
    integer first_boundary;
    integer second_boundary;
    reg [66:0] result;
    reg [31:0] value;
    reg [2:0] mirror_bits;
    reg [63:0] mirror_fail;
    reg done;
    reg rejected;
    reg pending;
    integer cycles;
    integer polls;
    integer k;
    begin
      power_up;
      mirror_tables = 1'b0;
      start_random_traffic;
      core_cycles(40);
      check_model = 1'b1;

      note("TAP: IDCODE after reset, BYPASS");
      expect_idcode;
      check_bypass(IR_BYPASS);
      tap_ir(IR_IDCODE);
      expect_idcode;

      note("first run");
      write_pattern(5);
      mbist_start;
      #(400.0);
      core_read_expect(TOP, MBIST_STATUS, 32'h2, 32'h7);
      core_read_expect(4'd3, CH_STATUS, 32'h8, 32'h8);
      core_expect_error(1'b0, 4'd3, TABLE_B + 12'd1, 32'h0);
      core_expect_error(1'b1, 4'd4, TABLE_B + 12'd1, 32'h0);
      check_trim_zero = 1'b1;
      core_cycles(600);
      check_trim_zero = 1'b0;
      mbist_wait_result(80, result, cycles);
      expect_result(result, 1'b1, 1'b0, 64'h0);
      note($sformatf("run ended %0d core cycles after the start", cycles));
      mbist_mirror(mirror_bits, mirror_fail);
      if (mirror_bits !== 3'b001 || mirror_fail !== 64'h0)
        fault($sformatf("MBIST mirror status %b fail %h after a passing run", mirror_bits, mirror_fail));
      for (k = 0; k < lanes; k = k + 1)
        core_read_expect(k, CH_STATUS, 32'h0, 32'h8);

      // The march leaves zeros in both banks
      for (k = 0; k < quarters; k = k + 1)
        core_read_expect(k, TABLE_B + pattern_index(k), 32'h0, 32'hFFFF_FFFF);
      core_write(4'd0, COMMAND, 32'h2);
      model.swap_bank(0, 0);
      for (k = 0; k < quarters; k = k + 1)
        core_read_expect(4'd0, TABLE_A + pattern_index(k), 32'h0, 32'hFFFF_FFFF);
      core_write(4'd0, COMMAND, 32'h2);
      model.swap_bank(0, 0);

      note("second run does not show the first result early");
      mbist_start;
      mbist_wait_result(80, result, cycles);
      expect_result(result, 1'b1, 1'b0, 64'h0);

      note("start while running is rejected");
      mbist_start;
      #(600.0);
      mbist_start;
      #(200.0);
      core_read_expect(TOP, MBIST_STATUS, 32'h6, 32'h7);
      mbist_wait_result(80, result, cycles);
      expect_result(result, 1'b0, 1'b1, 64'h0);
      polls = 0;
      value = 32'h2;
      while (value[1] === 1'b1 && polls < 20) begin
        #(300.0);
        core_read(TOP, MBIST_STATUS, value);
        polls = polls + 1;
      end
      if (value[2:0] !== 3'b101)
        fault($sformatf("after the rejected start MBIST_STATUS reads %b, expected done and rejected", value[2:0]));
      mbist_capture(result);
      expect_result(result, 1'b0, 1'b1, 64'h0);

      note("start during core reset is absorbed");
      tap_ir(IR_MBIST_CTRL);
      start_core_reset(0.0, 2000);
      #(500.0);
      mbist_start;
      wait_agents;
      wait_core_ready;
      write_pattern(6);
      check_no_run(4000.0, 1'b0);
      check_pattern(6);
      mbist_poll(done, rejected, pending);
      if (done !== 1'b0 || rejected !== 1'b0 || pending !== 1'b1)
        fault($sformatf("start during core reset: TAP shows done %b rejected %b pending %b, expected pending only",
                        done, rejected, pending));

      note("core reset after a completed run");
      mbist_start;
      mbist_wait_result(80, result, cycles);
      expect_result(result, 1'b1, 1'b0, 64'h0);
      write_pattern(7);
      core_reset_pulse(CORE_RESET_CYCLES);
      wait_core_ready;
      check_no_run(4000.0, 1'b0);
      check_pattern(7);

      note("core reset in mid-run");
      mbist_start;
      #(1000.0);
      core_read_expect(TOP, MBIST_STATUS, 32'h2, 32'h7);
      core_reset_pulse(CORE_RESET_CYCLES);
      wait_core_ready;
      core_read_expect(TOP, MBIST_STATUS, 32'h0, 32'h7);
      write_pattern(8);
      check_no_run(4000.0, 1'b0);
      check_pattern(8);
      mbist_poll(done, rejected, pending);
      if (done !== 1'b0 || pending !== 1'b1)
        fault($sformatf("after a reset in mid-run the TAP shows done %b pending %b", done, pending));

      // Two stops five or six words apart. An inverted address bit k hides only
      // where the boundary is a multiple of 2 ** (k + 1), so one odd boundary is
      // needed to see every address bit.
      note("core reset in the second march element");
      march_boundary(MARCH_STOP_CYCLES, first_boundary);
      march_boundary(MARCH_STOP_CYCLES + 11, second_boundary);
      if (first_boundary % 2 == 0 && second_boundary % 2 == 0)
        fault("both march stops fell on even words, so address bit 0 went unchecked");
      mbist_start;
      mbist_wait_result(80, result, cycles);
      expect_result(result, 1'b1, 1'b0, 64'h0);

      start_write_race;
      stop_traffic;
      core_cycles(60);
    end
  endtask

  // A table write racing an MBIST start. The TAP reaches Update-DR about 110 ns after
  // the scan begins and the core side sees the start 3 to 4 cycles later. The write
  // starts 115 to 155 ns after the scan, and pclk is stretched by 0.91 ns before each
  // trial, so that its phase against tck walks through a whole period every 11 trials.
  task automatic start_write_race;
    reg [66:0] result;
    reg [31:0] value;
    reg [31:0] written;
    reg [63:0] fail;
    reg [2:0] bits;
    integer status;
    integer trial;
    integer channel;
    integer cycles;
    integer write_first;
    integer start_first;
    integer refused;
    begin
      note("table write racing an MBIST start");
      write_first = 0;
      start_first = 0;
      refused = 0;
      tap_ir(IR_MBIST_CTRL);
      for (trial = 0; trial < 44; trial = trial + 1) begin
        channel = trial % 8;
        written = {trial[7:0], 24'hA5_0F3C};
        core_write(channel, TABLE_B + 12'd512, 32'h0);
        set_cfg_addr(1'b0, channel, TABLE_B + 12'd512);
        @(negedge tck);
        pclk_extra = 0.91;
        start_side_access(115.0 + 10.0 * (trial / 11), 1'b1, APB_CFG_DATA, written);
        mbist_start;
        wait_agents;
        status = side_status;

        // Running or rejected is known at once. A write that slipped into the march
        // would show as a fail bit once the second element has read word 0.
        #(150.0);
        core_read(TOP, MBIST_STATUS, value);
        note($sformatf("trial %0d: write answered %0d, MBIST_STATUS %b", trial, status, value[2:0]));
        if (value[1] === 1'b1) begin
          if (status == OKAY)
            write_first = write_first + 1;
          else if (status == SLVERR)
            start_first = start_first + 1;
          else
            fault($sformatf("trial %0d: write ended with %0d", trial, status));
          #(500.0);
          mbist_mirror(bits, fail);
          if (fail !== 64'h0)
            fault($sformatf("trial %0d: write %0d during the start set fail bits %h", trial, status, fail));
          core_reset_pulse(CORE_RESET_CYCLES);
          wait_core_ready;
          tap_ir(IR_MBIST_CTRL);
        end else if (value[2] === 1'b1) begin
          refused = refused + 1;
          if (status != OKAY)
            fault($sformatf("trial %0d: start rejected but the write answered %0d", trial, status));
          core_read_expect(channel, TABLE_B + 12'd512, written, 32'hFFFF_FFFF);
          mbist_wait_result(80, result, cycles);
          expect_result(result, 1'b0, 1'b1, 64'h0);
          tap_ir(IR_MBIST_CTRL);
        end else begin
          fault($sformatf("trial %0d: MBIST_STATUS %b, neither running nor rejected", trial, value[2:0]));
        end
      end
      note($sformatf("race outcomes: %0d run after the write, %0d start refused, %0d write refused",
                     write_first, refused, start_first));
      if (write_first == 0 || refused == 0 || start_first == 0)
        fault("the race trials did not reach all three outcomes");
    end
  endtask

  // Stop a march in its second element, up(r0,w1), by a core reset. Every
  // channel must then hold ones below one common address and zeros from it on,
  // which shows the order of the addresses. Channel n is read in quarter n % 4
  // of bank B, which the march writes like every other macro.
  task automatic march_boundary(input integer stop_cycles, output integer boundary);
    reg [31:0] value;
    integer low;
    integer high;
    integer middle;
    integer n;
    integer k;
    integer base;
    begin
      mbist_start;
      while (edge_number - start_edge < stop_cycles)
        @(negedge core_clk);
      core_reset_pulse(CORE_RESET_CYCLES);
      wait_core_ready;
      core_read_expect(TOP, MBIST_STATUS, 32'h0, 32'h7);

      // Search channel 0 for the first word still 0
      low = 0;
      high = 256;
      while (low < high) begin
        middle = (low + high) / 2;
        core_read(4'd0, TABLE_B + middle, value);
        if (value === 32'hFFFF_FFFF)
          low = middle + 1;
        else if (value === 32'h0)
          high = middle;
        else begin
          fault($sformatf("march stopped by reset left word %0d at 0x%08h", middle, value));
          high = middle;
        end
      end
      boundary = low;
      note($sformatf("march stopped %0d core cycles after the start, at word %0d of its second element",
                     stop_cycles, boundary));
      if (boundary < 8 || boundary > 248) begin
        fault($sformatf("reset did not stop the march inside its second element (word %0d)", boundary));
        boundary = 128;
      end

      // Check both ends and eight words around the boundary on every channel
      for (n = 0; n < lanes; n = n + 1) begin
        base = TABLE_B + 256 * (n % quarters);
        core_read_expect(n, base, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
        core_read_expect(n, base + 255, 32'h0, 32'hFFFF_FFFF);
        for (k = boundary - 4; k < boundary + 4; k = k + 1)
          core_read_next_expect(n, base + k, k < boundary ? 32'hFFFF_FFFF : 32'h0, 32'hFFFF_FFFF);
      end
    end
  endtask

  function automatic integer contains(input string text, input string part);
    integer position;
    begin
      contains = 0;
      for (position = 0; position + part.len() <= text.len(); position = position + 1)
        if (text.substr(position, position + part.len() - 1) == part)
          contains = 1;
    end
  endfunction

  // Stuck bits must show as the fail bits of the faulty macros alone. The macro
  // model takes every instance whose path contains +stuck_ram as faulty, so the
  // bench matches the same text against the path of each of the 64 macros.
  task test_mbist_fault;
    string stuck_ram;
    string path;
    reg [66:0] result;
    reg [63:0] mask;
    reg [63:0] fail;
    reg [2:0] bits;
    integer bit_number;
    integer channel;
    integer macro;
    integer cycles;
    integer trial;
    integer k;
    integer taken;
    begin
      power_up;
      mirror_tables = 1'b0;
      check_model = 1'b1;

      // Expected fail bits, index 8 x channel + macro (a0 to a3, then b0 to b3)
      mask = 64'h0;
      if ($value$plusargs("stuck_ram=%s", stuck_ram) && $value$plusargs("stuck_bit=%d", bit_number)) begin
        for (channel = 0; channel < lanes; channel = channel + 1)
          for (macro = 0; macro < 8; macro = macro + 1) begin
            path = $sformatf("rfdac_top_tb.dut.u_ch%0d.u_lut.u_ram_%s%0d.u_macro", channel,
                             macro < 4 ? "a" : "b", macro % 4);
            if (stuck_ram.len() > 0 && bit_number >= 0 && bit_number < 32 && contains(path, stuck_ram) != 0)
              mask[8 * channel + macro] = 1'b1;
          end
      end
      if (mask == 64'h0)
        fault("+stuck_ram=<part of a macro path> and +stuck_bit=<0 to 31> are needed");
      else
        note($sformatf("expecting fail bits %h", mask));

      mbist_start;
      mbist_wait_result(80, result, cycles);
      expect_result(result, 1'b1, 1'b0, mask);
      mbist_mirror(bits, fail);
      if (bits !== 3'b001 || fail !== mask)
        fault($sformatf("MBIST mirror status %b fail %h, expected fail %h", bits, fail, mask));

      // Core reset from 40 ns before the run ends to 230 ns after, across the result
      // transfer to tck and the four tck cycles before the TAP shows it. Done must
      // always come with exactly the faulty macros' bits; while pending is 1 the fail
      // bits are not valid and go unchecked.
      note("core reset across the result transfer");
      taken = 0;
      for (trial = 0; trial < 10; trial = trial + 1) begin
        mbist_start;
        #((RUN_CYCLES + 4) * core_period - 40.0 + 30.0 * trial);
        start_core_reset(0.0, CORE_RESET_CYCLES);
        for (k = 0; k < 3; k = k + 1) begin
          mbist_capture(result);
          if (result[0] === 1'b1 && (result[66:3] !== mask || result[1] !== 1'b0 || result[2] !== 1'b0))
            fault($sformatf("trial %0d: done with fail %h", trial, result[66:3]));
          if (result[0] === 1'b0 && result[2] !== 1'b1)
            fault($sformatf("trial %0d: neither done nor pending", trial));
        end
        wait_agents;
        wait_core_ready;
        mbist_capture(result);
        if (result[0] === 1'b1)
          expect_result(result, 1'b1, 1'b0, mask);
        else if (result[2] !== 1'b1 || result[1] !== 1'b0)
          fault($sformatf("trial %0d: no result, yet pending %b rejected %b", trial, result[2], result[1]));
        note($sformatf("trial %0d: the TAP %0s", trial, result[0] ? "took the result" : "kept the start pending"));
        if (result[0] === 1'b1)
          taken = taken + 1;
      end
      if (taken == 0 || taken == 10)
        fault("the core resets did not fall on both sides of the result transfer");

      mbist_start;
      mbist_wait_result(80, result, cycles);
      expect_result(result, 1'b1, 1'b0, mask);
    end
  endtask

  // TAP instructions and resets
  task test_tap;
    reg [66:0] result;
    reg [127:0] captured;
    reg [3:0] ir_captured;
    integer cycles;
    integer k;
    begin
      power_up;
      check_model = 1'b1;
      expect_idcode;
      mbist_capture(result);
      expect_result(result, 1'b0, 1'b0, 64'h0);
      for (k = 0; k < codes; k = k + 1)
        if (k != IR_IDCODE && k != IR_MBIST_CTRL && k != IR_MBIST_STATUS)
          check_bypass(k);
      tap_ir(IR_IDCODE);
      expect_idcode;

      // Pause-DR and Pause-IR in mid-shift lose no bit
      note("scans through the pause states");
      tap.shift_dr_paused(32, 13, 128'h0, captured);
      if (captured[31:0] !== IDCODE_VALUE)
        fault($sformatf("IDCODE read with a pause gives 0x%08h", captured[31:0]));
      tap.shift_ir_paused(IR_BYPASS, 2, ir_captured);
      if (ir_captured !== 4'b0001)
        fault($sformatf("IR capture with a pause gave %b, expected 0001", ir_captured));
      ir_loaded = IR_BYPASS;
      tap_dr(16, {112'h0, 16'h3A5C}, captured);
      if (captured[0] !== 1'b0 || captured[15:1] !== 15'h3A5C)
        fault($sformatf("BYPASS loaded through Pause-IR shifted out %h", captured[15:0]));

      // An IR scan with no shift loads the capture value, which is IDCODE
      tap.pass_ir(1'b1);
      ir_loaded = IR_IDCODE;
      expect_idcode;
      tap_ir(IR_BYPASS);
      tap.pass_ir(1'b0);
      ir_loaded = IR_IDCODE;
      expect_idcode;

      // MBIST_CTRL captures 0, and Update-DR with the bit clear starts nothing,
      // whether the bit was shifted in or only captured
      tap_ir(IR_MBIST_CTRL);
      tap_dr(1, 128'h0, captured);
      if (captured[0] !== 1'b0)
        fault("MBIST_CTRL did not capture 0");
      tap.pass_dr(1'b0);
      tap.pass_dr(1'b1);
      check_no_run(3000.0, 1'b0);

      // Test-Logic-Reset by TMS resets the IR but keeps the result copy
      mbist_start;
      mbist_wait_result(80, result, cycles);
      expect_result(result, 1'b1, 1'b0, 64'h0);
      tap.reset_by_tms;
      ir_loaded = IR_IDCODE;
      expect_idcode;
      mbist_capture(result);
      expect_result(result, 1'b1, 1'b0, 64'h0);

      // trst_n resets the result copy as well
      @(negedge tck);
      tap_reset_pulse(TAP_RESET_CYCLES);
      tap.idle(1);
      expect_idcode;
      mbist_capture(result);
      expect_result(result, 1'b0, 1'b0, 64'h0);
      check_bypass(IR_BYPASS);
    end
  endtask

  // Pick the run; each run is its own process
  integer selected = -1;
  reg     run_done = 1'b0;

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %0s, core_clk period %0.4f ns", test_name, core_period);
    case (test_name)
      "workload":    selected = 0;
      "reset_core":  selected = 1;
      "reset_apb":   selected = 2;
      "reset_tap":   selected = 3;
      "bridge":      selected = 4;
      "mapdelay":    selected = 5;
      "mbist":       selected = 6;
      "mbist_fault": selected = 7;
      "tap":         selected = 8;
      default:       fault("unknown test name");
    endcase
    if (selected >= 0)
      wait (run_done);
    finish_run;
  end

  initial begin : run_workload
    wait (selected == 0);
    test_workload;
    run_done = 1'b1;
  end

  initial begin : run_reset_core
    wait (selected == 1);
    test_reset_core;
    run_done = 1'b1;
  end

  initial begin : run_reset_apb
    wait (selected == 2);
    test_reset_apb;
    run_done = 1'b1;
  end

  initial begin : run_reset_tap
    wait (selected == 3);
    test_reset_tap;
    run_done = 1'b1;
  end

  initial begin : run_bridge
    wait (selected == 4);
    test_bridge;
    run_done = 1'b1;
  end

  initial begin : run_mapdelay
    wait (selected == 5);
    test_mapdelay;
    run_done = 1'b1;
  end

  initial begin : run_mbist
    wait (selected == 6);
    test_mbist;
    run_done = 1'b1;
  end

  initial begin : run_mbist_fault
    wait (selected == 7);
    test_mbist_fault;
    run_done = 1'b1;
  end

  initial begin : run_tap
    wait (selected == 8);
    test_tap;
    run_done = 1'b1;
  end

  // Stop a run that hangs
  initial begin : watchdog
    wait (selected >= 0);
    case (selected)
      4:       watchdog_ns = 500000.0;
      6:       watchdog_ns = 450000.0;
      7:       watchdog_ns = 300000.0;
      2:       watchdog_ns = 250000.0;
      default: watchdog_ns = 200000.0;
    endcase
    #(watchdog_ns);
    $display("ERROR watchdog expired at %0.1f ns", $realtime);
    error_count = error_count + 1;
    finish_run;
  end

endmodule
