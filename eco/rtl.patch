diff -ru a/rtl/ctx_parse.sv b/rtl/ctx_parse.sv
--- a/rtl/ctx_parse.sv
+++ b/rtl/ctx_parse.sv
@@ -7,6 +7,7 @@
   input  logic         rst,
   input  logic         test_en,
   input  logic         edit_enable,
+  input  logic         sdo_filter,
   input  logic         ds_valid,
   input  logic [65:0]  ds_block0,
   input  logic [65:0]  ds_block1,
@@ -251,6 +252,7 @@
     .rst                (rst),
     .test_en            (test_en),
     .step               (step),
+    .sdo_filter         (sdo_filter),
     .track_payload      (track_payload),
     .track_lane_low     (track_lane_low),
     .track_lane_high    (track_lane_high),
diff -ru a/rtl/ctx_ptp_parse.sv b/rtl/ctx_ptp_parse.sv
--- a/rtl/ctx_ptp_parse.sv
+++ b/rtl/ctx_ptp_parse.sv
@@ -7,6 +7,7 @@
   input  logic               rst,
   input  logic               test_en,
   input  logic               step,
+  input  logic               sdo_filter,
 
   input  logic [127:0]       track_payload,
   input  logic               track_lane_low,
@@ -327,7 +328,7 @@
         field_checksum[7:0] <= value[CHECKSUM + 1];
       end
       if (take[MESSAGE]) begin
-        field_event <= value[MESSAGE][3:2] == 2'b00;
+        field_event <= value[MESSAGE][3:2] == 2'b00 && !(sdo_filter && value[MESSAGE][7:4] != 4'd0);
       end
       for (int byte_index = 0; byte_index < 8; byte_index++) begin
         if (take[CORRECTION + byte_index]) begin
diff -ru a/rtl/ctx_regs.sv b/rtl/ctx_regs.sv
--- a/rtl/ctx_regs.sv
+++ b/rtl/ctx_regs.sv
@@ -14,6 +14,7 @@
   output logic [31:0]         reg_rdata,
   output logic [15:0]         am_period,
   output logic                edit_enable,
+  output logic                sdo_filter,
   input  logic [LANES-1:0]    lane_down,
   input  logic [LANES-1:0]    eb_error,
   input  logic [VLANES-1:0]   vl_block_lock,
@@ -203,7 +204,7 @@
           writable = 1'b1;
         end
         WORD_CONTROL: begin
-          read_value = {31'd0, edit_enable};
+          read_value = {30'd0, sdo_filter, edit_enable};
           writable = 1'b1;
         end
         WORD_AM_PERIOD: begin
@@ -235,6 +236,7 @@
     if (rst) begin
       scratch <= '0;
       edit_enable <= 1'b1;
+      sdo_filter <= 1'b1;
       am_period <= AM_PERIOD_DEFAULT;
     end else if (write_request) begin
       case (word)
@@ -243,6 +245,7 @@
         end
         WORD_CONTROL: begin
           edit_enable <= reg_wdata[0];
+          sdo_filter <= reg_wdata[1];
         end
         WORD_AM_PERIOD: begin
           am_period <= reg_wdata[15:0] < AM_PERIOD_LEAST ? AM_PERIOD_LEAST : reg_wdata[15:0];
diff -ru a/rtl/ctx_top.sv b/rtl/ctx_top.sv
--- a/rtl/ctx_top.sv
+++ b/rtl/ctx_top.sv
@@ -158,6 +158,7 @@
 
   // Parse, FCS check, edit and staging write queue
   logic         edit_enable;
+  logic         sdo_filter;
   logic         wq_valid;
   logic [255:0] wq_data;
   logic [7:0]   wq_sync;
@@ -171,6 +172,7 @@
     .rst         (core_rst),
     .test_en     (scan_en),
     .edit_enable (edit_enable),
+    .sdo_filter  (sdo_filter),
     .ds_valid    (ds_valid),
     .ds_block0   (ds_block0),
     .ds_block1   (ds_block1),
@@ -272,6 +274,7 @@
     .reg_rdata     (reg_rdata),
     .am_period     (am_period),
     .edit_enable   (edit_enable),
+    .sdo_filter    (sdo_filter),
     .lane_down     (lane_down),
     .eb_error      (eb_error),
     .vl_block_lock (vl_block_lock),
