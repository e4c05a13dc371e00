diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -66,7 +66,7 @@
    "+test=stalls +seed=2",
    "+test=core_reset +seed=1 +crossing",
    "+test=core_reset +seed=2",
-   "+test=reg_reset +seed=1",
+   "+test=reg_reset +seed=1 +mid_bin",
    "+test=reset_min +seed=1",
    "+test=reset_min +seed=3",
    "+test=csr +seed=1",
diff -ruN a/tb/dpe_tb.sv b/tb/dpe_tb.sv
--- a/tb/dpe_tb.sv
+++ b/tb/dpe_tb.sv
@@ -9,7 +9,7 @@
   localparam logic [15:0] ADDR_CTRL = 16'h0001;
   localparam logic [15:0] ADDR_STATUS = 16'h0002;
   localparam logic [15:0] ADDR_TABLE = 16'h1000;
-  localparam logic [31:0] ID_VALUE = 32'h4450_4503;
+  localparam logic [31:0] ID_VALUE = 32'h4450_4504;
 
   localparam logic [31:0] IDLE = 32'h01;
   localparam logic [31:0] INPUT_SAT = 32'h02;
@@ -30,6 +30,7 @@
   string test_name = "workload";
   int    seed = 1;
   logic  crossing_sweeps = 1'b0;
+  logic  mid_bin_after = 1'b0;
   real   core_period = 12.5;
   real   reg_period = 50.0;
   real   watchdog_us = 3000.0;
@@ -378,6 +379,7 @@
   int          expect_cfar_bin [$];
   longint      completion_cycle [$];
   logic        coupling_reported = 1'b0;
+  longint      tables_cleared_cycle = -1;
 
   function automatic void flush_core();
     expect_cube.delete();
@@ -429,6 +431,9 @@
       reader_frame = word.data[61];
       reader_mismatch = 1'b0;
       bins_started++;
+      if (tables_cleared_cycle >= 0)
+        fail($sformatf("first word of a bin taken %0d cycles after TABLES_READY was cleared",
+                       core_cycle - tables_cleared_cycle));
     end
     if (int'(word.bin) != reader_bin || int'(word.chirp) != reader_count)
       reader_mismatch = 1'b1;
@@ -1695,11 +1700,15 @@
     end
     wait_done(60000);
     check_status(IDLE, "STATUS after the register resets");
+    if (mid_bin_after) begin
+      $display("reg_reset: the table sequence begun in mid-bin");
+      test_mid_bin();
+    end
   endtask
 
   task automatic reg_reset_during_traffic(input int cycles);
     int          serial;
-    int          accepted;
+    int          started;
     int          waited;
     logic [31:0] data;
     logic        completed;
@@ -1713,21 +1722,23 @@
     repeat (cycles) @(negedge reg_clk);
     reg_rst_n = 1'b1;
     serial = csr_present(1'b0, ADDR_CTRL, 32'b0);
