// Proof that top mutant 21 of sign-off's mutants check is equivalent
//
// Two copies of the top's configuration path, each with the reset
// synchronizers of both clock domains, the APB bank, the bridge and the
// configuration master, wired as in rfdac_top, share every input: both raw
// resets, both clocks, an APB master that follows the protocol, and the
// partitions' and top registers' answers. Copy a holds the design's bridge,
// copy b the mutant's (written by bridge_mutant.py). Once both resets have
// been low together for four edges of each clock, every register of both
// copies holds its reset value (armed).
//
// The environment is the interface's (Marcy-RFDAC interface, sections Top
// ports and Resets at the ports): the clocks are free in phase, with PCLK_RATIO or
// PCLK_RATIO + 1 rising edges of core_clk between two rising edges of pclk
// (11 or 12 for 904.2 ps and 10 ns), and with RESET_LENGTHS set, presetn
// stays low for at least four pclk edges and core_rst_n for at least
// CORE_RESET_EDGES core_clk edges (128) once they fall. Either reset may
// fall or rise at any time otherwise. CORE_STAGES sets the synchronizers
// into core_clk; the design has 3. PCLK_BOUNDED at 0 lets pclk run any
// slower, and CORE_RESET_PCLK_EDGES then holds core_rst_n low across at
// least that many rising edges of pclk, counted after the fall.
//
// CHECK selects what is proved:
//   0  three invariants of copy a: a command and an answer never meet in
//      one core_clk cycle, no answer comes with no command outstanding, and
//      no command is taken in the first cycle after the core half leaves
//      reset. With them the mutant toggles the acknowledge on exactly the
//      design's cycles: it differs only in outstanding_q, which it sets in
//      every cycle with no command; that is set again from the second cycle
//      after the release on, since the first has no command, and it is
//      cleared only where a command meets an answer, which never happens.
//      CHECK 0 also proves that no command is taken after a release of
//      either reset unless an APB access started after that release, so an
//      access that meets a reset is never carried out after it.
//   1  the outputs of both copies agree (the APB answer and every signal
//      that leaves the master), given the invariants of CHECK 0.
//   2  the same with no invariants given.
//   3  a witness that the environment lets the path work: fails with a
//      trace in which, after a second presetn, an APB access to CFG_DATA
//      ends without error, which needs an answer of the core side.
//      FIXED_CLOCKS at 1 holds the clocks to one pattern of the interface,
//      so the search only chooses the resets and the APB accesses.
//   4  only the last property of CHECK 0, no command after a release
//      without an access started after it.

