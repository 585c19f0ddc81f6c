// Channel reference model

module rfdac_channel_ref (
  input             core_clk,
  input             core_rst_n,
  input             test_mode,
  input      [2:0]  taps,
  input      [7:0]  stuck_mask,
  input      [4:0]  stuck_bit,
  input             smp_valid,
  input      [15:0] smp_i,
  input      [15:0] smp_q,
  input             cfg_valid,
  input             cfg_write,
  input      [11:0] cfg_addr,
  input      [31:0] cfg_wdata,
  input             bist_mode,
  input             bist_valid,
  input             bist_write,
  input      [7:0]  bist_addr,
  input             bist_data,
  input             bist_compare,
  input             bist_clear,
  output reg [30:0] code_i_unary,
  output reg        code_i_sign,
  output reg [30:0] code_q_unary,
  output reg        code_q_sign,
  output reg [15:0] code_trim_i,
  output reg [15:0] code_trim_q,
  output reg        trim_known,
  output reg        cfg_rvalid,
  output reg [31:0] cfg_rdata,
  output reg [31:0] cfg_rmask,
  output reg        cfg_error,
  output reg [1:0]  overload_must_set,
  output reg [1:0]  overload_must_clear,
  output reg [7:0]  bist_fail,
  output reg        bist_fail_known,
  output reg [31:0] release_edge
);

  // Allowance in cycles for the sticky overload flags, whose exact cycle is not fixed
  localparam integer FLAG_SLACK = 4;
  localparam integer NEVER = -1000000;

  // Reset synchronizer: three clearing stages, then two plain flops
  reg [2:0] sync_stage;
  reg       sync_plain1;
  reg       sync_plain2;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      sync_stage <= 3'b000;
    else
      sync_stage <= {sync_stage[1:0], 1'b1};
  end

  always @(posedge core_clk) begin
    sync_plain1 <= sync_stage[2];
    sync_plain2 <= sync_plain1;
  end

  // Test mode bypasses the synchronizer
  wire in_reset;

  assign in_reset = test_mode ? !core_rst_n : !sync_plain2;

  // Tables, with a known flag per word
  reg [31:0] table_word [0:2047];
  reg        table_known [0:2047];

  // Pin registers
  reg        in_valid;
  integer    in_i, in_q;
  reg        cfg_in_valid, cfg_in_write;
  reg [11:0] cfg_in_addr;
  reg [31:0] cfg_in_wdata;
  reg        bist_in_mode, bist_in_valid, bist_in_write, bist_in_data, bist_in_compare, bist_in_clear;
  reg [7:0]  bist_in_addr;

  // Interpolator
  integer hist_i [0:3];
  integer hist_q [0:3];
  integer phase;
  integer zpipe_i [0:3];
  integer zpipe_q [0:3];

  // Complex FIR and scale
  integer zhist_i [0:3];
  integer zhist_q [0:3];
  integer coef_shadow [0:15];
  integer coef_active [0:15];
  reg signed [63:0] acc_i [0:4];
  reg signed [63:0] acc_q [0:4];
  integer u13_i, u13_q;

  // Modulator
  integer partial_i, partial_q;
  integer err_i [1:4];
  integer err_q [1:4];
  integer y15_i, y15_q;

  // Sign, magnitude, selector and lookup
  reg        s16_i, s16_q;
  integer    m16_i, m16_q;
  integer    p_pos_i, p_neg_i, p_pos_q, p_neg_q;
  integer    sel_p_i, sel_m_i, sel_p_q, sel_m_q;
  reg        sel_s_i, sel_s_q;
  reg [31:0] read17;
  reg        read17_valid, read17_known;
  reg [30:0] unary18_i, unary18_q;
  reg        sign18_i, sign18_q;
  reg [31:0] trim18;
  reg        trim18_known;

  // Configuration state and answer pipeline
  reg        active_bank;
  reg        answer_valid, answer_error;
  reg [31:0] answer_data, answer_mask;

  // Overload bookkeeping: last clear, first event after it, events near it
  integer clear_edge [0:1];
  integer first_event [0:1];
  integer last_event [0:1];
  reg     near_clear [0:1];

  // MBIST pipeline
  reg        bist_op_compare, bist_op_expect, bist_op_known;
  reg [31:0] bist_op_read [0:7];
  reg        fail_known;

  integer k, m, rail, index, bank, word;
  integer edge_count;
  integer v, w, r, y, err_new_i, err_new_q;
  reg signed [63:0] sum_i, sum_q;
  reg signed [63:0] product;
  reg        rst;
  reg [31:0] data;
  reg        error, hit, clear;

  initial begin
    for (k = 0; k < 2048; k = k + 1)
      table_known[k] = 1'b0;
    edge_count = 0;
    release_edge = 0;
    fail_known = 1'b1;
  end

  // Read one table word through the stuck-bit mask of its macro
  function [31:0] table_read(input integer bank_sel, input integer entry);
    integer macro;
    begin
      macro = bank_sel * 4 + entry / 256;
      table_read = table_word[bank_sel * 1024 + entry];
      if (stuck_mask[macro])
        table_read[stuck_bit] = 1'b0;
    end
  endfunction

  function integer interp_phase(input integer ph, input integer x0, input integer x1,
                                input integer x2, input integer x3);
    integer s;
    begin
      if (ph == 0)
        s = -10 * x0 + 88 * x1 + 202 * x2 - 24 * x3;
      else if (ph == 1)
        s = -24 * x0 + 202 * x1 + 88 * x2 - 10 * x3;
      else
        s = 256 * x1;
      interp_phase = (s + 64) >>> 7;
    end
  endfunction

  function [30:0] thermometer(input integer p, input integer mag);
    integer j;
    begin
      thermometer = 31'd0;
      for (j = 0; j < 31; j = j + 1)
        if (((j - p + 31) % 31) < mag)
          thermometer[j] = 1'b1;
    end
  endfunction

  function integer scale(input reg signed [63:0] acc, output reg saturated);
    reg signed [63:0] t;
    begin
      t = (acc + 64'sd32768) >>> 16;
      saturated = 1'b0;
      if (t > 64'sd32767) begin
        t = 64'sd32767;
        saturated = 1'b1;
      end
      if (t < -64'sd32768) begin
        t = -64'sd32768;
        saturated = 1'b1;
      end
      scale = t;
    end
  endfunction

  task note_event(input integer which, input integer at);
    begin
      if (at > clear_edge[which] + FLAG_SLACK) begin
        if (first_event[which] == NEVER)
          first_event[which] = at;
      end else begin
        near_clear[which] = 1'b1;
      end
      last_event[which] = at;
    end
  endtask

  task note_clear(input integer which, input integer at);
    begin
      clear_edge[which] = at;
      first_event[which] = NEVER;
      near_clear[which] = (last_event[which] > at - FLAG_SLACK);
    end
  endtask

  // Flag bounds after edge 'at'
  task flag_bounds(input integer which, input integer at, output reg must_set, output reg must_clear);
    begin
      must_set = (first_event[which] != NEVER) && (at >= first_event[which] + FLAG_SLACK);
      must_clear = !near_clear[which] && (at >= clear_edge[which] + FLAG_SLACK) &&
                   ((first_event[which] == NEVER) || (at < first_event[which] - 1));
    end
  endtask

  // Each edge updates the stages from the output back to the pins, so that every
  // stage reads its source as it stood before the edge.
  always @(posedge core_clk) begin
    edge_count = edge_count + 1;
    rst = in_reset;

    if (rst) begin
      // Reset every register but the tables
      code_i_unary = 0;
      code_i_sign = 0;
      code_q_unary = 0;
      code_q_sign = 0;
      code_trim_i = 0;
      code_trim_q = 0;
      trim_known = 1'b1;
      in_valid = 0;
      in_i = 0;
      in_q = 0;
      cfg_in_valid = 0;
      cfg_in_write = 0;
      cfg_in_addr = 0;
      cfg_in_wdata = 0;
      bist_in_mode = 0;
      bist_in_valid = 0;
      bist_in_write = 0;
      bist_in_addr = 0;
      bist_in_data = 0;
      bist_in_compare = 0;
      bist_in_clear = 0;
      phase = 0;
      for (k = 0; k < 4; k = k + 1) begin
        hist_i[k] = 0;
        hist_q[k] = 0;
        zpipe_i[k] = 0;
        zpipe_q[k] = 0;
        zhist_i[k] = 0;
        zhist_q[k] = 0;
        err_i[k + 1] = 0;
        err_q[k + 1] = 0;
      end
      for (k = 0; k < 5; k = k + 1) begin
        acc_i[k] = 0;
        acc_q[k] = 0;
      end
      for (k = 0; k < 16; k = k + 1) begin
        coef_shadow[k] = ((k == 0) || (k == 3)) ? 16384 : 0;
        coef_active[k] = coef_shadow[k];
      end
      u13_i = 0;
      u13_q = 0;
      partial_i = 0;
      partial_q = 0;
      y15_i = 0;
      y15_q = 0;
      s16_i = 0;
      s16_q = 0;
      m16_i = 0;
      m16_q = 0;
      p_pos_i = 0;
      p_neg_i = 0;
      p_pos_q = 0;
      p_neg_q = 0;
      sel_p_i = 0;
      sel_m_i = 0;
      sel_s_i = 0;
      sel_p_q = 0;
      sel_m_q = 0;
      sel_s_q = 0;
      read17 = 0;
      read17_valid = 0;
      read17_known = 1'b1;
      unary18_i = 0;
      unary18_q = 0;
      sign18_i = 0;
      sign18_q = 0;
      trim18 = 0;
      trim18_known = 1'b1;
      active_bank = 0;
      answer_valid = 0;
      answer_error = 0;
      answer_data = 0;
      answer_mask = 0;
      cfg_rvalid = 0;
      cfg_rdata = 0;
      cfg_rmask = 32'hffffffff;
      cfg_error = 0;
      for (rail = 0; rail < 2; rail = rail + 1) begin
        clear_edge[rail] = edge_count - FLAG_SLACK;
        first_event[rail] = NEVER;
        last_event[rail] = NEVER;
        near_clear[rail] = 1'b0;
      end
      bist_op_compare = 0;
      bist_op_expect = 0;
      bist_op_known = 1'b1;
      for (k = 0; k < 8; k = k + 1)
        bist_op_read[k] = 0;
      bist_fail = 0;
      fail_known = 1'b1;
      release_edge = edge_count + 1;
    end else begin
      // Output register
      code_i_unary = unary18_i;
      code_i_sign = sign18_i;
      code_q_unary = unary18_q;
      code_q_sign = sign18_q;
      code_trim_i = trim18[15:0];
      code_trim_q = trim18[31:16];
      trim_known = trim18_known;

      // Rotated thermometers and trim register
      unary18_i = (sel_m_i > 0) ? thermometer(sel_p_i, sel_m_i) : 31'd0;
      sign18_i = (sel_m_i > 0) ? sel_s_i : 1'b0;
      unary18_q = (sel_m_q > 0) ? thermometer(sel_p_q, sel_m_q) : 31'd0;
      sign18_q = (sel_m_q > 0) ? sel_s_q : 1'b0;
      trim18 = read17_valid ? read17 : 32'd0;
      trim18_known = read17_valid ? read17_known : 1'b1;

      // Selector pointers
      sel_m_i = m16_i;
      sel_s_i = s16_i;
      sel_p_i = s16_i ? p_neg_i : p_pos_i;
      if (m16_i > 0) begin
        if (s16_i)
          p_neg_i = (p_neg_i + m16_i) % 31;
        else
          p_pos_i = (p_pos_i + m16_i) % 31;
      end
      sel_m_q = m16_q;
      sel_s_q = s16_q;
      sel_p_q = s16_q ? p_neg_q : p_pos_q;
      if (m16_q > 0) begin
        if (s16_q)
          p_neg_q = (p_neg_q + m16_q) % 31;
        else
          p_pos_q = (p_pos_q + m16_q) % 31;
      end

      // Data-path read of the active bank
      index = m16_i * 32 + m16_q;
      read17_valid = !bist_in_mode;
      read17 = table_read(active_bank, index);
      read17_known = table_known[active_bank * 1024 + index];

      // Sign and magnitude
      s16_i = (y15_i < 0);
      m16_i = (y15_i < 0) ? -y15_i : y15_i;
      s16_q = (y15_q < 0);
      m16_q = (y15_q < 0) ? -y15_q : y15_q;

      // Modulator, loop stage
      v = partial_i + 5 * err_i[1];
      w = v + 512;
      r = w >>> 10;
      err_new_i = (w & 1023) - 512;
      y = r;
      if (r > 31)
        y = 31;
      if (r < -31)
        y = -31;
      if (y != r)
        note_event(0, edge_count);
      y15_i = y;
      v = partial_q + 5 * err_q[1];
      w = v + 512;
      r = w >>> 10;
      err_new_q = (w & 1023) - 512;
      y = r;
      if (r > 31)
        y = 31;
      if (r < -31)
        y = -31;
      if (y != r)
        note_event(1, edge_count);
      y15_q = y;

      // Modulator, partial sum from the older errors
      partial_i = u13_i - 10 * err_i[1] + 10 * err_i[2] - 5 * err_i[3] + err_i[4];
      partial_q = u13_q - 10 * err_q[1] + 10 * err_q[2] - 5 * err_q[3] + err_q[4];
      for (k = 4; k > 1; k = k - 1) begin
        err_i[k] = err_i[k - 1];
        err_q[k] = err_q[k - 1];
      end
      err_i[1] = err_new_i;
      err_q[1] = err_new_q;

      // Scale
      u13_i = scale(acc_i[4], hit);
      if (hit)
        note_event(0, edge_count);
      u13_q = scale(acc_q[4], hit);
      if (hit)
        note_event(1, edge_count);

      // FIR pipeline
      for (k = 4; k > 0; k = k - 1) begin
        acc_i[k] = acc_i[k - 1];
        acc_q[k] = acc_q[k - 1];
      end
      for (k = 3; k > 0; k = k - 1) begin
        zhist_i[k] = zhist_i[k - 1];
        zhist_q[k] = zhist_q[k - 1];
      end
      zhist_i[0] = zpipe_i[3];
      zhist_q[0] = zpipe_q[3];
      sum_i = 0;
      sum_q = 0;
      for (k = 0; k < 4; k = k + 1) begin
        if (k < taps) begin
          product = coef_active[4 * k];
          sum_i = sum_i + product * zhist_i[k];
          product = coef_active[4 * k + 1];
          sum_i = sum_i + product * zhist_q[k];
          product = coef_active[4 * k + 2];
          sum_q = sum_q + product * zhist_i[k];
          product = coef_active[4 * k + 3];
          sum_q = sum_q + product * zhist_q[k];
        end
      end
      acc_i[0] = sum_i;
      acc_q[0] = sum_q;

      // Interpolator
      for (k = 3; k > 0; k = k - 1) begin
        zpipe_i[k] = zpipe_i[k - 1];
        zpipe_q[k] = zpipe_q[k - 1];
      end
      if (in_valid) begin
        for (k = 3; k > 0; k = k - 1) begin
          hist_i[k] = hist_i[k - 1];
          hist_q[k] = hist_q[k - 1];
        end
        hist_i[0] = in_i;
        hist_q[0] = in_q;
        phase = 0;
      end else begin
        phase = (phase == 2) ? 0 : phase + 1;
      end
      zpipe_i[0] = interp_phase(phase, hist_i[0], hist_i[1], hist_i[2], hist_i[3]);
      zpipe_q[0] = interp_phase(phase, hist_q[0], hist_q[1], hist_q[2], hist_q[3]);

      // Configuration answer register
      cfg_rvalid = answer_valid;
      cfg_rdata = answer_data;
      cfg_rmask = answer_mask;
      cfg_error = answer_error;

      // Configuration access one edge after the pin register
      answer_valid = cfg_in_valid;
      answer_error = 1'b0;
      answer_data = 32'd0;
      answer_mask = 32'hffffffff;
      if (cfg_in_valid) begin
        error = 1'b0;
        data = 32'd0;
        if (cfg_in_addr == 12'h000) begin
          if (cfg_in_write) begin
            if (cfg_in_wdata[0])
              for (k = 0; k < 16; k = k + 1)
                coef_active[k] = coef_shadow[k];
            if (cfg_in_wdata[1])
              active_bank = !active_bank;
          end
        end else if (cfg_in_addr == 12'h001) begin
          if (cfg_in_write) begin
            if (cfg_in_wdata[1])
              note_clear(0, edge_count);
            if (cfg_in_wdata[2])
              note_clear(1, edge_count);
          end else begin
            data[0] = active_bank;
            data[3] = bist_in_mode;
            for (rail = 0; rail < 2; rail = rail + 1) begin
              flag_bounds(rail, edge_count - 1, hit, clear);
              data[1 + rail] = hit;
              answer_mask[1 + rail] = hit || clear;
            end
          end
        end else if (cfg_in_addr == 12'h002) begin
          if (cfg_in_write)
            error = 1'b1;
          else
            data[2:0] = taps;
        end else if ((cfg_in_addr >= 12'h010) && (cfg_in_addr < 12'h020) && ((cfg_in_addr - 12'h010) < 4 * taps)) begin
          if (cfg_in_write)
            coef_shadow[cfg_in_addr - 12'h010] = $signed(cfg_in_wdata[15:0]);
          else
            data[15:0] = coef_shadow[cfg_in_addr - 12'h010];
        end else if (cfg_in_addr >= 12'h800) begin
          bank = cfg_in_addr[10];
          word = cfg_in_addr[9:0];
          if ((bank == active_bank) || bist_in_mode) begin
            error = 1'b1;
          end else if (cfg_in_write) begin
            table_word[bank * 1024 + word] = cfg_in_wdata;
            table_known[bank * 1024 + word] = 1'b1;
          end else begin
            data = table_read(bank, word);
            if (!table_known[bank * 1024 + word])
              answer_mask = 32'h0;
          end
        end else begin
          error = 1'b1;
        end
        if (error)
          data = 32'd0;
        answer_error = error;
        answer_data = data;
      end

      // MBIST compare, macro operation and clear
      if (bist_op_compare) begin
        for (m = 0; m < 8; m = m + 1)
          if (bist_op_read[m] != {32{bist_op_expect}})
            bist_fail[m] = 1'b1;
        if (!bist_op_known)
          fail_known = 1'b0;
      end
      bist_op_compare = bist_in_mode && bist_in_valid && !bist_in_write && bist_in_compare;
      bist_op_expect = bist_in_data;
      bist_op_known = 1'b1;
      if (bist_in_mode && bist_in_valid) begin
        for (m = 0; m < 8; m = m + 1) begin
          bank = m / 4;
          word = (m % 4) * 256 + bist_in_addr;
          if (bist_in_write) begin
            table_word[bank * 1024 + word] = {32{bist_in_data}};
            table_known[bank * 1024 + word] = 1'b1;
          end else begin
            bist_op_read[m] = table_read(bank, word);
            if (!table_known[bank * 1024 + word])
              bist_op_known = 1'b0;
          end
        end
      end
      if (bist_in_clear) begin
        bist_fail = 8'd0;
        fail_known = 1'b1;
      end

      // Pin registers
      in_valid = smp_valid;
      in_i = $signed(smp_i);
      in_q = $signed(smp_q);
      cfg_in_valid = cfg_valid;
      cfg_in_write = cfg_write;
      cfg_in_addr = cfg_addr;
      cfg_in_wdata = cfg_wdata;
      bist_in_mode = bist_mode;
      bist_in_valid = bist_valid;
      bist_in_write = bist_write;
      bist_in_addr = bist_addr;
      bist_in_data = bist_data;
      bist_in_compare = bist_compare;
      bist_in_clear = bist_clear;
    end

    flag_bounds(0, edge_count, overload_must_set[0], overload_must_clear[0]);
    flag_bounds(1, edge_count, overload_must_set[1], overload_must_clear[1]);
    bist_fail_known = fail_known;
  end

endmodule
