--- a/tb/modulator_tb.sv
+++ b/tb/modulator_tb.sv
@@ -1672,6 +1672,376 @@
     stop_and_wait_idle();
   endtask
 
+  // FIXED APB RESET PHASE
+  // presetn falls at fixed points of one access, on a bus that the phase drives itself, so nothing
+  // here is drawn from the seed.
+  typedef enum int {
+    AT_IDLE,                            // access phase up, launched at the next edge
+    AT_WAIT_EARLY,                      // handshake still busy at the next edge
+    AT_WAIT,                            // launched at the next edge
+    AT_REQUEST_FIRST,
+    AT_REQUEST_LAST,                    // answered at the next edge
+    AT_RESPOND,
+    AT_CONFIRM
+  } reset_point_t;
+
+  typedef enum int {
+    PHASE_DROPPED,                      // psel and penable fall with presetn
+    PHASE_TO_EDGE,                      // dropped 2 ns after the first edge of the reset
+    PHASE_THROUGH                       // kept up until answered after the reset
+  } phase_hold_t;
+
+  typedef struct packed {
+    reset_point_t point;
+    bit           write;
+    int           offset_ps;            // fall before the next pclk edge
+    phase_hold_t  hold;
+  } reset_case_t;
+
+  localparam bit [11:0] RESET_BUS_ADDRESS = 12'h154;   // stream 1 HEADER_PATTERN
+  localparam bit [31:0] RESET_BUS_DATA = 32'hC3A5_5A3C;
+  localparam bit [31:0] RESET_BUS_OLD = 32'h1ACF_FC1D;
+
+  function automatic string reset_point_name(reset_point_t point);
+    case (point)
+      AT_IDLE: return "IDLE";
+      AT_WAIT_EARLY: return "WAIT (handshake busy)";
+      AT_WAIT: return "WAIT";
+      AT_REQUEST_FIRST: return "REQUEST (first cycle)";
+      AT_REQUEST_LAST: return "REQUEST (last cycle)";
+      AT_RESPOND: return "RESPOND";
+      default: return "CONFIRM";
+    endcase
+  endfunction
+
+  // Edge after the setup edge before which presetn falls. The bridge's state cannot be seen at the
+  // ports, so the WAIT and late REQUEST points rest on the handshake's timing from a fixed phase of
+  // clk, with the previous access answered at the setup edge for the WAIT points.
+  function automatic int fall_edge(reset_point_t point);
+    case (point)
+      AT_IDLE: return 2;
+      AT_WAIT_EARLY: return 3;
+      AT_WAIT: return 4;
+      AT_REQUEST_FIRST: return 3;
+      AT_REQUEST_LAST: return 5;
+      default: return 0;
+    endcase
+  endfunction
+
+  // Returns 2 ns after the first pclk edge that a clk edge follows by 0.3 to 0.55 of its period.
+  // At the default clk period that phase moves by 0.2 of the period each pclk cycle, so a match
+  // comes within a few edges.
+  task automatic align_to_core_clock();
+    realtime edge_time;
+    realtime delay;
+    for (int n = 0; n < 64; n++) begin
+      @(posedge pclk);
+      edge_time = $realtime;
+      @(posedge clk);
+      delay = $realtime - edge_time;
+      if (delay >= 0.3 * clk_period && delay < 0.55 * clk_period) begin
+        break;
+      end
+    end
+    #(edge_time + 2.0 - $realtime);
+  endtask
+
+  // A fixed write on the idle bus, in place of the requester's idle values
+  function automatic void reset_bus_idle(bit [11:0] address, bit [31:0] data);
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b1;
+    apb_paddr = address;
+    apb_pwdata = data;
+  endfunction
+
+  function automatic string add_fault(string faults, string fault);
+    return (faults == "") ? fault : {faults, "; ", fault};
+  endfunction
+
+  function automatic void report_reset_case(int index, reset_case_t test_case, string setting, string fault);
+    string hold;
+    case (test_case.hold)
+      PHASE_DROPPED: hold = "phase dropped at the fall";
+      PHASE_TO_EDGE: hold = "phase held across the next edge";
+      default: hold = "phase held until answered";
+    endcase
+    $display("apb_reset case %2d, %s: %s %s, presetn %0.1f ns before the edge, %s: %s", index, setting,
+             reset_point_name(test_case.point), test_case.write ? "write" : "read", 0.001 * test_case.offset_ps,
+             hold, (fault == "") ? "PASS" : {"FAIL, ", fault});
+  endfunction
+
+  // One access to target, with presetn falling at the case's point while the bus then carries a
+  // write of bus_data to bus_address. A leading access sets the target's old value, or reads it
+  // while frames run, and leaves the handshake busy for the WAIT points.
+  task automatic reset_case(input reset_case_t test_case, input bit [11:0] target, input bit [31:0] old_value,
+                            input bit [31:0] written, input bit [11:0] bus_address, input bit [31:0] bus_data,
+                            output string fault);
+    bit [31:0] bus_old;
+    bit [31:0] value;
+    bit [31:0] bus_value;
+    bit [31:0] answer;
+    bit        answer_error;
+    bit        error;
+    bit        aborted;
+    bit        reached;
+    bit        sampled;
+    bit        answered;
+    bit        allow_old;
+    bit        allow_written;
+    int        edges;
+    int        cycles;
+
+    fault = "";
+    answered = 0;
+    answer = 0;
+    answer_error = 0;
+    bus_old = registers.shadow[bus_address];
+
+    // leading access, from a fixed phase of clk
+    align_to_core_clock();
+    if (registers.ctrl_enable) begin
+      register_access(0, target, 0, value, error, aborted, 1);
+    end else begin
+      register_access(1, target, old_value, value, error, aborted, 1);
+    end
+    old_value = registers.shadow[target];
+    if (test_case.point != AT_WAIT && test_case.point != AT_WAIT_EARLY) begin
+      repeat (8) @(posedge pclk);
+      #(2.0);
+    end
+
+    // access under test
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = test_case.write;
+    apb_paddr = target;
+    apb_pwdata = written;
+    @(posedge pclk);
+    #(2.0);
+    apb_penable = 1'b1;
+    #(1.0);
+    edges = 1;
+
+    // Step to the cycle of the fall, ending the transfer where it is answered on the way. RESPOND
+    // is the cycle in which apb_pready stands and CONFIRM the one after it.
+    reached = 0;
+    while (!reached && edges < 20) begin
+      case (test_case.point)
+        AT_RESPOND: reached = apb_pready === 1'b1;
+        AT_CONFIRM: reached = answered;
+        default: reached = edges == fall_edge(test_case.point) - 1;
+      endcase
+      if (!reached) begin
+        #(PCLK_PERIOD - 4.5);
+        sampled = apb_psel && apb_pready === 1'b1;
+        if (sampled) begin
+          answer = apb_prdata;
+          answer_error = apb_pslverr;
+        end
+        @(posedge pclk);
+        #(2.0);
+        edges++;
+        if (sampled) begin
+          answered = 1;
+          reset_bus_idle(bus_address, bus_data);
+        end
+        #(1.0);
+      end
+    end
+    if (!reached) begin
+      fault = add_fault(fault, "point not reached");
+    end
+    if (answered && test_case.point < AT_RESPOND) begin
+      fault = add_fault(fault, $sformatf("answered before the fall, at edge %0d", edges));
+    end
+
+    // presetn falls, and is held across 5 edges
+    #(PCLK_PERIOD - 3.0 - 0.001 * test_case.offset_ps);
+    if (test_case.hold == PHASE_DROPPED) begin
+      reset_bus_idle(bus_address, bus_data);
+    end
+    fork
+      hold_apb_reset(5, 3.0);
+      if (test_case.hold == PHASE_TO_EDGE) begin
+        @(posedge pclk);
+        #(2.0);
+        reset_bus_idle(bus_address, bus_data);
+      end
+    join
+
+    // the transfer kept up is carried out after the reset
+    if (test_case.hold == PHASE_THROUGH) begin
+      #(PCLK_PERIOD - 4.5);
+      cycles = 0;
+      while (apb_pready !== 1'b1 && cycles < APB_TIMEOUT) begin
+        #(PCLK_PERIOD);
+        cycles++;
+      end
+      answered = apb_pready === 1'b1;
+      answer = apb_prdata;
+      answer_error = apb_pslverr;
+      @(posedge pclk);
+      #(2.0);
+      reset_bus_idle(bus_address, bus_data);
+      if (!answered) begin
+        fault = add_fault(fault, "not answered after the reset");
+      end
+    end
+
+    // read back once the handshake has drained
+    repeat (12) @(posedge pclk);
+    apb_transfer(0, target, 0, value, error, aborted);
+    apb_transfer(0, bus_address, 0, bus_value, error, aborted);
+
+    // A write whose request had risen, or that was kept up through the reset, must have been
+    // carried out. One whose phase stood at the first edge may have been.
+    allow_old = 1;
+    allow_written = 0;
+    if (test_case.write) begin
+      if (test_case.hold == PHASE_THROUGH || test_case.point >= AT_REQUEST_FIRST) begin
+        allow_old = 0;
+        allow_written = 1;
+      end else if (test_case.hold == PHASE_TO_EDGE) begin
+        allow_written = 1;
+      end
+    end
+    if (!((allow_old && value == old_value) || (allow_written && value == written))) begin
+      fault = add_fault(fault, $sformatf("%03h reads %08h, old %08h, written %08h", target, value, old_value,
+                                         written));
+    end
+    if (bus_value != bus_old) begin
+      fault = add_fault(fault, $sformatf("%03h, on the bus in the reset, reads %08h, was %08h", bus_address,
+                                         bus_value, bus_old));
+    end
+    if (answered && (answer_error || (!test_case.write && answer != old_value))) begin
+      fault = add_fault(fault, $sformatf("answered %08h, PSLVERR %b", answer, answer_error));
+    end
+
+    // the bench's model follows what the registers now hold
+    if (!registers.holds(target, value)) begin
+      registers.apply_write(target, value);
+    end
+    if (!registers.holds(bus_address, bus_value)) begin
+      registers.apply_write(bus_address, bus_value);
+    end
+  endtask
+
+  function automatic bit [63:0] reset_phase_word(int s, int k);
+    return {32'(k) * 32'h2545_F491 ^ 32'(s), 32'(k + 7) * 32'hC2B2_AE35};
+  endfunction
+
+  // Frames from fixed tables, taps and packets, with a CTRL write clearing ENABLE on the bus while
+  // presetn is low. The frames must go on and ENABLE must still read 1.
+  task automatic running_reset_case(input int index, output string fault);
+    geometry_t   geometry[2];
+    int          words;
+    int          frames_before[2];
+    reset_case_t test_case;
+
+    geometry[0] = make_geometry(3, 2, 6, 2, 1);
+    geometry[0].header_pattern = 32'h5E1F_08C3;
+    geometry[1] = make_geometry(2, 2, 8, 0, 1);
+    geometry[1].header_pattern = 32'h2D9B_74A6;
+    for (int s = 0; s < 2; s++) begin
+      configure_stream(s, geometry[s]);
+      words = payload_source_words(geometry[s]);
+      for (int k = 0; k < 40 * words; k++) begin
+        source_data[s].push_back(reset_phase_word(s, k));
+        source_last[s].push_back((k + 1) % words == 0);
+        source_idle[s].push_back(0);
+      end
+    end
+    for (int l = 0; l < 4; l++) begin
+      load_constellation(l, int'(geometry[l / 2].symbol_bits));
+      load_taps(l, -64 + 40 * l, 1000 + 16 * l, 80 - 48 * l);
+    end
+    enable_framing();
+    wait_frames(frames_of(0) + 4, frames_of(1) + 4);
+
+    test_case = '{AT_WAIT, 1'b0, 1000, PHASE_DROPPED};
+    reset_case(test_case, lane_register(1, TAP1), 0, 32'h0000_0ABC, CTRL_ADDRESS,
+               ctrl_word(0, registers.ctrl_swap, registers.ctrl_offset), fault);
+    frames_before = '{frames_of(0), frames_of(1)};
+    wait_frames(frames_before[0] + 4, frames_before[1] + 4);
+    if (frames_of(0) < frames_before[0] + 4 || frames_of(1) < frames_before[1] + 4) begin
+      fault = add_fault(fault, "frames stopped");
+    end
+    report_reset_case(index, test_case, "frames running", fault);
+    drop_sources();
+    stop_and_wait_idle();
+  endtask
+
+  // On a disabled, idle block, where configuration writes are taken, then with frames running
+  task automatic fixed_reset_phase();
+    reset_case_t cases[$];
+    int          held_ps[3] = '{1500, 1000, 500};
+    bit [11:0]   targets[$];
+    bit [31:0]   old_value;
+    bit [31:0]   written;
+    string       fault;
+    string       failed;
+    int          failures;
+
+    // case table: writes, then reads
+    for (int kind = 0; kind < 2; kind++) begin
+      foreach (held_ps[k]) begin
+        cases.push_back('{AT_IDLE, kind == 0, held_ps[k], PHASE_THROUGH});
+        cases.push_back('{AT_IDLE, kind == 0, held_ps[k], PHASE_TO_EDGE});
+        cases.push_back('{AT_WAIT, kind == 0, held_ps[k], PHASE_THROUGH});
+        cases.push_back('{AT_WAIT, kind == 0, held_ps[k], PHASE_TO_EDGE});
+        cases.push_back('{AT_WAIT, kind == 0, held_ps[k], PHASE_DROPPED});
+      end
+      cases.push_back('{AT_IDLE, kind == 0, 1000, PHASE_DROPPED});
+      cases.push_back('{AT_IDLE, kind == 0, 5000, PHASE_DROPPED});
+      cases.push_back('{AT_WAIT_EARLY, kind == 0, 1000, PHASE_DROPPED});
+      cases.push_back('{AT_WAIT_EARLY, kind == 0, 1000, PHASE_THROUGH});
+      cases.push_back('{AT_WAIT, kind == 0, 5000, PHASE_DROPPED});
+      cases.push_back('{AT_REQUEST_FIRST, kind == 0, 5000, PHASE_DROPPED});
+      cases.push_back('{AT_REQUEST_LAST, kind == 0, 1000, PHASE_DROPPED});
+      cases.push_back('{AT_RESPOND, kind == 0, 5000, PHASE_DROPPED});
+      cases.push_back('{AT_RESPOND, kind == 0, 1000, PHASE_DROPPED});
+      cases.push_back('{AT_CONFIRM, kind == 0, 5000, PHASE_DROPPED});
+      cases.push_back('{AT_CONFIRM, kind == 0, 1000, PHASE_DROPPED});
+    end
+
+    // Each case has its own table entry, with old and written values from its index.
+    failures = 0;
+    failed = "";
+    write_register(RESET_BUS_ADDRESS, RESET_BUS_OLD);
+    foreach (cases[n]) begin
+      targets.push_back(lane_register(n % 4, TABLE_BASE + 12'(4 * (n / 4))));
+      old_value = (32'(n) * 32'h0013_0029 + 32'h0246_0135) & register_mask(targets[n]);
+      written = ~old_value & register_mask(targets[n]);
+      reset_case(cases[n], targets[n], old_value, written, RESET_BUS_ADDRESS, RESET_BUS_DATA, fault);
+      report_reset_case(n, cases[n], "disabled", fault);
+      if (fault != "") begin
+        failures++;
+        failed = {failed, $sformatf(" %0d", n)};
+      end
+      if (!registers.holds(RESET_BUS_ADDRESS, RESET_BUS_OLD)) begin
+        write_register(RESET_BUS_ADDRESS, RESET_BUS_OLD);
+      end
+    end
+
+    // no later case changed an earlier one's register
+    foreach (targets[n]) begin
+      check_register(targets[n]);
+    end
+
+    running_reset_case(cases.size(), fault);
+    if (fault != "") begin
+      failures++;
+      failed = {failed, $sformatf(" %0d", cases.size())};
+    end
+
+    // One error for all the cases, so that the bench's error limit cannot stop the phase before
+    // every case is listed.
+    if (failures > 0) begin
+      fail($sformatf("%0d of %0d fixed APB reset cases failed:%s", failures, cases.size() + 1, failed));
+    end
+  endtask
+
   task automatic test_apb_reset();
     bit [31:0] value;
     bit [31:0] first;
@@ -1798,6 +2168,9 @@
     wait_cycles(500);
     drop_sources();
     stop_and_wait_idle();
+
+    // presetn at fixed points of one access
+    fixed_reset_phase();
   endtask
 
   task automatic test_reset_length();
