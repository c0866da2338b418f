--- a/tb/rxf_tb.sv
+++ b/tb/rxf_tb.sv
@@ -16,7 +16,7 @@
   localparam logic [11:0] ADDRESS_BETA = 12'h030;
   localparam logic [11:0] ADDRESS_TABLE_LO = 12'h800;
   localparam logic [11:0] ADDRESS_TABLE_HI = 12'h804;
-  localparam logic [31:0] ID_VALUE = 32'h5258_4601;
+  localparam logic [31:0] ID_VALUE = 32'h5258_4602;
 
   localparam logic [127:0] STEP_END_POSITION = 128'h2 << 106;
   localparam logic [127:0] STEP_END_FORCE = 128'h2 << 122;
@@ -133,6 +133,20 @@
   bit           step_end_on_edge = 1'b0;
   int           step_ends_by_phase [2] = '{0, 0};
   int           position_step = 0;
+  int           step_end_phase = -1;
+
+  // Log pushes, timed from step ends that arrive alone
+  longint       step_end_count = 0;
+  int           beats_in_step = 0;
+  bit           push_awaited = 1'b0;
+  bit           push_step_alone = 1'b0;
+  int           push_parity = 0;
+  longint       push_accept_cycle = 0;
+  bit           push_accept_phase = 1'b0;
+  longint       push_cycle = 0;
+  bit           push_timed [2] = '{1'b0, 1'b0};
+  longint       push_latency [2] = '{0, 0};
+  bit           push_phase [2] = '{1'b0, 1'b0};
 
   // Force stream
   logic [127:0] force_expected [$];
@@ -161,6 +175,7 @@
   bit          request_skip_data = 1'b0;
   bit          request_hold_response = 1'b0;
   bit          request_late = 1'b0;
+  bit          request_exact = 1'b0;
   bit          transfer_busy = 1'b0;
   bit          transfer_write = 1'b0;
   logic [11:0] transfer_address = '0;
@@ -171,6 +186,7 @@
   bit          transfer_skip_data = 1'b0;
   bit          transfer_hold_response = 1'b0;
   bit          transfer_late = 1'b0;
+  bit          transfer_exact = 1'b0;
   bit          transfer_started = 1'b0;
   bit          address_done = 1'b0;
   bit          data_done = 1'b0;
@@ -186,6 +202,7 @@
   bit          read_last_valid = 1'b0;
   bit          read_last_taken = 1'b0;
   logic [33:0] read_last_beat = '0;
+  longint      read_address_cycle = 0;
   bit          irq_sampled = 1'b0;
 
   // Resets
@@ -323,6 +340,14 @@
       both_fall = cycle;
     end
 
+    // A control reset loses the push of a step that ends in it, and a core reset restarts the parity
+    push_awaited = 1'b0;
+    if (reset_domain != DOMAIN_CONTROL) begin
+      step_end_count = 0;
+      beats_in_step = 0;
+      push_timed = '{1'b0, 1'b0};
+    end
+
     // Drop queued traffic
     // A control reset alone leaves the core running, so its traffic goes on.
     if (reset_domain != DOMAIN_CONTROL) begin
@@ -380,6 +405,8 @@
 
   // Position stream
   function automatic bit step_end_allowed(logic [127:0] beat);
