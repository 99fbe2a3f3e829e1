--- a/rtl/framing_builder.sv
+++ b/rtl/framing_builder.sv
@@ -80,10 +80,14 @@
 
   // FRAME START
   // A Y frame owed after enable falls is taken from a buffered payload,
-  // or else sent at once as a fill frame.
+  // or else sent at once as a fill frame. A packet frame may also start in
+  // the cycle that ends the one before, so that a 2-word frame costs the
+  // stream no more than the reader's 8 cycles; the next frame's lane is
+  // then the complement of the ending frame's.
   assign timeout_reached = wait_cycles >= fill_timeout;
-  assign packet_start = state == BUILD_WAIT && geometry_legal && payload_ready
-                        && (enable || polarization);
+  assign packet_start = geometry_legal && payload_ready
+                        && (state == BUILD_WAIT && (enable || polarization)
+                            || frame_end && (enable || !polarization));
   assign fill_start = state == BUILD_WAIT && geometry_legal && !payload_ready
                       && polarization && (!enable || timeout_reached);
   assign frame_start = packet_start || fill_start;
@@ -122,7 +126,9 @@
           end
         end
         BUILD_PAYLOAD: begin
-          if (frame_end) begin
+          if (packet_start) begin
+            state <= BUILD_PRIME;
+          end else if (frame_end) begin
             state <= BUILD_WAIT;
           end else if (emit_payload && pilot_due) begin
             state <= BUILD_PILOT;
