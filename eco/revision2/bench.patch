diff -ruN a/tb/dpe_tb.sv b/tb/dpe_tb.sv
--- a/tb/dpe_tb.sv
+++ b/tb/dpe_tb.sv
@@ -9,13 +9,14 @@
   localparam logic [15:0] ADDR_CTRL = 16'h0001;
   localparam logic [15:0] ADDR_STATUS = 16'h0002;
   localparam logic [15:0] ADDR_TABLE = 16'h1000;
-  localparam logic [31:0] ID_VALUE = 32'h4450_4501;
+  localparam logic [31:0] ID_VALUE = 32'h4450_4502;
 
   localparam logic [31:0] IDLE = 32'h01;
   localparam logic [31:0] INPUT_SAT = 32'h02;
   localparam logic [31:0] TABLE_DROP = 32'h08;
   localparam logic [31:0] MARKER_ERR = 32'h10;
-  localparam logic [31:0] STICKY = 32'h1e;
+  localparam logic [31:0] INPUT_HELD = 32'h20;
+  localparam logic [31:0] STICKY = 32'h3e;
 
   localparam logic [15:0] NO_BIN = 16'hffff;
 
@@ -117,6 +118,8 @@
 
   function automatic void finish_run();
     int total;
+    $display("INPUT_HELD in STATUS reads: %0d bound to 0, %0d bound to 1, %0d free", held_reads[0], held_reads[1],
+             held_reads[2]);
     total = errors + checks.errors;
     if (total == 0)
       $display("BENCH PASS");
@@ -331,13 +334,14 @@
     end
   end
 
-  // output back-pressure
+  // output back-pressure, and a stop after a given number of whole bins
   int wr_ready_percent = 100;
   int cfar_ready_percent = 100;
+  int output_bin_limit = 1 << 20;
 
   always @(negedge core_clk) begin
-    cube_wr_ready = random_below(100) < wr_ready_percent;
-    cfar_ready = random_below(100) < cfar_ready_percent;
+    cube_wr_ready = random_below(100) < wr_ready_percent && cube_words < 128 * output_bin_limit;
+    cfar_ready = random_below(100) < cfar_ready_percent && cfar_words < 64 * output_bin_limit;
   end
 
   function automatic void set_traffic(int gap_percent, int gap_max, int wr_percent, int cfar_percent);
@@ -466,7 +470,19 @@
   endfunction
 
   always @(posedge core_clk) begin
-    int done;
+    int   done;
+    int   started_before;
+    int   completed_before;
+    int   cube_before;
+    int   cfar_before;
+    int   reader_before;
+    logic taken;
+    started_before = bins_started;
+    completed_before = bins_completed;
+    cube_before = cube_words;
+    cfar_before = cfar_words;
+    reader_before = reader_count;
+    taken = cube_rd_valid && cube_rd_ready;
     core_cycle++;
     if (!core_rst_n) begin
       if (core_high_edges > 0)
@@ -504,6 +520,7 @@
       fail($sformatf("output streams drift apart: %0d cube words against %0d CFAR words", cube_words, cfar_words));
       coupling_reported = 1'b1;
     end
+    track_input_held(started_before, completed_before, cube_before, cfar_before, reader_before, taken);
 
     // bins in the block are lost once the core domain is in reset
     if (!core_rst_n && core_low_edges == 3)
@@ -570,9 +587,89 @@
     csr_active_serial = csr_serial_count;
     csr_wait = 0;
     csr_exempt = 1'b0;
+    csr_present_cycle = core_cycle;
+    status_read_zero = 1'b1;
+    status_read_one = 1'b1;
     return csr_serial_count;
   endfunction
 
