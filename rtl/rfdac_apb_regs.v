// APB register bank

module rfdac_apb_regs (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [11:0] paddr,
  input  wire        psel,
  input  wire        penable,
  input  wire        pwrite,
  input  wire [31:0] pwdata,
  output reg  [31:0] prdata,
  output reg         pready,
  output reg         pslverr,
  input  wire        core_ready,
  input  wire        bridge_busy,
  input  wire        rsp_capture,
  input  wire        rsp_done,
  input  wire [31:0] rsp_rdata,
  input  wire        rsp_error,
  output wire        req_start,
  output wire        req_write,
  output wire [3:0]  req_target,
  output wire [11:0] req_addr,
  output wire [31:0] req_wdata
);

  localparam [11:0] ADDR_ID       = 12'h000;
  localparam [11:0] ADDR_STATUS   = 12'h004;
  localparam [11:0] ADDR_CFG_ADDR = 12'h008;
  localparam [11:0] ADDR_CFG_DATA = 12'h00C;
  localparam [31:0] ID_VALUE      = 32'h52444301;
  localparam [3:0]  TARGET_BROADCAST = 4'd8;
  localparam [3:0]  TARGET_TOP       = 4'd9;

  reg  [11:0] cfg_word;
  reg  [3:0]  cfg_target;
  reg         cfg_auto;
  reg         last_error;
  reg         waiting;
  wire        setup;
  wire        complete;
  wire        data_access;
  wire        target_invalid;
  wire        refuse;

  assign setup = psel & ~penable;
  assign complete = psel & penable & pready;
  assign data_access = setup & (paddr == ADDR_CFG_DATA);
  assign target_invalid = (cfg_target > TARGET_TOP) | ((cfg_target == TARGET_BROADCAST) & ~pwrite);
  assign refuse = ~core_ready | target_invalid;

  // send a core access for CFG_DATA
  assign req_start = data_access & ~refuse;
  assign req_write = pwrite;
  assign req_target = cfg_target;
  assign req_addr = cfg_word;
  assign req_wdata = pwdata;

  // decode the setup phase, so that every output comes from a register
  // An access that meets the reset still ends, with an error, so that no
  // master waits on a bank in reset.
  always @(posedge clk) begin
    if (!rst_n) begin
      prdata <= 32'd0;
      pready <= setup;
      pslverr <= setup;
      cfg_word <= 12'd0;
      cfg_target <= 4'd0;
      cfg_auto <= 1'b0;
      last_error <= 1'b0;
      waiting <= 1'b0;
    end else if (setup) begin
      prdata <= 32'd0;
      pready <= 1'b1;
      pslverr <= 1'b0;
      case (paddr)
        ADDR_ID: begin
          pslverr <= pwrite;
          if (!pwrite) begin
            prdata <= ID_VALUE;
          end
        end
        ADDR_STATUS: begin
          pslverr <= pwrite;
          if (!pwrite) begin
            prdata <= {29'd0, bridge_busy, last_error, core_ready};
          end
        end
        ADDR_CFG_ADDR: begin
          if (pwrite) begin
            cfg_word <= pwdata[11:0];
            cfg_target <= pwdata[15:12];
            cfg_auto <= pwdata[31];
          end else begin
            prdata <= {cfg_auto, 15'd0, cfg_target, cfg_word};
          end
        end
        ADDR_CFG_DATA: begin
          if (refuse) begin
            pslverr <= 1'b1;
            last_error <= 1'b1;
          end else begin
            pready <= 1'b0;
            waiting <= 1'b1;
            if (cfg_auto) begin
              cfg_word <= cfg_word + 12'd1;
            end
          end
        end
        default: begin
          pslverr <= 1'b1;
        end
      endcase
    end else if (complete) begin
      pready <= 1'b0;
    end else if (waiting) begin
      if (!core_ready) begin
        prdata <= 32'd0;
        pready <= 1'b1;
        pslverr <= 1'b1;
        last_error <= 1'b1;
        waiting <= 1'b0;
      end else if (rsp_done) begin
        pready <= 1'b1;
        last_error <= pslverr;
        waiting <= 1'b0;
      end else if (rsp_capture) begin
        prdata <= rsp_rdata;
        pslverr <= rsp_error;
      end
    end
  end

endmodule
