diff --git a/rtl/feature_store.sv b/rtl/feature_store.sv
index 49fbb7a..e5912ce 100644
--- a/rtl/feature_store.sv
+++ b/rtl/feature_store.sv
@@ -13,7 +13,7 @@ module feature_store #(
   input  logic                 feat_tlast,
 
   // SCHEDULER
-  input  logic [3:0]           maps_pending,
+  input  logic                 map_expected,
   input  logic                 loads_blocked,
   output logic                 map_done,
   output logic                 error_map_short,
@@ -50,7 +50,7 @@ module feature_store #(
 
   assign take = feat_tvalid && feat_tready;
   assign first_beat = beat_count == 12'd0 && !map_long;
-  assign drop_beat = first_beat ? maps_pending == 4'd0 : map_drop;
+  assign drop_beat = first_beat ? !map_expected : map_drop;
   assign last_beat = beat_count == 12'(LAST_BEAT);
 
   always_ff @(posedge clk) begin
@@ -75,8 +75,8 @@ module feature_store #(
       error_map_unexpected <= 1'b0;
       if (take) begin
         if (first_beat) begin
-          map_drop <= maps_pending == 4'd0;
-          error_map_unexpected <= maps_pending == 4'd0;
+          map_drop <= !map_expected;
+          error_map_unexpected <= !map_expected;
         end
         if (feat_tlast) begin
           beat_count <= '0;
diff --git a/rtl/kingklip_roi.sv b/rtl/kingklip_roi.sv
index 864a530..31c598b 100644
--- a/rtl/kingklip_roi.sv
+++ b/rtl/kingklip_roi.sv
@@ -84,7 +84,8 @@ module kingklip_roi #(
   logic        pass_active;
   logic        loads_held;
   logic        loads_blocked;
-  logic        field_waiting;
+  logic        motion_idle;
+  logic        map_expected;
   logic        request_outstanding;
   logic [3:0]  maps_pending;
   logic [3:0]  lists_pending;
@@ -154,8 +155,9 @@ module kingklip_roi #(
   logic        pass_start;
   logic        pass_done;
 
+  // An edge on which the motion port was ready and offered no beat
   always_ff @(posedge clk_core) begin
-    field_waiting <= mv_tvalid;
+    motion_idle <= mv_tready & !mv_tvalid;
   end
 
   assign loads_blocked = pass_active | loads_held;
@@ -185,7 +187,7 @@ module kingklip_roi #(
     .intra_valid           (intra_valid),
     .intra_share           (intra_share),
     .pass_done             (pass_done),
-    .field_waiting         (field_waiting),
+    .motion_idle           (motion_idle),
     .pass_start            (pass_start),
     .pass_active           (pass_active),
     .loads_held            (loads_held),
@@ -193,6 +195,7 @@ module kingklip_roi #(
     .keyframe_seen         (keyframe_seen),
     .request_outstanding   (request_outstanding),
     .maps_pending          (maps_pending),
+    .map_expected          (map_expected),
     .lists_pending         (lists_pending),
     .errors                (errors),
     .cause                 (cause),
@@ -325,7 +328,7 @@ module kingklip_roi #(
     .feat_tvalid          (feat_tvalid),
     .feat_tready          (feat_tready),
     .feat_tlast           (feat_tlast),
-    .maps_pending         (maps_pending),
+    .map_expected         (map_expected),
     .loads_blocked        (loads_blocked),
     .map_done             (map_done),
     .error_map_short      (error_map_short),
diff --git a/rtl/scheduler.sv b/rtl/scheduler.sv
index 557c513..36a2e69 100644
--- a/rtl/scheduler.sv
+++ b/rtl/scheduler.sv
@@ -28,7 +28,7 @@ module scheduler (
   input  logic        intra_valid,
   input  logic [4:0]  intra_share,
   input  logic        pass_done,
-  input  logic        field_waiting,         // mv_tvalid, registered
+  input  logic        motion_idle,           // mv_tready high, mv_tvalid low, registered
 
   // PASS CONTROL
   output logic        pass_start,
@@ -40,6 +40,7 @@ module scheduler (
   output logic        keyframe_seen,
   output logic        request_outstanding,
   output logic [3:0]  maps_pending,
+  output logic        map_expected,
   output logic [3:0]  lists_pending,
   output logic [6:0]  errors,
   output logic [3:0]  cause,
@@ -68,6 +69,10 @@ module scheduler (
   logic [3:0] lists_pending_next;
 
   assign key_open = field_open & field_open_key;
+
+  // A map's first beat is judged on the edge after a keyframe's first beat
+  // too, before that keyframe reaches the count
+  assign map_expected = (maps_pending != 4'd0) | key_open;
   assign map_end = map_done | error_map_short;
   assign map_valid_next = map_end ? map_done : map_valid;
 
@@ -244,15 +249,16 @@ module scheduler (
   end
 
   // LOADS AFTER A PASS
-  // A field that waited on the pass opens before any waiting map or list is
-  // taken, so that a keyframe's loads count for it. Otherwise its map could
-  // meet a count of zero on the same edge and be dropped.
+  // Maps and lists stay held until the motion port has taken a field's first
+  // beat or stood ready for an edge with none offered. A keyframe that the
+  // decoder offers when its ready rises then counts before its loads, which
+  // are otherwise judged on its own edge and dropped.
   always_ff @(posedge clk) begin
     if (reset) begin
       loads_held <= 1'b0;
     end else if (pass_active && pass_done) begin
-      loads_held <= field_waiting;
-    end else if (field_open) begin
+      loads_held <= 1'b1;
+    end else if (field_open || motion_idle) begin
       loads_held <= 1'b0;
     end
   end
