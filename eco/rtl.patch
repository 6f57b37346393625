--- a/rtl/fxrx_intf.sv
+++ b/rtl/fxrx_intf.sv
@@ -168,6 +168,7 @@
     .hit            (hit),
     .hit_group      (hit_group),
     .beat_valid     (beat_valid),
+    .beat_error     (beat_error),
     .verify_frames  (verify_frames),
     .miss_limit     (miss_limit),
     .clear_counters (clear_counters),
--- a/rtl/fxrx_lock.sv
+++ b/rtl/fxrx_lock.sv
@@ -10,6 +10,7 @@
   input  logic [CORR_OFFSETS-1:0]    hit,
   input  logic [1:0]                 hit_group,
   input  logic                       beat_valid,        // beat leaving the rotator
+  input  logic                       beat_error,        // its FEC error flag
   input  logic [1:0]                 verify_frames,
   input  logic [3:0]                 miss_limit,
   input  logic                       clear_counters,
@@ -53,11 +54,17 @@
 
   // FRAME BEAT COUNTER
   logic marker_beat;
+  logic marker_judged;
   logic last_beat;
 
   assign marker_beat = beat_valid && (frame_beat == '0);
   assign last_beat = beat_valid && (frame_beat == FRAME_BEAT_BITS'(FRAME_BEATS - 1));
 
+  // ERRORED MARKERS
+  // A marker that misses in a beat that the decoder flagged says nothing about
+  // the alignment, so it leaves the state and the counts as they are.
+  assign marker_judged = marker_beat && (slot_hit || !beat_error);
+
   // LIMITS
   logic [1:0] verify_target;
   logic [3:0] miss_target;
@@ -114,14 +121,14 @@
     end else begin
       case (state)
         VERIFY: begin
-          if (marker_beat && !slot_hit) begin
+          if (marker_judged && !slot_hit) begin
             state_next = HUNT;
-          end else if (marker_beat && ({1'b0, verify_count} + 3'd1 >= {1'b0, verify_target})) begin
+          end else if (marker_judged && ({1'b0, verify_count} + 3'd1 >= {1'b0, verify_target})) begin
             state_next = LOCKED;
           end
         end
         LOCKED: begin
-          if (marker_beat && !slot_hit && ({1'b0, miss_count} + 5'd1 >= {1'b0, miss_target})) begin
+          if (marker_judged && !slot_hit && ({1'b0, miss_count} + 5'd1 >= {1'b0, miss_target})) begin
             state_next = HUNT;
             lock_lost = 1'b1;
           end
@@ -194,10 +201,10 @@
     end else if (state == HUNT) begin
       verify_count <= '0;
       miss_count <= '0;
-    end else if (marker_beat && slot_hit) begin
+    end else if (marker_judged && slot_hit) begin
       verify_count <= (verify_count == 2'd3) ? verify_count : verify_count + 2'd1;
       miss_count <= '0;
-    end else if (marker_beat) begin
+    end else if (marker_judged) begin
       miss_count <= (miss_count == 4'd15) ? miss_count : miss_count + 4'd1;
     end
   end
