diff -ru a/rtl/jute_rsp.sv b/rtl/jute_rsp.sv
--- a/rtl/jute_rsp.sv	2026-12-21 19:20:28.397400485 +0000
+++ b/rtl/jute_rsp.sv	2026-12-21 19:20:30.567755665 +0000
@@ -93,6 +93,8 @@
   logic        event_frame_done;
   logic        event_frame_error;
   logic        event_overrun;
+  logic        event_detections_dropped;
+  logic        list_dropped;
 
   // Input side
   logic        frame_accept;
@@ -226,6 +228,7 @@
     .results_pending     (results_pending),
     .results_done        (results_done),
     .tracker_done        (tracker_done),
+    .list_dropped        (list_dropped),
     .core_up             (core_up),
     .status_frame_active (status_frame_active),
     .engine_busy         (engine_busy),
@@ -233,6 +236,7 @@
     .event_frame_done    (event_frame_done),
     .event_frame_error   (event_frame_error),
     .event_overrun       (event_overrun),
+    .event_detections_dropped (event_detections_dropped),
     .clutter_clock_enable (clutter_clock_enable),
     .image_clock_enable  (image_clock_enable),
     .map_clock_enable    (map_clock_enable),
@@ -536,6 +540,7 @@
     .detection_range (detection_range),
     .detection_beam  (detection_beam),
     .list_count      (list_count),
+    .list_dropped    (list_dropped),
     .assoc_index     (assoc_index),
     .assoc_range     (assoc_range),
     .assoc_beam      (assoc_beam),
@@ -722,6 +727,7 @@
     .event_frame_done       (event_frame_done),
     .event_frame_error      (event_frame_error),
     .event_overrun          (event_overrun),
+    .event_detections_dropped (event_detections_dropped),
     .cfg_enable             (cfg_enable),
     .cfg_snapshots          (cfg_snapshots),
     .cfg_beams32            (cfg_beams32),
diff -ru a/rtl/rsp_detlist.sv b/rtl/rsp_detlist.sv
--- a/rtl/rsp_detlist.sv	2026-12-21 19:20:28.397705296 +0000
+++ b/rtl/rsp_detlist.sv	2026-12-21 19:20:28.619944988 +0000
@@ -17,6 +17,7 @@
   input  logic [4:0]  detection_beam,
 
   output logic [4:0]  list_count,
+  output logic        list_dropped,
 
   input  logic [3:0]  assoc_index,
   output logic [5:0]  assoc_range,
@@ -80,6 +81,22 @@
     end
   end
 
