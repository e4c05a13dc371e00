diff -ru a/rtl/dpe_csr.sv b/rtl/dpe_csr.sv
--- a/rtl/dpe_csr.sv
+++ b/rtl/dpe_csr.sv
@@ -21,7 +21,7 @@
   input  logic [31:0] cross_rdata
 );
 
-  localparam logic [31:0] IDENTITY = 32'h4450_4502;
+  localparam logic [31:0] IDENTITY = 32'h4450_4503;
 
   typedef enum logic [1:0] {
     READY,
diff -ru a/rtl/dpe_csr_core.sv b/rtl/dpe_csr_core.sv
--- a/rtl/dpe_csr_core.sv
+++ b/rtl/dpe_csr_core.sv
@@ -48,6 +48,7 @@
   logic        capture;
   logic        respond;
   logic        finish;
+  logic        acknowledge;
   logic        idle;
   logic [5:1]  sticky;
   logic [5:1]  set;
@@ -58,10 +59,11 @@
   logic [31:0] command_data;
   logic        register_clk;
 
-  // synchronizers
+  // synchronizers; the request's stays out of the core reset, so that an access acknowledged before a core reset
+  // keeps its acknowledge and read data until the register side drops the request
   dpe_sync2 u_req_sync (
     .clk   (clk),
-    .rst_n (rst_n),
+    .rst_n (1'b1),
     .d     (cross_req),
     .q     (request)
   );
@@ -118,7 +120,6 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       state <= READY;
-      cross_ack <= 1'b0;
       tbl_req <= 1'b0;
       withdrawn <= 1'b0;
     end else begin
@@ -157,7 +158,6 @@
         end
         default: begin
           if (!request) begin
-            cross_ack <= 1'b0;
             state <= READY;
           end
         end
@@ -167,13 +167,19 @@
         if (withdrawn || !request) begin
           state <= READY;
         end else begin
-          cross_ack <= 1'b1;
           state <= DONE;
         end
       end
     end
   end
 
+  // acknowledge, held across a core reset until the request falls
+  assign acknowledge = finish && !withdrawn && request;
+
+  always_ff @(posedge clk) begin
+    cross_ack <= request && (cross_ack || acknowledge);
+  end
+
   assign hold_input = state == HOLD_FIRST
                    || state == HOLD_SECOND
                    || (state == CHECK && idle)
