diff -ru a/rtl/dpe.sv b/rtl/dpe.sv
--- a/rtl/dpe.sv
+++ b/rtl/dpe.sv
@@ -91,6 +91,7 @@
   logic        input_sat;
   logic        output_sat;
   logic        marker_err;
+  logic        load_open;
   logic        tbl_req;
   logic        tbl_write;
   logic [6:0]  tbl_addr;
@@ -118,6 +119,8 @@
     .input_sat            (input_sat),
     .output_sat           (output_sat),
     .marker_err           (marker_err),
+    .cube_valid           (cube_rd_valid),
+    .load_open            (load_open),
     .tbl_req              (tbl_req),
     .tbl_write            (tbl_write),
     .tbl_addr             (tbl_addr),
@@ -203,6 +206,7 @@
     .tbl_wdata (tbl_wdata),
     .tbl_ack   (tbl_ack),
     .tbl_rdata (tbl_rdata),
+    .load_open (load_open),
     .fft_idle  (fft_idle)
   );
 
diff -ru a/rtl/dpe_csr.sv b/rtl/dpe_csr.sv
--- a/rtl/dpe_csr.sv
+++ b/rtl/dpe_csr.sv
@@ -21,7 +21,7 @@
   input  logic [31:0] cross_rdata
 );
 
-  localparam logic [31:0] IDENTITY = 32'h4450_4501;
+  localparam logic [31:0] IDENTITY = 32'h4450_4502;
 
   typedef enum logic [1:0] {
     READY,
diff -ru a/rtl/dpe_csr_core.sv b/rtl/dpe_csr_core.sv
--- a/rtl/dpe_csr_core.sv
+++ b/rtl/dpe_csr_core.sv
@@ -21,6 +21,8 @@
   input  logic        input_sat,
   input  logic        output_sat,
   input  logic        marker_err,
+  input  logic        cube_valid,
+  input  logic        load_open,
   // table access
   output logic        tbl_req,
   output logic        tbl_write,
@@ -47,9 +49,9 @@
   logic        respond;
   logic        finish;
   logic        idle;
-  logic [4:1]  sticky;
-  logic [4:1]  set;
-  logic [4:1]  clear;
+  logic [5:1]  sticky;
+  logic [5:1]  set;
+  logic [5:1]  clear;
   logic        drop;
   logic        command_table;
   logic        command_write;
@@ -91,7 +93,7 @@
       command_data <= cross_wdata;
     end
     if (respond) begin
-      cross_rdata <= command_table ? tbl_rdata : {27'b0, sticky, idle};
+      cross_rdata <= command_table ? tbl_rdata : {26'b0, sticky, idle};
     end
   end
 
@@ -178,8 +180,9 @@
                    || (state == TABLE && command_write);
 
   // STATUS sticky bits, a set wins over a clear
-  assign set = {marker_err, drop, output_sat, input_sat};
-  assign clear = (state == EXECUTE && !command_table && command_write) ? command_data[4:1] : 4'b0;
+  // a cube word offered while the load slot is neither free nor loading
+  assign set = {cube_valid && !load_open, marker_err, drop, output_sat, input_sat};
+  assign clear = (state == EXECUTE && !command_table && command_write) ? command_data[5:1] : 5'b0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ru a/rtl/dpe_fft.sv b/rtl/dpe_fft.sv
--- a/rtl/dpe_fft.sv
+++ b/rtl/dpe_fft.sv
@@ -28,6 +28,7 @@
   input  logic [31:0]  tbl_wdata,
   output logic         tbl_ack,
   output logic [31:0]  tbl_rdata,
+  output logic         load_open,
   output logic         fft_idle
 );
 
@@ -103,6 +104,7 @@
     .ld_shift         (ld_shift),
     .ld_frame         (ld_frame),
     .load_slot        (load_slot),
+    .load_open        (load_open),
     .load_banks       (load_banks),
     .load_pops        (load_pops),
     .read_valid       (read_valid),
diff -ru a/rtl/dpe_seq.sv b/rtl/dpe_seq.sv
--- a/rtl/dpe_seq.sv
+++ b/rtl/dpe_seq.sv
@@ -7,6 +7,7 @@
   input  logic [7:0]  ld_shift,
   input  logic        ld_frame,
   output logic [1:0]  load_slot,
+  output logic        load_open,
   input  logic [7:0]  load_banks,
   input  logic [7:0]  load_pops,
   output logic        read_valid,
@@ -102,6 +103,7 @@
 
   assign drained = (drain_count == '0);
   assign slot_open = (slot_state[load_pointer] == FREE) || (slot_state[load_pointer] == LOADING);
+  assign load_open = slot_open;
 
   // a bin's last sample closes the slot one cycle later, when it leaves the load register
   always_ff @(posedge clk or negedge rst_n) begin