+  // INPUT_HELD as far as the ports bound it, after each core_clk edge: surely set, possibly set
+  localparam int HELD_MARGIN = 32;
+
+  logic   held_sure = 1'b0;
+  logic   held_possible = 1'b0;
+  logic   held_clearing = 1'b0;
+  logic   held_since_clear = 1'b0;
+  int     held_full_cycles = 0;
+  logic   status_read_zero = 1'b0;
+  logic   status_read_one = 1'b0;
+  int     held_reads [3] = '{0, 0, 0};
+  longint csr_present_cycle = 0;
+  longint csr_ack_cycle = 0;
+
+  function automatic void track_input_held(int started_before, int completed_before, int cube_before,
+                                           int cfar_before, int reader_before, logic taken);
+    logic in_reset;
+    logic clearing;
+    logic possible;
+    logic sure;
+
+    // Four bins in, the newest whole and no word of the oldest offered. The load slot closes 9 to 12
+    // cycles after the newest's last word, later while the load queues are full, so the bit counts as
+    // set only after HELD_MARGIN such cycles with the word still waiting.
+    if (cube_rd_valid && !taken && started_before - completed_before == 4 && reader_before == 0
+        && cube_before + int'(cube_wr_valid) <= 128 * completed_before
+        && cfar_before + int'(cfar_valid) <= 64 * completed_before)
+      held_full_cycles++;
+    else
+      held_full_cycles = 0;
+
+    // three bins or fewer never set the bit, but any word may until the core reset acts
+    in_reset = (!core_rst_n && core_low_edges >= 4) || (core_rst_n && core_high_edges <= 4);
+    possible = cube_rd_valid && (!core_rst_n || bins_started - completed_before > 3);
+    sure = possible && core_rst_n && held_full_cycles > HELD_MARGIN;
+
+    // a clear is performed at some edge between the write's request and its acknowledge, and a set in
+    // that edge wins
+    clearing = csr_busy && csr_write && csr_addr == ADDR_STATUS && csr_wdata[5];
+    if (in_reset) begin
+      held_possible = 1'b0;
+      held_sure = 1'b0;
+      held_since_clear = 1'b0;
+    end else if (clearing) begin
+      if (!held_clearing)
+        held_since_clear = 1'b0;
+      held_since_clear = held_since_clear || possible;
+      held_possible = held_possible || possible;
+      held_sure = sure;
+    end else begin
+      if (held_clearing)
+        held_possible = held_since_clear;
+      held_possible = held_possible || possible;
+      held_sure = held_sure || sure;
+    end
+    held_clearing = clearing;
+
+    if (csr_busy && !csr_write && csr_addr == ADDR_STATUS) begin
+      status_read_zero = status_read_zero && !held_possible;
+      status_read_one = status_read_one && held_sure;
+    end
+  endfunction
+
+  // bit 5 of the last STATUS read against the bounds; neither decides while four bins may be in
+  function automatic logic held_allowed(logic value);
+    if (status_read_one) begin
+      held_reads[1]++;
+      return value;
+    end
+    if (status_read_zero) begin
+      held_reads[0]++;
+      return !value;
+    end
+    held_reads[2]++;
+    return 1'b1;
+  endfunction
+
   always @(negedge reg_clk) begin
     if (!csr_busy) begin
       if (csr_posted && reg_rst_n) begin
@@ -604,6 +701,7 @@
           fail($sformatf("access to %h took %0d reg_clk cycles, more than %0d", csr_addr, csr_wait, limit));
         csr_result = csr_rdata;
         csr_last_wait = csr_wait;
+        csr_ack_cycle = core_cycle;
         csr_aborted = 1'b0;
         csr_ack_time = $realtime;
         csr_busy = 1'b0;
@@ -664,10 +762,22 @@
   task automatic expect_register(input logic [15:0] addr, input logic [31:0] expected, input string what);
     logic [31:0] data;
     csr_read_word(addr, data);
+    if (addr == ADDR_STATUS) begin
+      if (!held_allowed(data[5]))
+        fail($sformatf("%s: STATUS read %h, INPUT_HELD outside the bound of the bins in the block", what, data));
+      expected[5] = data[5];
+    end
     if (data !== expected)
       fail($sformatf("%s: read of %h gave %h, expected %h", what, addr, data, expected));
   endtask
 
+  task automatic expect_held(input logic value, input string what);
+    logic [31:0] data;
+    csr_read_word(ADDR_STATUS, data);
+    if (data[5] !== value || !held_allowed(data[5]))
+      fail($sformatf("%s: STATUS read %h, expected INPUT_HELD %0d", what, data, value));
+  endtask
+
   task automatic write_table_word(input int index, input logic [31:0] data);
     csr_write_word(ADDR_TABLE + 16'(index), data);
     table_shadow[index] = data;
@@ -1303,7 +1413,7 @@
         end
         default: begin
           csr_access(1'b0, ADDR_STATUS, 32'b0, data, completed);
-          if (completed && data[31:5] != 0)
+          if (completed && (data[31:6] != 0 || !held_allowed(data[5])))
             fail($sformatf("STATUS read gave %h", data));
         end
       endcase
@@ -1756,6 +1866,273 @@
       expect_register(ADDR_TABLE + 16'(i), values[i], "table word after a register reset during table writes");
   endtask
 
+  // INPUT_HELD and the identity of revision 2
+  task automatic test_input_held();
+    int id;
+    load_case("random", id);
+    expect_register(ADDR_ID, ID_VALUE, "ID");
+    expect_held(1'b0, "INPUT_HELD after reset");
+    write_tables(id);
+    $display("input_held: both outputs held until input stops");
+    held_by_outputs(id);
+    $display("input_held: stalls with the load slot open");
+    held_open_slot(id);
+    $display("input_held: a clear against the last cycle in which the held word sets the bit");
+    held_against_clear(id);
+    $display("input_held: core reset with the bit set");
+    held_core_reset(id);
+    check_status(IDLE, "STATUS at the end");
+  endtask
+
+  // four whole bins in the block and the next word offered
+  task automatic wait_full(input int limit);
+    int cycles;
+    cycles = 0;
+    while (!(bins_in_flight() == 4 && reader_count == 0 && cube_rd_valid)) begin
+      @(negedge core_clk);
+      cycles++;
+      if (cycles > limit) begin
+        fail($sformatf("time-out: %0d bins in the block and %0d words of another, waiting for four whole bins",
+                       bins_in_flight() - (reader_count != 0), reader_count));
+        return;
+      end
+    end
+  endtask
+
+  task automatic held_by_outputs(input int id);
+    set_traffic(0, 1, 0, 0);
+    fill_limit = 4;
+    push_stream(id, 6, 3);
+    wait_full(8000);
+    wait_core(2000);
+    expect_held(1'b1, "both outputs held until input stopped");
+    // the word still waits on a closed slot, so the bit is set again right after the clear
+    csr_write_word(ADDR_STATUS, INPUT_HELD);
+    expect_held(1'b1, "cleared while the word waits");
+
+    fill_limit = 5;
+    set_traffic(0, 1, 100, 100);
+    wait_done(40000);
+    expect_held(1'b1, "after the held bins left");
+    csr_write_word(ADDR_STATUS, STICKY & ~INPUT_HELD);
+    expect_held(1'b1, "after a write of the other sticky bits");
+    csr_write_word(ADDR_STATUS, INPUT_HELD);
+    expect_held(1'b0, "after a write of 1");
+  endtask
+
+  task automatic held_open_slot(input int id);
+    int          accepted;
+    int          index;
+    logic [63:0] data;
+
+    // TABLES_READY at 0 with an empty block, and with three whole bins in
+    csr_write_word(ADDR_CTRL, 32'h0);
+    set_traffic(0, 1, 0, 0);
+    push_stream(id, 3, 3);
+    accepted = words_accepted;
+    wait_core(1500);
+    if (words_accepted != accepted)
+      fail("word taken with TABLES_READY at 0");
+    expect_held(1'b0, "word offered with TABLES_READY at 0 and an empty block");
+    csr_write_word(ADDR_CTRL, 32'h1);
+    wait_done_input(8000);
+    csr_write_word(ADDR_CTRL, 32'h0);
+    push_stream(id, 2, 3);
+    wait_core(1500);
+    expect_held(1'b0, "word offered with TABLES_READY at 0 and three bins in");
+
+    // with four bins in, TABLES_READY at 0 does not keep the bit from being set again
+    csr_write_word(ADDR_CTRL, 32'h1);
+    fill_limit = 4;
+    wait_full(4000);
+    wait_core(200);
+    csr_write_word(ADDR_CTRL, 32'h0);
+    csr_write_word(ADDR_STATUS, INPUT_HELD);
+    expect_held(1'b1, "cleared with four bins in and TABLES_READY at 0");
+    csr_write_word(ADDR_CTRL, 32'h1);
+    fill_limit = 5;
+    set_traffic(0, 1, 100, 100);
+    wait_done(40000);
+    csr_write_word(ADDR_STATUS, INPUT_HELD);
+    expect_held(1'b0, "after the bins left");
+
+    // table writes dropped while three bins or fewer load, each holding the stream
+    set_traffic(0, 1, 0, 0);
+    push_stream(id, 3, 3);
+    for (int i = 0; i < 6; i++) begin
+      wait_core(random_range(50, 200));
+      index = random_below(128);
+      csr_write_word(ADDR_TABLE + 16'(index), ~table_shadow[index]);
+    end
+    wait_done_input(8000);
+    expect_held(1'b0, "table writes dropped with three bins or fewer in");
+    set_traffic(0, 1, 100, 100);
+    wait_done(40000);
+    clear_status();
+
+    // table writes performed while words that the reader drops are offered back to back
+    core_reset_pulse(8);
+    wait_core_ready();
+    for (int i = 0; i < 400; i++) begin
+      data = {random_word(), random_word()};
+      data[61] = 1'b0;
+      push_word(data, NO_BIN, 0);
+    end
+    for (int i = 0; i < 3; i++) begin
+      index = random_below(128);
+      write_table_word(index, ~table_shadow[index]);
+      expect_register(ADDR_TABLE + 16'(index), table_shadow[index], "table word written while words are dropped");
+      write_table_word(index, ~table_shadow[index]);
+    end
+    wait_done(4000);
+    expect_held(1'b0, "table writes performed with words offered");
+  endtask
+
+  // every word queued has been taken and the newest bin is whole
+  task automatic wait_done_input(input int limit);
+    int cycles;
+    cycles = 0;
+    while (!(input_queue.size() == 0 && !cube_rd_valid && reader_count == 0)) begin
+      @(negedge core_clk);
+      cycles++;
+      if (cycles > limit) begin
+        fail("time-out: input words still queued");
+        return;
+      end
+    end
+  endtask
+
+  // the outputs resume release_delay cycles after a reg_clk edge, and a clear of INPUT_HELD is requested
+  // CLEAR_DELAY cycles after it; take is the cycle in which the held word is taken, from the same edge
+  localparam int CLEAR_DELAY = 320;
+
+  task automatic held_point(input int release_delay, output logic outcome, output int take,
+                            output int clear_from, output int clear_to);
+    int          accepted;
+    longint      origin;
+    logic [31:0] data;
+    accepted = words_accepted;
+    @(negedge reg_clk);
+    origin = core_cycle;
+    fork
+      begin
+        wait_core(release_delay);
+        #(1ns);
+        output_bin_limit = bins_completed + 1;
+        for (int i = 0; i < 4000 && words_accepted == accepted; i++)
+          @(negedge core_clk);
+        take = int'(core_cycle - origin);
+      end
+      begin
+        wait_core(CLEAR_DELAY);
+        csr_write_word(ADDR_STATUS, INPUT_HELD);
+        clear_from = int'(csr_present_cycle - origin);
+        clear_to = int'(csr_ack_cycle - origin);
+      end
+    join
+    if (words_accepted == accepted)
+      fail("time-out: the held word was not taken after the outputs resumed");
+    wait_bins(output_bin_limit, 4000);
+    csr_read_word(ADDR_STATUS, data);
+    outcome = data[5];
+    if (!held_allowed(data[5]))
+      fail($sformatf("STATUS read %h, INPUT_HELD outside the bound of the bins in the block", data));
+
+    // next point: four bins again, and no transform running
+    wait_full(8000);
+    wait_core(1300);
+  endtask
+
+  // The set and the clear meet in one core_clk edge only at a cycle that the ports cannot place, since
+  // the clear's edge depends on the crossing. The sweep moves the last cycle of the held word across the
+  // clear, first in steps of four cycles and then in single cycles around the turn, and checks
+  // that the bit is cleared for every word taken up to some cycle and set for every word taken later.
+  task automatic held_against_clear(input int id);
+    logic  outcome;
+    int    take;
+    int    delay;
+    int    clear_from;
+    int    clear_to;
+    int    first;
+    int    last;
+    int    cleared_last;
+    int    set_first;
+    int    turn_low;
+    int    turn_high;
+    int    points;
+    string outcomes;
+    // four bins in and every transform done
+    set_traffic(0, 1, 100, 100);
+    output_bin_limit = bins_completed;
+    push_stream(id, 6, 3);
+    wait_full(8000);
+    wait_core(5000);
+
+    // outputs resumed after the clear: the word waited throughout, so the bit is set again
+    held_point(CLEAR_DELAY + 300, outcome, take, clear_from, clear_to);
+    if (outcome !== 1'b1)
+      fail("INPUT_HELD clear with the word still held and the outputs stopped left the bit clear");
+    delay = take - (CLEAR_DELAY + 300);
+    first = clear_from - delay - 8;
+    last = clear_to - delay + 8;
+    if (first < 0) begin
+      fail($sformatf("bench: the held word is taken %0d cycles after the outputs resume, too late for the sweep", delay));
+      last = first - 1;
+    end
+
+    cleared_last = -1;
+    set_first = 1 << 30;
+    turn_low = first;
+    turn_high = last;
+    points = 0;
+    outcomes = "";
+    for (int pass = 0; pass < 2; pass++) begin
+      for (int release_delay = first; release_delay <= last; release_delay++) begin
+        if (pass == 0 && (release_delay - first) % 4 != 0 && release_delay != last)
+          continue;
+        if (pass == 1 && (release_delay < turn_low - 2 || release_delay > turn_high + 2 || (release_delay - first) % 4 == 0
+                          || release_delay == last))
+          continue;
+        if (input_queue.size() < 3 * 128)
+          push_stream(id, 2, 3);
+        held_point(release_delay, outcome, take, clear_from, clear_to);
+        points++;
+        outcomes = {outcomes, $sformatf(" %0d:%0d", take - clear_from, outcome)};
+        if (outcome && take < set_first)
+          set_first = take;
+        if (!outcome && take > cleared_last)
+          cleared_last = take;
+        if (pass == 0 && !outcome)
+          turn_low = release_delay;
+        if (pass == 0 && outcome && turn_high == last)
+          turn_high = release_delay;
+      end
+    end
+    $display("input_held: %0d points, cycle of the take after the clear's request and INPUT_HELD:%s", points, outcomes);
+    if (cleared_last < 0 || set_first == 1 << 30 || cleared_last >= set_first)
+      fail("INPUT_HELD after a clear against the held word does not turn once from cleared to set as the word is taken later");
+
+    output_bin_limit = 1 << 20;
+    wait_done(40000);
+    csr_write_word(ADDR_STATUS, INPUT_HELD);
+    expect_held(1'b0, "after the sweep");
+  endtask
+
+  task automatic held_core_reset(input int id);
+    set_traffic(0, 1, 0, 0);
+    fill_limit = 4;
+    push_stream(id, 5, 3);
+    wait_full(8000);
+    wait_core(500);
+    expect_held(1'b1, "four bins held before a core reset");
+    core_reset_pulse(random_range(4, 12));
+    wait_core_ready();
+    fill_limit = 5;
+    expect_held(1'b0, "after a core reset in mid-traffic");
+    set_traffic(0, 1, 100, 100);
+    wait_done(40000);
+  endtask
+
   initial begin
     int value;
     real period;
@@ -1804,6 +2181,7 @@
       "reset_min":   test_reset_min();
       "csr":         test_csr();
       "table_reset": test_table_reset();
+      "input_held":  test_input_held();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff -ruN a/tb/proofs/input_held.sv b/tb/proofs/input_held.sv
--- a/tb/proofs/input_held.sv
+++ b/tb/proofs/input_held.sv
@@ -0,0 +1,75 @@
+module harness #(
+  parameter CLEAR_WINS = 0
+) (
+  input         clk,
+  input         reg_clk,
+  input         reg_tick,
+  input         core_rst_n,
+  input         reg_rst_n,
+  input  [63:0] cube_rd_data,
+  input         cube_rd_valid,
+  input         cube_wr_ready,
+  input         cfar_ready,
+  input         csr_req,
+  input         csr_write,
+  input  [15:0] csr_addr,
+  input  [31:0] csr_wdata
+);
+  wire        cube_rd_ready;
+  wire [63:0] cube_wr_data;
+  wire        cube_wr_valid;
+  wire [31:0] cfar_data;
+  wire        cfar_bin_start;
+  wire        cfar_frame_start;
+  wire        cfar_valid;
+  wire        csr_ack;
+  wire [31:0] csr_rdata;
+  wire [8:0]  scan_out;
+  wire        rst_n;
+  wire [11:0] slot_state;
+  wire [1:0]  load_pointer;
+  wire [2:0]  state;
+  wire        command_table;
+  wire        command_write;
+  wire [31:0] command_data;
+  wire        respond;
+  wire [31:0] cross_rdata;
+  wire [2:0]  load_state;
+  wire        set;
+  wire        clear;
+  reg         held;
+  reg         answered;
+  reg         answer;
+
+  dpe gold (.core_clk(clk), .core_rst_n(core_rst_n), .reg_clk(reg_clk), .reg_rst_n(reg_rst_n),
+    .cube_rd_data(cube_rd_data), .cube_rd_valid(cube_rd_valid), .cube_rd_ready(cube_rd_ready),
+    .cube_wr_data(cube_wr_data), .cube_wr_valid(cube_wr_valid), .cube_wr_ready(cube_wr_ready),
+    .cfar_data(cfar_data), .cfar_bin_start(cfar_bin_start), .cfar_frame_start(cfar_frame_start),
+    .cfar_valid(cfar_valid), .cfar_ready(cfar_ready), .csr_req(csr_req), .csr_write(csr_write),
+    .csr_addr(csr_addr), .csr_wdata(csr_wdata), .csr_ack(csr_ack), .csr_rdata(csr_rdata),
+    .scan_en(1'b0), .test_mode(1'b0), .scan_in(9'd0), .scan_out(scan_out));
+
+  // the load slot is open while free (0) or being loaded (1); a STATUS write clears in its execute cycle
+  assign load_state = load_pointer == 2'd0 ? slot_state[2:0] : load_pointer == 2'd1 ? slot_state[5:3]
+                    : load_pointer == 2'd2 ? slot_state[8:6] : slot_state[11:9];
+  assign set = cube_rd_valid && load_state != 3'd0 && load_state != 3'd1;
+  assign clear = state == 3'd1 && !command_table && command_write && command_data[5];
+
+  always @(posedge clk or negedge rst_n)
+    if (!rst_n)
+      held <= 1'b0;
+    else if (CLEAR_WINS)
+      held <= (held || set) && !clear;
+    else
+      held <= set || held && !clear;
+
+  // a STATUS read answers with the bit as it stands in the cycle of the answer
+  always @(posedge clk) begin
+    answered <= respond && !command_table;
+    answer <= held;
+  end
+
+  always @*
+    if (answered)
+      assert (cross_rdata[5] == answer);
+endmodule
diff -ruN a/tb/proofs/prove.py b/tb/proofs/prove.py
--- a/tb/proofs/prove.py
+++ b/tb/proofs/prove.py
@@ -96,6 +96,18 @@
                  "command_table": "gold.u_csr_core.command_table"},
         "check": {"parameters": {"LATE": 1}},
     },
+    # revision 2: the load slot's ring state is cut loose, so that a word meets a closed slot in any cycle
+    "input_held": {
+        "mutant": "STATUS.INPUT_HELD read as its rule gives it, at every core_clk edge, a set winning over a clear",
+        "unit": "dpe", "files": TOP, "harness": "input_held.sv", "lemma": True, "ticks": {"reg_clk": "reg_tick"},
+        "free": ["gold.u_fft.u_seq.slot_state", "gold.u_fft.u_seq.load_pointer"],
+        "taps": {"rst_n": "gold.rst_n", "slot_state": "gold.u_fft.u_seq.slot_state",
+                 "load_pointer": "gold.u_fft.u_seq.load_pointer", "state": "gold.u_csr_core.state",
+                 "command_table": "gold.u_csr_core.command_table", "command_write": "gold.u_csr_core.command_write",
+                 "command_data": "gold.u_csr_core.command_data", "respond": "gold.u_csr_core.respond",
+                 "cross_rdata": "gold.cross_rdata"},
+        "check": {"parameters": {"CLEAR_WINS": 1}},
+    },
     "withdrawn": {
         "mutant": "csr_core 'state != READY' stuck at 0 in the logic of withdrawn",
         "unit": "dpe", "files": TOP, "harness": "crossing.sv", "lemma": True, "ticks": {"reg_clk": "reg_tick"},
@@ -254,6 +266,27 @@
                 raise SystemExit(f"SRAM {key} is not in both copies")
         return sorted(found)
 
+    def free(self, names):
+        """Removes the registers of each named signal, which then takes a free value in every cycle."""
+        nets = self.module["netnames"]
+        for name in names:
+            if name not in nets:
+                raise SystemExit(f"register {name} is not in the netlist")
+            bits = {bit for bit in nets[name]["bits"] if isinstance(bit, int)}
+            found = set()
+            for cell_name, cell in list(self.cells.items()):
+                if cell["type"] in FLOPS or cell["type"] in ENABLED:
+                    outputs = set(cell["connections"]["Q"])
+                    if outputs & bits:
+                        if not outputs <= bits:
+                            raise SystemExit(f"register {cell_name} holds more than {name}")
+                        found |= outputs
+                        del self.cells[cell_name]
+            if found != bits:
+                raise SystemExit(f"{name}: only {len(found)} of {len(bits)} bits are registers")
+            label = re.sub(r"\W+", "_", name).strip("_")
+            self.module["ports"][f"free_{label}"] = {"direction": "input", "bits": nets[name]["bits"]}
+
     def free_srams(self):
         """Removes each SRAM of a single copy, whose read data become free inputs."""
         for name, cell in list(self.cells.items()):
@@ -412,6 +445,7 @@
     run(["yosys", "-q", "-l", "read.log", "read.ys"], os.path.join(folder, "read.out"), folder)
 
     netlist = Netlist(os.path.join(folder, "read.json"), "harness")
+    netlist.free(proof.get("free", []))
     netlist.ungate(proof.get("ticks", {}))
     netlist.tap(proof.get("taps", {}))
     if lemma:
--- a/design.json
+++ b/design.json
@@ -70,7 +70,8 @@
    "+test=reset_min +seed=1",
    "+test=reset_min +seed=3",
    "+test=csr +seed=1",
-   "+test=table_reset +seed=1"
+   "+test=table_reset +seed=1",
+   "+test=input_held +seed=1"
   ]
  },
  "spec": "doc/spec.rst",
