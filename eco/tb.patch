--- a/tb/rfdac_channel_tb.v
+++ b/tb/rfdac_channel_tb.v
@@ -15,6 +15,7 @@
   localparam [11:0] ADDR_COMMAND = 12'h000;
   localparam [11:0] ADDR_STATUS = 12'h001;
   localparam [11:0] ADDR_INFO = 12'h002;
+  localparam [11:0] ADDR_CONTROL = 12'h003;
   localparam [11:0] ADDR_COEF = 12'h010;
   localparam [31:0] SALT_A = 32'h0000a000;
   localparam [31:0] SALT_B = 32'h0000b000;
@@ -167,6 +168,7 @@
 
   // Run state
   string  test_name;
+  string  case_folder;
   integer failures;
   reg     checking;
 
@@ -195,12 +197,28 @@
   reg  [3:0]   flags_mem [0:0];
   integer      vector_lines;
 
+  // Mute case: the model's outputs without the CONTROL writes, and MUTE by the timing rule
+  reg  [99:0]  plain_mem [0:MAX_LINES - 1];
+  reg          rule_mute [0:MAX_LINES - 1];
+  reg          vector_control;
+
+  // Mute windows expected and seen, as first and last muted edges
+  localparam integer MAX_WINDOWS = 16;
+  integer mute_windows;
+  integer expected_first [0:MAX_WINDOWS - 1];
+  integer expected_last [0:MAX_WINDOWS - 1];
+  integer seen_first [0:MAX_WINDOWS - 1];
+  integer seen_last [0:MAX_WINDOWS - 1];
+  integer expected_count;
+  integer seen_count;
+  reg     seen_zero;
+
   task load_case(input string name);
     string  stem;
     integer line;
     integer expect_lines;
     begin
-      stem = $sformatf("tests/cases/chan_%s_t%0d", name, model_taps);
+      stem = $sformatf("%s/chan_%s_t%0d", case_folder, name, model_taps);
       for (line = 0; line < MAX_LINES; line = line + 1) begin
         stim_mem[line] = {4'hf, 36'd0};
         expect_mem[line] = {4'hf, 96'd0};
@@ -214,7 +232,7 @@
       $readmemh({stem, "_expect.hex"}, expect_mem);
       $readmemh({stem, "_coef.hex"}, coef_mem);
       $readmemh({stem, "_flags.hex"}, flags_mem);
