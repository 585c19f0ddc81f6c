`timescale 1ns/1ps
// Top-level reference model

module rfdac_top_model;

  // slot 0 runs beside the design, the others hold saved and trial states
  localparam SLOTS = 3;
  localparam LANES = SLOTS * 8;

  integer taps;

  // Loop bounds held in variables, so that compilers keep the loops rolled
  integer channels;
  integer coef_count;
  integer depth_queue;
  integer depth_entries;

  // tables and shadows, common to every slot
  reg        [31:0] table_word  [0:16383];
  reg               table_known [0:16383];
  reg signed [15:0] coef_shadow [0:7][0:15];
  reg        [23:0] map_shadow;
  reg        [31:0] delay_shadow;

  // top stages
  reg               input_valid  [0:LANES-1];
  reg        [31:0] input_data   [0:LANES-1];
  reg               mapped_valid [0:LANES-1];
  reg        [31:0] mapped_data  [0:LANES-1];
  reg               aligned_valid [0:LANES-1];
  reg        [31:0] aligned_data  [0:LANES-1];
  reg        [31:0] entry        [0:LANES-1][0:14];
  reg         [2:0] map_active   [0:LANES-1];
  reg         [3:0] delay_active [0:LANES-1];

  // partition state
  reg signed [15:0] history_i [0:LANES-1][0:3];
  reg signed [15:0] history_q [0:LANES-1][0:3];
  reg         [1:0] phase     [0:LANES-1];
  reg signed [17:0] z_i       [0:LANES-1][0:3];
  reg signed [17:0] z_q       [0:LANES-1][0:3];
  reg signed [15:0] coef      [0:LANES-1][0:15];
  reg signed [10:0] error_i   [0:LANES-1][0:4];
  reg signed [10:0] error_q   [0:LANES-1][0:4];
  reg         [4:0] pointer_pos_i [0:LANES-1];
  reg         [4:0] pointer_neg_i [0:LANES-1];
  reg         [4:0] pointer_pos_q [0:LANES-1];
  reg         [4:0] pointer_neg_q [0:LANES-1];
  reg               bank        [0:LANES-1];
  reg               overload_i  [0:LANES-1];
  reg               overload_q  [0:LANES-1];
  reg        [95:0] queue_word  [0:LANES-1][0:15];
  reg               queue_known [0:LANES-1][0:15];
  integer           edge_count  [0:SLOTS-1];

  // output register after the last step
  reg        [95:0] out_word  [0:LANES-1];
  reg               out_known [0:LANES-1];

  integer i;

  // Start with empty tables and reset shadows
  initial begin
    taps = 3;
    channels = 8;
    coef_count = 16;
    depth_queue = 16;
    depth_entries = 15;
    for (i = 0; i < 16384; i = i + 1) begin
      table_word[i] = 32'h0;
      table_known[i] = 1'b0;
    end
    shadow_reset;
    for (i = 0; i < SLOTS; i = i + 1)
      reset_slot(i);
  end

  function integer table_index(input integer channel, input integer which_bank, input integer index);
    table_index = (channel * 2 + which_bank) * 1024 + index;
  endfunction

  task set_table(input integer channel, input integer which_bank, input integer index, input [31:0] value);
    begin
      table_word[table_index(channel, which_bank, index)] = value;
      table_known[table_index(channel, which_bank, index)] = 1'b1;
    end
  endtask

  // Forget every table word, as after a march
  task forget_tables;
    integer k;
    begin
      for (k = 0; k < 16384; k = k + 1)
        table_known[k] = 1'b0;
    end
  endtask

  // Reset values of the shadow registers
  task shadow_reset;
    integer channel;
    integer k;
    begin
      map_shadow = 24'hFAC688;
      delay_shadow = 32'h0;
      for (channel = 0; channel < channels; channel = channel + 1)
        for (k = 0; k < coef_count; k = k + 1)
          coef_shadow[channel][k] = (k == 0 || k == 3) ? 16'sd16384 : 16'sd0;
    end
  endtask

  // Put one slot in its reset state
  task reset_slot(input integer slot);
    integer lane;
    integer channel;
    integer k;
    begin
      edge_count[slot] = 0;
      for (channel = 0; channel < channels; channel = channel + 1) begin
        lane = slot * 8 + channel;
        input_valid[lane] = 1'b0;
        input_data[lane] = 32'h0;
        mapped_valid[lane] = 1'b0;
        mapped_data[lane] = 32'h0;
        aligned_valid[lane] = 1'b0;
        aligned_data[lane] = 32'h0;
        for (k = 0; k < depth_entries; k = k + 1)
          entry[lane][k] = 32'h0;
        map_active[lane] = channel[2:0];
        delay_active[lane] = 4'd0;
        for (k = 0; k < 4; k = k + 1) begin
          history_i[lane][k] = 16'sd0;
          history_q[lane][k] = 16'sd0;
          z_i[lane][k] = 18'sd0;
          z_q[lane][k] = 18'sd0;
        end
        phase[lane] = 2'd0;
        for (k = 0; k < coef_count; k = k + 1)
          coef[lane][k] = (k == 0 || k == 3) ? 16'sd16384 : 16'sd0;
        for (k = 0; k < 5; k = k + 1) begin
          error_i[lane][k] = 11'sd0;
          error_q[lane][k] = 11'sd0;
        end
        pointer_pos_i[lane] = 5'd0;
        pointer_neg_i[lane] = 5'd0;
        pointer_pos_q[lane] = 5'd0;
        pointer_neg_q[lane] = 5'd0;
        bank[lane] = 1'b0;
        overload_i[lane] = 1'b0;
        overload_q[lane] = 1'b0;
        for (k = 0; k < depth_queue; k = k + 1) begin
          queue_word[lane][k] = 96'h0;
          queue_known[lane][k] = 1'b0;
        end
        out_word[lane] = 96'h0;
        out_known[lane] = 1'b0;
      end
    end
  endtask

  // Copy a whole slot
  task copy_slot(input integer source, input integer target);
    integer channel;
    integer from;
    integer to;
    integer k;
    begin
      edge_count[target] = edge_count[source];
      for (channel = 0; channel < channels; channel = channel + 1) begin
        from = source * 8 + channel;
        to = target * 8 + channel;
        input_valid[to] = input_valid[from];
        input_data[to] = input_data[from];
        mapped_valid[to] = mapped_valid[from];
        mapped_data[to] = mapped_data[from];
        aligned_valid[to] = aligned_valid[from];
        aligned_data[to] = aligned_data[from];
        for (k = 0; k < depth_entries; k = k + 1)
          entry[to][k] = entry[from][k];
        map_active[to] = map_active[from];
        delay_active[to] = delay_active[from];
        for (k = 0; k < 4; k = k + 1) begin
          history_i[to][k] = history_i[from][k];
          history_q[to][k] = history_q[from][k];
          z_i[to][k] = z_i[from][k];
          z_q[to][k] = z_q[from][k];
        end
        phase[to] = phase[from];
        for (k = 0; k < coef_count; k = k + 1)
          coef[to][k] = coef[from][k];
        for (k = 0; k < 5; k = k + 1) begin
          error_i[to][k] = error_i[from][k];
          error_q[to][k] = error_q[from][k];
        end
        pointer_pos_i[to] = pointer_pos_i[from];
        pointer_neg_i[to] = pointer_neg_i[from];
        pointer_pos_q[to] = pointer_pos_q[from];
        pointer_neg_q[to] = pointer_neg_q[from];
        bank[to] = bank[from];
        overload_i[to] = overload_i[from];
        overload_q[to] = overload_q[from];
        for (k = 0; k < depth_queue; k = k + 1) begin
          queue_word[to][k] = queue_word[from][k];
          queue_known[to][k] = queue_known[from][k];
        end
        out_word[to] = out_word[from];
        out_known[to] = out_known[from];
      end
    end
  endtask

  // Configuration events, each effective from the next step
  task apply_top(input integer slot);
    integer channel;
    begin
      for (channel = 0; channel < channels; channel = channel + 1) begin
        map_active[slot * 8 + channel] = map_shadow[3 * channel +: 3];
        delay_active[slot * 8 + channel] = delay_shadow[4 * channel +: 4];
      end
    end
  endtask

  task apply_coef(input integer slot, input integer channel);
    integer k;
    begin
      for (k = 0; k < coef_count; k = k + 1)
        coef[slot * 8 + channel][k] = (k < 4 * taps) ? coef_shadow[channel][k] : 16'sd0;
    end
  endtask

  task swap_bank(input integer slot, input integer channel);
    begin
      bank[slot * 8 + channel] = ~bank[slot * 8 + channel];
    end
  endtask

  // Rounding, saturation and the modulator of one rail
  task rail(input signed [63:0] accumulator, input integer lane, input integer rail_q,
            output signed [6:0] code);
    reg signed [63:0] scaled;
    reg signed [63:0] sum;
    reg signed [63:0] rounded;
    reg signed [63:0] quotient;
    reg signed [63:0] residue;
    reg signed [10:0] e1;
    reg signed [10:0] e2;
    reg signed [10:0] e3;
    reg signed [10:0] e4;
    reg signed [10:0] e5;
    begin
      scaled = (accumulator + 64'sd32768) >>> 16;
      if (scaled > 64'sd32767) begin
        scaled = 64'sd32767;
        if (rail_q) overload_q[lane] = 1'b1; else overload_i[lane] = 1'b1;
      end
      if (scaled < -64'sd32768) begin
        scaled = -64'sd32768;
        if (rail_q) overload_q[lane] = 1'b1; else overload_i[lane] = 1'b1;
      end
      if (rail_q) begin
        e1 = error_q[lane][0]; e2 = error_q[lane][1]; e3 = error_q[lane][2];
        e4 = error_q[lane][3]; e5 = error_q[lane][4];
      end else begin
        e1 = error_i[lane][0]; e2 = error_i[lane][1]; e3 = error_i[lane][2];
        e4 = error_i[lane][3]; e5 = error_i[lane][4];
      end
      sum = scaled + 5 * e1 - 10 * e2 + 10 * e3 - 5 * e4 + e5;
      rounded = sum + 64'sd512;
      quotient = rounded >>> 10;
      residue = (rounded & 64'sd1023) - 64'sd512;
      if (quotient > 64'sd31) begin
        quotient = 64'sd31;
        if (rail_q) overload_q[lane] = 1'b1; else overload_i[lane] = 1'b1;
      end
      if (quotient < -64'sd31) begin
        quotient = -64'sd31;
        if (rail_q) overload_q[lane] = 1'b1; else overload_i[lane] = 1'b1;
      end
      if (rail_q) begin
        error_q[lane][4] = e4; error_q[lane][3] = e3; error_q[lane][2] = e2;
        error_q[lane][1] = e1; error_q[lane][0] = residue[10:0];
      end else begin
        error_i[lane][4] = e4; error_i[lane][3] = e3; error_i[lane][2] = e2;
        error_i[lane][1] = e1; error_i[lane][0] = residue[10:0];
      end
      code = quotient[6:0];
    end
  endtask

  // Rotated thermometer of one rail; moves the pointer of the code's sign
  task select(input signed [6:0] code, input integer lane, input integer rail_q,
              output [30:0] unary, output sign, output [4:0] magnitude);
    reg   [4:0] pointer;
    reg  [61:0] rotated;
    reg  [30:0] thermometer;
    integer next;
    begin
      sign = code < 0;
      magnitude = sign ? -code : code;
      unary = 31'h0;
      if (magnitude != 0) begin
        if (rail_q) pointer = sign ? pointer_neg_q[lane] : pointer_pos_q[lane];
        else        pointer = sign ? pointer_neg_i[lane] : pointer_pos_i[lane];
        thermometer = (31'h1 << magnitude) - 31'h1;
        rotated = {31'h0, thermometer} << pointer;
        unary = rotated[30:0] | rotated[61:31];
        next = (pointer + magnitude) % 31;
        if (rail_q) begin
          if (sign) pointer_neg_q[lane] = next; else pointer_pos_q[lane] = next;
        end else begin
          if (sign) pointer_neg_i[lane] = next; else pointer_pos_i[lane] = next;
        end
      end else begin
        sign = 1'b0;
      end
    end
  endtask

  // Partition path from its input register to the word it shows 16 edges later
  task partition(input integer lane, input integer channel);
    reg signed [15:0] sample_i;
    reg signed [15:0] sample_q;
    reg signed [63:0] sum_i;
    reg signed [63:0] sum_q;
    reg signed [63:0] accumulator_i;
    reg signed [63:0] accumulator_q;
    reg signed  [6:0] code_i;
    reg signed  [6:0] code_q;
    reg        [30:0] unary_i;
    reg        [30:0] unary_q;
    reg               sign_i;
    reg               sign_q;
    reg         [4:0] magnitude_i;
    reg         [4:0] magnitude_q;
    reg         [9:0] index;
    integer           slot_index;
    integer           k;
    begin
      // Shift the history on a valid sample
      sample_i = aligned_data[lane][31:16];
      sample_q = aligned_data[lane][15:0];
      if (aligned_valid[lane]) begin
        for (k = 3; k > 0; k = k - 1) begin
          history_i[lane][k] = history_i[lane][k - 1];
          history_q[lane][k] = history_q[lane][k - 1];
        end
        history_i[lane][0] = sample_i;
        history_q[lane][0] = sample_q;
        phase[lane] = 2'd0;
      end else begin
        phase[lane] = (phase[lane] == 2'd2) ? 2'd0 : phase[lane] + 2'd1;
      end

      // Interpolate by three
      case (phase[lane])
        2'd0: begin
          sum_i = -10 * history_i[lane][0] + 88 * history_i[lane][1] + 202 * history_i[lane][2] - 24 * history_i[lane][3];
          sum_q = -10 * history_q[lane][0] + 88 * history_q[lane][1] + 202 * history_q[lane][2] - 24 * history_q[lane][3];
        end
        2'd1: begin
          sum_i = -24 * history_i[lane][0] + 202 * history_i[lane][1] + 88 * history_i[lane][2] - 10 * history_i[lane][3];
          sum_q = -24 * history_q[lane][0] + 202 * history_q[lane][1] + 88 * history_q[lane][2] - 10 * history_q[lane][3];
        end
        default: begin
          sum_i = 256 * history_i[lane][1];
          sum_q = 256 * history_q[lane][1];
        end
      endcase
      for (k = 3; k > 0; k = k - 1) begin
        z_i[lane][k] = z_i[lane][k - 1];
        z_q[lane][k] = z_q[lane][k - 1];
      end
      z_i[lane][0] = (sum_i + 64'sd64) >>> 7;
      z_q[lane][0] = (sum_q + 64'sd64) >>> 7;

      // Complex FIR
      accumulator_i = 64'sd0;
      accumulator_q = 64'sd0;
      for (k = 0; k < taps; k = k + 1) begin
        accumulator_i = accumulator_i + coef[lane][4 * k] * z_i[lane][k] + coef[lane][4 * k + 1] * z_q[lane][k];
        accumulator_q = accumulator_q + coef[lane][4 * k + 2] * z_i[lane][k] + coef[lane][4 * k + 3] * z_q[lane][k];
      end

      // Modulate and select
      rail(accumulator_i, lane, 0, code_i);
      rail(accumulator_q, lane, 1, code_q);
      select(code_i, lane, 0, unary_i, sign_i, magnitude_i);
      select(code_q, lane, 1, unary_q, sign_q, magnitude_q);

      // Look up the trim word in the active bank
      index = {magnitude_i, magnitude_q};
      k = table_index(channel, bank[lane], index);
      slot_index = edge_count[lane / 8] % 16;
      queue_word[lane][slot_index] = {table_word[k], sign_q, unary_q, sign_i, unary_i};
      queue_known[lane][slot_index] = table_known[k];
    end
  endtask

  // One core_clk edge; input_* is what the sample register captures
  task step(input integer slot, input [7:0] valid, input [255:0] data, input hold_reset);
    integer channel;
    integer lane;
    integer source;
    integer depth;
    integer k;
    integer position;
    begin
      if (hold_reset) begin
        reset_slot(slot);
      end else begin
        edge_count[slot] = edge_count[slot] + 1;
        position = edge_count[slot] % 16;
        for (channel = 0; channel < channels; channel = channel + 1) begin
          lane = slot * 8 + channel;

          // Output register shows the word computed 16 edges ago
          out_word[lane] = queue_word[lane][position];
          out_known[lane] = queue_known[lane][position];

          // Partition input register takes the aligned sample
          partition(lane, channel);

          // Alignment stage
          depth = delay_active[lane];
          aligned_valid[lane] = mapped_valid[lane];
          aligned_data[lane] = (depth == 0) ? mapped_data[lane] : entry[lane][depth - 1];
          if (mapped_valid[lane]) begin
            for (k = depth_entries - 1; k > 0; k = k - 1)
              entry[lane][k] = entry[lane][k - 1];
            entry[lane][0] = mapped_data[lane];
          end
        end

        // Map stage reads the sample register before it loads
        for (channel = 0; channel < channels; channel = channel + 1) begin
          lane = slot * 8 + channel;
          source = slot * 8 + map_active[lane];
          mapped_valid[lane] = input_valid[source];
          mapped_data[lane] = input_data[source];
        end
        for (channel = 0; channel < channels; channel = channel + 1) begin
          lane = slot * 8 + channel;
          input_valid[lane] = valid[channel];
          input_data[lane] = data[32 * channel +: 32];
        end
      end
    end
  endtask

endmodule
