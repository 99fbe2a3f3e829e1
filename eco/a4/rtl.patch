--- a/rtl/apb_bridge.sv
+++ b/rtl/apb_bridge.sv
@@ -16,7 +16,7 @@
   output logic        error,
 
   // request to the core side
-  output logic        request,
+  output logic        core_request,
   output logic [9:0]  request_address,
   output logic        request_write,
   output logic [31:0] request_wdata,
@@ -36,7 +36,7 @@
     WAIT,                               // previous handshake not yet seen idle
     REQUEST,
     RESPOND,
-    CONFIRM                             // check that the core stayed up through the response
+    CONFIRM                             // one cycle after a core response
   } bridge_state_t;
 
   // CORE SIDE VIEW
@@ -86,6 +86,7 @@
 
   // ACCESS DECODE
   bridge_state_t state;
+  logic request;
   logic access_phase;
   logic local_access;
   logic handshake_idle;
@@ -154,9 +155,7 @@
           state   <= local_q ? IDLE : CONFIRM;
         end
         CONFIRM: begin
-          // If rst_n fell during the response, ready was withheld and the core side will
-          // take the still-raised request again after its reset.
-          state <= core_alive_q ? IDLE : REQUEST;
+          state <= IDLE;
         end
         default: begin
           state <= IDLE;
@@ -173,14 +172,20 @@
       request <= 1'b0;
     end else if (launch && !reset) begin
       request <= 1'b1;
-    end else if (drain_done || (state == CONFIRM && core_alive_q && !reset)) begin
+    end else if (drain_done || respond_core) begin
       request <= 1'b0;
     end
   end
 
-  // A core response is shown only while the core is up, so none completes during a core reset.
-  assign ready = ready_q & (local_q | core_alive);
-  assign error = error_q & ready;
+  // The request falls at the edge that registers the answer, and the core side sees it only while
+  // the bridge's view of the core reset is released, which rst_n clears at once and which rises
+  // two edges after rst_n does. An answered access is then never taken again, even where rst_n
+  // fell in the cycle before its answer edge: the core side, out of reset within that cycle,
+  // finds the request low. Ready and error come straight from their registers, so the requester
+  // and the bridge see the same answer whatever rst_n does.
+  assign core_request = request & core_reset_released;
+  assign ready = ready_q;
+  assign error = error_q & ready_q;
 
   // REQUEST HOLD
   logic request_clk;
--- a/rtl/modulator.sv
+++ b/rtl/modulator.sv
@@ -85,7 +85,7 @@
   assign apb_pslverr    = bridge_error & apb_port_open;
 
   // APB BRIDGE
-  logic        request;
+  logic        core_request;
   logic [9:0]  request_address;
   logic        request_write;
   logic [31:0] request_wdata;
@@ -108,7 +108,7 @@
     .prdata          (apb_prdata),
     .ready           (bridge_ready),
     .error           (bridge_error),
-    .request         (request),
+    .core_request    (core_request),
     .request_address (request_address),
     .request_write   (request_write),
     .request_wdata   (request_wdata),
@@ -129,7 +129,7 @@
     .clk             (clk),
     .reset           (core_reset),
     .test_mode       (test_mode),
-    .request         (request),
+    .request         (core_request),
     .request_address (request_address),
     .request_write   (request_write),
     .request_wdata   (request_wdata),
