--- a/rtl/framing_builder.sv
+++ b/rtl/framing_builder.sv
@@ -19,6 +19,7 @@
   output logic        packet_start,
   output logic        frame_start,
   input  logic        window_ready,
+  input  logic        window_ready_next,
   input  logic [39:0] symbols,
   output logic        payload_step,
   output logic        advance,
@@ -98,7 +99,9 @@
 
   // FRAME STATE
   // A packet frame holds its header until the gearbox window is full, so
-  // that the frame leaves one word a cycle with no gap.
+  // that the frame leaves one word a cycle with no gap. The header may go
+  // out in the cycle that fills the window, since no payload word leaves
+  // before the next one.
   always_ff @(posedge clk) begin
     if (reset) begin
       state <= BUILD_WAIT;
@@ -112,7 +115,7 @@
           end
         end
         BUILD_PRIME: begin
-          if (window_ready) begin
+          if (window_ready_next) begin
             state <= BUILD_HEADER;
           end
         end
--- a/rtl/framing_gearbox.sv
+++ b/rtl/framing_gearbox.sv
@@ -7,6 +7,7 @@
   input  logic        advance,
   input  logic        step,             // a payload lane word leaves the window
   output logic        ready,
+  output logic        ready_next,       // ready now, or full at the next edge with no step
   input  logic        queue_valid,
   input  logic        queue_last,
   input  logic [63:0] queue_data,
@@ -43,6 +44,7 @@
   assign fill_high = available && (shift || (!step && loaded == 2'd1));
   assign queue_pop = (fill_low || fill_high) && !zero_fill;
   assign ready = loaded == 2'd2;
+  assign ready_next = ready || (loaded == 2'd1 && available);
 
   always_ff @(posedge clk) begin
     if (reset || frame_start) begin
--- a/rtl/framing_stream.sv
+++ b/rtl/framing_stream.sv
@@ -54,6 +54,7 @@
   logic        queue_pop;
 
   logic        window_ready;
+  logic        window_ready_next;
   logic        payload_step;
   logic        advance;
   logic [39:0] symbols;
@@ -116,6 +117,7 @@
     .advance     (advance),
     .step        (payload_step),
     .ready       (window_ready),
+    .ready_next  (window_ready_next),
     .queue_valid (queue_valid),
     .queue_last  (queue_last),
     .queue_data  (queue_data),
@@ -143,6 +145,7 @@
     .packet_start      (packet_start),
     .frame_start       (frame_start),
     .window_ready      (window_ready),
+    .window_ready_next (window_ready_next),
     .symbols           (symbols),
     .payload_step      (payload_step),
     .advance           (advance),
