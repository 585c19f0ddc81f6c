// Test access port

module rfdac_tap (
  input  wire        tck,
  input  wire        trst_n,
  input  wire        tms,
  input  wire        tdi,
  output reg         tdo,
  input  wire        core_rst_tck_n,

  output reg         start_req_q,
  input  wire        result_req,
  output reg         result_ack_q,
  input  wire        msg_tag,
  input  wire        msg_done,
  input  wire        msg_rejected,
  input  wire [63:0] fail
);

  localparam [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam [3:0] SELECT_DR        = 4'h7;
  localparam [3:0] CAPTURE_DR       = 4'h6;
  localparam [3:0] SHIFT_DR         = 4'h2;
  localparam [3:0] EXIT1_DR         = 4'h1;
  localparam [3:0] PAUSE_DR         = 4'h3;
  localparam [3:0] EXIT2_DR         = 4'h0;
  localparam [3:0] UPDATE_DR        = 4'h5;
  localparam [3:0] SELECT_IR        = 4'h4;
  localparam [3:0] CAPTURE_IR       = 4'hE;
  localparam [3:0] SHIFT_IR         = 4'hA;
  localparam [3:0] EXIT1_IR         = 4'h9;
  localparam [3:0] PAUSE_IR         = 4'hB;
  localparam [3:0] EXIT2_IR         = 4'h8;
  localparam [3:0] UPDATE_IR        = 4'hD;

  localparam [3:0] IR_IDCODE        = 4'b0001;
  localparam [3:0] IR_MBIST_CTRL    = 4'b1000;
  localparam [3:0] IR_MBIST_STATUS  = 4'b1001;
  localparam [3:0] IR_CAPTURE       = 4'b0001;
  localparam [31:0] IDCODE_VALUE    = 32'h1DAC7001;
  localparam [2:0] CONFIRM_CYCLES   = 3'd4;

  reg  [3:0]  state_q;
  reg  [3:0]  next_state;
  reg  [3:0]  ir_q;
  reg  [3:0]  ir_shift_q;
  reg  [66:0] dr_q;
  wire        select_idcode;
  wire        select_ctrl;
  wire        select_status;
  wire        start;

  reg         done_q;
  reg         rejected_q;
  reg         pending_q;
  reg  [63:0] fail_q;
  reg         staged_done_q;
  reg         staged_rejected_q;
  reg  [2:0]  window_q;
  wire        receive_rst_n;
  wire        result_sync;
  wire        arrival;
  wire        accept;
  wire        confirm;

  // follow the TAP controller states
  always @(*) begin
    case (state_q)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= next_state;
    end
  end

  // capture, shift and update the instruction
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= 4'd0;
    end else if (state_q == CAPTURE_IR) begin
      ir_shift_q <= IR_CAPTURE;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  // decode the instruction, any other code selects BYPASS
  assign select_idcode = ir_q == IR_IDCODE;
  assign select_ctrl = ir_q == IR_MBIST_CTRL;
  assign select_status = ir_q == IR_MBIST_STATUS;

  // capture and shift the selected data register
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_q <= 67'd0;
    end else if (state_q == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_q <= {35'd0, IDCODE_VALUE};
      end else if (select_status) begin
        dr_q <= {fail_q, pending_q, rejected_q, done_q};
      end else begin
        dr_q <= 67'd0;
      end
    end else if (state_q == SHIFT_DR) begin
      if (select_idcode) begin
        dr_q[31:0] <= {tdi, dr_q[31:1]};
      end else if (select_status) begin
        dr_q <= {tdi, dr_q[66:1]};
      end else begin
        dr_q[0] <= tdi;
      end
    end
  end

  // drive tdo from the falling edge
  always @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo <= dr_q[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // toggle the start request on Update-DR of MBIST_CTRL with bit 1
  assign start = (state_q == UPDATE_DR) & select_ctrl & dr_q[0];

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_req_q <= 1'b0;
    end else if (start) begin
      start_req_q <= ~start_req_q;
    end
  end

  // Take a result message only when it answers the latest start. A core reset
  // clears the message while it may be taken, so the copy shows the result
  // only after a confirm window in which the core reset has had time to reach
  // this domain. A core reset in the window leaves the start pending.
  assign receive_rst_n = trst_n & core_rst_tck_n;

  rfdac_sync #(.STAGES(2), .WIDTH(1)) u_result_req_sync (
    .clk   (tck),
    .rst_n (receive_rst_n),
    .d     (result_req),
    .q     (result_sync)
  );

  assign arrival = receive_rst_n & (result_sync != result_ack_q);
  assign accept = arrival & pending_q & (window_q == 3'd0) & ~start &
                  (msg_tag == start_req_q) & (msg_done | msg_rejected);
  assign confirm = receive_rst_n & (window_q == 3'd1) & ~start;

  always @(posedge tck) begin
    if (!receive_rst_n) begin
      result_ack_q <= 1'b0;
      window_q <= 3'd0;
    end else begin
      result_ack_q <= result_sync;
      if (start) begin
        window_q <= 3'd0;
      end else if (accept) begin
        window_q <= CONFIRM_CYCLES;
      end else if (window_q != 3'd0) begin
        window_q <= window_q - 3'd1;
      end
    end
  end

  // clear the result copy at each start and fill it from a confirmed message
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_q <= 1'b0;
      rejected_q <= 1'b0;
      pending_q <= 1'b0;
      fail_q <= 64'd0;
      staged_done_q <= 1'b0;
      staged_rejected_q <= 1'b0;
    end else if (start) begin
      done_q <= 1'b0;
      rejected_q <= 1'b0;
      pending_q <= 1'b1;
      fail_q <= 64'd0;
      staged_done_q <= 1'b0;
      staged_rejected_q <= 1'b0;
    end else if (accept) begin
      fail_q <= msg_done ? fail : 64'd0;
      staged_done_q <= msg_done;
      staged_rejected_q <= msg_rejected;
    end else if (confirm) begin
      done_q <= staged_done_q;
      rejected_q <= staged_rejected_q;
      pending_q <= 1'b0;
    end
  end

endmodule
