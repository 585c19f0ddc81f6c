// Top core registers

module rfdac_top_regs (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        cfg_valid,
  input  wire        cfg_write,
  input  wire [11:0] cfg_addr,
  input  wire [31:0] cfg_wdata,
  output wire [31:0] cfg_rdata,
  output wire        cfg_error,
  input  wire        mbist_done,
  input  wire        mbist_running,
  input  wire        mbist_rejected,
  input  wire [63:0] mbist_fail,
  input  wire [15:0] overload,
  output reg  [23:0] map_active,
  output reg  [31:0] delay_active
);

  localparam [11:0] ADDR_COMMAND       = 12'h000;
  localparam [11:0] ADDR_MAP           = 12'h001;
  localparam [11:0] ADDR_DELAY         = 12'h002;
  localparam [11:0] ADDR_MAP_ACTIVE    = 12'h003;
  localparam [11:0] ADDR_DELAY_ACTIVE  = 12'h004;
  localparam [11:0] ADDR_OVERLOAD      = 12'h005;
  localparam [11:0] ADDR_MBIST_STATUS  = 12'h008;
  localparam [11:0] ADDR_MBIST_FAIL_LO = 12'h009;
  localparam [11:0] ADDR_MBIST_FAIL_HI = 12'h00A;
  localparam [23:0] MAP_IDENTITY       = 24'hFAC688;

  reg  [23:0] map_shadow;
  reg  [31:0] delay_shadow;
  reg  [15:0] overload_q;
  reg  [31:0] read_value;
  reg         read_only;
  reg         mapped;
  wire        write_command;
  wire        write_map;
  wire        write_delay;
  wire        apply;

  // decode the address
  always @(*) begin
    read_value = 32'd0;
    read_only = 1'b0;
    mapped = 1'b1;
    case (cfg_addr)
      ADDR_COMMAND: begin
        read_value = 32'd0;
      end
      ADDR_MAP: begin
        read_value = {8'd0, map_shadow};
      end
      ADDR_DELAY: begin
        read_value = delay_shadow;
      end
      ADDR_MAP_ACTIVE: begin
        read_value = {8'd0, map_active};
        read_only = 1'b1;
      end
      ADDR_DELAY_ACTIVE: begin
        read_value = delay_active;
        read_only = 1'b1;
      end
      ADDR_OVERLOAD: begin
        read_value = {16'd0, overload_q};
        read_only = 1'b1;
      end
      ADDR_MBIST_STATUS: begin
        read_value = {29'd0, mbist_rejected, mbist_running, mbist_done};
        read_only = 1'b1;
      end
      ADDR_MBIST_FAIL_LO: begin
        read_value = mbist_fail[31:0];
        read_only = 1'b1;
      end
      ADDR_MBIST_FAIL_HI: begin
        read_value = mbist_fail[63:32];
        read_only = 1'b1;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // decode writes from the address alone, to keep the enables shallow
  assign write_command = cfg_valid & cfg_write & (cfg_addr == ADDR_COMMAND);
  assign write_map = cfg_valid & cfg_write & (cfg_addr == ADDR_MAP);
  assign write_delay = cfg_valid & cfg_write & (cfg_addr == ADDR_DELAY);
  assign apply = write_command & cfg_wdata[0];

  // write the shadow set, and copy it to the active set on apply
  always @(posedge clk) begin
    if (!rst_n) begin
      map_shadow <= MAP_IDENTITY;
      delay_shadow <= 32'd0;
      map_active <= MAP_IDENTITY;
      delay_active <= 32'd0;
    end else begin
      if (write_map) begin
        map_shadow <= cfg_wdata[23:0];
      end
      if (write_delay) begin
        delay_shadow <= cfg_wdata;
      end
      if (apply) begin
        map_active <= map_shadow;
        delay_active <= delay_shadow;
      end
    end
  end

  // sample the partitions' overload flags
  always @(posedge clk) begin
    if (!rst_n)
      overload_q <= 16'd0;
    else
      overload_q <= overload;
  end

  // answer in the cycle of the access
  assign cfg_error = ~mapped | (cfg_write & read_only);
  assign cfg_rdata = (~cfg_write & mapped) ? read_value : 32'd0;

endmodule
