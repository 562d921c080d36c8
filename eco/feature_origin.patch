diff --git a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
index f4f493f..5b21e96 100644
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -33,6 +33,7 @@ module cfg_regs #(
   // SETTINGS
   output logic [15:0] interval,
   output logic [4:0]  intra_threshold,
+  output logic        feature_origin,
   output logic        error_clear_toggle,
   output logic [6:0]  error_clear_mask,
 
@@ -63,7 +64,7 @@ module cfg_regs #(
   localparam logic [5:0] WORD_PASSES          = 6'h07;
   localparam logic [5:0] WORD_REQUESTS        = 6'h08;
 
-  localparam logic [31:0] IDENTITY = {16'h4B52, 8'h01, 8'(LANES)};
+  localparam logic [31:0] IDENTITY = {16'h4B52, 8'h02, 8'(LANES)};
 
   // Reset tree stage
   logic reset_local;
@@ -145,6 +146,7 @@ module cfg_regs #(
     if (reset_local) begin
       interval           <= 16'd30;
       intra_threshold    <= 5'd8;
+      feature_origin     <= 1'b0;
       error_clear_toggle <= 1'b0;
       error_clear_mask   <= 7'd0;
     end else if (write_fire) begin
@@ -158,6 +160,7 @@ module cfg_regs #(
       end
       if (write_word == WORD_INTRA_THRESHOLD && write_strobe[0]) begin
         intra_threshold <= write_value[4:0];
+        feature_origin  <= write_value[5];
       end
       if (write_word == WORD_ERROR && write_strobe[0]) begin
         error_clear_mask   <= write_value[6:0];
@@ -217,6 +220,7 @@ module cfg_regs #(
       end
       WORD_INTRA_THRESHOLD: begin
         read_value[4:0] = intra_threshold;
+        read_value[5]   = feature_origin;
       end
       WORD_STATUS: begin
         read_value[0]     = keyframe_seen_cfg;
diff --git a/rtl/kingklip_roi.sv b/rtl/kingklip_roi.sv
index dfde8f5..864a530 100644
--- a/rtl/kingklip_roi.sv
+++ b/rtl/kingklip_roi.sv
@@ -76,6 +76,8 @@ module kingklip_roi #(
   // SETTINGS AND STATUS
   logic [15:0] interval;
   logic [4:0]  intra_threshold;
+  logic        feature_origin;
+  logic        feature_origin_active;
   logic        error_clear_toggle;
   logic [6:0]  error_clear_mask;
   logic        keyframe_seen;
@@ -117,6 +119,7 @@ module kingklip_roi #(
     .rready              (cfg_rready),
     .interval            (interval),
     .intra_threshold     (intra_threshold),
+    .feature_origin      (feature_origin),
     .error_clear_toggle  (error_clear_toggle),
     .error_clear_mask    (error_clear_mask),
     .keyframe_seen       (keyframe_seen),
@@ -162,6 +165,7 @@ module kingklip_roi #(
     .reset                 (reset_core),
     .interval              (interval),
     .intra_threshold       (intra_threshold),
+    .feature_origin        (feature_origin),
     .error_clear_toggle    (error_clear_toggle),
     .error_clear_mask      (error_clear_mask),
     .field_open            (field_open),
@@ -185,6 +189,7 @@ module kingklip_roi #(
     .pass_start            (pass_start),
     .pass_active           (pass_active),
     .loads_held            (loads_held),
+    .feature_origin_active (feature_origin_active),
     .keyframe_seen         (keyframe_seen),
     .request_outstanding   (request_outstanding),
     .maps_pending          (maps_pending),
@@ -353,6 +358,7 @@ module kingklip_roi #(
   ) u_roi_sampler (
     .clk                  (clk_core),
     .reset                (reset_core),
+    .feature_origin       (feature_origin_active),
     .next_valid           (next_valid),
     .next_ready           (next_ready),
     .next_index           (next_index),
diff --git a/rtl/roi_sampler.sv b/rtl/roi_sampler.sv
index c14be1b..8474599 100644
--- a/rtl/roi_sampler.sv
+++ b/rtl/roi_sampler.sv
@@ -4,6 +4,7 @@ module roi_sampler #(
 ) (
   input  logic        clk,
   input  logic        reset,
+  input  logic        feature_origin,    // 1: a feature sits at its cell's corner
 
   // TRACKS
   input  logic        next_valid,
@@ -263,6 +264,9 @@ module roi_sampler #(
   logic [14:0] wait_x_offset;                // (x - 256) >> 1, signed
   logic [14:0] wait_y_offset;
   logic [3:0]  wait_flags;
+  logic [14:0] half_position;                // 0 when features sit at the corner
+
+  assign half_position = feature_origin ? 15'd0 : 15'd128;
 
   always_ff @(posedge clk) begin
     if (reset_local) begin
@@ -274,8 +278,8 @@ module roi_sampler #(
 
   always_ff @(posedge clk) begin
     if (displacement_valid) begin
-      wait_x_offset <= {1'b0, request_x} - 15'd128;
-      wait_y_offset <= {1'b0, request_y} - 15'd128;
+      wait_x_offset <= {1'b0, request_x} - half_position;
+      wait_y_offset <= {1'b0, request_y} - half_position;
       wait_flags <= request_flags;
     end
   end
diff --git a/rtl/scheduler.sv b/rtl/scheduler.sv
index a901e7e..557c513 100644
--- a/rtl/scheduler.sv
+++ b/rtl/scheduler.sv
@@ -6,6 +6,7 @@ module scheduler (
   // SETTINGS
   input  logic [15:0] interval,
   input  logic [4:0]  intra_threshold,
+  input  logic        feature_origin,
   input  logic        error_clear_toggle,
   input  logic [6:0]  error_clear_mask,
 
@@ -33,6 +34,7 @@ module scheduler (
   output logic        pass_start,
   output logic        pass_active,
   output logic        loads_held,
+  output logic        feature_origin_active,
 
   // STATUS
   output logic        keyframe_seen,
@@ -108,12 +110,14 @@ module scheduler (
   // of register-to-register paths only.
   logic [15:0] interval_core;
   logic [4:0]  intra_threshold_core;
+  logic        feature_origin_core;
   logic        error_clear_toggle_core;
   logic [6:0]  error_clear_mask_core;
 
   always_ff @(posedge clk) begin
     interval_core           <= interval;
     intra_threshold_core    <= intra_threshold;
+    feature_origin_core     <= feature_origin;
     error_clear_toggle_core <= error_clear_toggle;
     error_clear_mask_core   <= error_clear_mask;
   end
@@ -130,6 +134,16 @@ module scheduler (
     end
   end
 
+  // The sampler reads the origin between passes only, so that a write during
+  // a pass takes effect when the pass ends and no pass mixes the two
+  always_ff @(posedge clk) begin
+    if (reset_local) begin
+      feature_origin_active <= 1'b0;
+    end else if (!pass_active) begin
+      feature_origin_active <= feature_origin_core;
+    end
+  end
+
   // FIELD COUNTS
   logic        plain_done;
   logic [15:0] fields_next;
