diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -64,7 +64,7 @@
    "+test=cases",
    "+test=stalls +seed=1",
    "+test=stalls +seed=2",
-   "+test=core_reset +seed=1",
+   "+test=core_reset +seed=1 +crossing",
    "+test=core_reset +seed=2",
    "+test=reg_reset +seed=1",
    "+test=reset_min +seed=1",
diff -ruN a/tb/dpe_tb.sv b/tb/dpe_tb.sv
--- a/tb/dpe_tb.sv
+++ b/tb/dpe_tb.sv
@@ -9,7 +9,7 @@
   localparam logic [15:0] ADDR_CTRL = 16'h0001;
   localparam logic [15:0] ADDR_STATUS = 16'h0002;
   localparam logic [15:0] ADDR_TABLE = 16'h1000;
-  localparam logic [31:0] ID_VALUE = 32'h4450_4502;
+  localparam logic [31:0] ID_VALUE = 32'h4450_4503;
 
   localparam logic [31:0] IDLE = 32'h01;
   localparam logic [31:0] INPUT_SAT = 32'h02;
@@ -29,6 +29,7 @@
   // run options
   string test_name = "workload";
   int    seed = 1;
+  logic  crossing_sweeps = 1'b0;
   real   core_period = 12.5;
   real   reg_period = 50.0;
   real   watchdog_us = 3000.0;
@@ -1278,6 +1279,10 @@
     end
     wait_done(60000);
     check_status(IDLE, "STATUS after the core resets");
+    if (crossing_sweeps) begin
+      $display("core_reset: resets against crossing accesses");
+      test_crossing_resets();
+    end
   endtask
 
   task automatic core_reset_with_accesses(input int cycles);
@@ -1330,6 +1335,343 @@
       fail("the word offered in the first cycle after a core reset was not taken");
   endtask
 
