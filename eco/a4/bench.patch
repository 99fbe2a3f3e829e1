--- a/tb/modulator_tb.sv
+++ b/tb/modulator_tb.sv
@@ -221,7 +221,10 @@
   // Runs late in each clk period: the values seen here are those at the coming edge.
   function automatic void sample_ports();
     for (int s = 0; s < 2; s++) begin
-      if (reset_checks_armed && !rst_n && stream_ready[s] !== 1'b0) begin
+      // A sample in the time step in which rst_n falls can run before the tready gate follows it,
+      // so that step is left out here. The reset tasks check the gate 1 ps after the fall.
+      if (reset_checks_armed && !rst_n && $realtime > core_reset_fall_time
+          && stream_ready[s] !== 1'b0) begin
         fail($sformatf("s%0d_axis_tready is %b while rst_n is low", s, stream_ready[s]));
       end
       handshake[s] = stream_valid[s] && stream_ready[s] === 1'b1;
@@ -429,6 +432,66 @@
     end
   endtask
 
+  // APB ANSWER TIMING
+  // apb_pready and apb_pslverr come from pclk registers, so each change falls on a rising edge of
+  // pclk, apart from their fall with presetn. The core reset answer phase counts these faults for
+  // each case, and in every other test each one is an error.
+  bit    answer_phase_active;
+  int    answer_changes;
+  string answer_first_change;
+  int    answer_strays;
+  string answer_first_stray;
+
+  function automatic bit on_pclk_edge(realtime moment);
+    real since_phase;
+    real from_edge;
+    since_phase = moment - pclk_phase;
+    from_edge = since_phase - PCLK_PERIOD * $floor(since_phase / PCLK_PERIOD + 0.5);
+    return since_phase > -0.0005 && from_edge < 0.0005 && from_edge > -0.0005;
+  endfunction
+
+  task automatic answer_timing_monitor();
+    string change;
+    forever begin
+      @(apb_pready or apb_pslverr);
+      if (apb_reset_rise_time > 0 && !on_pclk_edge($realtime)
+          && !(presetn !== 1'b1 && apb_pready === 1'b0 && apb_pslverr === 1'b0)) begin
+        change = $sformatf("apb_pready %b apb_pslverr %b at %0.3f ns, between pclk edges", apb_pready,
+                           apb_pslverr, $realtime);
+        if (answer_phase_active) begin
+          if (answer_changes == 0) begin
+            answer_first_change = change;
+          end
+          answer_changes++;
+        end else begin
+          fail(change);
+        end
+      end
+    end
+  endtask
+
+  // An answer at an edge where no access phase stands is given to no access. The core reset
+  // answer phase counts these too, and every other test fails on each.
+  task automatic answer_stray_watch();
+    string stray;
+    forever begin
+      @(posedge pclk);
+      #(PCLK_PERIOD - 0.001);
+      if (apb_reset_rise_time > 0 && apb_pready !== 1'b0 && !(apb_psel && apb_penable)) begin
+        stray = $sformatf("apb_pready %b at the edge at %0.3f ns with psel %b penable %b", apb_pready,
+                          $realtime + 0.001, apb_psel, apb_penable);
+        if (answer_phase_active) begin
+          if (answer_strays == 0) begin
+            answer_first_stray = stray;
+          end
+          answer_strays++;
+        end else begin
+          fail(stray);
+        end
+      end
+    end
+  endtask
+
   // RESETS
   function automatic void reset_bench_core_state();
     disable_request_cycle = -1;
@@ -647,7 +710,7 @@
   task automatic apb_serve();
     int    resets_before;
     bit    across_reset;
-    bit    done_before_reset;
+    bit    answer_stands;
     bit    started_in_reset;
     string fault;
 
@@ -670,12 +733,17 @@
     if (result_aborted || !request_checked) begin
       return;
     end
-    done_before_reset = across_reset && apb_complete_time < core_reset_fall_time;
-    if ((started_in_reset || (across_reset && !done_before_reset))
+    // The bridge sees rst_n at the first pclk edge after the fall. An answer registered by that edge
+    // stands and is taken within two pclk periods of the fall, and the access is not carried out
+    // again, so the core reset leaves its register at the reset value. Any other access waits for
+    // the end of the reset and is carried out on reset values. A fall in the time step of a pclk
+    // edge may be seen at that edge or at the next one, so the bound includes its own end.
+    answer_stands = across_reset && apb_complete_time < core_reset_fall_time + 2.0 * PCLK_PERIOD + 0.0005;
+    if ((started_in_reset || (across_reset && !answer_stands))
         && register_kind(request_address) > REGISTER_BRIDGE && apb_complete_time < core_reset_rise_time) begin
       fail($sformatf("access to %03h completed during the core reset", request_address));
     end
-    if (done_before_reset) begin
+    if (answer_stands) begin
       return;
     end
     fault = registers.check(request_write, request_address, request_data, result_data, result_error,
@@ -1559,8 +1627,8 @@
     int        frames_before[2];
     bit [11:0] target;
 
-    // rst_n falls around the response of a core write, which is carried out again if the
-    // reset withheld apb_pready
+    // rst_n falls around the answer of a core write, which is carried out again after the reset
+    // unless the bridge had registered its answer by the first pclk edge after the fall
     for (int step = 0; step < 12; step++) begin
       target = lane_register(step % 4, TAP0 + 12'(4 * (step % 3)));
       written = 32'(rng.next()) & register_mask(target);
@@ -1587,7 +1655,7 @@
       geometry1 = random_geometry(rng.range(1, 5), 10);
 
       // Traffic and reset come in offset binary, except around the CTRL write in flight: that
-      // write is carried out again after the reset, where its OFFSET would be a change of format.
+      // write may be carried out after the reset, where its OFFSET would be a change of format.
       set_offset(variant != 1);
       start_traffic(geometry0, geometry1);
       frames_before = '{frames_of(0), frames_of(1)};
@@ -1680,11 +1748,15 @@
 
   // FIXED APB RESET PHASE
   // presetn falls at fixed points of one access, on a bus that the phase drives itself, so nothing
-  // here is drawn from the seed.
+  // here is drawn from the seed. The bridge never reaches WAIT on a bus that follows APB with
+  // presetn at its stated length: the request falls at the answer edge, and one that presetn
+  // leaves draining is acknowledged before the bridge leaves its reset. The two points that earlier
+  // revisions held in WAIT stay right after the leading access's answer, in the states that such an
+  // access passes through instead.
   typedef enum int {
     AT_IDLE,                            // access phase up, launched at the next edge
-    AT_WAIT_EARLY,                      // handshake still busy at the next edge
-    AT_WAIT,                            // launched at the next edge
+    AT_SETUP_AFTER_ANSWER,              // setup phase in the leading access's CONFIRM, handshake busy
+    AT_IDLE_AFTER_ANSWER,               // launched at the next edge, handshake just idle
     AT_REQUEST_FIRST,
     AT_REQUEST_LAST,                    // answered at the next edge
     AT_RESPOND,
@@ -1711,8 +1783,8 @@
   function automatic string reset_point_name(reset_point_t point);
     case (point)
       AT_IDLE: return "IDLE";
-      AT_WAIT_EARLY: return "WAIT (handshake busy)";
-      AT_WAIT: return "WAIT";
+      AT_SETUP_AFTER_ANSWER: return "CONFIRM (setup after an answer)";
+      AT_IDLE_AFTER_ANSWER: return "IDLE (after an answer)";
       AT_REQUEST_FIRST: return "REQUEST (first cycle)";
       AT_REQUEST_LAST: return "REQUEST (last cycle)";
       AT_RESPOND: return "RESPOND";
@@ -1721,13 +1793,13 @@
   endfunction
 
   // Edge after the setup edge before which presetn falls. The bridge's state cannot be seen at the
-  // ports, so the WAIT and late REQUEST points rest on the handshake's timing from a fixed phase of
-  // clk, with the previous access answered at the setup edge for the WAIT points.
+  // ports, so the late REQUEST point rests on the handshake's timing from a fixed phase of clk, and
+  // the points after an answer have the leading access answered at the setup edge.
   function automatic int fall_edge(reset_point_t point);
     case (point)
       AT_IDLE: return 2;
-      AT_WAIT_EARLY: return 3;
-      AT_WAIT: return 4;
+      AT_SETUP_AFTER_ANSWER: return 1;
+      AT_IDLE_AFTER_ANSWER: return 2;
       AT_REQUEST_FIRST: return 3;
       AT_REQUEST_LAST: return 5;
       default: return 0;
@@ -1779,7 +1851,7 @@
 
   // One access to target, with presetn falling at the case's point while the bus then carries a
   // write of bus_data to bus_address. A leading access sets the target's old value, or reads it
-  // while frames run, and leaves the handshake busy for the WAIT points.
+  // while frames run, and is answered at the setup edge for the points after an answer.
   task automatic reset_case(input reset_case_t test_case, input bit [11:0] target, input bit [31:0] old_value,
                             input bit [31:0] written, input bit [11:0] bus_address, input bit [31:0] bus_data,
                             output string fault);
@@ -1812,7 +1884,7 @@
       register_access(1, target, old_value, value, error, aborted, 1);
     end
     old_value = registers.shadow[target];
-    if (test_case.point != AT_WAIT && test_case.point != AT_WAIT_EARLY) begin
+    if (test_case.point != AT_IDLE_AFTER_ANSWER && test_case.point != AT_SETUP_AFTER_ANSWER) begin
       repeat (8) @(posedge pclk);
       #(2.0);
     end
@@ -1823,11 +1895,8 @@
     apb_pwrite = test_case.write;
     apb_paddr = target;
     apb_pwdata = written;
-    @(posedge pclk);
-    #(2.0);
-    apb_penable = 1'b1;
     #(1.0);
-    edges = 1;
+    edges = 0;
 
     // Step to the cycle of the fall, ending the transfer where it is answered on the way. RESPOND
     // is the cycle in which apb_pready stands and CONFIRM the one after it.
@@ -1848,6 +1917,9 @@
         @(posedge pclk);
         #(2.0);
         edges++;
+        if (edges == 1) begin
+          apb_penable = 1'b1;
+        end
         if (sampled) begin
           answered = 1;
           reset_bus_idle(bus_address, bus_data);
@@ -1874,6 +1946,11 @@
         #(2.0);
         reset_bus_idle(bus_address, bus_data);
       end
+      if (test_case.hold == PHASE_THROUGH && !apb_penable) begin
+        @(posedge pclk);
+        #(2.0);
+        apb_penable = 1'b1;
+      end
     join
 
     // the transfer kept up is carried out after the reset
@@ -1965,7 +2042,7 @@
     enable_framing();
     wait_frames(frames_of(0) + 4, frames_of(1) + 4);
 
-    test_case = '{AT_WAIT, 1'b0, 1000, PHASE_DROPPED};
+    test_case = '{AT_IDLE_AFTER_ANSWER, 1'b0, 1000, PHASE_DROPPED};
     reset_case(test_case, lane_register(1, TAP1), 0, 32'h0000_0ABC, CTRL_ADDRESS,
                ctrl_word(0, registers.ctrl_swap, registers.ctrl_offset), fault);
     frames_before = '{frames_of(0), frames_of(1)};
@@ -1994,15 +2071,15 @@
       foreach (held_ps[k]) begin
         cases.push_back('{AT_IDLE, kind == 0, held_ps[k], PHASE_THROUGH});
         cases.push_back('{AT_IDLE, kind == 0, held_ps[k], PHASE_TO_EDGE});
-        cases.push_back('{AT_WAIT, kind == 0, held_ps[k], PHASE_THROUGH});
-        cases.push_back('{AT_WAIT, kind == 0, held_ps[k], PHASE_TO_EDGE});
-        cases.push_back('{AT_WAIT, kind == 0, held_ps[k], PHASE_DROPPED});
+        cases.push_back('{AT_IDLE_AFTER_ANSWER, kind == 0, held_ps[k], PHASE_THROUGH});
+        cases.push_back('{AT_IDLE_AFTER_ANSWER, kind == 0, held_ps[k], PHASE_TO_EDGE});
+        cases.push_back('{AT_IDLE_AFTER_ANSWER, kind == 0, held_ps[k], PHASE_DROPPED});
       end
       cases.push_back('{AT_IDLE, kind == 0, 1000, PHASE_DROPPED});
       cases.push_back('{AT_IDLE, kind == 0, 5000, PHASE_DROPPED});
-      cases.push_back('{AT_WAIT_EARLY, kind == 0, 1000, PHASE_DROPPED});
-      cases.push_back('{AT_WAIT_EARLY, kind == 0, 1000, PHASE_THROUGH});
-      cases.push_back('{AT_WAIT, kind == 0, 5000, PHASE_DROPPED});
+      cases.push_back('{AT_SETUP_AFTER_ANSWER, kind == 0, 1000, PHASE_DROPPED});
+      cases.push_back('{AT_SETUP_AFTER_ANSWER, kind == 0, 1000, PHASE_THROUGH});
+      cases.push_back('{AT_IDLE_AFTER_ANSWER, kind == 0, 5000, PHASE_DROPPED});
       cases.push_back('{AT_REQUEST_FIRST, kind == 0, 5000, PHASE_DROPPED});
       cases.push_back('{AT_REQUEST_LAST, kind == 0, 1000, PHASE_DROPPED});
       cases.push_back('{AT_RESPOND, kind == 0, 5000, PHASE_DROPPED});
@@ -2179,6 +2256,690 @@
     fixed_reset_phase();
   endtask
 
+  // FIXED CORE RESET ANSWER PHASE
+  // rst_n falls in 20 ps steps across the pclk cycle that shows a core access's answer and the
+  // cycle after it, and the next access, a write and a read at alternate steps, is set up in the
+  // cycle after the answer. The phase drives the bus itself, and nothing in it is drawn from the seed.
+  localparam real ANSWER_LEAD = 4.5;              // requester's capture before the edge, ns
+  localparam int  ANSWER_STEP_PS = 20;
+  localparam int  ANSWER_OFFSETS = 500;           // two pclk cycles, each next access
+  localparam int  ANSWER_LISTED = 8;              // failing cases printed in full, each kind
+  localparam int  ANSWER_CASE_CYCLES = 2000;      // clk cycles a case may take
+
+  typedef enum int {
+    ANSWER_WRITE,                                 // stream 0 HEADER_PATTERN on a disabled block
+    ANSWER_REFUSED,                               // the same write with ENABLE set
+    ANSWER_ENABLE                                 // CTRL write of ENABLE
+  } answer_kind_t;
+
+  // fault classes of a case
+  localparam int ANSWER_A_BUS = 1;                // requester and edge disagree, or no answer
+  localparam int ANSWER_A_EDGE = 2;
+  localparam int ANSWER_A_ERROR = 4;
+  localparam int ANSWER_B_BUS = 8;
+  localparam int ANSWER_B_IN_RESET = 16;
+  localparam int ANSWER_B_RESPONSE = 32;
+  localparam int ANSWER_A_REGISTER = 64;
+  localparam int ANSWER_B_REGISTER = 128;
+  localparam int ANSWER_BETWEEN_EDGES = 256;
+  localparam int ANSWER_STRAY = 512;
+
+  function automatic string answer_kind_name(answer_kind_t kind);
+    case (kind)
+      ANSWER_WRITE: return "write";
+      ANSWER_REFUSED: return "refused write";
+      default: return "CTRL write of ENABLE";
+    endcase
+  endfunction
+
+  function automatic string answer_next_name(bit write);
+    if (write) begin
+      return "write";
+    end
+    return "read";
+  endfunction
+
+  function automatic bit [31:0] answer_data(int index, bit [31:0] salt);
+    return (32'(index) * 32'h9E37_79B9) ^ salt;
+  endfunction
+
+  function automatic void answer_bus_idle();
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+  endfunction
+
+  // Adds a fault of the given class to a case.
+  function automatic void answer_fault(inout string fault, inout int classes, input int class_bit,
+                                       input string text);
+    if (text != "") begin
+      fault = add_fault(fault, text);
+      classes |= class_bit;
+    end
+  endfunction
+
+  // One transfer from 2 ns after the edge that starts its setup phase. The requester's path from
+  // the outputs takes the whole 45% budget, so its capture at an edge sees them as they stood
+  // ANSWER_LEAD before it, and that must be what the edge itself shows. Returns 2 ns after the edge
+  // that completes the transfer, with the bus still on it, so that the next setup phase can follow
+  // at once.
+  task automatic answer_transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
+                                 output bit completed, output bit [31:0] read_data, output bit error,
+                                 output int waits, output realtime complete_time, output string fault);
+    logic        seen_ready;
+    logic [31:0] seen_data;
+    logic        seen_error;
+
+    fault = "";
+    completed = 0;
+    read_data = 0;
+    error = 0;
+    waits = 0;
+    complete_time = 0;
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = write;
+    apb_paddr = address;
+    apb_pwdata = data;
+    @(posedge pclk);
+    #(2.0);
+    apb_penable = 1'b1;
+    while (!completed && waits <= APB_TIMEOUT) begin
+      #(PCLK_PERIOD - 2.0 - ANSWER_LEAD);
+      seen_ready = apb_pready;
+      seen_data = apb_prdata;
+      seen_error = apb_pslverr;
+      #(ANSWER_LEAD - 0.001);
+      if (apb_pready !== seen_ready) begin
+        fault = add_fault(fault, $sformatf("%03h: apb_pready %b when the requester took it, %b at the edge at %0.3f ns",
+                                           address, seen_ready, apb_pready, $realtime + 0.001));
+      end
+      if ($isunknown(seen_ready) || (seen_ready === 1'b1 && $isunknown({seen_data, seen_error}))) begin
+        fault = add_fault(fault, $sformatf("%03h: unknown answer at %0.3f ns", address, $realtime + 0.001));
+      end
+      @(posedge pclk);
+      if (seen_ready === 1'b1) begin
+        completed = 1;
+        read_data = seen_data;
+        error = seen_error;
+        complete_time = $realtime;
+      end else begin
+        waits++;
+      end
+      #(2.0);
+    end
+    if (!completed) begin
+      fault = add_fault(fault, $sformatf("%03h never answered", address));
+    end
+  endtask
+
+  // rst_n low from now for 8 clk cycles, or up to one more so that it rises mid-cycle
+  task automatic answer_core_reset();
+    realtime fall_time;
+    assert_core_reset();
+    fall_time = $realtime;
+    #(0.001);
+    if (stream_ready !== 2'b00) begin
+      fail($sformatf("tready %b does not fall with rst_n", stream_ready));
+    end
+    repeat (8) @(posedge clk);
+    if ($realtime + 0.5 * clk_period - fall_time < 8.0 * clk_period - 0.0005) begin
+      @(posedge clk);
+    end
+    #(0.5 * clk_period);
+    release_core_reset();
+  endtask
+
+  // Reads one register from an idle bus and compares it. The wait states are held to the usual
+  // ones once the core reset is BRIDGE_SETTLE behind.
+  task automatic answer_read_back(input bit [11:0] address, input bit [31:0] expected,
+                                  output bit [31:0] value, output string fault);
+    bit      completed;
+    bit      error;
+    int      waits;
+    realtime start_time;
+    realtime complete_time;
+
+    @(posedge pclk);
+    #(2.0);
+    start_time = $realtime;
+    answer_transfer(0, address, 0, completed, value, error, waits, complete_time, fault);
+    answer_bus_idle();
+    if (completed && (error || value != expected)) begin
+      fault = add_fault(fault, $sformatf("%03h reads %08h with PSLVERR %b, expected %08h", address, value,
+                                         error, expected));
+    end
+    if (completed && start_time > core_reset_rise_time + BRIDGE_SETTLE
+        && (waits < CORE_WAITS_MIN || waits > CORE_WAITS_MAX)) begin
+      fault = add_fault(fault, $sformatf("read of %03h took %0d wait states", address, waits));
+    end
+  endtask
+
+  // Access A of the kind, then B (a write or a read of stream 1) set up in the cycle after A's
+  // answer, with rst_n falling offset_ps after the edge that shows that answer. A completes with
+  // that answer and is not carried out again, so its register reads the reset value. B waits for
+  // the end of the core reset and is carried out on reset values.
+  task automatic answer_reset_case(input answer_kind_t kind, input bit next_write, input int offset_ps,
+                                   input int index, output string fault, output int classes);
+    bit [11:0] target;
+    bit [31:0] written;
+    bit [11:0] next_address;
+    bit [31:0] next_data;
+    bit [11:0] pattern;
+    bit [31:0] value;
+    bit        completed;
+    bit [31:0] read_data;
+    bit        error;
+    realtime   complete_time;
+    bit        next_completed;
+    bit [31:0] next_read;
+    bit        next_error;
+    realtime   next_time;
+    int        waits;
+    int        events;
+    bit        answer_seen;
+    realtime   answer_time;
+    bit        reset_done;
+    string     bus_fault;
+    string     next_fault;
+
+    fault = "";
+    classes = 0;
+    target = (kind == ANSWER_ENABLE) ? CTRL_ADDRESS : stream_register(0, HEADER_PATTERN);
+    written = (kind == ANSWER_ENABLE) ? ctrl_word(1, 0, 0) : answer_data(index, 32'hC35A_0F96);
+    pattern = stream_register(1, HEADER_PATTERN);
+    next_address = next_write ? pattern : stream_register(1, PAYLOAD_WORDS);
+    next_data = answer_data(index, 32'h3CA5_F069);
+    answer_changes = 0;
+    answer_strays = 0;
+    if (kind == ANSWER_REFUSED) begin
+      enable_framing();
+    end
+
+    // A and B, and the core reset
+    @(posedge pclk);
+    #(2.0);
+    answer_seen = 0;
+    reset_done = 0;
+    next_completed = 0;
+    next_fault = "";
+    fork
+      begin
+        answer_transfer(1, target, written, completed, read_data, error, waits, complete_time, bus_fault);
+        if (completed) begin
+          answer_transfer(next_write, next_address, next_data, next_completed, next_read, next_error, waits,
+                          next_time, next_fault);
+        end
+        answer_bus_idle();
+      end
+      begin
+        events = 0;
+        while (apb_pready !== 1'b1 && events < 2 * APB_TIMEOUT) begin
+          @(apb_pready or posedge pclk);
+          events++;
+        end
+        answer_seen = apb_pready === 1'b1;
+        answer_time = $realtime;
+        if (answer_seen) begin
+          #(0.001 * offset_ps);
+          answer_core_reset();
+          reset_done = 1;
+        end
+      end
+    join
+    answer_fault(fault, classes, ANSWER_A_BUS, bus_fault);
+    answer_fault(fault, classes, ANSWER_B_BUS, next_fault);
+
+    // A's answer is the one shown before the reset, taken at the next edge
+    if (!answer_seen) begin
+      answer_fault(fault, classes, ANSWER_A_BUS, "A shows no answer");
+    end else if (completed) begin
+      if (complete_time < answer_time + PCLK_PERIOD - 0.0005
+          || complete_time > answer_time + PCLK_PERIOD + 0.0005) begin
+        answer_fault(fault, classes, ANSWER_A_EDGE,
+                     $sformatf("A's answer shown at %0.3f ns, taken at %0.3f ns", answer_time, complete_time));
+      end
+      if (error != (kind == ANSWER_REFUSED)) begin
+        answer_fault(fault, classes, ANSWER_A_ERROR, $sformatf("A answered with PSLVERR %b", error));
+      end
+    end
+
+    // B's own answer, after the core reset
+    if (next_completed) begin
+      if (reset_done && next_time < core_reset_rise_time) begin
+        answer_fault(fault, classes, ANSWER_B_IN_RESET,
+                     $sformatf("B answered at %0.3f ns, during the core reset", next_time));
+      end
+      if (next_error) begin
+        answer_fault(fault, classes, ANSWER_B_RESPONSE, "B answered with PSLVERR");
+      end
+      if (!next_write && next_read != register_reset(next_address)) begin
+        answer_fault(fault, classes, ANSWER_B_RESPONSE,
+                     $sformatf("B read %08h, expected %08h", next_read, register_reset(next_address)));
+      end
+    end
+
+    // registers: A's holds its reset value, and stream 1 HEADER_PATTERN what B left
+    answer_read_back(target, register_reset(target), value, bus_fault);
+    answer_fault(fault, classes, ANSWER_A_REGISTER, bus_fault);
+    if (!registers.holds(target, value)) begin
+      registers.apply_write(target, value);
+    end
+    answer_read_back(pattern, next_write ? next_data : register_reset(pattern), value, bus_fault);
+    answer_fault(fault, classes, ANSWER_B_REGISTER, bus_fault);
+    if (!registers.holds(pattern, value)) begin
+      registers.apply_write(pattern, value);
+    end
+
+    // outputs between edges, and answers to no access
+    if (answer_changes > 0) begin
+      answer_fault(fault, classes, ANSWER_BETWEEN_EDGES,
+                   $sformatf("%0d output changes between pclk edges, the first %s", answer_changes,
+                             answer_first_change));
+    end
+    if (answer_strays > 0) begin
+      answer_fault(fault, classes, ANSWER_STRAY,
+                   $sformatf("%0d answers to no access, the first %s", answer_strays, answer_first_stray));
+    end
+
+    // a case that left ENABLE set does not pass it on to the next
+    if (registers.ctrl_enable) begin
+      set_ctrl(0, 0);
+      wait_status_idle();
+    end
+  endtask
+
+  // CORE RESET BEFORE THE ANSWER EDGE
+  // rst_n falls in the pclk cycle before the edge that registers A's answer, or up to 0.5 ns before
+  // that cycle. The bench cannot see the edge coming, so each case first reads A's register and
+  // then sets A up from a pclk edge whose clk phase differs from the read's by less than the
+  // closest approach of the two clocks' edges during the read. Every clk edge then keeps its order
+  // against every pclk edge, and A is answered at the same edge as the read.
+  localparam int BEFORE_STRIP = 50;               // 20 ps steps across the start of the cycle
+  localparam int BEFORE_OFFSETS = BEFORE_STRIP + 20;
+  localparam int BEFORE_MARGIN_PS = 10;           // kept between the phase change and that approach
+
+  bit      gap_watch;
+  realtime gap_least;
+  realtime last_clk_rise;
+  realtime last_pclk_rise;
+
+  task automatic clk_gap_watch();
+    forever begin
+      wait (gap_watch);
+      @(posedge clk);
+      last_clk_rise = $realtime;
+      if (gap_watch && $realtime - last_pclk_rise < gap_least) begin
+        gap_least = $realtime - last_pclk_rise;
+      end
+    end
+  endtask
+
+  task automatic pclk_gap_watch();
+    forever begin
+      wait (gap_watch);
+      @(posedge pclk);
+      last_pclk_rise = $realtime;
+      if (gap_watch && $realtime - last_clk_rise < gap_least) begin
+        gap_least = $realtime - last_clk_rise;
+      end
+    end
+  endtask
+
+  // Time from rst_n's fall to A's answer edge. Every lead below 10 ns puts the fall in the cycle
+  // before that edge; above it the bridge sees the fall first.
+  function automatic int before_lead(int k);
+    if (k < BEFORE_STRIP) begin
+      return 10490 - 20 * k;
+    end else if (k < BEFORE_OFFSETS - 1) begin
+      return 9250 - 500 * (k - BEFORE_STRIP);
+    end
+    return 10;
+  endfunction
+
+  // Waits for a pclk edge and the clk edge after it, and returns 2 ns after the pclk edge.
+  task automatic edge_with_phase(output realtime edge_time, output realtime phase);
+    @(posedge pclk);
+    edge_time = $realtime;
+    @(posedge clk);
+    phase = $realtime - edge_time;
+    #(edge_time + 2.0 - $realtime);
+  endtask
+
+  // Access A of the kind, then B set up in the cycle after A's answer, with rst_n falling lead_ps
+  // before the edge that registers A's answer. Within the cycle before that edge, A's answer stands
+  // and A is not carried out again, so its register reads the reset value. With an earlier fall A
+  // waits for the end of the core reset and is carried out on reset values, where every kind is
+  // taken.
+  task automatic answer_before_case(input answer_kind_t kind, input bit next_write, input int lead_ps,
+                                    input int index, output string fault, output int classes);
+    bit [11:0] target;
+    bit [31:0] written;
+    bit [11:0] next_address;
+    bit [31:0] next_data;
+    bit [11:0] pattern;
+    bit [31:0] value;
+    bit        completed;
+    bit [31:0] read_data;
+    bit        error;
+    realtime   complete_time;
+    bit        next_completed;
+    bit [31:0] next_read;
+    bit        next_error;
+    realtime   next_time;
+    int        waits;
+    realtime   setup_time;
+    realtime   phase;
+    realtime   read_phase;
+    realtime   answer_edge;
+    realtime   expected_time;
+    bit        read_usable;
+    bit        matched;
+    bit        stands;
+    bit        next_refused;
+    bit [31:0] target_expected;
+    string     bus_fault;
+    string     next_fault;
+
+    fault = "";
+    classes = 0;
+    stands = lead_ps < 10000;
+    target = (kind == ANSWER_ENABLE) ? CTRL_ADDRESS : stream_register(0, HEADER_PATTERN);
+    written = (kind == ANSWER_ENABLE) ? ctrl_word(1, 0, 0) : answer_data(index, 32'h69F0_A53C);
+    pattern = stream_register(1, HEADER_PATTERN);
+    next_address = next_write ? pattern : stream_register(1, PAYLOAD_WORDS);
+    next_data = answer_data(index, 32'h0F96_C35A);
+    answer_changes = 0;
+    answer_strays = 0;
+    if (kind == ANSWER_REFUSED) begin
+      enable_framing();
+    end
+
+    // read of A's register, from an edge whose clk phase keeps clear of the pclk edges
+    read_usable = 0;
+    for (int attempt = 0; attempt < 64 && !read_usable; attempt++) begin
+      edge_with_phase(setup_time, read_phase);
+      gap_least = PCLK_PERIOD;
+      gap_watch = 1;
+      answer_transfer(0, target, 0, completed, value, error, waits, complete_time, bus_fault);
+      gap_watch = 0;
+      answer_bus_idle();
+      answer_fault(fault, classes, ANSWER_A_BUS, bus_fault);
+      answer_edge = complete_time - PCLK_PERIOD - setup_time;
+      read_usable = completed && gap_least > 0.002 * BEFORE_MARGIN_PS;
+    end
+    if (!read_usable) begin
+      answer_fault(fault, classes, ANSWER_A_BUS, "no read of A's register with the clock edges apart");
+      return;
+    end
+    if (error || value != registers.shadow[target]) begin
+      answer_fault(fault, classes, ANSWER_A_REGISTER,
+                   $sformatf("%03h reads %08h with PSLVERR %b before A, expected %08h", target, value, error,
+                             registers.shadow[target]));
+    end
+
+    // A's setup edge, near the read's clk phase
+    matched = 0;
+    for (int step = 0; step < 1000 && !matched; step++) begin
+      edge_with_phase(setup_time, phase);
+      matched = phase - read_phase < gap_least - 0.001 * BEFORE_MARGIN_PS
+                && read_phase - phase < gap_least - 0.001 * BEFORE_MARGIN_PS;
+    end
+    if (!matched) begin
+      answer_fault(fault, classes, ANSWER_A_BUS,
+                   $sformatf("no pclk edge with a clk edge %0.3f ns after it", read_phase));
+      return;
+    end
+
+    // A and B, and the core reset
+    expected_time = setup_time + answer_edge + PCLK_PERIOD;
+    next_completed = 0;
+    next_fault = "";
+    fork
+      begin
+        answer_transfer(1, target, written, completed, read_data, error, waits, complete_time, bus_fault);
+        if (completed) begin
+          answer_transfer(next_write, next_address, next_data, next_completed, next_read, next_error, waits,
+                          next_time, next_fault);
+        end
+        answer_bus_idle();
+      end
+      begin
+        #(setup_time + answer_edge - 0.001 * lead_ps - $realtime);
+        answer_core_reset();
+      end
+    join
+    answer_fault(fault, classes, ANSWER_A_BUS, bus_fault);
+    answer_fault(fault, classes, ANSWER_B_BUS, next_fault);
+
+    // A: its own answer at the read's edge, or one after the core reset
+    if (completed && stands) begin
+      if (complete_time < expected_time - 0.0005 || complete_time > expected_time + 0.0005) begin
+        answer_fault(fault, classes, ANSWER_A_EDGE,
+                     $sformatf("A taken at %0.3f ns, where the read's answer edge gives %0.3f ns", complete_time,
+                               expected_time));
+      end
+      if (error != (kind == ANSWER_REFUSED)) begin
+        answer_fault(fault, classes, ANSWER_A_ERROR, $sformatf("A answered with PSLVERR %b", error));
+      end
+    end else if (completed) begin
+      if (complete_time < core_reset_rise_time) begin
+        answer_fault(fault, classes, ANSWER_A_EDGE,
+                     $sformatf("A answered at %0.3f ns, during the core reset", complete_time));
+      end
+      if (error) begin
+        answer_fault(fault, classes, ANSWER_A_ERROR, "A answered with PSLVERR after the core reset");
+      end
+    end
+
+    // B, after the core reset; A's CTRL write carried out after the reset makes B's write refused
+    next_refused = !stands && kind == ANSWER_ENABLE && next_write;
+    if (next_completed) begin
+      if (next_time < core_reset_rise_time) begin
+        answer_fault(fault, classes, ANSWER_B_IN_RESET,
+                     $sformatf("B answered at %0.3f ns, during the core reset", next_time));
+      end
+      if (next_error != next_refused) begin
+        answer_fault(fault, classes, ANSWER_B_RESPONSE, $sformatf("B answered with PSLVERR %b", next_error));
+      end
+      if (!next_write && next_read != register_reset(next_address)) begin
+        answer_fault(fault, classes, ANSWER_B_RESPONSE,
+                     $sformatf("B read %08h, expected %08h", next_read, register_reset(next_address)));
+      end
+    end
+
+    // registers
+    target_expected = stands ? register_reset(target) : written & register_mask(target);
+    answer_read_back(target, target_expected, value, bus_fault);
+    answer_fault(fault, classes, ANSWER_A_REGISTER, bus_fault);
+    if (!registers.holds(target, value)) begin
+      registers.apply_write(target, value);
+    end
+    answer_read_back(pattern, (next_write && !next_refused) ? next_data : register_reset(pattern), value,
+                     bus_fault);
+    answer_fault(fault, classes, ANSWER_B_REGISTER, bus_fault);
+    if (!registers.holds(pattern, value)) begin
+      registers.apply_write(pattern, value);
+    end
+
+    // outputs between edges, and answers to no access
+    if (answer_changes > 0) begin
+      answer_fault(fault, classes, ANSWER_BETWEEN_EDGES,
+                   $sformatf("%0d output changes between pclk edges, the first %s", answer_changes,
+                             answer_first_change));
+    end
+    if (answer_strays > 0) begin
+      answer_fault(fault, classes, ANSWER_STRAY,
+                   $sformatf("%0d answers to no access, the first %s", answer_strays, answer_first_stray));
+    end
+
+    // a case that left ENABLE set does not pass it on to the next
+    if (registers.ctrl_enable) begin
+      set_ctrl(0, 0);
+      wait_status_idle();
+    end
+  endtask
+
+  // Wait states of a lone core access, and of one whose setup phase starts in the cycle after a
+  // core write's answer, from setup edges in each twelfth of the clk period where pclk reaches it.
+  // At a clk period that divides the pclk period the phase never moves.
+  task automatic answer_wait_figures();
+    string     names[4] = '{"lone write", "lone read", "write after an answer", "read after an answer"};
+    int        lowest[4];
+    int        highest[4];
+    bit [11:0] address;
+    bit [31:0] data;
+    bit [31:0] value;
+    bit        completed;
+    bit        error;
+    int        waits;
+    realtime   complete_time;
+    string     fault;
+    string     bus_fault;
+    string     line;
+    realtime   edge_time;
+    realtime   phase;
+    bit        in_bin;
+    int        in_twelfth;
+
+    fault = "";
+    in_twelfth = 0;
+    lowest = '{1000, 1000, 1000, 1000};
+    highest = '{0, 0, 0, 0};
+    for (int k = 0; k < 12; k++) begin
+      for (int figure = 0; figure < 4; figure++) begin
+        repeat (20) @(posedge pclk);
+        in_bin = 0;
+        for (int step = 0; step < 1000 && !in_bin; step++) begin
+          edge_with_phase(edge_time, phase);
+          in_bin = phase >= clk_period * k / 12.0 && (k == 11 || phase < clk_period * (k + 1) / 12.0);
+        end
+        in_twelfth += in_bin;
+        if (figure >= 2) begin
+          address = stream_register(0, HEADER_PATTERN);
+          data = answer_data(k, 32'h5A5A_0000 + 32'(figure));
+          answer_transfer(1, address, data, completed, value, error, waits, complete_time, bus_fault);
+          fault = add_fault(fault, bus_fault);
+          if (completed && !error) begin
+            registers.apply_write(address, data);
+          end
+        end
+        address = stream_register(1, (figure % 2 == 0) ? HEADER_PATTERN : PAYLOAD_WORDS);
+        data = answer_data(k, 32'hA5A5_0000 + 32'(figure));
+        answer_transfer(figure % 2 == 0, address, data, completed, value, error, waits, complete_time,
+                        bus_fault);
+        answer_bus_idle();
+        fault = add_fault(fault, bus_fault);
+        if (completed && (error || (figure % 2 == 1 && value != registers.shadow[address]))) begin
+          fault = add_fault(fault, $sformatf("%s of %03h: %08h, PSLVERR %b", names[figure], address, value,
+                                             error));
+        end
+        if (completed && !error && figure % 2 == 0) begin
+          registers.apply_write(address, data);
+        end
+        lowest[figure] = (waits < lowest[figure]) ? waits : lowest[figure];
+        highest[figure] = (waits > highest[figure]) ? waits : highest[figure];
+      end
+    end
+    line = "";
+    foreach (names[figure]) begin
+      line = {line, $sformatf(", %s %0d to %0d", names[figure], lowest[figure], highest[figure])};
+    end
+    $display("core reset answer phase: wait states at clk %0.4f ns, %0d of 48 from their twelfth%s", clk_period,
+             in_twelfth, line);
+    foreach (names[figure]) begin
+      if (lowest[figure] < CORE_WAITS_MIN || highest[figure] > CORE_WAITS_MAX) begin
+        fault = add_fault(fault, $sformatf("%s took %0d to %0d wait states, expected %0d or %0d", names[figure],
+                                           lowest[figure], highest[figure], CORE_WAITS_MIN, CORE_WAITS_MAX));
+      end
+    end
+    if (fault != "") begin
+      fail(fault);
+    end
+  endtask
+
+  task automatic test_core_reset_answer();
+    int    failures;
+    int    failed;
+    int    listed;
+    int    index;
+    int    offsets;
+    int    offset_ps;
+    int    range_start;
+    int    range_end;
+    int    classes;
+    int    listed_classes;
+    string place;
+    string ranges;
+    string fault;
+
+    // the drawn core reset steps first, then the fixed phase
+    test_core_reset();
+    max_cycles = cycle + longint'(6 * (ANSWER_OFFSETS + BEFORE_OFFSETS) * ANSWER_CASE_CYCLES);
+    answer_wait_figures();
+
+    // Each kind of A with each B, across every offset after the answer and every lead before its
+    // edge. A failing case is printed in full when its classes of fault differ from those of the
+    // last one printed.
+    answer_phase_active = 1;
+    failures = 0;
+    index = 0;
+    for (int sweep = 0; sweep < 2; sweep++) begin
+      offsets = (sweep == 0) ? ANSWER_OFFSETS : BEFORE_OFFSETS;
+      place = (sweep == 0) ? "after the answer" : "before the answer edge";
+      for (int kind = 0; kind < 3; kind++) begin
+        for (int next = 0; next < 2; next++) begin
+          failed = 0;
+          listed = 0;
+          listed_classes = 0;
+          ranges = "";
+          range_start = -1;
+          range_end = -1;
+          for (int k = 0; k < offsets; k++) begin
+            if (sweep == 0) begin
+              offset_ps = ANSWER_STEP_PS / 2 + ANSWER_STEP_PS * (2 * k + next);
+              answer_reset_case(answer_kind_t'(kind), next == 0, offset_ps, index, fault, classes);
+            end else begin
+              offset_ps = before_lead(k);
+              answer_before_case(answer_kind_t'(kind), next == 0, offset_ps, index, fault, classes);
+            end
+            index++;
+            if (fault != "") begin
+              failed++;
+              if (listed < ANSWER_LISTED && classes != listed_classes) begin
+                $display("core reset answer case %0d, %s then %s, rst_n %0d ps %s: FAIL, %s", index - 1,
+                         answer_kind_name(answer_kind_t'(kind)), answer_next_name(next == 0), offset_ps, place,
+                         fault);
+                listed++;
+                listed_classes = classes;
+              end
+              if (range_start < 0) begin
+                range_start = offset_ps;
+              end
+              range_end = offset_ps;
+            end
+            if (range_start >= 0 && (fault == "" || k == offsets - 1)) begin
+              ranges = {ranges, $sformatf(" %0d..%0d", range_start, range_end)};
+              range_start = -1;
+            end
+          end
+          if (failed > 0) begin
+            ranges = {", at ps", ranges};
+          end
+          $display("core reset answer phase: %s then %s, rst_n %s: %0d of %0d offsets failed%s",
+                   answer_kind_name(answer_kind_t'(kind)), answer_next_name(next == 0), place, failed, offsets,
+                   ranges);
+          failures += failed;
+        end
+      end
+    end
+    answer_phase_active = 0;
+
+    // One error for all the cases, so that the bench's error limit cannot stop the phase early.
+    if (failures > 0) begin
+      fail($sformatf("%0d of %0d core reset answer cases failed", failures, index));
+    end
+  endtask
+
   task automatic test_reset_length();
     geometry_t geometry0;
     geometry_t geometry1;
@@ -2692,6 +3453,13 @@
     apb_start_cycle = 0;
     apb_request = 0;
     apb_served = 0;
+    answer_phase_active = 0;
+    answer_changes = 0;
+    answer_strays = 0;
+    gap_watch = 0;
+    gap_least = 0;
+    last_clk_rise = 0;
+    last_pclk_rise = 0;
 
     clk = 1'b0;
     pclk = 1'b0;
@@ -2726,6 +3494,10 @@
       pclk_generator();
       cycle_monitor();
       pclk_monitor();
+      answer_timing_monitor();
+      answer_stray_watch();
+      clk_gap_watch();
+      pclk_gap_watch();
       watchdog();
       apb_server();
     join_none
@@ -2745,6 +3517,7 @@
       "pause": test_pause();
       "core_reset": test_core_reset();
       "apb_reset": test_apb_reset();
+      "core_reset_answer": test_core_reset_answer();
       "reset_length": test_reset_length();
       "config": test_config();
       "backpressure": test_backpressure();
