diff --git a/rtl/dac_registers.sv b/rtl/dac_registers.sv
index 293e1de..37542a3 100644
--- a/rtl/dac_registers.sv
+++ b/rtl/dac_registers.sv
@@ -2,6 +2,7 @@
 module dac_registers (
   input  logic            clk,
   input  logic            reset,
+  input  logic            offset,           // CTRL.OFFSET: samples in offset binary
   input  logic [3:0][47:0] lane_data,
   input  logic [3:0]      lane_valid,
   input  logic [3:0]      lane_frame,
@@ -10,13 +11,26 @@ module dac_registers (
   output logic [3:0]      dac_frame
 );
 
+  // Each lane gives four 12-bit samples in two's complement. With OFFSET set, bit 11 of every
+  // sample is inverted in front of the registers, which gives offset binary (value + 2048), so
+  // that dac_data still comes straight from registers.
+  localparam logic [47:0] SIGN_BITS = {4{1'b1, 11'b0}};
+
+  logic [3:0][47:0] sample_data;
+
+  always_comb begin
+    for (int lane = 0; lane < 4; lane++) begin
+      sample_data[lane] = lane_data[lane] ^ ({48{offset}} & SIGN_BITS);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       dac_data  <= '0;
       dac_valid <= '0;
       dac_frame <= '0;
     end else begin
-      dac_data  <= lane_data;
+      dac_data  <= sample_data;
       dac_valid <= lane_valid;
       dac_frame <= lane_frame;
     end
diff --git a/rtl/modulator.sv b/rtl/modulator.sv
index eaeba20..15c0008 100644
--- a/rtl/modulator.sv
+++ b/rtl/modulator.sv
@@ -146,6 +146,7 @@ module modulator (
   // REGISTER FILE
   logic             ctrl_enable;
   logic             ctrl_swap;
+  logic             ctrl_offset;
   logic             framing_idle;
   logic [3:0]       lane_idle;
   logic [1:0]       geometry_ok;
@@ -170,6 +171,7 @@ module modulator (
     .response_error    (response_error),
     .ctrl_enable       (ctrl_enable),
     .ctrl_swap         (ctrl_swap),
+    .ctrl_offset       (ctrl_offset),
     .framing_idle      (framing_idle),
     .lane_idle         (lane_idle),
     .geometry_ok       (geometry_ok),
@@ -201,6 +203,7 @@ module modulator (
   dac_registers u_dac_registers (
     .clk        (clk),
     .reset      (core_reset),
+    .offset     (ctrl_offset),
     .lane_data  (lane_out_data),
     .lane_valid (lane_out_valid),
     .lane_frame (lane_out_frame),
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index e6b2f2c..96ecb77 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -16,6 +16,7 @@ module register_file (
   // control and status
   output logic            ctrl_enable,
   output logic            ctrl_swap,
+  output logic            ctrl_offset,
   input  logic            framing_idle,
   input  logic [3:0]      lane_idle,
   input  logic [1:0]      geometry_ok,
@@ -135,9 +136,11 @@ module register_file (
   assign config_open      = ~ctrl_enable & status[0];
   assign register_present = target_ctrl | target_status | target_framing | (|target_lane);
 
+  // A write that changes SWAP or OFFSET is taken only while the block is disabled and idle, so a
+  // write that clears ENABLE and leaves both as they are is always taken.
   assign ctrl_refused = target_ctrl & cfg_write &
                         ((cfg_wdata[0] & ~(&status[2:1])) |
-                         ((cfg_wdata[1] ^ ctrl_swap) & ~config_open));
+                         (((cfg_wdata[1] ^ ctrl_swap) | (cfg_wdata[2] ^ ctrl_offset)) & ~config_open));
 
   assign refused = ~register_present |
                    (cfg_write & read_only) |
@@ -155,6 +158,7 @@ module register_file (
       lane_cfg_valid    <= '0;
       ctrl_enable       <= 1'b0;
       ctrl_swap         <= 1'b0;
+      ctrl_offset       <= 1'b0;
       refused_q         <= 1'b0;
       response_valid    <= 1'b0;
     end else begin
@@ -167,6 +171,7 @@ module register_file (
       if (stage[0] && target_ctrl && cfg_write && !refused) begin
         ctrl_enable <= cfg_wdata[0];
         ctrl_swap   <= cfg_wdata[1];
+        ctrl_offset <= cfg_wdata[2];
       end
       response_valid <= stage[READ_WAIT];
     end
@@ -177,7 +182,7 @@ module register_file (
   logic [31:0] read_data;
 
   always_comb begin
-    read_data = ({32{target_ctrl}} & {30'b0, ctrl_swap, ctrl_enable}) |
+    read_data = ({32{target_ctrl}} & {29'b0, ctrl_offset, ctrl_swap, ctrl_enable}) |
                 ({32{target_status}} & {29'b0, status}) |
                 ({32{target_framing}} & framing_cfg_rdata);
     for (int n = 0; n < 4; n++) begin
