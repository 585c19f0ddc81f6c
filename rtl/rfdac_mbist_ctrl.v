// March C- memory BIST controller

module rfdac_mbist_ctrl (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       trst_core_n,
  input  wire       start_req,
  input  wire       result_ack,
  input  wire       master_idle,

  output reg        bist_mode_q,
  output reg        bist_valid_q,
  output reg        bist_write_q,
  output reg  [7:0] bist_addr_q,
  output reg        bist_data_q,
  output reg        bist_compare_q,
  output reg        bist_clear_q,

  output reg        done_q,
  output reg        running_q,
  output reg        rejected_q,

  output reg        result_req_q,
  output reg        msg_tag_q,
  output reg        msg_done_q,
  output reg        msg_rejected_q
);

  localparam [2:0] LAST_ELEMENT = 3'd5;

  // Done comes eight cycles after the last operation. Its fail bit is back in
  // the stage registers after five: stage, partition pins, macro, compare, return.
  localparam [2:0] DRAIN_CYCLES = 3'd7;

  wire       start_sync;
  wire       result_ack_sync;
  reg        start_seen_q;
  reg  [2:0] hold_q;
  wire       hold;
  wire       start_change;
  wire       start_event;
  wire       accept;
  wire       reject;
  wire       reload;

  reg        issuing_q;
  reg  [2:0] element_q;
  reg  [7:0] count_q;
  reg        second_q;
  reg  [2:0] drain_q;
  wire       pair;
  wire       descending;
  wire       op_write;
  wire       op_data;
  wire       last_op;
  wire       finish;

  reg        owed_q;
  reg        owed_done_q;
  reg        report_run_q;
  wire       result_idle;
  wire       send;

  // synchronize the start toggle, cleared by trst_n only
  rfdac_sync #(.STAGES(3), .WIDTH(1)) u_start_sync (
    .clk   (clk),
    .rst_n (trst_core_n),
    .d     (start_req),
    .q     (start_sync)
  );

  // The seen copy follows the toggle every cycle. A change is a start request
  // only outside core reset and outside trst_n and the cycles in which the
  // start synchronizer refills after it, so that neither reset starts a run.
  always @(posedge clk) begin
    if (!trst_core_n) begin
      start_seen_q <= 1'b0;
    end else begin
      start_seen_q <= start_sync;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || !trst_core_n) begin
      hold_q <= 3'b111;
    end else begin
      hold_q <= {hold_q[1:0], 1'b0};
    end
  end

  // Leave the core reset out of this term, because it fans out to the whole
  // domain. hold_q is loaded during core reset and covers it.
  assign hold = ~trst_core_n | hold_q[2];
  assign start_change = start_sync != start_seen_q;
  assign start_event = start_change & ~hold;
  assign reload = start_change & hold;
  assign accept = start_event & ~running_q & master_idle;
  assign reject = start_event & ~accept;

  // step through up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign pair = (element_q != 3'd0) & (element_q != LAST_ELEMENT);
  assign descending = (element_q == 3'd3) | (element_q == 3'd4);
  assign op_write = (element_q == 3'd0) | (pair & second_q);
  assign op_data = ((element_q == 3'd1) | (element_q == 3'd3)) ? second_q :
                   ((element_q == 3'd2) | (element_q == 3'd4)) ? ~second_q : 1'b0;
  assign last_op = (element_q == LAST_ELEMENT) & (count_q == 8'hFF);
  assign finish = running_q & ~issuing_q & (drain_q == 3'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      issuing_q <= 1'b0;
      element_q <= 3'd0;
      count_q <= 8'd0;
      second_q <= 1'b0;
      drain_q <= 3'd0;
    end else if (accept) begin
      running_q <= 1'b1;
      issuing_q <= 1'b1;
      element_q <= 3'd0;
      count_q <= 8'd0;
      second_q <= 1'b0;
    end else if (issuing_q) begin
      if (pair & ~second_q) begin
        second_q <= 1'b1;
      end else begin
        second_q <= 1'b0;
        count_q <= count_q + 8'd1;
        if (last_op) begin
          issuing_q <= 1'b0;
          drain_q <= DRAIN_CYCLES;
        end else if (count_q == 8'hFF) begin
          element_q <= element_q + 3'd1;
        end
      end
    end else if (finish) begin
      running_q <= 1'b0;
    end else if (running_q) begin
      drain_q <= drain_q - 3'd1;
    end
  end

  // register the operation and the MBIST select
  always @(posedge clk) begin
    if (!rst_n) begin
      bist_mode_q <= 1'b0;
      bist_valid_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_addr_q <= 8'd0;
      bist_data_q <= 1'b0;
      bist_compare_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      if (accept) begin
        bist_mode_q <= 1'b1;
      end else if (finish) begin
        bist_mode_q <= 1'b0;
      end
      bist_valid_q <= issuing_q;
      bist_write_q <= issuing_q & op_write;
      bist_addr_q <= issuing_q ? (descending ? ~count_q : count_q) : 8'd0;
      bist_data_q <= issuing_q & op_data;
      bist_compare_q <= issuing_q & ~op_write;
      bist_clear_q <= accept;
    end
  end

  // keep the status seen in the core registers
  always @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      rejected_q <= 1'b0;
    end else if (accept) begin
      done_q <= 1'b0;
      rejected_q <= 1'b0;
    end else begin
      if (finish) begin
        done_q <= 1'b1;
      end
      if (reject) begin
        rejected_q <= 1'b1;
      end
    end
  end

  // Owe the TAP one result for the latest start: its run, or its rejection.
  // A run whose start was followed by another start or by a reload is not
  // reported, because the TAP would take it for the newer start.
  rfdac_sync #(.STAGES(2), .WIDTH(1)) u_result_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (result_ack),
    .q     (result_ack_sync)
  );

  assign result_idle = result_ack_sync == result_req_q;
  assign send = owed_q & result_idle;

  always @(posedge clk) begin
    if (!rst_n) begin
      owed_q <= 1'b0;
      owed_done_q <= 1'b0;
      report_run_q <= 1'b0;
    end else begin
      if (send) begin
        owed_q <= 1'b0;
      end
      if (accept) begin
        owed_q <= 1'b0;
        report_run_q <= 1'b1;
      end else if (reject) begin
        owed_q <= 1'b1;
        owed_done_q <= 1'b0;
        report_run_q <= 1'b0;
      end else if (reload) begin
        owed_q <= 1'b0;
        report_run_q <= 1'b0;
      end else if (finish & report_run_q) begin
        owed_q <= 1'b1;
        owed_done_q <= 1'b1;
        report_run_q <= 1'b0;
      end
    end
  end

  // hold the result message while its toggle crosses to tck
  always @(posedge clk) begin
    if (!rst_n) begin
      result_req_q <= 1'b0;
      msg_tag_q <= 1'b0;
      msg_done_q <= 1'b0;
      msg_rejected_q <= 1'b0;
    end else if (send) begin
      result_req_q <= ~result_req_q;
      msg_tag_q <= start_seen_q;
      msg_done_q <= owed_done_q;
      msg_rejected_q <= ~owed_done_q;
    end
  end

endmodule
