// Configuration master

module rfdac_cfg_master (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         cmd_valid,
  input  wire         cmd_write,
  input  wire [3:0]   cmd_target,
  input  wire [11:0]  cmd_addr,
  input  wire [31:0]  cmd_wdata,
  output wire         ans_valid,
  output reg  [31:0]  ans_rdata,
  output reg          ans_error,
  output wire         idle,

  output reg  [7:0]   cfg_valid,
  output reg          cfg_write,
  output reg  [11:0]  cfg_addr,
  output reg  [31:0]  cfg_wdata,
  input  wire [7:0]   cfg_rvalid,
  input  wire [255:0] cfg_rdata,
  input  wire [7:0]   cfg_error,

  output reg          top_valid,
  input  wire [31:0]  top_rdata,
  input  wire         top_error
);

  localparam [3:0] TARGET_BROADCAST = 4'd8;
  localparam [3:0] TARGET_TOP       = 4'd9;

  reg  [3:0]  target_q;
  reg  [3:0]  wait_q;
  reg         busy_q;
  reg  [31:0] answer_rdata;
  reg         answer_error;
  integer     n;

  // issue the access to its partition, to all of them, or to the top registers
  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 8'd0;
      cfg_write <= 1'b0;
      cfg_addr <= 12'd0;
      cfg_wdata <= 32'd0;
      top_valid <= 1'b0;
      target_q <= 4'd0;
    end else begin
      for (n = 0; n < 8; n = n + 1) begin
        cfg_valid[n] <= cmd_valid & ((cmd_target == n[3:0]) | (cmd_target == TARGET_BROADCAST));
      end
      top_valid <= cmd_valid & (cmd_target == TARGET_TOP);
      if (cmd_valid) begin
        cfg_write <= cmd_write;
        cfg_addr <= cmd_addr;
        cfg_wdata <= cmd_wdata;
        target_q <= cmd_target;
      end
    end
  end

  // The top registers answer in the cycle of the access and the partitions
  // exactly three cycles later, so the answer is taken at that fixed cycle only.
  assign ans_valid = (target_q == TARGET_TOP) ? wait_q[0] : wait_q[3];
  assign idle = ~busy_q & ~cmd_valid;

  // select the answer, and flag a missing one
  always @(*) begin
    answer_rdata = 32'd0;
    answer_error = 1'b0;
    if (target_q < TARGET_BROADCAST) begin
      answer_rdata = cfg_rvalid[target_q[2:0]] ? cfg_rdata[32*target_q[2:0] +: 32] : 32'd0;
      answer_error = ~cfg_rvalid[target_q[2:0]] | cfg_error[target_q[2:0]];
    end else if (target_q == TARGET_BROADCAST) begin
      answer_error = |(~cfg_rvalid | cfg_error);
    end else if (target_q == TARGET_TOP) begin
      answer_rdata = top_rdata;
      answer_error = top_error;
    end else begin
      answer_error = 1'b1;
    end
  end

  // count the answer latency and hold the answer for the bridge
  always @(posedge clk) begin
    if (!rst_n) begin
      wait_q <= 4'd0;
      busy_q <= 1'b0;
      ans_rdata <= 32'd0;
      ans_error <= 1'b0;
    end else begin
      wait_q <= {wait_q[2:0], cmd_valid};
      if (cmd_valid) begin
        busy_q <= 1'b1;
      end else if (ans_valid) begin
        busy_q <= 1'b0;
      end
      if (ans_valid) begin
        ans_rdata <= answer_rdata;
        ans_error <= answer_error;
      end
    end
  end

endmodule