+  // Resets against a core access, one in each core_clk cycle from the cycle before csr_req rises until
+  // one comes after csr_ack. Kind 0 is a core reset of the given length, kind 1 a register reset and
+  // kind 2 both resets, each at its minimum length.
+  localparam logic [31:0] STATUS_MARKED = INPUT_SAT | MARKER_ERR;
+  localparam int LONG_RESET = 24;
+
+  int acks_seen = 0;
+
+  always @(posedge reg_clk) begin
+    if (csr_ack)
+      acks_seen++;
+  end
+
+  task automatic test_crossing_resets();
+    int read_turn;
+    int drop_turn;
+    int turn;
+    set_traffic(0, 1, 100, 100);
+    wait_done(40000);
+    crossing_sweep(0, 1'b0, 1'b0, 1'b0, 4, read_turn);
+    crossing_sweep(0, 1'b0, 1'b1, 1'b0, 4, turn);
+    crossing_sweep(0, 1'b1, 1'b0, 1'b0, 4, turn);
+    crossing_sweep(0, 1'b1, 1'b1, 1'b0, 4, turn);
+    crossing_sweep(0, 1'b1, 1'b1, 1'b1, 4, drop_turn);
+
+    // Long enough for an acknowledge given before the reset to reach the register port during it. Whether
+    // the core acknowledged first depends on when the reset is asserted, not on its length, so the outcome
+    // turns in the same cycle.
+    crossing_sweep(0, 1'b0, 1'b0, 1'b0, LONG_RESET, turn);
+    if (turn != read_turn)
+      fail($sformatf("the STATUS read turns with a reset in cycle %0d, or %0d for a long one", read_turn, turn));
+    crossing_sweep(0, 1'b1, 1'b1, 1'b1, LONG_RESET, turn);
+    if (turn != drop_turn)
+      fail($sformatf("the write with a bin started turns with a reset in cycle %0d, or %0d for a long one", drop_turn,
+                     turn));
+
+    // a STATUS write shows only when the core is not reset with it
+    crossing_sweep(1, 1'b0, 1'b0, 1'b0, 4, turn);
+    crossing_sweep(1, 1'b0, 1'b1, 1'b0, 4, turn);
+    crossing_sweep(1, 1'b1, 1'b1, 1'b0, 4, turn);
+    crossing_sweep(2, 1'b0, 1'b0, 1'b0, 4, turn);
+    crossing_sweep(2, 1'b1, 1'b1, 1'b0, 4, turn);
+    check_status(IDLE, "STATUS after the resets against crossing accesses");
+  endtask
+
+  function automatic string access_name(logic table_access, logic write_access, logic busy);
+    string name;
+    name = table_access ? "table" : "STATUS";
+    name = write_access ? {name, " write"} : {name, " read"};
+    return table_access && busy ? {name, " with a bin started"} : name;
+  endfunction
+
+  function automatic string reset_name(int kind, int length);
+    if (kind == 0)
+      return $sformatf("core reset of %0d cycles", length);
+    if (kind == 1)
+      return "register reset";
+    return "reset of both";
+  endfunction
+
+  // a bin started with a saturating first word and a marked second word
+  task automatic mark_status();
+    logic [63:0] data;
+    int          cycles;
+    data = {random_word(), random_word()};
+    data[63:56] = 8'h3f;
+    push_word(data, NO_BIN, 0);
+    data = {random_word(), random_word()};
+    data[63:56] = 8'h13;
+    push_word(data, NO_BIN, 1);
+    cycles = 0;
+    while ((input_queue.size() > 0 || cube_rd_valid) && cycles < 200) begin
+      @(negedge core_clk);
+      cycles++;
+    end
+    if (cycles == 200)
+      fail("time-out: the words that mark STATUS were not taken");
+  endtask
+
+  // cycle of the first late outcome, or -1 unless the outcome turns once from early to late
+  function automatic int turn_of(string outcomes, byte early, byte late);
+    int last_early;
+    int first_late;
+    last_early = -1;
+    first_late = outcomes.len();
+    for (int i = 0; i < outcomes.len(); i++) begin
+      if (outcomes[i] == early)
+        last_early = i;
+      if (outcomes[i] == late && i < first_late)
+        first_late = i;
+    end
+    if (outcomes[0] != early || outcomes[outcomes.len() - 1] != late || last_early > first_late)
+      return -1;
+    return first_late;
+  endfunction
+
+  task automatic crossing_sweep(input int kind, input logic table_access, input logic write_access, input logic busy,
+                                input int length, output int turn);
+    string       what;
+    string       outcomes;
+    byte         outcome;
+    logic        late;
+    logic        during;
+    int          index;
+    int          serial;
+    int          in_reset;
+    logic [31:0] data;
+    logic        completed;
+    realtime     start;
+    realtime     duration;
+    what = $sformatf("%s against a %s", access_name(table_access, write_access, busy), reset_name(kind, length));
+
+    // the same access without a reset, with nothing to change
+    core_reset_pulse(8);
+    wait_core_ready();
+    if (!table_access || busy)
+      mark_status();
+    index = random_below(128);
+    repeat (2) @(negedge reg_clk);
+    start = $realtime;
+    serial = csr_present(write_access, table_access ? ADDR_TABLE + 16'(index) : ADDR_STATUS,
+                         table_access ? table_shadow[index] : 32'h0);
+    wait_serial(serial, data, completed);
+    duration = csr_ack_time - start;
+    if (!write_access && data !== (table_access ? table_shadow[index] : STATUS_MARKED))
+      fail($sformatf("%s: read %h without a reset", what, data));
+    if (!table_access || busy) begin
+      core_reset_pulse(8);
+      wait_core_ready();
+    end
+
+    outcomes = "";
+    in_reset = 0;
+    late = 1'b0;
+    for (int offset = 0; !late; offset++) begin
+      if (offset > 100) begin
+        fail($sformatf("bench: %s, the reset still comes before csr_ack 100 cycles after the request", what));
+        break;
+      end
+      crossing_point(kind, table_access, write_access, busy, length, offset, duration, outcome, late, during);
+      outcomes = $sformatf("%s%c", outcomes, outcome);
+      in_reset += int'(during);
+    end
+    if (kind == 0 && length == LONG_RESET && in_reset == 0)
+      fail($sformatf("%s: no access acknowledged during the core reset", what));
+
+    turn = 0;
+    if (kind == 0 && !table_access && !write_access) begin
+      turn = turn_of(outcomes, "a", "b");
+      if (turn < 0)
+        fail($sformatf("%s: the word read does not turn once from after the reset to before it", what));
+    end
+    if (kind == 0 && busy) begin
+      turn = turn_of(outcomes, "w", "o");
+      if (turn < 0)
+        fail($sformatf("%s: the write does not turn once from performed after the reset to dropped before it", what));
+    end
+    if (kind == 0)
+      outcomes = $sformatf("%s, %0d acknowledged in the core reset", outcomes, in_reset);
+    $display("crossing: %s, from the cycle before the request: %s", what, outcomes);
+  endtask
+
+  // Outcomes: a and b for the word read after and before the reset, n for no acknowledge, w for a write
+  // performed (W without an acknowledge), o for one not performed, and . for the only outcome allowed.
+  task automatic crossing_point(input int kind, input logic table_access, input logic write_access, input logic busy,
+                                input int length, input int offset, input realtime duration, output byte outcome,
+                                output logic late, output logic during);
+    string       what;
+    int          index;
+    int          serial;
+    int          follow;
+    int          acks_before;
+    logic [15:0] address;
+    logic [15:0] follow_address;
+    logic [31:0] status_before;
+    logic [31:0] wdata;
+    logic [31:0] data;
+    logic [31:0] follow_data;
+    logic [31:0] status_after;
+    logic [63:0] word;
+    logic        completed;
+    logic        follow_completed;
+    logic        main_done;
+    logic        on_time;
+    realtime     start;
+    realtime     ack_time;
+    realtime     reset_time;
+    realtime     ready_time;
+    what = $sformatf("%s with a %s in cycle %0d", access_name(table_access, write_access, busy),
+                     reset_name(kind, length), offset);
+    index = random_below(128);
+    status_before = IDLE;
+    if (!table_access || busy) begin
+      mark_status();
+      status_before = STATUS_MARKED;
+    end
+    address = table_access ? ADDR_TABLE + 16'(index) : ADDR_STATUS;
+    wdata = table_access ? random_word() : STICKY;
+    if (table_access && wdata == table_shadow[index])
+      wdata = ~wdata;
+    follow_address = table_access && !write_access ? ADDR_STATUS : ADDR_TABLE + 16'(index);
+    main_done = 1'b0;
+    follow = -1;
+
+    // csr_req rises at the second falling edge of reg_clk, in the cycle after the third core_clk edge, and
+    // the previous access has ended a full handshake before
+    repeat (2) @(negedge reg_clk);
+    acks_before = acks_seen;
+    fork
+      begin
+        @(negedge reg_clk);
+        start = $realtime;
+        serial = csr_present(write_access, address, wdata);
+        wait_serial(serial, data, completed);
+        ack_time = csr_ack_time;
+        main_done = 1'b1;
+        if (kind == 0)
+          csr_access(1'b0, follow_address, 32'b0, follow_data, follow_completed);
+      end
+      begin
+        repeat (3 + offset) @(posedge core_clk);
+        #((0.2 + 0.001 * random_below(12000)) * 1ns);
+        clear_of_edges();
+        reset_time = $realtime;
+        if (kind == 0) begin
+          core_rst_n = 1'b0;
+          #(length * core_period * 1ns);
+          core_rst_n = 1'b1;
+          core_release_time = $realtime;
+          repeat (4) @(posedge core_clk);
+          ready_time = $realtime;
+          // a saturating word taken after the acknowledge must leave its bit set
+          if (write_access && !table_access) begin
+            wait (main_done);
+            wait_core_ready();
+            word = {random_word(), random_word()};
+            word[63:56] = 8'h3f;
+            push_word(word, NO_BIN, 0);
+          end
+        end else begin
+          apply_reset(kind);
+          // the access presented during the register reset is dropped, and the master starts again
+          @(negedge reg_clk);
+          if (csr_busy) begin
+            csr_aborted = 1'b1;
+            csr_busy = 1'b0;
+            csr_done_serial = csr_active_serial;
+          end
+          follow = csr_present(1'b0, follow_address, 32'b0);
+          wait_serial(follow, follow_data, follow_completed);
+        end
+      end
+    join
+    late = completed && ack_time < reset_time;
+    on_time = completed && ack_time - start > duration - 1.0 && ack_time - start < duration + 1.0;
+    during = kind == 0 && completed && ack_time > reset_time && ack_time < core_release_time;
+
+    // one acknowledge for each access, as without the reset or once the core domain has left it
+    if (acks_seen - acks_before != int'(completed) + int'(follow_completed))
+      fail($sformatf("%s: %0d acknowledges for %0d accesses completed", what, acks_seen - acks_before,
+                     int'(completed) + int'(follow_completed)));
+    if (!follow_completed)
+      fail($sformatf("%s: the next access was not acknowledged", what));
+    if (kind == 0 && !completed)
+      fail($sformatf("%s: not acknowledged", what));
+    if (kind == 0 && completed && !on_time && ack_time < ready_time)
+      fail($sformatf("%s: acknowledged %0.1f ns after the request, not %0.1f ns, before the core domain left reset",
+                     what, ack_time - start, duration));
+    if (kind == 0 && ack_time > ready_time + 16 * reg_period)
+      fail($sformatf("%s: acknowledged %0.1f ns after the core domain left reset", what, ack_time - ready_time));
+    wait_reg_ready();
+    wait_core_ready();
+
+    outcome = completed ? "." : "n";
+    if (table_access && write_access) begin
+      if (follow_data === wdata)
+        outcome = completed ? "w" : "W";
+      else if (follow_data === table_shadow[index] && (!completed || busy))
+        outcome = "o";
+      else
+        fail($sformatf("%s: table word %0d is %h after a write of %h (old %h)", what, index, follow_data, wdata,
+                       table_shadow[index]));
+      table_shadow[index] = follow_data;
+
+      // dropped before the reset and acknowledged as without it, or performed on an idle core after it
+      if (busy && outcome == "o" && !on_time)
+        fail($sformatf("%s: dropped, and acknowledged %0.1f ns after the request, not %0.1f ns", what,
+                       ack_time - start, duration));
+      if (busy && outcome == "w" && ack_time < ready_time)
+        fail($sformatf("%s: performed, and acknowledged before the core domain left reset", what));
+    end else if (table_access) begin
+      if (completed && data !== table_shadow[index])
+        fail($sformatf("%s: table word %0d read %h, expected %h", what, index, data, table_shadow[index]));
+      if (follow_data !== IDLE)
+        fail($sformatf("%s: STATUS then read %h", what, follow_data));
+    end else begin
+      if (follow_data !== table_shadow[index])
+        fail($sformatf("%s: table word %0d then read %h, expected %h", what, index, follow_data,
+                       table_shadow[index]));
+      if (!write_access && completed) begin
+        if (data === status_before) begin
+          outcome = "b";
+          if (!on_time)
+            fail($sformatf("%s: the word before the reset was acknowledged %0.1f ns after the request, not %0.1f ns",
+                           what, ack_time - start, duration));
+        end else if (kind == 0 && data === IDLE) begin
+          outcome = "a";
+          if (ack_time < ready_time)
+            fail($sformatf("%s: the word after the reset was acknowledged before the core domain left reset", what));
+        end else begin
+          outcome = "x";
+          fail($sformatf("%s: read %h, expected %h from before the reset or %h from after it", what, data,
+                         status_before, IDLE));
+        end
+      end
+      if (kind == 0 && write_access) begin
+        stop_input();
+        input_enable = 1'b1;
+        expect_register(ADDR_STATUS, INPUT_SAT, {what, ", then a saturating word"});
+      end
+      if (kind == 1) begin
+        csr_read_word(ADDR_STATUS, status_after);
+        if (write_access)
+          outcome = status_after === 32'h0 ? (completed ? "w" : "W") : "o";
+        if (write_access ? status_after !== 32'h0 && (completed || status_after !== status_before)
+                         : status_after !== status_before)
+          fail($sformatf("%s: STATUS then read %h", what, status_after));
+      end
+      if (kind != 2) begin
+        core_reset_pulse(8);
+        wait_core_ready();
+      end
+    end
+    if (kind != 0)
+      csr_write_word(ADDR_CTRL, 32'h1);
+  endtask
+
   // register reset alone in mid-traffic
   task automatic test_reg_reset();
     int id;
@@ -2140,6 +2482,7 @@
       ;
     if ($value$plusargs("seed=%d", value))
       seed = value;
+    crossing_sweeps = $test$plusargs("crossing");
     if ($value$plusargs("period_ns=%f", period))
       core_period = period;
     random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h0101_0101);
