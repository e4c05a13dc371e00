diff -ru a/rtl/dpe_csr.sv b/rtl/dpe_csr.sv
--- a/rtl/dpe_csr.sv
+++ b/rtl/dpe_csr.sv
@@ -21,7 +21,7 @@
   input  logic [31:0] cross_rdata
 );
 
-  localparam logic [31:0] IDENTITY = 32'h4450_4503;
+  localparam logic [31:0] IDENTITY = 32'h4450_4504;
 
   typedef enum logic [1:0] {
     READY,
diff -ru a/rtl/dpe_reader.sv b/rtl/dpe_reader.sv
--- a/rtl/dpe_reader.sv
+++ b/rtl/dpe_reader.sv
@@ -59,12 +59,16 @@
   logic [2:0]  window_pending;
   logic        window_arrive;
   logic        window_invalid;
+  logic        bin_open;
   logic        window_next_pair;
   logic        window_ok_next;
   logic [31:0] window_word;
 
+  // TABLES_READY = 0 holds only a bin's first word: the tables cannot change while a bin is in the block,
+  // because a table write is performed only while the core is idle
+  assign bin_open = chirp != 7'd0;
   assign window_arrive = window_pending[2];
-  assign window_invalid = !tables_ready || hold_input;
+  assign window_invalid = (!tables_ready && !bin_open) || hold_input;
   // an odd chirp taken moves the next word to a new pair, so its word is read at once
   assign window_next_pair = take && chirp[0];
 
@@ -164,7 +168,7 @@
       cube_rd_ready <= 1'b0;
       ready_history <= '0;
     end else begin
-      cube_rd_ready <= !sram_off && tables_ready && !hold_input && slot_ok
+      cube_rd_ready <= !sram_off && (tables_ready || bin_open) && !hold_input && slot_ok
                     && !cube_rd_ready && ready_history == 2'b0
                     && !word_busy_next && window_ok_next;
       ready_history <= {ready_history[0], cube_rd_ready};