-    accepted = words_accepted;
+    started = bins_started;
     wait_serial(serial, data, completed);
     if (!completed || data !== 32'h0)
       fail($sformatf("CTRL read in the first cycle after a register reset gave %h", data));
 
-    // bins already loaded complete while input stays stopped
+    // a bin part-way through its load is loaded to its end, and every bin taken completes
     waited = 0;
-    while ((expect_cube.size() > 0 || expect_cfar.size() > 0) && waited < 12000) begin
+    while ((reader_count != 0 || expect_cube.size() > 0 || expect_cfar.size() > 0) && waited < 12000) begin
       @(negedge core_clk);
       waited++;
     end
+    if (reader_count != 0)
+      fail($sformatf("the bin in load at a register reset stopped at %0d of its 128 words", reader_count));
     if (expect_cube.size() > 0 || expect_cfar.size() > 0)
       fail("bins taken before a register reset did not complete");
-    if (words_accepted != accepted)
-      fail($sformatf("%0d words taken after a register reset cleared CTRL", words_accepted - accepted));
+    if (bins_started != started)
+      fail($sformatf("%0d bins started after a register reset cleared CTRL", bins_started - started));
     csr_write_word(ADDR_CTRL, 32'h1);
   endtask
 
@@ -2475,6 +2486,182 @@
     wait_done(40000);
   endtask
 
+  // table sequence begun while a bin loads
+  // CTRL has changed by the reg_clk edge at which the bench sees csr_ack. Two synchronizer flops and the
+  // ready register follow, so the clear has reached cube_rd_ready CTRL_SETTLE core_clk cycles after it.
+  localparam int CTRL_SETTLE = 4;
+  localparam int BIN_CYCLES = 1152;
+
+  int mid_bin_cases [2];
+  int mid_bin_used [2] = '{0, 0};
+  int mid_bin_tables = 0;
+
+  function automatic int mid_bin_stored(int side);
+    int id;
+    id = mid_bin_cases[side];
+    mid_bin_used[side]++;
+    return case_first_bin[id] + (mid_bin_used[side] - 1) % case_bin_count[id];
+  endfunction
+
+  // core_clk cycles of the longest crossing access, and of the cycle before the next one starts
+  function automatic int crossing_cycles();
+    return int'($ceil(17.0 * reg_period / core_period));
+  endfunction
+
+  task automatic test_mid_bin();
+    load_case("random", mid_bin_cases[0]);
+    load_case("workload", mid_bin_cases[1]);
+    apply_reset(2);
+    wait_reg_ready();
+    wait_core_ready();
+    write_tables(mid_bin_cases[0]);
+    mid_bin_tables = 0;
+    set_traffic(0, 1, 100, 100);
+
+    // Clear of CTRL with the block otherwise empty, then with three bins ahead. A CTRL write reaches the
+    // reader up to a word after its request, so both 125 and 126 are requested to reach the last word.
+    mid_bin_point(1'b0, 1, 0);
+    mid_bin_point(1'b0, 51, 0);
+    mid_bin_point(1'b0, 125, 0);
+    mid_bin_point(1'b0, 126, 0);
+    mid_bin_point(1'b0, 2, 3);
+    mid_bin_point(1'b0, 64, 3);
+    mid_bin_point(1'b0, 125, 3);
+
+    // register reset
+    mid_bin_point(1'b1, 1, 2);
+    mid_bin_point(1'b1, 51, 1);
+    mid_bin_point(1'b1, 126, 0);
+    check_status(IDLE, "STATUS after the table sequences begun in mid-bin");
+  endtask
+
+  // The bins ahead and the bin cut by the clear use the tables in place, and the two bins behind use the
+  // other case's window, which changes most cube words of every bin even where a single word is left old.
+  task automatic mid_bin_point(input logic by_reset, input int words, input int ahead);
+    string       what;
+    string       clear;
+    int          old_side;
+    int          new_side;
+    int          completed_before;
+    int          started;
+    int          loaded;
+    int          in_block;
+    int          bound;
+    int          accepted;
+    int          missing;
+    int          returned;
+    int          changed [$];
+    longint      settle_cycle;
+    longint      idle_cycle;
+    logic        idle;
+    logic        recovered;
+    logic [31:0] data;
+    if (by_reset)
+      clear = "register reset";
+    else
+      clear = "CTRL = 0";
+    what = $sformatf("%s after word %0d with %0d bins ahead", clear, words, ahead);
+    old_side = mid_bin_tables;
+    new_side = 1 - old_side;
+    completed_before = bins_completed;
+    started = bins_started;
+
+    // back to back until the bin cut has the given number of words
+    @(negedge reg_clk);
+    for (int b = 0; b <= ahead; b++)
+      push_bin(mid_bin_stored(old_side), b == 0);
+    for (int b = 0; b < 2; b++)
+      push_bin(mid_bin_stored(new_side), b == 0);
+    for (int cycles = 0; !(bins_started == started + ahead + 1 && reader_count >= words); cycles++) begin
+      if (cycles > 20000) begin
+        fail($sformatf("%s: time-out waiting for the bin to load", what));
+        break;
+      end
+      @(negedge core_clk);
+    end
+
+    // the clear
+    if (by_reset) begin
+      apply_reset(1);
+      settle_cycle = core_cycle;
+    end else begin
+      csr_write_word(ADDR_CTRL, 32'h0);
+      settle_cycle = csr_ack_cycle + CTRL_SETTLE;
+      while (core_cycle < settle_cycle)
+        @(negedge core_clk);
+    end
+    loaded = reader_count;
+    in_block = bins_started - bins_completed;
+    tables_cleared_cycle = settle_cycle;
+    if (by_reset) begin
+      wait_reg_ready();
+      csr_write_word(ADDR_CTRL, 32'h0);
+    end
+
+    // Load, transform and unload each work on one bin at a time and must each pass a bin within BIN_CYCLES
+    // to meet the required rate, so n bins in the block have all left within n + 2 such periods. Two STATUS
+    // reads are added, since IDLE can rise just after one has been answered.
+    bound = (in_block + 2) * BIN_CYCLES + 2 * crossing_cycles();
+    idle = 1'b0;
+    idle_cycle = 0;
+    while (!idle && core_cycle <= settle_cycle + bound) begin
+      csr_read_word(ADDR_STATUS, data);
+      idle = data[0];
+      idle_cycle = csr_ack_cycle;
+    end
+    if (reader_count != 0)
+      fail($sformatf("%s: the bin in load stopped at %0d of its 128 words, %0d then at the clear", what, reader_count,
+                     loaded));
+    if (!idle)
+      fail($sformatf("%s: STATUS.IDLE still 0 %0d cycles after the clear, bound %0d (STATUS %h)", what,
+                     core_cycle - settle_cycle, bound, data));
+    else if (idle_cycle > settle_cycle + bound)
+      fail($sformatf("%s: STATUS.IDLE read 1 %0d cycles after the clear, bound %0d", what, idle_cycle - settle_cycle,
+                     bound));
+    if (idle)
+      $display("mid_bin: %s: %0d bins in the block and %0d words of the newest, IDLE after %0d of %0d cycles", what,
+               in_block, loaded, idle_cycle - settle_cycle, bound);
+
+    // the other case's window, with input held at the next bin's first word
+    accepted = words_accepted;
+    for (int i = 0; i < 128; i++) begin
+      if (table_shadow[i] !== case_table[mid_bin_cases[new_side]][i])
+        changed.push_back(i);
+    end
+    foreach (changed[j])
+      write_table_word(changed[j], case_table[mid_bin_cases[new_side]][changed[j]]);
+    missing = 0;
+    foreach (changed[j]) begin
+      csr_read_word(ADDR_TABLE + 16'(changed[j]), data);
+      if (data !== table_shadow[changed[j]])
+        missing++;
+    end
+    csr_read_word(ADDR_STATUS, data);
+    if (missing > 0 || (data & ~INPUT_HELD) !== IDLE || !held_allowed(data[5]))
+      fail($sformatf("%s: %0d of %0d table words written then read the old word, STATUS %h", what, missing,
+                     changed.size(), data));
+    if (words_accepted != accepted)
+      fail($sformatf("%s: %0d words taken while the tables were written", what, words_accepted - accepted));
+
+    // A bin that cannot complete keeps the block busy, so a core reset clears it for the next point and the
+    // tables are written again on the idle core. The reader then drops words until the next frame start.
+    recovered = !idle || reader_count != 0 || missing > 0;
+    if (recovered) begin
+      core_reset_pulse(8);
+      wait_core_ready();
+      foreach (changed[j])
+        write_table_word(changed[j], table_shadow[changed[j]]);
+    end
+
+    tables_cleared_cycle = -1;
+    csr_write_word(ADDR_CTRL, 32'h1);
+    wait_done(20000);
+    returned = recovered ? bins_completed : bins_completed - completed_before;
+    if (returned != (recovered ? 2 : ahead + 3))
+      fail($sformatf("%s: %0d bins returned, expected %0d", what, returned, recovered ? 2 : ahead + 3));
+    mid_bin_tables = new_side;
+  endtask
+
   initial begin
     int value;
     real period;
@@ -2483,6 +2670,7 @@
     if ($value$plusargs("seed=%d", value))
       seed = value;
     crossing_sweeps = $test$plusargs("crossing");
+    mid_bin_after = $test$plusargs("mid_bin");
     if ($value$plusargs("period_ns=%f", period))
       core_period = period;
     random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h0101_0101);
@@ -2525,6 +2713,7 @@
       "csr":         test_csr();
       "table_reset": test_table_reset();
       "input_held":  test_input_held();
+      "mid_bin":     test_mid_bin();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
