--- a/rtl/flc_ingress.sv
+++ b/rtl/flc_ingress.sv
@@ -269,7 +269,7 @@
           if (open_q) begin
             send_data = error_record(ERR_CONFIG, beat_kind, beat[47:0]);
           end else begin
-            send_data = {REC_ANSWER, 12'd0, beat[47:16], 6'd0, beat[9:0]};
+            send_data = {REC_ANSWER, 12'd0, beat[47:0]};
           end
         end
         default: begin
--- a/rtl/flc_matcher.sv
+++ b/rtl/flc_matcher.sv
@@ -79,6 +79,7 @@
   logic [13:0] scan_column;
   logic        scan_saturated;
   logic        scan_zero;
+  logic        scan_eligible;
   logic [13:0] row_low;
   logic [13:0] row_high;
   logic [13:0] column_low;
@@ -138,6 +139,10 @@
     scan_column    <= group_item.column;
     scan_saturated <= group_item.saturated;
     scan_zero      <= group_item.zero_weight;
+    // Minimum group size: a group of fewer events neither joins nor
+    // opens a flash. Known before the scan, so the write enables gain
+    // one AND term only.
+    scan_eligible  <= group_item.count >= 32'(config_q.min_size);
   end
 
   // Bounds are formed one cycle after the start, well before the
@@ -346,10 +351,10 @@
       joined     <= 1'b0;
       opened     <= 1'b0;
     end else begin
-      write_join <= (s_valid & scan_group) ? match_wins : '0;
-      write_open <= (s_valid & scan_group & ~any_match) ? free_wins : '0;
-      joined     <= any_match;
-      opened     <= ~any_match & any_free;
+      write_join <= (s_valid & scan_group & scan_eligible) ? match_wins : '0;
+      write_open <= (s_valid & scan_group & scan_eligible & ~any_match) ? free_wins : '0;
+      joined     <= any_match & scan_eligible;
+      opened     <= ~any_match & any_free & scan_eligible;
     end
   end
 
@@ -360,7 +365,9 @@
   logic [9:0]   winner_lane;
   logic [9:0]   identifier;
   logic [15:0]  flash_first;
+  logic         no_flash;
   logic         unmatched;
+  logic         filtered;
   logic [127:0] group_record;
 
   always_comb begin
@@ -378,11 +385,13 @@
     end
   end
 
-  assign unmatched   = ~joined & ~opened;
-  assign identifier  = unmatched ? 10'd1023 : 10'(winner_slot) * 10'(LANES) + winner_lane;
+  assign no_flash    = ~joined & ~opened;
+  assign filtered    = ~scan_eligible;
+  assign unmatched   = no_flash & scan_eligible;
+  assign identifier  = no_flash ? 10'd1023 : 10'(winner_slot) * 10'(LANES) + winner_lane;
   assign flash_first = joined ? first_chain[LANES] : (opened ? scan_frame : 16'd0);
 
-  assign group_record[63:0]   = {REC_GROUP, scan_saturated, scan_zero, opened, unmatched, 8'd0,
+  assign group_record[63:0]   = {REC_GROUP, scan_saturated, scan_zero, opened, unmatched, filtered, 7'd0,
                                  scan_frame, scan_count};
   assign group_record[127:64] = {6'd0, identifier, flash_first, 4'd0, scan_row, scan_column};
 
@@ -470,7 +479,9 @@
       config_q.time_window  <= RESET_TIME_WINDOW;
       config_q.timeout      <= RESET_TIMEOUT;
       config_q.max_duration <= RESET_MAX_DURATION;
+      config_q.min_size     <= RESET_MIN_SIZE;
     end else begin
+      config_q.min_size     <= group_item.record[15:10];
       config_q.max_duration <= group_item.record[47:32];
       config_q.timeout      <= group_item.record[31:24];
       config_q.time_window  <= group_item.record[23:16];
--- a/rtl/flc_pkg.sv
+++ b/rtl/flc_pkg.sv
@@ -46,8 +46,10 @@
   localparam logic [7:0]  RESET_TIME_WINDOW  = 8'd2;
   localparam logic [7:0]  RESET_TIMEOUT      = 8'd3;
   localparam logic [15:0] RESET_MAX_DURATION = 16'd1000;
+  localparam logic [5:0]  RESET_MIN_SIZE     = 6'd0;
 
   typedef struct packed {
+    logic [5:0]  min_size;
     logic [15:0] max_duration;
     logic [7:0]  timeout;
     logic [7:0]  time_window;
--- a/rtl/flc_tap.sv
+++ b/rtl/flc_tap.sv
@@ -27,7 +27,7 @@
   localparam logic [3:0]  IR_BIST_CTRL   = 4'b1000;
   localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
   localparam logic [3:0]  IR_CAPTURE     = 4'b0101;
-  localparam logic [31:0] IDCODE_VALUE   = 32'h10F1_C001;
+  localparam logic [31:0] IDCODE_VALUE   = 32'h20F1_C001;
 
   localparam int STATUS_BITS = 4 + MACROS;
   localparam int DR_BITS     = STATUS_BITS > 32 ? STATUS_BITS : 32;