module bridge_miter #(
  parameter CORE_STAGES = 3,
  parameter PCLK_RATIO = 11,
  parameter RESET_LENGTHS = 1,
  parameter CORE_RESET_EDGES = 128,
  parameter FREE_DATA = 1,
  parameter CHECK = 1,
  parameter PCLK_BOUNDED = 1,
  parameter CORE_RESET_PCLK_EDGES = 0,
  parameter FIXED_CLOCKS = 0
) (
  input  wire         pclk,
  input  wire         core_clk,
  input  wire         presetn,
  input  wire         core_rst_n,
  input  wire         go,
  input  wire [2:0]   go_reg,
  input  wire         go_write,
  input  wire         go_auto,
  input  wire [3:0]   go_target,
  input  wire         go_bit,
  input  wire [7:0]   cfg_rvalid,
  input  wire [7:0]   cfg_rbit,
  input  wire [7:0]   cfg_error,
  input  wire         top_rbit,
  input  wire         top_error
);

  // Data are drawn from few free bits, which keeps the proof small: each
  // APB access goes to one of the bank's four registers or to an unmapped
  // address, a written word carries any target and auto-increment flag and
  // an all-zero or all-one address and data, and each answer is all zeros
  // or all ones. Any difference between the copies in when an answer is
  // taken, or which one, still shows wherever the two answers differ. With
  // FREE_DATA at 0 every data bit is 0; a difference in when an answer is
  // taken then still shows in pready.
  wire         data_bit = FREE_DATA ? go_bit : 1'b0;
  wire [7:0]   answer_bits = FREE_DATA ? cfg_rbit : 8'd0;
  wire         top_bit = FREE_DATA ? top_rbit : 1'b0;
  wire [11:0]  go_addr = (go_reg == 3'd0) ? 12'h000 : (go_reg == 3'd1) ? 12'h004 :
                         (go_reg == 3'd2) ? 12'h008 : (go_reg == 3'd3) ? 12'h00C : 12'h010;
  wire [31:0]  go_wdata = {go_auto, {15{data_bit}}, go_target, {12{data_bit}}};
  wire [255:0] cfg_rdata;
  wire [31:0]  top_rdata = {32{top_bit}};

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_rdata
      assign cfg_rdata[32*g +: 32] = {32{answer_bits[g]}};
    end
  endgenerate

  // APB master: setup, then access until the bank is ready
  reg  [1:0]  apb_state = 2'd0;
  reg  [11:0] apb_paddr = 12'd0;
  reg         apb_pwrite = 1'b0;
  reg  [31:0] apb_pwdata = 32'd0;
  wire        apb_psel = (apb_state != 2'd0);
  wire        apb_penable = (apb_state == 2'd2);
  wire        pready_a;

  always @(posedge pclk) begin
    case (apb_state)
      2'd0: if (go) begin
        apb_state <= 2'd1;
        apb_paddr <= go_addr;
        apb_pwrite <= go_write;
        apb_pwdata <= go_wdata;
      end
      2'd1: apb_state <= 2'd2;
      default: if (pready_a) apb_state <= 2'd0;
    endcase
  end

  wire [31:0] prdata_a, prdata_b;
  wire        pready_b, pslverr_a, pslverr_b, idle_a, idle_b;
  wire [7:0]  cfg_valid_a, cfg_valid_b;
  wire        cfg_write_a, cfg_write_b, top_valid_a, top_valid_b;
  wire [11:0] cfg_addr_a, cfg_addr_b;
  wire [31:0] cfg_wdata_a, cfg_wdata_b;

  bridge_stack #(.MUTANT(0), .CORE_STAGES(CORE_STAGES)) u_a (
    .pclk(pclk), .core_clk(core_clk), .presetn(presetn), .core_rst_n(core_rst_n),
    .paddr(apb_paddr), .psel(apb_psel), .penable(apb_penable), .pwrite(apb_pwrite), .pwdata(apb_pwdata),
    .prdata(prdata_a), .pready(pready_a), .pslverr(pslverr_a),
    .cfg_rvalid(cfg_rvalid), .cfg_rdata(cfg_rdata), .cfg_error(cfg_error),
    .top_rdata(top_rdata), .top_error(top_error),
    .idle(idle_a), .cfg_valid(cfg_valid_a), .cfg_write(cfg_write_a), .cfg_addr(cfg_addr_a),
    .cfg_wdata(cfg_wdata_a), .top_valid(top_valid_a),
    .core_up(core_up_a), .cmd_seen(cmd_a), .ans_seen(ans_a), .start_seen(start_a)
  );

  bridge_stack #(.MUTANT(1), .CORE_STAGES(CORE_STAGES)) u_b (
    .pclk(pclk), .core_clk(core_clk), .presetn(presetn), .core_rst_n(core_rst_n),
    .paddr(apb_paddr), .psel(apb_psel), .penable(apb_penable), .pwrite(apb_pwrite), .pwdata(apb_pwdata),
    .prdata(prdata_b), .pready(pready_b), .pslverr(pslverr_b),
    .cfg_rvalid(cfg_rvalid), .cfg_rdata(cfg_rdata), .cfg_error(cfg_error),
    .top_rdata(top_rdata), .top_error(top_error),
    .idle(idle_b), .cfg_valid(cfg_valid_b), .cfg_write(cfg_write_b), .cfg_addr(cfg_addr_b),
    .cfg_wdata(cfg_wdata_b), .top_valid(top_valid_b),
    .core_up(), .cmd_seen(), .ans_seen(), .start_seen()
  );

  // Copy a's command and answer, and a monitor of its outstanding command
  // with the bridge's own rule: set by a command, cleared by an answer
  // taken, cleared while the core half is in reset.
  wire core_up_a, cmd_a, ans_a, start_a;
  reg  outstanding_a = 1'b0;
  reg  core_up_q_a = 1'b0;

  always @(posedge core_clk) begin
    core_up_q_a <= core_up_a;
    if (!core_up_a)
      outstanding_a <= 1'b0;
    else if (cmd_a)
      outstanding_a <= 1'b1;
    else if (ans_a & outstanding_a)
      outstanding_a <= 1'b0;
  end

  // The design's invariants: a command and an answer never meet, no answer
  // comes with no command outstanding, and no command is taken in the first
  // cycle after the core half leaves reset.
  wire answer_alone = core_up_a & ~cmd_a & ans_a & ~outstanding_a;
  wire answer_meets_command = core_up_a & cmd_a & ans_a;
  wire command_at_release = core_up_a & ~core_up_q_a & cmd_a;

  wire cfg_data_okay = apb_penable & pready_a & (apb_paddr == 12'h00C) & ~pslverr_a;
  reg  apb_released = 1'b0;
  reg  apb_reset_again = 1'b0;
  reg  released_again = 1'b0;
  reg  witnessed = 1'b0;

  // count the edges of each clock with both resets low
  reg [2:0] core_reset_edges = 3'd0;
  reg [2:0] pclk_reset_edges = 3'd0;
  reg       armed = 1'b0;

  always @(posedge core_clk) begin
    if (presetn | core_rst_n)
      core_reset_edges <= 3'd0;
    else if (core_reset_edges != 3'd4)
      core_reset_edges <= core_reset_edges + 3'd1;
  end

  always @(posedge pclk) begin
    if (presetn | core_rst_n)
      pclk_reset_edges <= 3'd0;
    else if (pclk_reset_edges != 3'd4)
      pclk_reset_edges <= pclk_reset_edges + 3'd1;
  end

  // the interface's clocks and reset lengths
  reg       pclk_q = 1'b0;
  reg       core_clk_q = 1'b0;
  reg       presetn_q = 1'b0;
  reg       core_rst_n_q = 1'b0;
  reg [3:0] core_edges_since_pclk = 4'd15;
  reg [2:0] presetn_low_edges = 3'd0;
  reg [7:0] core_rst_low_edges = 8'd0;
  reg [2:0] core_rst_low_pclk_edges = 3'd0;
  wire      pclk_rise = pclk & ~pclk_q;
  wire      core_rise = core_clk & ~core_clk_q;

  always @($global_clock) begin
    pclk_q <= pclk;
    core_clk_q <= core_clk;
    presetn_q <= presetn;
    core_rst_n_q <= core_rst_n;
    if (pclk_rise)
      core_edges_since_pclk <= 4'd0;
    else if (core_rise && core_edges_since_pclk != 4'd15)
      core_edges_since_pclk <= core_edges_since_pclk + 4'd1;
    if (presetn)
      presetn_low_edges <= 3'd0;
    else if (pclk_rise && presetn_low_edges != 3'd4)
      presetn_low_edges <= presetn_low_edges + 3'd1;
    if (core_rst_n)
      core_rst_low_edges <= 8'd0;
    else if (core_rise && core_rst_low_edges != CORE_RESET_EDGES)
      core_rst_low_edges <= core_rst_low_edges + 8'd1;
    // count pclk edges after the fall only
    if (core_rst_n)
      core_rst_low_pclk_edges <= 3'd0;
    else if (pclk_rise && !core_rst_n_q && core_rst_low_pclk_edges != 3'd7)
      core_rst_low_pclk_edges <= core_rst_low_pclk_edges + 3'd1;
  end

  // Hold the witness's clocks to one of those patterns, in which core_clk
  // toggles at every step and pclk rises once PCLK_RATIO core_clk edges have
  // passed. With both clocks free its search chose their phase at each of
  // some 600 steps and took from under one minute to over three.
  always @(*) begin
    if (FIXED_CLOCKS) begin
      assume (core_clk != core_clk_q);
      // first pclk edge
      if (core_edges_since_pclk == 4'd15)
        assume (pclk == !core_clk);
      else
        assume (pclk == (core_edges_since_pclk >= PCLK_RATIO));
    end
  end

  always @(*) begin
    assume (!(pclk_rise && core_rise));
    if (pclk_rise)
      assume (core_edges_since_pclk >= PCLK_RATIO);
    if (core_rise && PCLK_BOUNDED)
      assume (core_edges_since_pclk < PCLK_RATIO + 1 || core_edges_since_pclk == 4'd15);
    if (RESET_LENGTHS) begin
      if (presetn && !presetn_q)
        assume (presetn_low_edges == 3'd4);
      if (core_rst_n && !core_rst_n_q) begin
        assume (core_rst_low_edges == CORE_RESET_EDGES);
        assume (core_rst_low_pclk_edges >= CORE_RESET_PCLK_EDGES);
      end
    end
  end

  // Accesses started since both resets last rose and not yet taken by the
  // core half. A flop takes at an edge the value of the step before it, so
  // the monitor does the same.
  reg        start_a_q = 1'b0;
  reg        cmd_a_q = 1'b0;
  reg  [1:0] fresh_starts = 2'd0;
  wire       start_taken = pclk_rise & start_a_q;
  wire       command_taken = core_rise & cmd_a_q;
  wire       command_replayed = presetn & core_rst_n & command_taken & (fresh_starts == 2'd0);

  always @($global_clock) begin
    start_a_q <= start_a;
    cmd_a_q <= cmd_a;
    if (!presetn || !core_rst_n)
      fresh_starts <= 2'd0;
    else if (start_taken && fresh_starts != 2'd3)
      fresh_starts <= fresh_starts + 2'd1;
    else if (command_taken && fresh_starts != 2'd0)
      fresh_starts <= fresh_starts - 2'd1;
  end

  wire same = (prdata_a == prdata_b) && (pready_a == pready_b) && (pslverr_a == pslverr_b) &&
              (idle_a == idle_b) && (cfg_valid_a == cfg_valid_b) && (cfg_write_a == cfg_write_b) &&
              (cfg_addr_a == cfg_addr_b) && (cfg_wdata_a == cfg_wdata_b) && (top_valid_a == top_valid_b);

  always @($global_clock) begin
    if (core_reset_edges == 3'd4 && pclk_reset_edges == 3'd4)
      armed <= 1'b1;
    // CHECK 0 proves the invariants on copy a; CHECK 1 proves the copies
    // equal, given the invariants that CHECK 0 proves of the same copy in the
    // same environment; CHECK 2 tries the copies' equality alone.
    // CHECK 3 asks for a witness that the environment lets the path work:
    // after the first reset, presetn falls and rises again within its
    // lengths, and once the core half is out of reset an APB access to
    // CFG_DATA ends without error, which it does only with an answer from
    // the core side. It must fail, with that trace.
    if (apb_reset_again && presetn && core_up_a)
      released_again <= 1'b1;
    if (released_again && cfg_data_okay)
      witnessed <= 1'b1;
    if (armed && presetn)
      apb_released <= 1'b1;
    if (apb_released && !presetn)
      apb_reset_again <= 1'b1;
    if (CHECK == 3)
      assert (!witnessed);
    if (armed) begin
      if (CHECK == 0) begin
        assert (!answer_alone);
        assert (!answer_meets_command);
        assert (!command_at_release);
        assert (!command_replayed);
      end else if (CHECK == 4) begin
        assert (!command_replayed);
      end else if (CHECK == 1 || CHECK == 2) begin
        if (CHECK == 1) begin
          assume (!answer_alone);
          assume (!answer_meets_command);
          assume (!command_at_release);
        end
        assert (same);
      end
    end
  end

endmodule

// One copy of the configuration path, wired as in rfdac_top
module bridge_stack #(
  parameter MUTANT = 0,
  parameter CORE_STAGES = 3
) (
  input  wire         pclk,
  input  wire         core_clk,
  input  wire         presetn,
  input  wire         core_rst_n,
  input  wire [11:0]  paddr,
  input  wire         psel,
  input  wire         penable,
  input  wire         pwrite,
  input  wire [31:0]  pwdata,
  output wire [31:0]  prdata,
  output wire         pready,
  output wire         pslverr,
  input  wire [7:0]   cfg_rvalid,
  input  wire [255:0] cfg_rdata,
  input  wire [7:0]   cfg_error,
  input  wire [31:0]  top_rdata,
  input  wire         top_error,
  output wire         idle,
  output wire [7:0]   cfg_valid,
  output wire         cfg_write,
  output wire [11:0]  cfg_addr,
  output wire [31:0]  cfg_wdata,
  output wire         top_valid,
  output wire         core_up,
  output wire         cmd_seen,
  output wire         ans_seen,
  output wire         start_seen
);

  wire core_rst_core_n, presetn_core_n, presetn_pclk_n, core_rst_pclk_n;
  wire req_start, req_write, core_ready, bridge_busy, rsp_capture, rsp_done, rsp_error;
  wire [3:0]  req_target;
  wire [11:0] req_addr;
  wire [31:0] req_wdata, rsp_rdata;
  wire cmd_valid, cmd_write, ans_valid, ans_error;
  wire [3:0]  cmd_target;
  wire [11:0] cmd_addr;
  wire [31:0] cmd_wdata, ans_rdata;

  assign core_up = presetn_core_n & core_rst_core_n;
  assign cmd_seen = cmd_valid;
  assign ans_seen = ans_valid;
  assign start_seen = req_start;

  rfdac_reset_sync #(.STAGES(CORE_STAGES)) u_core_rst_sync (
    .clk(core_clk), .rst_n_in(core_rst_n), .test_mode(1'b0), .rst_n_out(core_rst_core_n));
  rfdac_reset_sync #(.STAGES(CORE_STAGES)) u_presetn_core_sync (
    .clk(core_clk), .rst_n_in(presetn), .test_mode(1'b0), .rst_n_out(presetn_core_n));
  rfdac_reset_sync #(.STAGES(2)) u_presetn_sync (
    .clk(pclk), .rst_n_in(presetn), .test_mode(1'b0), .rst_n_out(presetn_pclk_n));
  rfdac_reset_sync #(.STAGES(2)) u_core_rst_pclk_sync (
    .clk(pclk), .rst_n_in(core_rst_n), .test_mode(1'b0), .rst_n_out(core_rst_pclk_n));

  rfdac_apb_regs u_apb_regs (
    .clk(pclk), .rst_n(presetn_pclk_n), .paddr(paddr), .psel(psel), .penable(penable),
    .pwrite(pwrite), .pwdata(pwdata), .prdata(prdata), .pready(pready), .pslverr(pslverr),
    .core_ready(core_ready), .bridge_busy(bridge_busy), .rsp_capture(rsp_capture),
    .rsp_done(rsp_done), .rsp_rdata(rsp_rdata), .rsp_error(rsp_error), .req_start(req_start),
    .req_write(req_write), .req_target(req_target), .req_addr(req_addr), .req_wdata(req_wdata));

  generate
    if (MUTANT) begin : g_bridge
      rfdac_cfg_bridge_m21 u_cfg_bridge (
        .pclk(pclk), .pclk_presetn_n(presetn_pclk_n), .pclk_core_rst_n(core_rst_pclk_n),
        .core_clk(core_clk), .core_presetn_n(presetn_core_n), .core_core_rst_n(core_rst_core_n),
        .req_start(req_start), .req_write(req_write), .req_target(req_target), .req_addr(req_addr),
        .req_wdata(req_wdata), .core_ready(core_ready), .busy(bridge_busy), .rsp_capture(rsp_capture),
        .rsp_done(rsp_done), .rsp_rdata(rsp_rdata), .rsp_error(rsp_error), .cmd_valid(cmd_valid),
        .cmd_write(cmd_write), .cmd_target(cmd_target), .cmd_addr(cmd_addr), .cmd_wdata(cmd_wdata),
        .ans_valid(ans_valid), .ans_rdata(ans_rdata), .ans_error(ans_error));
    end else begin : g_bridge
      rfdac_cfg_bridge u_cfg_bridge (
        .pclk(pclk), .pclk_presetn_n(presetn_pclk_n), .pclk_core_rst_n(core_rst_pclk_n),
        .core_clk(core_clk), .core_presetn_n(presetn_core_n), .core_core_rst_n(core_rst_core_n),
        .req_start(req_start), .req_write(req_write), .req_target(req_target), .req_addr(req_addr),
        .req_wdata(req_wdata), .core_ready(core_ready), .busy(bridge_busy), .rsp_capture(rsp_capture),
        .rsp_done(rsp_done), .rsp_rdata(rsp_rdata), .rsp_error(rsp_error), .cmd_valid(cmd_valid),
        .cmd_write(cmd_write), .cmd_target(cmd_target), .cmd_addr(cmd_addr), .cmd_wdata(cmd_wdata),
        .ans_valid(ans_valid), .ans_rdata(ans_rdata), .ans_error(ans_error));
    end
  endgenerate

  rfdac_cfg_master u_cfg_master (
    .clk(core_clk), .rst_n(core_rst_core_n), .cmd_valid(cmd_valid), .cmd_write(cmd_write),
    .cmd_target(cmd_target), .cmd_addr(cmd_addr), .cmd_wdata(cmd_wdata), .ans_valid(ans_valid),
    .ans_rdata(ans_rdata), .ans_error(ans_error), .idle(idle), .cfg_valid(cfg_valid),
    .cfg_write(cfg_write), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata), .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata), .cfg_error(cfg_error), .top_valid(top_valid), .top_rdata(top_rdata),
    .top_error(top_error));

endmodule
