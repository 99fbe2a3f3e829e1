--- a/rtl/apb_bridge.sv
+++ b/rtl/apb_bridge.sv
@@ -98,9 +98,13 @@
   assign local_access   = paddr[11:3] == 9'b0;
   assign handshake_idle = ~request & ~acknowledge_sync & ~engaged_sync;
 
+  // A request leaves IDLE or WAIT only while its access phase stands at the launching edge, so the
+  // core side takes an address and data that the bus held in an access phase. APB holds the phase
+  // until pready and drops it only at an APB reset, whose retimed form arrives one edge behind
+  // presetn: in that edge a waiting access whose phase has dropped is not launched.
   assign respond_local = (state == IDLE) & access_phase & local_access;
   assign launch        = ((state == IDLE) & access_phase & ~local_access & handshake_idle) |
-                         ((state == WAIT) & handshake_idle);
+                         ((state == WAIT) & access_phase & handshake_idle);
   assign respond_core  = (state == REQUEST) & acknowledge_sync & core_alive_q;
 
   // A request left raised by an APB reset is dropped only once it has been acknowledged,