+  // A maximum offered to a full list displaces the weakest entry or is dropped itself. Either way the first one of
+  // a pass is reported, and the flag keeps later ones quiet until the next pass_start.
+  logic dropped;
+
+  always_ff @(posedge gated_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      dropped <= 1'b0;
+    end else if (pass_start) begin
+      dropped <= 1'b0;
+    end else if (insert_valid && list_count == 5'd16) begin
+      dropped <= 1'b1;
+    end
+  end
+
+  assign list_dropped = insert_valid && list_count == 5'd16 && !dropped;
+
   // insertion
   always_ff @(posedge gated_clk) begin
     if (insert_valid) begin
diff -ru a/rtl/rsp_frame_ctrl.sv b/rtl/rsp_frame_ctrl.sv
--- a/rtl/rsp_frame_ctrl.sv	2026-12-21 19:20:28.397768986 +0000
+++ b/rtl/rsp_frame_ctrl.sv	2026-12-21 19:20:28.621148462 +0000
@@ -53,6 +53,7 @@
   input  logic        results_pending,
   input  logic        results_done,
   input  logic        tracker_done,
+  input  logic        list_dropped,
 
   output logic        core_up,
   output logic        status_frame_active,
@@ -61,6 +62,7 @@
   output logic        event_frame_done,
   output logic        event_frame_error,
   output logic        event_overrun,
+  output logic        event_detections_dropped,
 
   output logic        clutter_clock_enable,
   output logic        image_clock_enable,
@@ -271,22 +273,27 @@
   logic frame_done_hold;
   logic frame_error_hold;
   logic overrun_hold;
+  logic dropped_hold;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       frame_done_hold <= 1'b0;
       frame_error_hold <= 1'b0;
       overrun_hold <= 1'b0;
+      dropped_hold <= 1'b0;
       event_frame_done <= 1'b0;
       event_frame_error <= 1'b0;
       event_overrun <= 1'b0;
+      event_detections_dropped <= 1'b0;
     end else begin
       frame_done_hold <= results_done;
       frame_error_hold <= frame_error;
       overrun_hold <= overrun;
+      dropped_hold <= list_dropped;
       event_frame_done <= results_done || frame_done_hold;
       event_frame_error <= frame_error || frame_error_hold;
       event_overrun <= overrun || overrun_hold;
+      event_detections_dropped <= list_dropped || dropped_hold;
     end
   end
 
diff -ru a/rtl/rsp_regs.sv b/rtl/rsp_regs.sv
--- a/rtl/rsp_regs.sv	2026-12-21 19:20:28.397946607 +0000
+++ b/rtl/rsp_regs.sv	2026-12-21 19:20:28.624423832 +0000
@@ -25,6 +25,7 @@
   input  logic        event_frame_done,
   input  logic        event_frame_error,
   input  logic        event_overrun,
+  input  logic        event_detections_dropped,
 
   output logic        cfg_enable,
   output logic [6:0]  cfg_snapshots,
@@ -55,7 +56,7 @@
   localparam logic [15:2] TRK_MISS    = 14'd11;
   localparam logic [15:2] FRAME_COUNT = 14'd12;
 
-  localparam logic [31:0] ID_VALUE = {16'h4A52, 8'd1, 4'd0, 4'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4A52, 8'd2, 4'd0, 4'(LANES)};
 
   // Write decode
   logic ctrl_hit;
@@ -95,8 +96,8 @@
 
   // Next values
   logic        enable_next;
-  logic [2:0]  irq_enable;
-  logic [2:0]  irq_enable_next;
+  logic [3:0]  irq_enable;
+  logic [3:0]  irq_enable_next;
   logic [6:0]  snapshots_next;
   logic        beams32_next;
   logic [3:0]  clutter_shift_next;
@@ -108,7 +109,7 @@
   logic [3:0]  max_misses_next;
 
   assign enable_next        = (ctrl_hit && register_write_strobe[0]) ? register_write_data[0] : cfg_enable;
-  assign irq_enable_next    = (irq_enable_hit && register_write_strobe[0]) ? register_write_data[2:0] : irq_enable;
+  assign irq_enable_next    = (irq_enable_hit && register_write_strobe[0]) ? register_write_data[3:0] : irq_enable;
   assign snapshots_next     = (frame_cfg_hit && register_write_strobe[0]) ? snapshots_written : cfg_snapshots;
   assign beams32_next       = (frame_cfg_hit && register_write_strobe[1]) ? register_write_data[8] : cfg_beams32;
   assign clutter_shift_next = (frame_cfg_hit && register_write_strobe[2]) ? register_write_data[19:16] : cfg_clutter_shift;
@@ -142,7 +143,7 @@
   always_ff @(posedge config_clk) begin
     if (!rst_n) begin
       cfg_enable        <= 1'b0;
-      irq_enable        <= 3'd0;
+      irq_enable        <= 4'd0;
       cfg_snapshots     <= 7'd8;
       cfg_beams32       <= 1'b1;
       cfg_clutter_shift <= 4'd4;
@@ -168,22 +169,22 @@
   end
 
   // Interrupt status; an event in the cycle of a clearing write keeps its bit
-  logic [2:0] irq_status;
-  logic [2:0] irq_status_next;
-  logic [2:0] irq_events;
-  logic [2:0] irq_clear;
+  logic [3:0] irq_status;
+  logic [3:0] irq_status_next;
+  logic [3:0] irq_events;
+  logic [3:0] irq_clear;
 
-  assign irq_events      = {event_overrun, event_frame_error, event_frame_done};
-  assign irq_clear       = (irq_status_hit && register_write_strobe[0]) ? register_write_data[2:0] : 3'd0;
+  assign irq_events      = {event_detections_dropped, event_overrun, event_frame_error, event_frame_done};
+  assign irq_clear       = (irq_status_hit && register_write_strobe[0]) ? register_write_data[3:0] : 4'd0;
   assign irq_status_next = irq_events | (irq_status & ~irq_clear);
 
   always_ff @(posedge aclk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_status <= 3'd0;
+      irq_status <= 4'd0;
       irq       <= 1'b0;
     end else begin
       irq_status <= irq_status_next;
-      irq        <= (irq_status & irq_enable) != 3'd0;
+      irq        <= (irq_status & irq_enable) != 4'd0;
     end
   end
 
@@ -199,8 +200,8 @@
       ID:          register_read_data = ID_VALUE;
       CTRL:        register_read_data = {31'd0, enable_next};
       STATUS:      register_read_data = {27'd0, status_bits};
-      IRQ_STATUS:  register_read_data = {29'd0, irq_status_next};
-      IRQ_ENABLE:  register_read_data = {29'd0, irq_enable_next};
+      IRQ_STATUS:  register_read_data = {28'd0, irq_status_next};
+      IRQ_ENABLE:  register_read_data = {28'd0, irq_enable_next};
       FRAME_CFG:   register_read_data = {12'd0, clutter_shift_next, 7'd0, beams32_next, 1'b0, snapshots_next};
       CFAR_CFG:    register_read_data = {24'd0, scale_next};
       TRK_GATE:    register_read_data = {16'd0, gate_next};
