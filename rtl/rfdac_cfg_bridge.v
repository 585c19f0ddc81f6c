// Configuration bridge between pclk and core_clk

module rfdac_cfg_bridge (
  input  wire        pclk,
  input  wire        pclk_presetn_n,
  input  wire        pclk_core_rst_n,
  input  wire        core_clk,
  input  wire        core_presetn_n,
  input  wire        core_core_rst_n,

  input  wire        req_start,
  input  wire        req_write,
  input  wire [3:0]  req_target,
  input  wire [11:0] req_addr,
  input  wire [31:0] req_wdata,
  output wire        core_ready,
  output wire        busy,
  output wire        rsp_capture,
  output wire        rsp_done,
  output wire [31:0] rsp_rdata,
  output wire        rsp_error,

  output wire        cmd_valid,
  output wire        cmd_write,
  output wire [3:0]  cmd_target,
  output wire [11:0] cmd_addr,
  output wire [31:0] cmd_wdata,
  input  wire        ans_valid,
  input  wire [31:0] ans_rdata,
  input  wire        ans_error
);

  localparam [1:0] GUARD_CYCLES = 2'd3;

  // APB half
  wire        apb_rst_n;
  reg         req_toggle_q;
  reg         held_write_q;
  reg  [3:0]  held_target_q;
  reg  [11:0] held_addr_q;
  reg  [31:0] held_wdata_q;
  reg         busy_q;
  reg         captured_q;
  reg  [1:0]  guard_q;
  wire        ack_sync;
  wire        core_up_sync;

  // core half
  wire        core_rst_n;
  reg         req_seen_q;
  reg         ack_toggle_q;
  reg         outstanding_q;
  reg         core_up_q;
  wire        req_sync;

  // reset each half by either reset
  assign apb_rst_n = pclk_presetn_n & pclk_core_rst_n;
  assign core_rst_n = core_presetn_n & core_core_rst_n;

  // hold the request while its toggle crosses
  always @(posedge pclk) begin
    if (!apb_rst_n) begin
      req_toggle_q <= 1'b0;
      held_write_q <= 1'b0;
      held_target_q <= 4'd0;
      held_addr_q <= 12'd0;
      held_wdata_q <= 32'd0;
    end else if (req_start) begin
      req_toggle_q <= ~req_toggle_q;
      held_write_q <= req_write;
      held_target_q <= req_target;
      held_addr_q <= req_addr;
      held_wdata_q <= req_wdata;
    end
  end

  rfdac_sync #(.STAGES(2), .WIDTH(1)) u_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (ack_toggle_q),
    .q     (ack_sync)
  );

  rfdac_sync #(.STAGES(2), .WIDTH(1)) u_core_up_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (core_up_q),
    .q     (core_up_sync)
  );

  // take the answer when the acknowledge returns
  assign rsp_capture = apb_rst_n & busy_q & ~captured_q & (ack_sync == req_toggle_q);

  // Complete a few cycles after the capture. A reset of either domain that
  // changed the answer while it was taken reaches this half within that time,
  // so a torn answer ends in an error instead.
  assign rsp_done = apb_rst_n & captured_q & (guard_q == 2'd0);

  always @(posedge pclk) begin
    if (!apb_rst_n) begin
      busy_q <= 1'b0;
      captured_q <= 1'b0;
      guard_q <= 2'd0;
    end else begin
      if (req_start) begin
        busy_q <= 1'b1;
      end
      if (rsp_capture) begin
        captured_q <= 1'b1;
        guard_q <= GUARD_CYCLES;
      end else if (rsp_done) begin
        busy_q <= 1'b0;
        captured_q <= 1'b0;
      end else if (captured_q) begin
        guard_q <= guard_q - 2'd1;
      end
    end
  end

  assign core_ready = apb_rst_n & core_up_sync;
  assign busy = busy_q;
  assign rsp_rdata = ans_rdata;
  assign rsp_error = ans_error;

  // detect a new request in the core half
  rfdac_sync #(.STAGES(2), .WIDTH(1)) u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (req_toggle_q),
    .q     (req_sync)
  );

  assign cmd_valid = core_rst_n & (req_sync != req_seen_q);
  assign cmd_write = held_write_q;
  assign cmd_target = held_target_q;
  assign cmd_addr = held_addr_q;
  assign cmd_wdata = held_wdata_q;

  // acknowledge the answer of the request taken
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      req_seen_q <= 1'b0;
      ack_toggle_q <= 1'b0;
      outstanding_q <= 1'b0;
      core_up_q <= 1'b0;
    end else begin
      core_up_q <= 1'b1;
      req_seen_q <= req_sync;
      if (cmd_valid) begin
        outstanding_q <= 1'b1;
      end else if (ans_valid & outstanding_q) begin
        outstanding_q <= 1'b0;
        ack_toggle_q <= ~ack_toggle_q;
      end
    end
  end

endmodule
