// Marcy-RFDAC top level

module rfdac_top (
  input  wire         core_clk,
  input  wire         pclk,
  input  wire         tck,
  input  wire         core_rst_n,
  input  wire         presetn,
  input  wire         trst_n,

  input  wire [7:0]   smp_valid,
  input  wire [255:0] smp_data,

  output wire [247:0] code_i_unary,
  output wire [7:0]   code_i_sign,
  output wire [247:0] code_q_unary,
  output wire [7:0]   code_q_sign,
  output wire [127:0] code_trim_i,
  output wire [127:0] code_trim_q,

  input  wire [11:0]  apb_paddr,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,

  input  wire         tap_tms,
  input  wire         tap_tdi,
  output wire         tap_tdo,

  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [35:0]  scan_in,
  output wire [35:0]  scan_out
);

  // Reset synchronizers
  wire core_rst_core_n;
  wire presetn_core_n;
  wire trst_core_n;
  wire presetn_pclk_n;
  wire core_rst_pclk_n;
  wire core_rst_tck_n;

  // Data path
  wire [7:0]   input_valid;
  wire [255:0] input_data;
  wire [7:0]   map_valid;
  wire [255:0] map_data;
  wire [7:0]   align_valid;
  wire [255:0] align_data;
  wire [23:0]  map_active;
  wire [31:0]  delay_active;

  // Configuration path
  wire         req_start;
  wire         req_write;
  wire [3:0]   req_target;
  wire [11:0]  req_addr;
  wire [31:0]  req_wdata;
  wire         core_ready;
  wire         bridge_busy;
  wire         rsp_capture;
  wire         rsp_done;
  wire [31:0]  rsp_rdata;
  wire         rsp_error;
  wire         cmd_valid;
  wire         cmd_write;
  wire [3:0]   cmd_target;
  wire [11:0]  cmd_addr;
  wire [31:0]  cmd_wdata;
  wire         ans_valid;
  wire [31:0]  ans_rdata;
  wire         ans_error;
  wire         master_idle;
  wire [7:0]   cfg_valid;
  wire         cfg_write;
  wire [11:0]  cfg_addr;
  wire [31:0]  cfg_wdata;
  wire [7:0]   cfg_rvalid;
  wire [255:0] cfg_rdata;
  wire [7:0]   cfg_error;
  wire         top_valid;
  wire [31:0]  top_rdata;
  wire         top_error;
  wire [15:0]  overload;

  // MBIST
  wire         mbist_mode;
  wire         mbist_valid;
  wire         mbist_write;
  wire [7:0]   mbist_addr;
  wire         mbist_data;
  wire         mbist_compare;
  wire         mbist_clear;
  wire         mbist_done;
  wire         mbist_running;
  wire         mbist_rejected;
  wire         start_req;
  wire         result_req;
  wire         result_ack;
  wire         msg_tag;
  wire         msg_done;
  wire         msg_rejected;
  wire [63:0]  mbist_fail;
  wire [7:0]   stage_mode;
  wire [7:0]   stage_valid;
  wire [7:0]   stage_write;
  wire [63:0]  stage_addr;
  wire [7:0]   stage_data;
  wire [7:0]   stage_compare;
  wire [7:0]   stage_clear;
  wire [63:0]  channel_fail;
  wire [31:0]  channel_scan_out;

  // synchronize each reset into each domain that it clears
  rfdac_reset_sync #(.STAGES(3)) u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_core_n)
  );

  rfdac_reset_sync #(.STAGES(3)) u_presetn_core_sync (
    .clk       (core_clk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (presetn_core_n)
  );

  rfdac_reset_sync #(.STAGES(3)) u_trst_core_sync (
    .clk       (core_clk),
    .rst_n_in  (trst_n),
    .test_mode (test_mode),
    .rst_n_out (trst_core_n)
  );

  rfdac_reset_sync #(.STAGES(2)) u_presetn_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (presetn_pclk_n)
  );

  rfdac_reset_sync #(.STAGES(2)) u_core_rst_pclk_sync (
    .clk       (pclk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_pclk_n)
  );

  rfdac_reset_sync #(.STAGES(2)) u_core_rst_tck_sync (
    .clk       (tck),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_tck_n)
  );

  // register the samples and map them to output channels
  rfdac_sample_in u_sample_in (
    .clk       (core_clk),
    .rst_n     (core_rst_core_n),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .valid_q   (input_valid),
    .data_q    (input_data)
  );

  rfdac_channel_map u_channel_map (
    .clk       (core_clk),
    .rst_n     (core_rst_core_n),
    .map       (map_active),
    .in_valid  (input_valid),
    .in_data   (input_data),
    .out_valid (map_valid),
    .out_data  (map_data)
  );

  // delay each output channel beside its partition
  rfdac_align_delay u_align0 (
    .clk       (core_clk),
    .rst_n     (core_rst_core_n),
    .scan_en   (scan_en),
    .delay     (delay_active[3:0]),
    .in_valid  (map_valid[0]),
    .in_data   (map_data[31:0]),
    .out_valid (align_valid[0]),
    .out_data  (align_data[31:0])
  );

  rfdac_align_delay u_align1 (
    .clk       (core_clk),
    .rst_n     (core_rst_core_n),
    .scan_en   (scan_en),
    .delay     (delay_active[7:4]),
    .in_valid  (map_valid[1]),
    .in_data   (map_data[63:32]),
    .out_valid (align_valid[1]),
    .out_data  (align_data[63:32])
  );

  rfdac_align_delay u_align2 (
    .clk       (core_clk),
    .rst_n     (core_rst_core_n),
    .scan_en   (scan_en),
    .delay     (delay_active[11:8]),
    .in_valid  (map_valid[2]),
    .in_data   (map_data[95:64]),
    .out_valid (align_valid[2]),
    .out_data  (align_data[95:64])
  );

  rfdac_align_delay u_align3 (
    .clk       (core_clk),
    .rst_n     (core_rst_core_n),
    .scan_en   (scan_en),
    .delay     (delay_active[15:12]),
    .in_valid  (map_valid[3]),
    .in_data   (map_data[127:96]),
    .out_valid (align_valid[3]),
    .out_data  (align_data[127:96])
  );

  rfdac_align_delay u_align4 (
    .clk       (core_clk),
    .rst_n     (core_rst_core_n),
    .scan_en   (scan_en),
    .delay     (delay_active[19:16]),
    .in_valid  (map_valid[4]),
    .in_data   (map_data[159:128]),
    .out_valid (align_valid[4]),
    .out_data  (align_data[159:128])
  );

  rfdac_align_delay u_align5 (
    .clk       (core_clk),
    .rst_n     (core_rst_core_n),
    .scan_en   (scan_en),
    .delay     (delay_active[23:20]),
    .in_valid  (map_valid[5]),
    .in_data   (map_data[191:160]),
    .out_valid (align_valid[5]),
    .out_data  (align_data[191:160])
  );

  rfdac_align_delay u_align6 (
    .clk       (core_clk),
    .rst_n     (core_rst_core_n),
    .scan_en   (scan_en),
    .delay     (delay_active[27:24]),
    .in_valid  (map_valid[6]),
    .in_data   (map_data[223:192]),
    .out_valid (align_valid[6]),
    .out_data  (align_data[223:192])
  );

  rfdac_align_delay u_align7 (
    .clk       (core_clk),
    .rst_n     (core_rst_core_n),
    .scan_en   (scan_en),
    .delay     (delay_active[31:28]),
    .in_valid  (map_valid[7]),
    .in_data   (map_data[255:224]),
    .out_valid (align_valid[7]),
    .out_data  (align_data[255:224])
  );

  // APB bank and the bridge into core_clk
  rfdac_apb_regs u_apb_regs (
    .clk         (pclk),
    .rst_n       (presetn_pclk_n),
    .paddr       (apb_paddr),
    .psel        (apb_psel),
    .penable     (apb_penable),
    .pwrite      (apb_pwrite),
    .pwdata      (apb_pwdata),
    .prdata      (apb_prdata),
    .pready      (apb_pready),
    .pslverr     (apb_pslverr),
    .core_ready  (core_ready),
    .bridge_busy (bridge_busy),
    .rsp_capture (rsp_capture),
    .rsp_done    (rsp_done),
    .rsp_rdata   (rsp_rdata),
    .rsp_error   (rsp_error),
    .req_start   (req_start),
    .req_write   (req_write),
    .req_target  (req_target),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata)
  );

  rfdac_cfg_bridge u_cfg_bridge (
    .pclk            (pclk),
    .pclk_presetn_n  (presetn_pclk_n),
    .pclk_core_rst_n (core_rst_pclk_n),
    .core_clk        (core_clk),
    .core_presetn_n  (presetn_core_n),
    .core_core_rst_n (core_rst_core_n),
    .req_start       (req_start),
    .req_write       (req_write),
    .req_target      (req_target),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .core_ready      (core_ready),
    .busy            (bridge_busy),
    .rsp_capture     (rsp_capture),
    .rsp_done        (rsp_done),
    .rsp_rdata       (rsp_rdata),
    .rsp_error       (rsp_error),
    .cmd_valid       (cmd_valid),
    .cmd_write       (cmd_write),
    .cmd_target      (cmd_target),
    .cmd_addr        (cmd_addr),
    .cmd_wdata       (cmd_wdata),
    .ans_valid       (ans_valid),
    .ans_rdata       (ans_rdata),
    .ans_error       (ans_error)
  );

  // issue configuration accesses in core_clk
  rfdac_cfg_master u_cfg_master (
    .clk        (core_clk),
    .rst_n      (core_rst_core_n),
    .cmd_valid  (cmd_valid),
    .cmd_write  (cmd_write),
    .cmd_target (cmd_target),
    .cmd_addr   (cmd_addr),
    .cmd_wdata  (cmd_wdata),
    .ans_valid  (ans_valid),
    .ans_rdata  (ans_rdata),
    .ans_error  (ans_error),
    .idle       (master_idle),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (cfg_rdata),
    .cfg_error  (cfg_error),
    .top_valid  (top_valid),
    .top_rdata  (top_rdata),
    .top_error  (top_error)
  );

  rfdac_top_regs u_top_regs (
    .clk            (core_clk),
    .rst_n          (core_rst_core_n),
    .cfg_valid      (top_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (top_rdata),
    .cfg_error      (top_error),
    .mbist_done     (mbist_done),
    .mbist_running  (mbist_running),
    .mbist_rejected (mbist_rejected),
    .mbist_fail     (mbist_fail),
    .overload       (overload),
    .map_active     (map_active),
    .delay_active   (delay_active)
  );

  // MBIST controller and the TAP
  rfdac_mbist_ctrl u_mbist (
    .clk            (core_clk),
    .rst_n          (core_rst_core_n),
    .trst_core_n    (trst_core_n),
    .start_req      (start_req),
    .result_ack     (result_ack),
    .master_idle    (master_idle),
    .bist_mode_q    (mbist_mode),
    .bist_valid_q   (mbist_valid),
    .bist_write_q   (mbist_write),
    .bist_addr_q    (mbist_addr),
    .bist_data_q    (mbist_data),
    .bist_compare_q (mbist_compare),
    .bist_clear_q   (mbist_clear),
    .done_q         (mbist_done),
    .running_q      (mbist_running),
    .rejected_q     (mbist_rejected),
    .result_req_q   (result_req),
    .msg_tag_q      (msg_tag),
    .msg_done_q     (msg_done),
    .msg_rejected_q (msg_rejected)
  );

  rfdac_tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tap_tms),
    .tdi            (tap_tdi),
    .tdo            (tap_tdo),
    .core_rst_tck_n (core_rst_tck_n),
    .start_req_q    (start_req),
    .result_req     (result_req),
    .result_ack_q   (result_ack),
    .msg_tag        (msg_tag),
    .msg_done       (msg_done),
    .msg_rejected   (msg_rejected),
    .fail           (mbist_fail)
  );

  // pass MBIST operations to every partition through equal stages
  rfdac_bist_stage u_bist_stage0 (
    .clk          (core_clk),
    .rst_n        (core_rst_core_n),
    .in_mode      (mbist_mode),
    .in_valid     (mbist_valid),
    .in_write     (mbist_write),
    .in_addr      (mbist_addr),
    .in_data      (mbist_data),
    .in_compare   (mbist_compare),
    .in_clear     (mbist_clear),
    .bist_mode    (stage_mode[0]),
    .bist_valid   (stage_valid[0]),
    .bist_write   (stage_write[0]),
    .bist_addr    (stage_addr[7:0]),
    .bist_data    (stage_data[0]),
    .bist_compare (stage_compare[0]),
    .bist_clear   (stage_clear[0]),
    .bist_fail    (channel_fail[7:0]),
    .fail_q       (mbist_fail[7:0])
  );

  rfdac_bist_stage u_bist_stage1 (
    .clk          (core_clk),
    .rst_n        (core_rst_core_n),
    .in_mode      (mbist_mode),
    .in_valid     (mbist_valid),
    .in_write     (mbist_write),
    .in_addr      (mbist_addr),
    .in_data      (mbist_data),
    .in_compare   (mbist_compare),
    .in_clear     (mbist_clear),
    .bist_mode    (stage_mode[1]),
    .bist_valid   (stage_valid[1]),
    .bist_write   (stage_write[1]),
    .bist_addr    (stage_addr[15:8]),
    .bist_data    (stage_data[1]),
    .bist_compare (stage_compare[1]),
    .bist_clear   (stage_clear[1]),
    .bist_fail    (channel_fail[15:8]),
    .fail_q       (mbist_fail[15:8])
  );

  rfdac_bist_stage u_bist_stage2 (
    .clk          (core_clk),
    .rst_n        (core_rst_core_n),
    .in_mode      (mbist_mode),
    .in_valid     (mbist_valid),
    .in_write     (mbist_write),
    .in_addr      (mbist_addr),
    .in_data      (mbist_data),
    .in_compare   (mbist_compare),
    .in_clear     (mbist_clear),
    .bist_mode    (stage_mode[2]),
    .bist_valid   (stage_valid[2]),
    .bist_write   (stage_write[2]),
    .bist_addr    (stage_addr[23:16]),
    .bist_data    (stage_data[2]),
    .bist_compare (stage_compare[2]),
    .bist_clear   (stage_clear[2]),
    .bist_fail    (channel_fail[23:16]),
    .fail_q       (mbist_fail[23:16])
  );

  rfdac_bist_stage u_bist_stage3 (
    .clk          (core_clk),
    .rst_n        (core_rst_core_n),
    .in_mode      (mbist_mode),
    .in_valid     (mbist_valid),
    .in_write     (mbist_write),
    .in_addr      (mbist_addr),
    .in_data      (mbist_data),
    .in_compare   (mbist_compare),
    .in_clear     (mbist_clear),
    .bist_mode    (stage_mode[3]),
    .bist_valid   (stage_valid[3]),
    .bist_write   (stage_write[3]),
    .bist_addr    (stage_addr[31:24]),
    .bist_data    (stage_data[3]),
    .bist_compare (stage_compare[3]),
    .bist_clear   (stage_clear[3]),
    .bist_fail    (channel_fail[31:24]),
    .fail_q       (mbist_fail[31:24])
  );

  rfdac_bist_stage u_bist_stage4 (
    .clk          (core_clk),
    .rst_n        (core_rst_core_n),
    .in_mode      (mbist_mode),
    .in_valid     (mbist_valid),
    .in_write     (mbist_write),
    .in_addr      (mbist_addr),
    .in_data      (mbist_data),
    .in_compare   (mbist_compare),
    .in_clear     (mbist_clear),
    .bist_mode    (stage_mode[4]),
    .bist_valid   (stage_valid[4]),
    .bist_write   (stage_write[4]),
    .bist_addr    (stage_addr[39:32]),
    .bist_data    (stage_data[4]),
    .bist_compare (stage_compare[4]),
    .bist_clear   (stage_clear[4]),
    .bist_fail    (channel_fail[39:32]),
    .fail_q       (mbist_fail[39:32])
  );

  rfdac_bist_stage u_bist_stage5 (
    .clk          (core_clk),
    .rst_n        (core_rst_core_n),
    .in_mode      (mbist_mode),
    .in_valid     (mbist_valid),
    .in_write     (mbist_write),
    .in_addr      (mbist_addr),
    .in_data      (mbist_data),
    .in_compare   (mbist_compare),
    .in_clear     (mbist_clear),
    .bist_mode    (stage_mode[5]),
    .bist_valid   (stage_valid[5]),
    .bist_write   (stage_write[5]),
    .bist_addr    (stage_addr[47:40]),
    .bist_data    (stage_data[5]),
    .bist_compare (stage_compare[5]),
    .bist_clear   (stage_clear[5]),
    .bist_fail    (channel_fail[47:40]),
    .fail_q       (mbist_fail[47:40])
  );

  rfdac_bist_stage u_bist_stage6 (
    .clk          (core_clk),
    .rst_n        (core_rst_core_n),
    .in_mode      (mbist_mode),
    .in_valid     (mbist_valid),
    .in_write     (mbist_write),
    .in_addr      (mbist_addr),
    .in_data      (mbist_data),
    .in_compare   (mbist_compare),
    .in_clear     (mbist_clear),
    .bist_mode    (stage_mode[6]),
    .bist_valid   (stage_valid[6]),
    .bist_write   (stage_write[6]),
    .bist_addr    (stage_addr[55:48]),
    .bist_data    (stage_data[6]),
    .bist_compare (stage_compare[6]),
    .bist_clear   (stage_clear[6]),
    .bist_fail    (channel_fail[55:48]),
    .fail_q       (mbist_fail[55:48])
  );

  rfdac_bist_stage u_bist_stage7 (
    .clk          (core_clk),
    .rst_n        (core_rst_core_n),
    .in_mode      (mbist_mode),
    .in_valid     (mbist_valid),
    .in_write     (mbist_write),
    .in_addr      (mbist_addr),
    .in_data      (mbist_data),
    .in_compare   (mbist_compare),
    .in_clear     (mbist_clear),
    .bist_mode    (stage_mode[7]),
    .bist_valid   (stage_valid[7]),
    .bist_write   (stage_write[7]),
    .bist_addr    (stage_addr[63:56]),
    .bist_data    (stage_data[7]),
    .bist_compare (stage_compare[7]),
    .bist_clear   (stage_clear[7]),
    .bist_fail    (channel_fail[63:56]),
    .fail_q       (mbist_fail[63:56])
  );

  // channel partitions, west to east
  rfdac_channel u_ch0 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .smp_valid    (align_valid[0]),
    .smp_i        (align_data[31:16]),
    .smp_q        (align_data[15:0]),
    .code_i_unary (code_i_unary[30:0]),
    .code_q_unary (code_q_unary[30:0]),
    .code_i_sign  (code_i_sign[0]),
    .code_q_sign  (code_q_sign[0]),
    .code_trim_i  (code_trim_i[15:0]),
    .code_trim_q  (code_trim_q[15:0]),
    .cfg_valid    (cfg_valid[0]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid[0]),
    .cfg_rdata    (cfg_rdata[31:0]),
    .cfg_error    (cfg_error[0]),
    .sts_overload (overload[1:0]),
    .bist_mode    (stage_mode[0]),
    .bist_valid   (stage_valid[0]),
    .bist_write   (stage_write[0]),
    .bist_addr    (stage_addr[7:0]),
    .bist_data    (stage_data[0]),
    .bist_compare (stage_compare[0]),
    .bist_clear   (stage_clear[0]),
    .bist_fail    (channel_fail[7:0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (channel_scan_out[3:0])
  );

  rfdac_channel u_ch1 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .smp_valid    (align_valid[1]),
    .smp_i        (align_data[63:48]),
    .smp_q        (align_data[47:32]),
    .code_i_unary (code_i_unary[61:31]),
    .code_q_unary (code_q_unary[61:31]),
    .code_i_sign  (code_i_sign[1]),
    .code_q_sign  (code_q_sign[1]),
    .code_trim_i  (code_trim_i[31:16]),
    .code_trim_q  (code_trim_q[31:16]),
    .cfg_valid    (cfg_valid[1]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid[1]),
    .cfg_rdata    (cfg_rdata[63:32]),
    .cfg_error    (cfg_error[1]),
    .sts_overload (overload[3:2]),
    .bist_mode    (stage_mode[1]),
    .bist_valid   (stage_valid[1]),
    .bist_write   (stage_write[1]),
    .bist_addr    (stage_addr[15:8]),
    .bist_data    (stage_data[1]),
    .bist_compare (stage_compare[1]),
    .bist_clear   (stage_clear[1]),
    .bist_fail    (channel_fail[15:8]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (channel_scan_out[7:4])
  );

  rfdac_channel u_ch2 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .smp_valid    (align_valid[2]),
    .smp_i        (align_data[95:80]),
    .smp_q        (align_data[79:64]),
    .code_i_unary (code_i_unary[92:62]),
    .code_q_unary (code_q_unary[92:62]),
    .code_i_sign  (code_i_sign[2]),
    .code_q_sign  (code_q_sign[2]),
    .code_trim_i  (code_trim_i[47:32]),
    .code_trim_q  (code_trim_q[47:32]),
    .cfg_valid    (cfg_valid[2]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid[2]),
    .cfg_rdata    (cfg_rdata[95:64]),
    .cfg_error    (cfg_error[2]),
    .sts_overload (overload[5:4]),
    .bist_mode    (stage_mode[2]),
    .bist_valid   (stage_valid[2]),
    .bist_write   (stage_write[2]),
    .bist_addr    (stage_addr[23:16]),
    .bist_data    (stage_data[2]),
    .bist_compare (stage_compare[2]),
    .bist_clear   (stage_clear[2]),
    .bist_fail    (channel_fail[23:16]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (channel_scan_out[11:8])
  );

  rfdac_channel u_ch3 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .smp_valid    (align_valid[3]),
    .smp_i        (align_data[127:112]),
    .smp_q        (align_data[111:96]),
    .code_i_unary (code_i_unary[123:93]),
    .code_q_unary (code_q_unary[123:93]),
    .code_i_sign  (code_i_sign[3]),
    .code_q_sign  (code_q_sign[3]),
    .code_trim_i  (code_trim_i[63:48]),
    .code_trim_q  (code_trim_q[63:48]),
    .cfg_valid    (cfg_valid[3]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid[3]),
    .cfg_rdata    (cfg_rdata[127:96]),
    .cfg_error    (cfg_error[3]),
    .sts_overload (overload[7:6]),
    .bist_mode    (stage_mode[3]),
    .bist_valid   (stage_valid[3]),
    .bist_write   (stage_write[3]),
    .bist_addr    (stage_addr[31:24]),
    .bist_data    (stage_data[3]),
    .bist_compare (stage_compare[3]),
    .bist_clear   (stage_clear[3]),
    .bist_fail    (channel_fail[31:24]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (channel_scan_out[15:12])
  );

  rfdac_channel u_ch4 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .smp_valid    (align_valid[4]),
    .smp_i        (align_data[159:144]),
    .smp_q        (align_data[143:128]),
    .code_i_unary (code_i_unary[154:124]),
    .code_q_unary (code_q_unary[154:124]),
    .code_i_sign  (code_i_sign[4]),
    .code_q_sign  (code_q_sign[4]),
    .code_trim_i  (code_trim_i[79:64]),
    .code_trim_q  (code_trim_q[79:64]),
    .cfg_valid    (cfg_valid[4]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid[4]),
    .cfg_rdata    (cfg_rdata[159:128]),
    .cfg_error    (cfg_error[4]),
    .sts_overload (overload[9:8]),
    .bist_mode    (stage_mode[4]),
    .bist_valid   (stage_valid[4]),
    .bist_write   (stage_write[4]),
    .bist_addr    (stage_addr[39:32]),
    .bist_data    (stage_data[4]),
    .bist_compare (stage_compare[4]),
    .bist_clear   (stage_clear[4]),
    .bist_fail    (channel_fail[39:32]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (channel_scan_out[19:16])
  );

  rfdac_channel u_ch5 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .smp_valid    (align_valid[5]),
    .smp_i        (align_data[191:176]),
    .smp_q        (align_data[175:160]),
    .code_i_unary (code_i_unary[185:155]),
    .code_q_unary (code_q_unary[185:155]),
    .code_i_sign  (code_i_sign[5]),
    .code_q_sign  (code_q_sign[5]),
    .code_trim_i  (code_trim_i[95:80]),
    .code_trim_q  (code_trim_q[95:80]),
    .cfg_valid    (cfg_valid[5]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid[5]),
    .cfg_rdata    (cfg_rdata[191:160]),
    .cfg_error    (cfg_error[5]),
    .sts_overload (overload[11:10]),
    .bist_mode    (stage_mode[5]),
    .bist_valid   (stage_valid[5]),
    .bist_write   (stage_write[5]),
    .bist_addr    (stage_addr[47:40]),
    .bist_data    (stage_data[5]),
    .bist_compare (stage_compare[5]),
    .bist_clear   (stage_clear[5]),
    .bist_fail    (channel_fail[47:40]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (channel_scan_out[23:20])
  );

  rfdac_channel u_ch6 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .smp_valid    (align_valid[6]),
    .smp_i        (align_data[223:208]),
    .smp_q        (align_data[207:192]),
    .code_i_unary (code_i_unary[216:186]),
    .code_q_unary (code_q_unary[216:186]),
    .code_i_sign  (code_i_sign[6]),
    .code_q_sign  (code_q_sign[6]),
    .code_trim_i  (code_trim_i[111:96]),
    .code_trim_q  (code_trim_q[111:96]),
    .cfg_valid    (cfg_valid[6]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid[6]),
    .cfg_rdata    (cfg_rdata[223:192]),
    .cfg_error    (cfg_error[6]),
    .sts_overload (overload[13:12]),
    .bist_mode    (stage_mode[6]),
    .bist_valid   (stage_valid[6]),
    .bist_write   (stage_write[6]),
    .bist_addr    (stage_addr[55:48]),
    .bist_data    (stage_data[6]),
    .bist_compare (stage_compare[6]),
    .bist_clear   (stage_clear[6]),
    .bist_fail    (channel_fail[55:48]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:24]),
    .scan_out     (channel_scan_out[27:24])
  );

  rfdac_channel u_ch7 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .smp_valid    (align_valid[7]),
    .smp_i        (align_data[255:240]),
    .smp_q        (align_data[239:224]),
    .code_i_unary (code_i_unary[247:217]),
    .code_q_unary (code_q_unary[247:217]),
    .code_i_sign  (code_i_sign[7]),
    .code_q_sign  (code_q_sign[7]),
    .code_trim_i  (code_trim_i[127:112]),
    .code_trim_q  (code_trim_q[127:112]),
    .cfg_valid    (cfg_valid[7]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid[7]),
    .cfg_rdata    (cfg_rdata[255:224]),
    .cfg_error    (cfg_error[7]),
    .sts_overload (overload[15:14]),
    .bist_mode    (stage_mode[7]),
    .bist_valid   (stage_valid[7]),
    .bist_write   (stage_write[7]),
    .bist_addr    (stage_addr[63:56]),
    .bist_data    (stage_data[7]),
    .bist_compare (stage_compare[7]),
    .bist_clear   (stage_clear[7]),
    .bist_fail    (channel_fail[63:56]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:28]),
    .scan_out     (channel_scan_out[31:28])
  );

  // Scan chains are stitched after placement, so the outputs stand tied low here.
  assign scan_out = 36'd0;

endmodule
