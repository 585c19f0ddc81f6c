--- a/rtl/rfdac_ch_regs.v
+++ b/rtl/rfdac_ch_regs.v
@@ -24,6 +24,7 @@
 
   // controls
   output wire               active_bank,
+  output wire               mute,
   output wire [TAPS*64-1:0] coef,
 
   // table port, combinational from the request register
@@ -52,6 +53,7 @@
   wire        hit_command;
   wire        hit_status;
   wire        hit_info;
+  wire        hit_control;
   wire        hit_coef;
   wire        hit_table;
   wire        table_free;
@@ -62,11 +64,13 @@
   wire        apply;
   wire        swap;
   wire        clear_status;
+  wire        write_mute;
   wire [3:0]  coef_index;
 
   // state
   reg         active_bank_q;
   reg  [1:0]  overload_q;
+  reg         mute_q;
   wire [COEFS*16-1:0] shadow;
   reg  [COEFS*16-1:0] active_q;
   wire        active_gclk;
@@ -106,11 +110,12 @@
   assign hit_command = (request_addr_q == 12'h000);
   assign hit_status  = (request_addr_q == 12'h001);
   assign hit_info    = (request_addr_q == 12'h002) & ~request_write_q;
+  assign hit_control = (request_addr_q == 12'h003);
   assign hit_coef    = (request_addr_q[11:4] == 8'h01) & ({1'b0, request_addr_q[3:2]} < TAPS_FIELD);
   assign hit_table   = request_addr_q[11];
   assign table_free  = hit_table & (request_addr_q[10] != active_bank_q) & ~bist_active;
 
-  assign accepted      = hit_command | hit_status | hit_info | hit_coef | table_free;
+  assign accepted      = hit_command | hit_status | hit_info | hit_control | hit_coef | table_free;
   assign request_error = request_valid_q & ~accepted;
   assign do_write      = request_valid_q & accepted & request_write_q;
   assign do_read       = request_valid_q & accepted & ~request_write_q;
@@ -118,6 +123,7 @@
   assign apply        = do_write & hit_command & request_wdata_q[0];
   assign swap         = do_write & hit_command & request_wdata_q[1];
   assign clear_status = do_write & hit_status;
+  assign write_mute   = do_write & hit_control;
   assign coef_index   = request_addr_q[3:0];
 
   // pass table accesses to the lookup
@@ -147,6 +153,15 @@
     end
   end
 
+  // hold the mute bit
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      mute_q <= 1'b0;
+    end else if (write_mute) begin
+      mute_q <= request_wdata_q[0];
+    end
+  end
+
   // shadow coefficients, each behind its own clock gate
   // The gate opens for a write to the coefficient and during reset, so the
   // register needs no hold mux and still sees the reset.
@@ -207,6 +222,7 @@
 
   assign register_data = hit_status ? {12'd0, bist_active, overload_q, active_bank_q}
                        : hit_info   ? {13'd0, TAPS_FIELD}
+                       : hit_control ? {15'd0, mute_q}
                        : hit_coef   ? coef_data
                        : 16'd0;
 
@@ -243,5 +259,6 @@
   assign cfg_rdata    = rdata_q;
   assign sts_overload = overload_q;
   assign active_bank  = active_bank_q;
+  assign mute         = mute_q;
 
 endmodule
--- a/rtl/rfdac_ch_output.v
+++ b/rtl/rfdac_ch_output.v
@@ -3,6 +3,7 @@
 module rfdac_ch_output (
   input  wire        clk,
   input  wire        rst_n,
+  input  wire        mute,
   input  wire [30:0] unary_i,
   input  wire        sign_i,
   input  wire [30:0] unary_q,
@@ -18,6 +19,8 @@
 );
 
   // register the codes at the south pins, edge 19
+  // The mute clears the codes here, after the edge-18 registers, so the paths
+  // into those registers keep their logic.
   always @(posedge clk) begin
     if (!rst_n) begin
       code_i_unary <= 31'd0;
@@ -27,12 +30,12 @@
       code_trim_i  <= 16'd0;
       code_trim_q  <= 16'd0;
     end else begin
-      code_i_unary <= unary_i;
-      code_i_sign  <= sign_i;
-      code_q_unary <= unary_q;
-      code_q_sign  <= sign_q;
-      code_trim_i  <= trim_i;
-      code_trim_q  <= trim_q;
+      code_i_unary <= unary_i & {31{~mute}};
+      code_i_sign  <= sign_i & ~mute;
+      code_q_unary <= unary_q & {31{~mute}};
+      code_q_sign  <= sign_q & ~mute;
+      code_trim_i  <= trim_i & {16{~mute}};
+      code_trim_q  <= trim_q & {16{~mute}};
     end
   end
 
--- a/rtl/rfdac_channel.v
+++ b/rtl/rfdac_channel.v
@@ -72,6 +72,7 @@
   wire [15:0]        trim_q;
 
   wire               active_bank;
+  wire               mute;
   wire               tbl_valid;
   wire               tbl_write;
   wire [9:0]         tbl_index;
@@ -197,6 +198,7 @@
     .dsm_clipped     (clipped),
     .sts_overload    (sts_overload),
     .active_bank     (active_bank),
+    .mute            (mute),
     .coef            (coef),
     .tbl_valid       (tbl_valid),
     .tbl_write       (tbl_write),
@@ -209,6 +211,7 @@
   rfdac_ch_output u_output (
     .clk          (core_clk),
     .rst_n        (rst_n),
+    .mute         (mute),
     .unary_i      (unary_i),
     .sign_i       (sign_i),
     .unary_q      (unary_q),
--- a/rtl/rfdac_apb_regs.v
+++ b/rtl/rfdac_apb_regs.v
@@ -57,13 +57,15 @@
   assign req_wdata = pwdata;
 
   // decode the setup phase, so that every output comes from a register
-  // An access that meets the reset still ends, with an error, so that no
-  // master waits on a bank in reset.
+  // In reset the bank answers every access cycle that is not already
+  // completing, with an error and no effect: a setup, and an access phase
+  // that was waiting on the core when the reset came, since an APB host that
+  // this reset does not clear holds its transfer until pready.
   always @(posedge clk) begin
     if (!rst_n) begin
       prdata <= 32'd0;
-      pready <= setup;
-      pslverr <= setup;
+      pready <= psel & ~(penable & pready);
+      pslverr <= psel & ~(penable & pready);
       cfg_word <= 12'd0;
       cfg_target <= 4'd0;
       cfg_auto <= 1'b0;