-      $readmemh($sformatf("tests/cases/table_%s_t%0d.hex", name, model_taps), table_mem);
+      $readmemh($sformatf("%s/table_%s_t%0d.hex", case_folder, name, model_taps), table_mem);
       vector_lines = 0;
       while (vector_lines < MAX_LINES && stim_mem[vector_lines][39:36] == 4'h0)
         vector_lines = vector_lines + 1;
@@ -230,10 +248,46 @@
           fail($sformatf("%s_coef.hex is short", stem));
       if (flags_mem[0][3:2] != 2'b00)
         fail($sformatf("%s_flags.hex is missing", stem));
+      if (vector_control)
+        load_plain(stem);
       $display("loaded %s: %0d lines", stem, vector_lines);
     end
   endtask
 
+  // Outputs of the mute case's stimulus without its writes. A write at stimulus
+  // line L is captured at edge E and sets MUTE at E+1, so the output register
+  // takes it from E+2 on, which is expected line L + 2 - LATENCY.
+  task load_plain(input string stem);
+    integer line;
+    integer next;
+    reg     mute;
+    begin
+      for (line = 0; line < MAX_LINES; line = line + 1)
+        plain_mem[line] = {4'hf, 96'd0};
+      $readmemh({stem, "_plain.hex"}, plain_mem);
+      mute = 1'b0;
+      next = 0;
+      mute_windows = 0;
+      for (line = 0; line < vector_lines; line = line + 1) begin
+        if (plain_mem[line][99:96] != 4'h0)
+          fail($sformatf("%s_plain.hex is short at line %0d", stem, line));
+        else if (plain_mem[line][95:0] == 96'd0)
+          fail($sformatf("%s_plain.hex line %0d is 0, so a mute edge there cannot be seen", stem, line));
+        while (next < vector_lines && next <= line + LATENCY - 2) begin
+          if (stim_mem[next][33])
+            mute = stim_mem[next][34];
+          next = next + 1;
+        end
+        rule_mute[line] = mute;
+        if (mute && (line == 0 || !rule_mute[line - 1]))
+          mute_windows = mute_windows + 1;
+      end
+      if (mute_windows == 0)
+        fail($sformatf("%s has no mute window", stem));
+      $display("loaded %s_plain.hex: %0d mute windows", stem, mute_windows);
+    end
+  endtask
+
   // Expected answers queued by the tasks, indexed by the cycle they are due
   reg          slot_valid [0:15];
   reg          slot_error [0:15];
@@ -266,6 +320,15 @@
   // A negative amplitude gives full-scale samples of random sign
   localparam integer FULL_SCALE = -1;
 
+  // CONTROL write data: MUTE in bit 0, random bits above it
+  function [31:0] control_data(input reg mute);
+    reg [31:0] value;
+    begin
+      value = $urandom;
+      control_data = {value[31:1], mute};
+    end
+  endfunction
+
   function [15:0] random_sample(input integer amplitude);
     integer value;
     begin
@@ -286,10 +349,18 @@
       smp_q = $urandom;
       if (sample_mode == SAMPLES_VECTOR) begin
         index = edges - vector_start;
+        if (vector_control)
+          cfg_idle;
         if (index >= 0 && index < vector_lines) begin
           smp_valid = stim_mem[index][32];
           smp_i = stim_mem[index][31:16];
           smp_q = stim_mem[index][15:0];
+          if (vector_control && stim_mem[index][33]) begin
+            cfg_valid = 1'b1;
+            cfg_write = 1'b1;
+            cfg_addr = ADDR_CONTROL;
+            cfg_wdata = control_data(stim_mem[index][34]);
+          end
         end
       end else if (sample_mode == SAMPLES_RANDOM) begin
         sample_phase = (sample_phase == 2) ? 0 : sample_phase + 1;
@@ -328,7 +399,21 @@
   integer    line;
   reg [95:0] dut_word;
 
+  // The output register takes MUTE as the model held it before the edge
+  reg     shown_muted;
+  reg     model_mute_held;
+  integer muted_edges;
+
   always @(negedge core_clk) begin
+    dut_word = {code_trim_q, code_trim_i, code_q_sign, code_q_unary, code_i_sign, code_i_unary};
+    shown_muted = model_mute_held;
+    model_mute_held = model.mute;
+    if (checking && shown_muted) begin
+      muted_edges = muted_edges + 1;
+      if (dut_word !== 96'd0)
+        fail($sformatf("muted outputs not 0: %h", dut_word));
+    end
+
     if (checking) begin
       dut_codes = {code_q_sign, code_q_unary, code_i_sign, code_i_unary};
       exp_codes = {exp_q_sign, exp_q_unary, exp_i_sign, exp_i_unary};
@@ -378,16 +463,62 @@
     if (vector_on) begin
       line = edges - vector_start - LATENCY - 1;
       if (line >= 0 && line < vector_lines) begin
-        dut_word = {code_trim_q, code_trim_i, code_q_sign, code_q_unary, code_i_sign, code_i_unary};
         vector_window = vector_window + 1;
         if (dut_word === expect_mem[line][95:0])
           vector_matched = vector_matched + 1;
         else
           fail($sformatf("line %0d: outputs %h, expected %h", line, dut_word, expect_mem[line][95:0]));
+        if (vector_control)
+          check_mute_line(line);
       end
     end
   end
 
+  // Mute case: zeros inside each window, the unmuted run's outputs outside it
+  task check_mute_line(input integer line);
+    begin
+      if (rule_mute[line] && dut_word !== 96'd0)
+        fail($sformatf("line %0d edge %0d: muted outputs %h, bits not 0 %h", line, edges, dut_word, dut_word));
+      if (!rule_mute[line] && dut_word !== plain_mem[line][95:0])
+        fail($sformatf("line %0d edge %0d: outputs %h, unmuted run %h", line, edges, dut_word, plain_mem[line][95:0]));
+      if (expect_mem[line][95:0] !== (rule_mute[line] ? 96'd0 : plain_mem[line][95:0]))
+        fail($sformatf("line %0d: the model's muted run %h breaks the timing rule", line, expect_mem[line][95:0]));
+
+      // Edges of the expected and the seen windows
+      if (rule_mute[line] && (line == 0 || !rule_mute[line - 1]) && expected_count < MAX_WINDOWS) begin
+        expected_first[expected_count] = edges;
+        expected_count = expected_count + 1;
+      end
+      if (rule_mute[line] && (line == vector_lines - 1 || !rule_mute[line + 1]) && expected_count > 0)
+        expected_last[expected_count - 1] = edges;
+      if (dut_word === 96'd0 && !seen_zero && seen_count < MAX_WINDOWS) begin
+        seen_first[seen_count] = edges;
+        seen_count = seen_count + 1;
+      end
+      if (dut_word === 96'd0 && seen_count > 0)
+        seen_last[seen_count - 1] = edges;
+      seen_zero = (dut_word === 96'd0);
+    end
+  endtask
+
+  task report_mute_windows;
+    integer window;
+    begin
+      if (seen_count != expected_count)
+        fail($sformatf("%0d mute windows seen, %0d expected", seen_count, expected_count));
+      for (window = 0; window < expected_count && window < seen_count; window = window + 1) begin
+        $display("mute window %0d: outputs 0 from edge %0d to edge %0d, expected %0d to %0d", window,
+                 seen_first[window], seen_last[window], expected_first[window], expected_last[window]);
+        if (seen_first[window] != expected_first[window])
+          fail($sformatf("mute window %0d: first muted edge %0d, expected %0d", window, seen_first[window],
+                         expected_first[window]));
+        if (seen_last[window] != expected_last[window])
+          fail($sformatf("mute window %0d: last muted edge %0d, expected %0d", window, seen_last[window],
+                         expected_last[window]));
+      end
+    end
+  endtask
+
   // Cycle and access helpers, called at a falling edge
   task cycles(input integer count);
     begin
@@ -1074,7 +1205,7 @@
 
       // Unmapped addresses answer an error and change nothing
       $display("cycle %0d: unmapped addresses answer an error and change nothing", edges);
-      for (index = 3; index < 16; index = index + 1) begin
+      for (index = 4; index < 16; index = index + 1) begin
         cfg_expect(1'b1, index, $urandom, 1'b1, 32'd0, ALL);
         cfg_expect(1'b0, index, 32'd0, 1'b1, 32'd0, ALL);
       end
@@ -1383,6 +1514,229 @@
     end
   endtask
 
+  // Write CONTROL and check the outputs around the edge at which the mute acts:
+  // unchanged after E+1, changed after E+2. Where the unmuted word can be 0,
+  // as right after a reset or with MBIST's zero trim words, only the muted side
+  // is checked here and the model's comparison covers the rest.
+  task write_control_checked(input reg mute, input reg visible);
+    reg [95:0] held_word;
+    reg [95:0] new_word;
+    integer    issue;
+    begin
+      issue = edges;
+      cfg_expect(1'b1, ADDR_CONTROL, control_data(mute), 1'b0, 32'd0, ALL);
+      step;
+      held_word = {code_trim_q, code_trim_i, code_q_sign, code_q_unary, code_i_sign, code_i_unary};
+      step;
+      new_word = {code_trim_q, code_trim_i, code_q_sign, code_q_unary, code_i_sign, code_i_unary};
+      if (visible && (mute ? (held_word === 96'd0) : (held_word !== 96'd0)))
+        fail($sformatf("MUTE %b captured at edge %0d already shows at edge %0d: %h", mute, issue + 1, issue + 2,
+                       held_word));
+      if (mute && new_word !== 96'd0)
+        fail($sformatf("MUTE 1 captured at edge %0d: outputs at edge %0d %h, bits not 0 %h", issue + 1, issue + 3,
+                       new_word, new_word));
+      if (!mute && visible && new_word === 96'd0)
+        fail($sformatf("MUTE 0 captured at edge %0d: outputs still 0 at edge %0d", issue + 1, issue + 3));
+      $display("cycle %0d: MUTE %b captured at edge %0d, outputs %s from edge %0d", edges, mute, issue + 1,
+               mute ? "0" : "back", issue + 3);
+    end
+  endtask
+
+  // Mute windows in traffic, read-back of CONTROL and the addresses around it
+  task run_mute;
+    integer index;
+    integer round;
+    reg [11:0] addr;
+    reg        mute;
+    begin
+      check_taps;
+      active_bank = 1'b0;
+
+      // Mute windows against the model's muted and unmuted runs of one stimulus
+      $display("cycle %0d: mute windows in traffic, against the model's muted and unmuted runs", edges);
+      vector_control = 1'b1;
+      expected_count = 0;
+      seen_count = 0;
+      seen_zero = 1'b0;
+      play_case("mute");
+      vector_control = 1'b0;
+      report_mute_windows;
+      active_bank = 1'b1;
+
+      // CONTROL reads back MUTE in bit 0 and 0 above it; a read right after a write sees it
+      $display("cycle %0d: CONTROL reads MUTE in bit 0 and 0 in bits 31 to 1", edges);
+      sample_mode = SAMPLES_RANDOM;
+      sample_amplitude = 20000;
+      cycles(40);
+      cfg_expect(1'b0, ADDR_CONTROL, 32'hffffffff, 1'b0, 32'd0, ALL);
+      cfg_expect(1'b1, ADDR_CONTROL, 32'hffffffff, 1'b0, 32'd0, ALL);
+      cfg_expect(1'b0, ADDR_CONTROL, 32'd0, 1'b0, 32'h00000001, ALL);
+      cfg_expect(1'b1, ADDR_CONTROL, 32'hfffffffe, 1'b0, 32'd0, ALL);
+      cfg_expect(1'b0, ADDR_CONTROL, 32'hffffffff, 1'b0, 32'd0, ALL);
+      for (round = 0; round < 16; round = round + 1) begin
+        mute = $urandom;
+        cfg_expect(1'b1, ADDR_CONTROL, control_data(mute), 1'b0, 32'd0, ALL);
+        cfg_expect(1'b0, ADDR_CONTROL, $urandom, 1'b0, {31'd0, mute}, ALL);
+        cycles($urandom % 4);
+      end
+      cfg_expect(1'b1, ADDR_CONTROL, 32'd0, 1'b0, 32'd0, ALL);
+      cycles(30);
+      write_control_checked(1'b1, 1'b1);
+      cycles(40);
+      cfg_expect(1'b0, ADDR_CONTROL, 32'd0, 1'b0, 32'h00000001, ALL);
+      write_control_checked(1'b0, 1'b1);
+      cycles(40);
+
+      // Addresses beside CONTROL still answer an error and leave MUTE alone
+      $display("cycle %0d: addresses beside CONTROL answer an error and leave MUTE alone", edges);
+      for (round = 0; round < 2; round = round + 1) begin
+        mute = round;
+        cfg_expect(1'b1, ADDR_CONTROL, control_data(mute), 1'b0, 32'd0, ALL);
+        for (index = 4; index < 16; index = index + 1) begin
+          cfg_expect(1'b1, index, control_data(!mute), 1'b1, 32'd0, ALL);
+          cfg_expect(1'b0, index, 32'd0, 1'b1, 32'd0, ALL);
+        end
+        for (index = 0; index < 12; index = index + 1) begin
+          case (index)
+            0: addr = 12'h103;
+            1: addr = 12'h203;
+            2: addr = 12'h403;
+            3: addr = 12'h083;
+            4: addr = 12'h043;
+            5: addr = 12'h023;
+            6: addr = 12'h303;
+            7: addr = 12'h7f3;
+            8: addr = 12'h783;
+            9: addr = 12'h00b;
+            10: addr = 12'h007;
+            default: addr = 12'h013 + 12'h010 * ($urandom % 4);
+          endcase
+          if (addr[11:4] != 8'h01) begin
+            cfg_expect(1'b1, addr, control_data(!mute), 1'b1, 32'd0, ALL);
+            cfg_expect(1'b0, addr, 32'd0, 1'b1, 32'd0, ALL);
+          end
+        end
+        cfg_expect(1'b1, ADDR_INFO, control_data(!mute), 1'b1, 32'd0, ALL);
+        cfg_expect(1'b0, ADDR_CONTROL, 32'd0, 1'b0, {31'd0, mute}, ALL);
+        cycles(40);
+      end
+      write_control_checked(1'b0, 1'b1);
+      cycles(40);
+    end
+  endtask
+
+  // MUTE across core resets, test-mode resets and MBIST
+  task run_mute_reset;
+    integer round;
+    integer released;
+    integer index;
+    begin
+      check_taps;
+      active_bank = 1'b0;
+      load_bank(1'b1, SALT_B);
+      swap;
+      load_bank(1'b0, SALT_A);
+      write_random_coefficients(16000);
+      command(2'b01);
+      sample_mode = SAMPLES_RANDOM;
+      sample_amplitude = 20000;
+      cycles(60);
+
+      // A core reset while muted clears MUTE; an access in the first cycle after it reads 0
+      $display("cycle %0d: core reset while muted, then a read in the first cycle after it", edges);
+      write_control_checked(1'b1, 1'b1);
+      cycles(40);
+      reset_pulse;
+      active_bank = 1'b0;
+      cfg_expect(1'b0, ADDR_CONTROL, 32'd0, 1'b0, 32'd0, ALL);
+      cycles(60);
+
+      // Writes before the first accepted cycle are dropped; a write in that cycle acts at its own E+2
+      $display("cycle %0d: CONTROL writes in each of the first cycles after a reset", edges);
+      for (round = 0; round < 2; round = round + 1) begin
+        write_control_checked(1'b1, 1'b1);
+        cycles(20);
+        reset_assert;
+        cycles(RESET_CYCLES);
+        core_rst_n = 1'b1;
+        released = edges;
+        active_bank = 1'b0;
+        for (index = 0; index < 5; index = index + 1)
+          cfg_put(1'b1, ADDR_CONTROL, 32'hffffffff);
+        if (model_release != released + 6)
+          fail($sformatf("model leaves reset at edge %0d, not %0d", model_release, released + 6));
+        if (round == 0) begin
+          cfg_expect(1'b0, ADDR_CONTROL, 32'd0, 1'b0, 32'd0, ALL);
+          write_control_checked(1'b1, 1'b1);
+        end else begin
+          write_control_checked(1'b1, 1'b0);
+          cfg_expect(1'b0, ADDR_CONTROL, 32'd0, 1'b0, 32'h00000001, ALL);
+        end
+        cycles(30);
+        write_control_checked(1'b0, 1'b1);
+        cycles(30);
+      end
+
+      // A one-cycle reset in test mode clears MUTE
+      $display("cycle %0d: one-cycle reset in test mode while muted", edges);
+      test_mode = 1'b1;
+      cycles(4);
+      write_control_checked(1'b1, 1'b1);
+      cycles(20);
+      reset_assert;
+      step;
+      core_rst_n = 1'b1;
+      active_bank = 1'b0;
+      cycles(4);
+      cfg_expect(1'b0, ADDR_CONTROL, 32'd0, 1'b0, 32'd0, ALL);
+      cycles(40);
+      test_mode = 1'b0;
+      cycles(20);
+
+      // MUTE holds across MBIST entry and exit, and a write during MBIST acts as usual
+      $display("cycle %0d: MUTE held across MBIST entry and exit", edges);
+      load_bank(1'b1, SALT_B);
+      write_control_checked(1'b1, 1'b1);
+      cycles(20);
+      bist_enter;
+      step;
+      bist_pulse_clear;
+      for (index = 0; index < 8; index = index + 1) begin
+        bist_op(1'b1, 8'h40 + index, index[0]);
+        bist_op(1'b0, 8'h40 + index, index[0]);
+      end
+      cfg_expect(1'b0, ADDR_CONTROL, 32'd0, 1'b0, 32'h00000001, ALL);
+      cycles(20);
+      bist_leave;
+      cycles(30);
+      cfg_expect(1'b0, ADDR_CONTROL, 32'd0, 1'b0, 32'h00000001, ALL);
+      write_control_checked(1'b0, 1'b1);
+      cycles(30);
+
+      // Set before MBIST and cleared inside it, then set inside and cleared after it
+      $display("cycle %0d: MUTE cleared and set while MBIST runs", edges);
+      write_control_checked(1'b1, 1'b1);
+      bist_enter;
+      step;
+      bist_pulse_clear;
+      cycles(10);
+      write_control_checked(1'b0, 1'b0);
+      for (index = 0; index < 8; index = index + 1)
+        bist_op(1'b0, 8'h40 + index, index[0]);
+      write_control_checked(1'b1, 1'b0);
+      cycles(10);
+      bist_leave;
+      cycles(30);
+      write_control_checked(1'b0, 1'b1);
+      cycles(40);
+      if (bist_fail !== 8'h00)
+        fail($sformatf("bist_fail %b after the MBIST operations", bist_fail));
+      if (muted_edges == 0)
+        fail("no muted edge was checked");
+      $display("%0d muted edges checked", muted_edges);
+    end
+  endtask
+
   // Run selection
   string  pattern;
   integer bit_index;
@@ -1393,6 +1747,9 @@
     vector_on = 1'b0;
     vector_start = 0;
     vector_lines = 0;
+    vector_control = 1'b0;
+    model_mute_held = 1'b0;
+    muted_edges = 0;
     trim_skipped = 0;
     sample_mode = SAMPLES_IDLE;
     sample_amplitude = 0;
@@ -1410,6 +1767,11 @@
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
 
+    // Find the vectors
+    // A run from another folder than the bench's copy names it with +cases.
+    if (!$value$plusargs("cases=%s", case_folder))
+      case_folder = "tests/cases";
+
     core_rst_n = 1'b0;
     test_mode = 1'b0;
     scan_en = 1'b0;
@@ -1435,6 +1797,8 @@
       "bist_stuck": run_bist_stuck;
       "overload":   run_overload;
       "rounding":   run_rounding;
+      "mute":       run_mute;
+      "mute_reset": run_mute_reset;
       default:      fail($sformatf("unknown run %s", test_name));
     endcase
 
--- a/tb/rfdac_top_tb.v
+++ b/tb/rfdac_top_tb.v
@@ -15,6 +15,7 @@
   localparam [11:0] COMMAND      = 12'h000;
   localparam [11:0] CH_STATUS    = 12'h001;
   localparam [11:0] CH_INFO      = 12'h002;
+  localparam [11:0] CH_CONTROL   = 12'h003;
   localparam [11:0] COEF_BASE    = 12'h010;
   localparam [11:0] TABLE_A      = 12'h800;
   localparam [11:0] TABLE_B      = 12'hC00;
@@ -354,18 +355,53 @@
     begin
       model_differs = 0;
       for (n = 0; n < lanes; n = n + 1) begin
-        expected = model.out_word[slot * 8 + n];
+        expected = model.shown_word(slot * 8 + n);
         got = seen[96 * n +: 96];
-        if (got[63:0] !== expected[63:0] || (model.out_known[slot * 8 + n] && got[95:64] !== expected[95:64])) begin
+        if (got[63:0] !== expected[63:0] || (model.shown_known(slot * 8 + n) && got[95:64] !== expected[95:64])) begin
           model_differs = model_differs + 1;
           if (report != 0)
-            $display("  channel %0d expected %h%s got %h", n, expected,
-                     model.out_known[slot * 8 + n] ? "" : " (trim undefined)", got);
+            $display("  channel %0d expected %h%s%s got %h", n, expected,
+                     model.shown_known(slot * 8 + n) ? "" : " (trim undefined)",
+                     model.mute[slot * 8 + n] ? " (muted)" : "", got);
         end
       end
     end
   endfunction
 
+  // Mute edges. An armed channel is expected to change its mute; the edge at
+  // which it does is the first whose outputs fit only the new state. Every
+  // table word that the traffic reads must be known and nonzero, so that an
+  // unmuted word is never 0 and the edge is exact.
+  reg   [7:0] mute_armed = 8'h00;
+  reg   [7:0] mute_target = 8'h00;
+  integer     mute_edge [0:7];
+
+  task automatic follow_mute(input [767:0] seen);
+    integer n;
+    reg [95:0] data_word;
+    reg [95:0] got;
+    reg        fits;
+    begin
+      for (n = 0; n < lanes; n = n + 1) begin
+        if (mute_armed[n]) begin
+          data_word = model.out_word[n];
+          got = seen[96 * n +: 96];
+          fits = got[63:0] === data_word[63:0] && (!model.out_known[n] || got[95:64] === data_word[95:64]);
+          if (mute_target[n] && !model.mute[n] && got === 96'h0 && !fits) begin
+            model.mute[n] = 1'b1;
+            mute_edge[n] = edge_number;
+            mute_armed[n] = 1'b0;
+          end
+          if (!mute_target[n] && model.mute[n] && got !== 96'h0 && fits) begin
+            model.mute[n] = 1'b0;
+            mute_edge[n] = edge_number;
+            mute_armed[n] = 1'b0;
+          end
+        end
+      end
+    end
+  endtask
+
   always @(negedge core_clk) begin : cycle
     integer n;
     integer line;
@@ -394,6 +430,7 @@
     model.step(0, last_valid, last_data, hold_at_edge);
 
     if (check_model && !record_on) begin
+      follow_mute(seen_now);
       differing = model_differs(0, seen_now, 0);
       if (differing != 0) begin
         model_mismatches = model_mismatches + 1;
@@ -1914,6 +1951,134 @@
     end
   endtask
 
+  // presetn alone under a waiting CFG_DATA access, with a host that presetn
+  // does not reset and that holds the transfer through it, as APB3 requires.
+  // For a read of channel 3's INFO and for a coefficient write, presetn falls
+  // in access cycle 1, 2, 3 and so on, as long as the access is still
+  // waiting there, and stays low for six pclk cycles. The transfer must end
+  // within five pclk edges of the fall, before presetn rises: with pslverr
+  // and prdata 0, or normally where its answer came within the three edges
+  // before the reset reaches the bank. STATUS then shows last_error at its
+  // reset value, and on the core side the write has landed whole or not at
+  // all and is not replayed later.
+  task test_reset_apb_held;
+    reg [31:0] value;
+    reg [31:0] old_value;
+    reg [31:0] written;
+    reg [31:0] later;
+    reg [11:0] word;
+    reg        write;
+    reg        sweeping;
+    reg        ended_okay;
+    reg        reset_trial;
+    integer    kind;
+    integer    trial;
+    integer    access_cycle;
+    integer    channel;
+    integer    edges;
+    integer    end_edge;
+    integer    landed;
+    integer    trials;
+    begin
+      power_up;
+      apb.hold_in_reset = 1'b1;
+      landed = 0;
+      trial = 0;
+      for (kind = 0; kind < 2; kind = kind + 1) begin
+        write = kind;
+        trials = 0;
+        sweeping = 1'b1;
+        for (access_cycle = 1; sweeping && access_cycle <= 16; access_cycle = access_cycle + 1) begin
+          channel = write ? (trial + 1) % 8 : 3;
+          word = write ? COEF_BASE + trial % 16 : CH_INFO;
+          if (write) begin
+            core_read(channel, word, old_value);
+            written = {16'h0, old_value[15:0] ^ 16'hA5C3 ^ trial[15:0]};
+          end else begin
+            old_value = 32'h0;
+            written = 32'h0;
+          end
+          set_cfg_addr(1'b0, channel, word);
+
+          // presetn falls inside the access cycle if the access still waits there
+          start_side_access(0.0, write, APB_CFG_DATA, written);
+          wait (apb_psel === 1'b1 && apb_penable === 1'b1);
+          repeat (access_cycle - 1) @(negedge pclk);
+          #(2.0);
+          away_from_edges;
+          reset_trial = side_busy && apb_pready === 1'b0;
+          ended_okay = 1'b0;
+          if (!reset_trial) begin
+            note($sformatf("%0s: the access no longer waits in access cycle %0d", write ? "write" : "read",
+                           access_cycle));
+            sweeping = 1'b0;
+            wait (!side_busy);
+          end else begin
+            presetn = 1'b0;
+
+            // Count the pclk edges until the transfer ends; presetn rises after six cycles
+            end_edge = -1;
+            ended_okay = 1'b0;
+            for (edges = 1; edges <= 6; edges = edges + 1) begin
+              @(posedge pclk);
+              if (end_edge < 0 && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
+                end_edge = edges;
+                ended_okay = apb_pslverr === 1'b0 && edges <= 3;
+                if (!ended_okay && (apb_pslverr !== 1'b1 || apb_prdata !== 32'h0))
+                  fault($sformatf("trial %0d: transfer ended at edge %0d with pslverr %b and prdata 0x%08h, expected 1 and 0",
+                                  trial, edges, apb_pslverr, apb_prdata));
+              end
+            end
+            @(negedge pclk);
+            presetn = 1'b1;
+            cfg_addr_known = 1'b1;
+            cfg_addr_value = 32'h0;
+            if (end_edge < 0 || end_edge > 5)
+              fault($sformatf("trial %0d: presetn in access cycle %0d: the transfer was still open %0d pclk edges after presetn fell",
+                              trial, access_cycle, 6));
+            else
+              note($sformatf("trial %0d: %0s, presetn in access cycle %0d, transfer ended %0s at pclk edge %0d after the fall",
+                             trial, write ? "write" : "read", access_cycle, ended_okay ? "normally" : "with pslverr",
+                             end_edge));
+            wait (!side_busy);
+            if (ended_okay ? side_status != OKAY : (side_status != SLVERR || side_rdata !== 32'h0))
+              fault($sformatf("trial %0d: the host saw status %0d and prdata 0x%08h", trial, side_status, side_rdata));
+            if (ended_okay && !write && side_rdata !== taps)
+              fault($sformatf("trial %0d: INFO read 0x%08h", trial, side_rdata));
+
+            // No effect in the bank: last_error and CFG_ADDR keep their reset values
+            wait_core_ready;
+            apb_read_expect(APB_STATUS, 32'h1, 32'h3, OKAY);
+            apb_read_expect(APB_CFG_ADDR, 32'h0, 32'hFFFF_FFFF, OKAY);
+            trials = trials + 1;
+            trial = trial + 1;
+          end
+
+          // On the core side the write landed whole or not at all, and it is not replayed
+          if (write) begin
+            core_read(channel, word, value);
+            if (value === written)
+              landed = landed + reset_trial;
+            else if (value !== old_value || !reset_trial || ended_okay)
+              fault($sformatf("trial %0d: reads 0x%08h, old 0x%08h, written 0x%08h", trial, value, old_value, written));
+            later = {16'h0, value[15:0] ^ 16'h0FF0};
+            core_write(channel, word, later);
+            #(300.0);
+            core_read_expect(channel, word, later, 32'hFFFF);
+            model.coef_shadow[channel][word - COEF_BASE] = later[15:0];
+          end else begin
+            core_read_expect(channel, CH_INFO, taps, 32'hFFFF_FFFF);
+          end
+        end
+        if (trials < 2)
+          fault($sformatf("%0s: presetn met a waiting access in only %0d access cycles", write ? "write" : "read", trials));
+      end
+      note($sformatf("%0d of the held writes landed in the core", landed));
+      apb.hold_in_reset = 1'b0;
+      core_cycles(60);
+    end
+  endtask
+
   // Marker words in bank B, one per quarter and channel, kept outside the model
   function [11:0] pattern_index(input integer k);
     pattern_index = 1 + 299 * k;
@@ -2110,7 +2275,9 @@
         core_expect_error(1'b1, k, CH_STATUS, 32'h0);
       end
       core_expect_error(1'b0, BROADCAST, CH_STATUS, 32'h0);
-      core_expect_error(1'b0, 4'd3, 12'h003, 32'h0);
+      core_expect_error(1'b0, 4'd3, 12'h004, 32'h0);
+      core_expect_error(1'b1, 4'd3, 12'h103, 32'h1);
+      core_read_expect(4'd3, CH_CONTROL, 32'h0, 32'hFFFF_FFFF);
       core_expect_error(1'b1, 4'd3, 12'h100, 32'h0);
       core_expect_error(1'b0, 4'd3, 12'h7FF, 32'h0);
       apb_read_expect(APB_STATUS, 32'h3, 32'h7, OKAY);
@@ -2422,6 +2589,122 @@
     end
   endtask
 
+  // Wait until the armed channels have changed their mute
+  task automatic wait_mute(input integer limit);
+    integer waited;
+    begin
+      waited = 0;
+      while (mute_armed != 8'h00 && waited < limit) begin
+        core_cycles(1);
+        waited = waited + 1;
+      end
+      if (mute_armed != 8'h00) begin
+        fault($sformatf("channels %b never changed their mute to the value written", mute_armed));
+        mute_armed = 8'h00;
+      end
+    end
+  endtask
+
+  // Write CONTROL of one channel or all, and check where the outputs changed.
+  // A channel that already holds the value must keep its outputs.
+  task automatic write_mute(input [3:0] target, input mute);
+    integer began;
+    integer ended;
+    integer n;
+    integer first;
+    reg [31:0] value;
+    reg  [7:0] changing;
+    begin
+      value = $urandom;
+      changing = 8'h00;
+      for (n = 0; n < lanes; n = n + 1)
+        changing[n] = (target == BROADCAST || target == n) && model.mute[n] != mute;
+      mute_target = {8{mute}};
+      mute_armed = changing;
+      began = edge_number;
+      core_write(target, CH_CONTROL, {value[31:1], mute});
+      wait_mute(40);
+      ended = edge_number;
+      first = -1;
+      for (n = 0; n < lanes; n = n + 1) begin
+        if (changing[n]) begin
+          if (mute_edge[n] <= began || mute_edge[n] > ended)
+            fault($sformatf("channel %0d changed its mute at edge %0d, outside its write from edge %0d to %0d",
+                            n, mute_edge[n], began, ended));
+          if (first < 0)
+            first = mute_edge[n];
+          else if (mute_edge[n] != first)
+            fault($sformatf("broadcast mute %b: channel %0d changed at edge %0d, the first channel at edge %0d",
+                            mute, n, mute_edge[n], first));
+        end
+      end
+      if (target == BROADCAST)
+        note($sformatf("broadcast MUTE %b changed channels %b at edge %0d", mute, changing, first));
+      else
+        note($sformatf("channel %0d MUTE %b from edge %0d, the other seven keep their codes", target, mute, first));
+    end
+  endtask
+
+  // Mute of one channel and of all by broadcast, in traffic
+  task test_mute;
+    integer n;
+    integer k;
+    begin
+      power_up;
+
+      // Every word of bank B known and nonzero, so that a muted word stands out
+      for (k = 0; k < 1024; k = k + 1)
+        if (table_value(1, k) == 32'h0)
+          fault($sformatf("table word %0d of pattern 1 is 0", k));
+      load_rows(BROADCAST, 1'b1, 32, 32, 1);
+      note("bank B of every channel loaded by broadcast");
+      core_write(BROADCAST, COMMAND, 32'h2);
+      model_apply_all(1'b0, 1'b1);
+      write_coefficients(BROADCAST, 1);
+      core_write(BROADCAST, COMMAND, 32'h1);
+      model_apply_all(1'b1, 1'b0);
+      for (n = 0; n < lanes; n = n + 1)
+        core_read_expect(n, CH_CONTROL, 32'h0, 32'hFFFF_FFFF);
+      core_cycles(40);
+      check_model = 1'b1;
+      start_random_traffic;
+      core_cycles(100);
+
+      // One channel muted while the other seven keep their codes
+      for (n = 0; n < lanes; n = n + 1) begin
+        write_mute(n, 1'b1);
+        core_read_expect(n, CH_CONTROL, 32'h1, 32'hFFFF_FFFF);
+        core_read_expect((n + 1) % 8, CH_CONTROL, 32'h0, 32'hFFFF_FFFF);
+        core_cycles(30);
+        write_mute(n, 1'b0);
+        core_read_expect(n, CH_CONTROL, 32'h0, 32'hFFFF_FFFF);
+        core_cycles(20);
+      end
+
+      // Broadcast mute and unmute on one edge in all eight channels
+      write_mute(BROADCAST, 1'b1);
+      for (n = 0; n < lanes; n = n + 1)
+        core_read_expect(n, CH_CONTROL, 32'h1, 32'hFFFF_FFFF);
+      core_expect_error(1'b0, BROADCAST, CH_CONTROL, 32'h0);
+      core_cycles(60);
+      write_mute(BROADCAST, 1'b0);
+      for (n = 0; n < lanes; n = n + 1)
+        core_read_expect(n, CH_CONTROL, 32'h0, 32'hFFFF_FFFF);
+      core_cycles(60);
+
+      // A broadcast mute, then one channel cleared alone
+      write_mute(BROADCAST, 1'b1);
+      core_cycles(20);
+      write_mute(4'd6, 1'b0);
+      core_cycles(30);
+      write_mute(BROADCAST, 1'b0);
+      core_cycles(40);
+      stop_traffic;
+      core_cycles(40);
+      check_model = 1'b0;
+    end
+  endtask
+
   // March C- through the TAP, repeated runs, rejected starts, starts and resets around runs
   task test_mbist;
     integer first_boundary;
@@ -2870,6 +3153,8 @@
       "mbist":       selected = 6;
       "mbist_fault": selected = 7;
       "tap":         selected = 8;
+      "mute":        selected = 9;
+      "reset_apb_held": selected = 10;
       default:       fault("unknown test name");
     endcase
     if (selected >= 0)
@@ -2931,6 +3216,18 @@
     run_done = 1'b1;
   end
 
+  initial begin : run_mute
+    wait (selected == 9);
+    test_mute;
+    run_done = 1'b1;
+  end
+
+  initial begin : run_reset_apb_held
+    wait (selected == 10);
+    test_reset_apb_held;
+    run_done = 1'b1;
+  end
+
   // Stop a run that hangs
   initial begin : watchdog
     wait (selected >= 0);
@@ -2939,6 +3236,7 @@
       6:       watchdog_ns = 450000.0;
       7:       watchdog_ns = 300000.0;
       2:       watchdog_ns = 250000.0;
+      9:       watchdog_ns = 250000.0;
       default: watchdog_ns = 200000.0;
     endcase
     #(watchdog_ns);
--- a/tb/rfdac_top_apb_master.v
+++ b/tb/rfdac_top_apb_master.v
@@ -26,6 +26,7 @@
   realtime return_time;
   reg      start_now;
   integer  unknown_count;
+  reg      hold_in_reset;
 
   initial begin
     paddr = 12'h0;
@@ -38,13 +39,16 @@
     return_time = -1.0;
     start_now = 1'b0;
     unknown_count = 0;
+    hold_in_reset = 1'b0;
   end
 
   // One transfer. It starts at once when called at the falling edge where the last one
   // ended (or when start_now is set), else at the next falling edge, and it returns at
   // the falling edge after the completing rising edge, so that accesses can run back to
-  // back. Like any APB host, it abandons a transfer when presetn falls during it; a
-  // transfer begun while presetn is low is carried on, to see how the bank answers.
+  // back. A host that presetn resets abandons a transfer when presetn falls during it;
+  // a transfer begun while presetn is low is carried on, to see how the bank answers.
+  // With hold_in_reset at 1 the master is a host that presetn does not reset: as
+  // APB3 requires, it holds every transfer unchanged until pready.
   task access(input write, input [11:0] address, input [31:0] wdata,
               output [31:0] rdata, output integer status, output integer wait_cycles);
     reg done;
@@ -66,7 +70,7 @@
       wait_cycles = 0;
       done = 1'b0;
       #(sample_offset);
-      if (!presetn && !began_in_reset) begin
+      if (!presetn && !began_in_reset && !hold_in_reset) begin
         status = ABANDONED;
         done = 1'b1;
       end
@@ -76,7 +80,7 @@
       penable = 1'b1;
       while (!done) begin
         #(sample_offset);
-        if (!presetn && !began_in_reset) begin
+        if (!presetn && !began_in_reset && !hold_in_reset) begin
           status = ABANDONED;
           done = 1'b1;
         end else if (pready === 1'b1) begin