+    if (step_end_phase >= 0 && beat[107:106] == 2'd2)
+      return pos_ready && int'(ctl_phase) == step_end_phase;
     if (!alternate_phases || beat[107:106] != 2'd2)
       return 1'b1;
     return pos_ready && ctl_phase == step_end_on_edge;
@@ -412,10 +439,24 @@
       if (pos_data[107:106] == 2'd2) begin
         step_ends_by_phase[ctl_phase]++;
         step_end_on_edge = !step_end_on_edge;
+        note_step_end();
+      end else begin
+        beats_in_step++;
       end
     end
   endtask
 
+  // The push of a step's log entry raises ctl_irq when it was low at the step end
+  task automatic note_step_end();
+    push_awaited = !ctl_irq;
+    push_step_alone = beats_in_step == 0;
+    push_parity = int'(step_end_count % 2);
+    push_accept_cycle = cycle;
+    push_accept_phase = ctl_phase;
+    step_end_count++;
+    beats_in_step = 0;
+  endtask
+
   // Force stream
   task automatic receive_force(logic [127:0] beat);
     logic [127:0] expected;
@@ -506,12 +547,13 @@
         transfer_skip_data = request_skip_data;
         transfer_hold_response = request_hold_response;
         transfer_late = request_late;
+        transfer_exact = request_exact;
         transfer_started = 1'b0;
         address_done = 1'b0;
         data_done = 1'b0;
-        address_delay = steady ? 0 : draw(STREAM_CONTROL, 4);
-        data_delay = steady ? 0 : draw(STREAM_CONTROL, 4);
-        response_delay = steady ? 0 : draw(STREAM_CONTROL, 3);
+        address_delay = steady || transfer_exact ? 0 : draw(STREAM_CONTROL, 4);
+        data_delay = steady || transfer_exact ? 0 : draw(STREAM_CONTROL, 4);
+        response_delay = steady || transfer_exact ? 0 : draw(STREAM_CONTROL, 3);
       end
     end
     if (!transfer_busy)
@@ -590,6 +632,17 @@
     end
     irq_sampled = ctl_irq;
 
+    // ctl_irq seen here was set on the previous control edge
+    if (push_awaited && ctl_irq) begin
+      push_awaited = 1'b0;
+      push_cycle = cycle - 2;
+      if (push_step_alone) begin
+        push_timed[push_parity] = 1'b1;
+        push_latency[push_parity] = push_cycle - push_accept_cycle;
+        push_phase[push_parity] = push_accept_phase;
+      end
+    end
+
     // Handshakes at this control edge
     if (transfer_busy && transfer_write) begin
       if (s_axi_awvalid && s_axi_awready)
@@ -603,8 +656,10 @@
                           where(transfer_line), transfer_data, transfer_address, transfer_response, s_axi_bresp));
       end
     end else if (transfer_busy) begin
-      if (s_axi_arvalid && s_axi_arready)
+      if (s_axi_arvalid && s_axi_arready) begin
         address_done = 1'b1;
+        read_address_cycle = cycle;
+      end
       if (read_waiting && s_axi_rvalid && s_axi_rready) begin
         transfer_busy = 1'b0;
         if ((s_axi_rdata & transfer_mask) !== transfer_data)
@@ -760,7 +815,8 @@
 
   // AXI requests
   task automatic control_request(bit write, logic [11:0] address, logic [31:0] data, logic [31:0] mask,
-                                 logic [1:0] response, int line, bit skip_data, bit hold_response);
+                                 logic [1:0] response, int line, bit skip_data, bit hold_response,
+                                 bit exact = 1'b0);
     wait_control(line);
     request_write = write;
     request_address = address;
@@ -770,7 +826,8 @@
     request_line = line;
     request_skip_data = skip_data;
     request_hold_response = hold_response;
-    request_late = next_launch_late();
+    request_exact = exact;
+    request_late = exact ? 1'b0 : next_launch_late();
     request_valid = 1'b1;
   endtask
 
@@ -785,6 +842,69 @@
     wait_control(line);
   endtask
 
+  // A tight read has no delay on any channel, so one that follows another has its address taken
+  // two ctl_clk cycles after the other took its value, which is 6 cycles after the other's address
+  // and the earliest that the port allows.
+  task automatic tight_read(logic [11:0] address, logic [31:0] data, logic [31:0] mask, int line, bit follows);
+    longint previous;
+    previous = read_address_cycle;
+    control_request(1'b0, address, data & mask, mask, 2'd0, line, 1'b0, 1'b0, 1'b1);
+    wait_control(line);
+    if (follows && read_address_cycle != previous + 6)
+      error($sformatf("line %0d: read address taken %0d cycles after the one before, not 6",
+                      line, read_address_cycle - previous));
+  endtask
+
+  // The step end queued last is held until the phase in which the last lone step end of the same
+  // parity was taken, and the read is issued from that step's latency, so that the read takes its
+  // value on the edge of the log push. ctl_irq then shows where the push fell.
+  task automatic step_end_read(logic [11:0] address, logic [31:0] data, logic [31:0] mask, int line);
+    int parity;
+    longint count;
+    longint start;
+    longint push;
+    parity = int'(step_end_count % 2);
+    if (!push_timed[parity]) begin
+      fatal($sformatf("line %0d: no lone step end of this parity has timed a log push", line));
+      return;
+    end
+
+    // Step end
+    count = step_end_count;
+    start = cycle;
+    step_end_phase = int'(push_phase[parity]);
+    while (step_end_count == count) begin
+      tick();
+      watch(start, line, "the step end");
+    end
+    step_end_phase = -1;
+    if (!push_awaited || !push_step_alone) begin
+      fatal($sformatf("line %0d: the step end did not come alone with ctl_irq low", line));
+      return;
+    end
+
+    // Read
+    push = push_accept_cycle + push_latency[parity];
+    wait_control(line);
+    if (cycle > push - 3) begin
+      fatal($sformatf("line %0d: log push expected at cycle %0d, too soon for the read", line, push));
+      return;
+    end
+    while (cycle < push - 3)
+      tick();
+    control_request(1'b0, address, data & mask, mask, 2'd0, line, 1'b0, 1'b0, 1'b1);
+    wait_control(line);
+
+    // Placement
+    while (push_awaited) begin
+      tick();
+      watch(start, line, "the log push");
+    end
+    if (push_cycle != read_address_cycle + 2)
+      error($sformatf("line %0d: read value taken on the edge after cycle %0d, log push on the edge after cycle %0d",
+                      line, read_address_cycle + 2, push_cycle));
+  endtask
+
   task automatic arm_reset(int domain, longint cycles, int trigger, longint count, int line);
     wait_reset(line);
     reset_domain = domain;
@@ -901,6 +1021,7 @@
     int file;
     int line = 0;
     bit ended = 1'b0;
+    bit tight_last = 1'b0;
     string text;
     string words [$];
 
@@ -916,12 +1037,15 @@
       bit ok = 1'b1;
       bit ok_field;
       int fields;
+      bit follows;
       line++;
       split(text, words);
       if (words.size() == 0)
         continue;
       op = words[0];
       fields = words.size() - 1;
+      follows = tight_last;
+      tight_last = op == "T";
 
       case (op)
         "W", "w": begin
@@ -940,7 +1064,7 @@
           if (ok)
             control_write(address, data, response, line, op == "w");
         end
-        "R": begin
+        "R", "T", "S": begin
           logic [11:0] address;
           logic [31:0] data;
           logic [31:0] mask;
@@ -953,8 +1077,12 @@
             mask = 32'(parse_hex(words[3], ok_field));
             ok &= ok_field;
           end
-          if (ok)
+          if (ok && op == "R")
             control_read(address, data, mask, line);
+          else if (ok && op == "T")
+            tight_read(address, data, mask, line, follows);
+          else if (ok)
+            step_end_read(address, data, mask, line);
         end
         "P": begin
           logic [127:0] beat;
@@ -1233,7 +1361,7 @@
 
     if (test_name == "")
       fatal("no +test given");
-    play_case({"tests/cases/", case_name, ".txt"});
+    play_case({"build/rxf_unit_eco1/src/tests/cases/", case_name, ".txt"});
     wait_for_strays();
 
     case (test_name)
