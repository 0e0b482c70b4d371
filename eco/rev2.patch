Revision 2 of the sounding correlator: ID revision 2 and STATUS bit 4 window_missed.
Applied by make rev2-tree to a copy of the tree in build/rev2/tree (patch -p1).

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -76,7 +76,8 @@
       "+test=resets",
       "+test=ring",
       "+test=chain",
-      "+test=reset_edges"
+      "+test=reset_edges",
+      "+test=missed"
     ]
   },
   "spec": "doc/interface.rst",
diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -101,3 +101,7 @@
   until the next commit.
 * STATUS shows the number of every window start the core has seen since its
   reset, a not_configured one included.
+* STATUS bit 4 (``window_missed``) is cleared at the ``commit`` line itself.
+  The taking of a configuration comes at least a ring access after any
+  earlier line and before any later one, so no timing line falls in the few
+  core cycles around it where the interface leaves the bit open.
diff -ruN a/model/make_vectors.py b/model/make_vectors.py
--- a/model/make_vectors.py
+++ b/model/make_vectors.py
@@ -457,7 +457,8 @@
     stimulus.timing(2)
     stimulus.wait(8)
     stimulus.idle(500)
-    stimulus.add("ring_read 0x04 0x1004")
+    # window_missed is still set by the dropped start 15, as no commit came after it
+    stimulus.add("ring_read 0x04 0x1014")
     return stimulus
 
 
diff -ruN a/model/sounding_model.py b/model/sounding_model.py
--- a/model/sounding_model.py
+++ b/model/sounding_model.py
@@ -36,7 +36,8 @@
 ADDRESS_STATUS = 0x04
 ADDRESS_SEED = 0x10
 ADDRESS_CODE = 0x20
-ID_VALUE = 0x5C0D0000 | (MAC_UNITS << 8) | 0x01
+REVISION = 2
+ID_VALUE = 0x5C0D0000 | (MAC_UNITS << 8) | REVISION
 
 # header flag bits
 FLAG_LOST = 51
@@ -273,6 +274,8 @@
             value |= 0x2 if not self.configured else 0x4
             if self.window is not None:
                 value |= 0x8
+            if self.window_missed:
+                value |= 0x10
             return value
         if address == ADDRESS_COMMIT:
             return 0
@@ -289,6 +292,7 @@
         self.pending_inject = (inject & 0x3, (inject >> 2) & 0x3)
         self.inject_fresh = True
         self.configured = True
+        self.window_missed = False
         self.status_changed = self.now_min
         self.send_packets()
 
@@ -316,6 +320,7 @@
         self.open_group = None
         self.clears.append(self.position)
         self.last_seen = 0
+        self.window_missed = False
         self.status_changed = self.now_min
         self.upstream_discard = True
         self.upstream_open = None
@@ -509,10 +514,12 @@
             raise StimulusError("owed packet count near the limit depends on latency")
         if owed_low >= OWED_LIMIT:
             self.count_event("lost")
+            self.window_missed = True
             return
         data_waiting = any(p.kind in ("data", "empty") for p in self.owed)
         if self.window is not None or data_waiting:
             packet = Packet("dropped", window=number, trigger=self.position)
+            self.window_missed = True
         elif any(p.kind in ("data", "empty") for p in sent_unconfirmed):
             raise StimulusError("window start while the previous data packet may still be leaving")
         elif not self.configured:
diff -ruN a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -27,7 +27,7 @@
   output logic [63:0]  config_codes,
 
   input  logic         status_request,
-  input  logic [9:0]   status_word,
+  input  logic [10:0]  status_word,
   output logic         status_acknowledge,
 
   input  logic         core_reset
@@ -43,7 +43,7 @@
   localparam logic [3:0] PAGE_SEED = 4'h1;
   localparam logic [3:0] PAGE_CODE = 4'h2;
   localparam logic [2:0] LAST_BYTE = 3'd6;
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h02;
 
   // Input stage
   logic [7:0] in_data;
@@ -210,7 +210,7 @@
 
   // Status from the core
   logic       status_take;
-  logic [9:0] status_value;
+  logic [10:0] status_value;
 
   sync_bit u_core_reset_sync (
     .clk (clk),
@@ -234,17 +234,20 @@
       status_value <= status_word;
   end
 
+  logic        status_window_missed;
   logic        status_window_open;
   logic        status_configured;
   logic [7:0]  status_last_window;
   logic [15:0] status_register;
 
   assign status_last_window = status_value[9:2];
+  assign status_window_missed = status_value[10];
   assign status_window_open = status_value[1];
   assign status_configured = status_value[0];
   assign status_register = core_in_reset
                          ? 16'h0001
-                         : {status_last_window, 4'd0, status_window_open, status_configured, !status_configured, 1'b0};
+                         : {status_last_window, 3'd0, status_window_missed, status_window_open, status_configured,
+                            !status_configured, 1'b0};
 
   // Register read, low half
   always_comb begin
diff -ruN a/rtl/sounding_correlator.sv b/rtl/sounding_correlator.sv
--- a/rtl/sounding_correlator.sv
+++ b/rtl/sounding_correlator.sv
@@ -91,7 +91,7 @@
   logic [191:0] config_seeds;
   logic [63:0]  config_codes;
   logic         status_request;
-  logic [9:0]   status_word;
+  logic [10:0]  status_word;
   logic         status_acknowledge;
 
   ring_node #(
diff -ruN a/rtl/window_control.sv b/rtl/window_control.sv
--- a/rtl/window_control.sv
+++ b/rtl/window_control.sv
@@ -47,7 +47,7 @@
   input  logic [63:0]  config_codes,
 
   output logic         status_request,
-  output logic [9:0]   status_word,
+  output logic [10:0]  status_word,
   input  logic         status_acknowledge
 );
 
@@ -209,6 +209,26 @@
   assign owed_dropped = entry_dropped[0];
   assign owed_released = chain_head || entry_released[0];
 
+  // Revision 2: window_missed is set by a start answered with a dropped header-only packet or
+  // lost with four packets owed, and cleared by a core reset or the taking of a configuration.
+  // The dropped start is registered first, so that the set comes from registers, one core cycle
+  // after the start as a lost start's does.
+  logic dropped_start;
+  logic window_missed;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      dropped_start <= 1'b0;
+      window_missed <= 1'b0;
+    end else begin
+      dropped_start <= start_owed && new_dropped;
+      if (config_take)
+        window_missed <= 1'b0;
+      else if (dropped_start || window_lost)
+        window_missed <= 1'b1;
+    end
+  end
+
   // Status handshake
   logic status_busy;
 
@@ -224,7 +244,7 @@
   // Held while the request is up
   always_ff @(posedge clk) begin
     if (!status_busy)
-      status_word <= {last_window, window_open, configured};
+      status_word <= {window_missed, last_window, window_open, configured};
   end
 
 endmodule
diff -ruN a/tb/sounding_correlator_tb.sv b/tb/sounding_correlator_tb.sv
--- a/tb/sounding_correlator_tb.sv
+++ b/tb/sounding_correlator_tb.sv
@@ -774,6 +774,7 @@
   `include "sounding_correlator_tb_ring.svh"
   `include "sounding_correlator_tb_chain.svh"
   `include "sounding_correlator_tb_reset_edges.svh"
+  `include "sounding_correlator_tb_missed.svh"
 
   initial begin
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -788,6 +789,8 @@
       run_chain();
     else if (test_name == "reset_edges")
       run_reset_edges();
+    else if (test_name == "missed")
+      run_missed();
     else
       run_vectors(test_name);
     finish_run();
diff -ruN a/tb/sounding_correlator_tb_missed.svh b/tb/sounding_correlator_tb_missed.svh
--- a/tb/sounding_correlator_tb_missed.svh
+++ b/tb/sounding_correlator_tb_missed.svh
@@ -0,0 +1,314 @@
+// Missed-window run
+
+localparam logic [3:0] MISSED_COPY = 4'd6;
+localparam logic [31:0] MISSED_CONTROL = {24'h0, MISSED_COPY, 4'h1};
+localparam int MISSED_BIT = 4;
+localparam longint RING_PERIOD_PS = 10000;
+
+localparam int AIM_AT_OR_BEFORE = 0;
+localparam int AIM_FIRST_AFTER = 1;
+localparam int AIM_THREE_AFTER = 2;
+
+function automatic longint to_ps(input realtime time_ns);
+  return longint'($rtoi(time_ns * 1000.0 + 0.5));
+endfunction
+
+function automatic logic [31:0] status_of(input logic [7:0] window, input bit missed, input bit open,
+                                          input bit configured);
+  return {16'h0, window, 3'b000, missed, open, configured, !configured, 1'b0};
+endfunction
+
+// Five ring cycles after the event, as in the ring run, for the status handshake
+task automatic read_status(output logic [31:0] value);
+  logic [7:0] response_opcode;
+  ring_cycles(5);
+  ring_read(ADDRESS_STATUS, value, response_opcode);
+endtask
+
+task automatic check_status(input logic [31:0] expected, input string what);
+  logic [31:0] value;
+  read_status(value);
+  if (value !== expected)
+    fail($sformatf("%s: STATUS reads %h, expected %h (window_missed %b)", what, value, expected,
+                   expected[MISSED_BIT]));
+endtask
+
+task automatic missed_start(input logic [7:0] window);
+  timing_command(1, int'(window));
+  idle(10);
+endtask
+
+task automatic wait_commit_done(input string what);
+  logic [31:0] value;
+  logic [7:0] response_opcode;
+  bit done;
+  done = 0;
+  for (int k = 0; k < 100 && !done; k++) begin
+    ring_read(ADDRESS_COMMIT, value, response_opcode);
+    done = value[0] == 1'b0;
+  end
+  if (!done)
+    fail($sformatf("%s: COMMIT.busy did not return to 0", what));
+endtask
+
+// COMMIT write with a window start aimed at a core edge near E. Byte k of the packet is driven a
+// quarter period after ring edge k and sampled at edge k + 1, so the seventh byte is sampled at
+// edge 7 and E is edge 8. Edge times are compared in whole picoseconds, the bench's resolution.
+task automatic commit_with_start(input int aim, input logic [7:0] window, input string what);
+  ring_slot_t slots [$];
+  ring_packet_t packet;
+  bit received;
+  longint period_ps;
+  longint edge_e_ps;
+  longint last_core_ps;
+  longint cycles;
+  longint target_ps;
+  longint command_ps;
+
+  ring_received.delete();
+  ring_packet_slots(slots, 8'd0, 8'h02, ADDRESS_COMMIT, 32'h1);
+  align_core();
+  drive_core_idle();
+  align_ring();
+  period_ps = to_ps(core_period_ns);
+  edge_e_ps = to_ps(ring_edge_time) + 8 * RING_PERIOD_PS;
+  last_core_ps = to_ps(core_edge_time);
+  if (aim == AIM_AT_OR_BEFORE)
+    cycles = (edge_e_ps - last_core_ps) / period_ps;
+  else if (aim == AIM_FIRST_AFTER)
+    cycles = (edge_e_ps - last_core_ps) / period_ps + 1;
+  else
+    cycles = (edge_e_ps + 3 * period_ps - last_core_ps + period_ps - 1) / period_ps;
+  target_ps = last_core_ps + cycles * period_ps;
+
+  fork
+    begin
+      foreach (slots[k]) begin
+        ring_in_valid <= slots[k].valid;
+        ring_in_start <= slots[k].start;
+        ring_in_data <= slots[k].data;
+        next_ring_edge();
+      end
+      ring_in_valid <= 1'b0;
+      ring_in_start <= 1'b0;
+      ring_in_data <= '0;
+    end
+    begin
+      next_core_edge();
+      while (to_ps(core_edge_time) + period_ps < target_ps)
+        next_core_edge();
+      timing_command(1, int'(window));
+      command_ps = to_ps(core_edge_time);
+      drive_core_idle();
+    end
+  join
+
+  if (command_ps != target_ps)
+    fail($sformatf("%s: start %h on timing_in at %0d ps, aimed at %0d ps", what, window, command_ps, target_ps));
+  $display("NOTE at %0.3f ns: %s, start %h on timing_in %0d ps from E at %0d ps", $realtime, what, window,
+           command_ps - edge_e_ps, edge_e_ps);
+
+  ring_wait_packet(packet, received);
+  if (received && (packet[1] !== 8'h82 || {packet[3], packet[4], packet[5], packet[6]} !== 32'h1))
+    fail($sformatf("%s: COMMIT write answered %h with %h%h%h%h", what, packet[1], packet[3], packet[4],
+                   packet[5], packet[6]));
+  wait_commit_done(what);
+endtask
+
+// Core reset released while a STATUS read is on the ring. The read samples the register at ring
+// edge 4 of its packet, and the release lags the start of the packet by the given ring cycles.
+task automatic release_with_read(input int lag, output logic [31:0] value, output logic [7:0] response_opcode);
+  ring_slot_t slots [$];
+  ring_packet_t packet;
+  bit received;
+
+  ring_received.delete();
+  ring_packet_slots(slots, 8'd0, 8'h01, ADDRESS_STATUS, 32'h0);
+  align_core();
+  drive_core_idle();
+  align_ring();
+  fork
+    begin
+      foreach (slots[k]) begin
+        ring_in_valid <= slots[k].valid;
+        ring_in_start <= slots[k].start;
+        ring_in_data <= slots[k].data;
+        next_ring_edge();
+      end
+      ring_in_valid <= 1'b0;
+      ring_in_start <= 1'b0;
+      ring_in_data <= '0;
+    end
+    begin
+      ring_cycles(lag);
+      next_core_edge();
+      core_rst_n <= 1'b1;
+    end
+  join
+
+  ring_wait_packet(packet, received);
+  response_opcode = 8'hFF;
+  value = 32'hFFFF_FFFF;
+  if (received) begin
+    response_opcode = packet[1];
+    value = {packet[3], packet[4], packet[5], packet[6]};
+  end
+endtask
+
+task automatic core_reset_hold();
+  logic [31:0] value;
+  logic [7:0] response_opcode;
+  align_core();
+  drive_core_idle();
+  core_rst_n <= 1'b0;
+  ring_cycles(6);
+  ring_read(ADDRESS_STATUS, value, response_opcode);
+  check_response(response_opcode, 8'hA1, value, 32'h0000_0001, "STATUS read in core reset");
+endtask
+
+task automatic run_missed();
+  logic [31:0] value;
+  logic [31:0] second_value;
+  logic [7:0] response_opcode;
+  logic [7:0] window;
+  packet_word_t words [$];
+  bit in_reset_seen;
+  bit out_of_reset_seen;
+
+  push_expected(notice_word(1));
+  wait_for_expected();
+
+  // Identity and reset value
+  check_read(ADDRESS_ID, ID_VALUE);
+  check_status(32'h0000_0002, "after both resets");
+
+  write_register(ADDRESS_CONTROL, MISSED_CONTROL);
+  commit();
+  check_status(status_of(8'h00, 0, 0, 1), "after the first commit");
+
+  // Dropped start, commit, lost start
+  missed_start(8'h70);
+  check_status(status_of(8'h70, 0, 1, 1), "accepted start 70");
+  missed_start(8'h71);
+  check_status(status_of(8'h71, 1, 1, 1), "start 71 dropped in an open window");
+  missed_start(8'h72);
+  missed_start(8'h73);
+  check_status(status_of(8'h73, 1, 1, 1), "starts 72 and 73 dropped");
+  commit();
+  check_status(status_of(8'h73, 0, 1, 1), "commit after the dropped starts");
+  missed_start(8'h74);
+  check_status(status_of(8'h74, 1, 1, 1), "start 74 lost with four packets owed");
+
+  // Ring reset alone
+  ring_reset(4);
+  ring_read(ADDRESS_STATUS, value, response_opcode);
+  check_response(response_opcode, 8'h81, value, status_of(8'h74, 1, 1, 1),
+                 "STATUS read in the first ring cycle after a ring reset");
+  check_status(status_of(8'h74, 1, 1, 1), "STATUS after a ring reset");
+  write_register(ADDRESS_CONTROL, MISSED_CONTROL);
+
+  lost_flags_seen = 0;
+  lost_ignore_mask = ~(64'h1 << FLAG_LOST);
+  expect_header_only(MISSED_COPY, 8'h70, FLAG_EMPTY);
+  expect_header_only(MISSED_COPY, 8'h71, FLAG_DROPPED);
+  expect_header_only(MISSED_COPY, 8'h72, FLAG_DROPPED);
+  expect_header_only(MISSED_COPY, 8'h73, FLAG_DROPPED);
+  timing_command(2, 0);
+  wait_for_expected();
+  if (lost_flags_seen != 1)
+    fail($sformatf("lost flag seen on %0d packets after start 74, expected 1", lost_flags_seen));
+  lost_ignore_mask = '1;
+
+  // Starts around the taking of a configuration
+  missed_start(8'h75);
+  check_status(status_of(8'h75, 1, 1, 1), "accepted start 75 with window_missed set");
+  commit_with_start(AIM_AT_OR_BEFORE, 8'h76, "commit, start 76 at or before E");
+  check_status(status_of(8'h76, 0, 1, 1), "start 76 dropped at or before E");
+  commit_with_start(AIM_THREE_AFTER, 8'h77, "commit, start 77 three core cycles after E");
+  check_status(status_of(8'h77, 1, 1, 1), "start 77 dropped three core cycles after E");
+  expect_header_only(MISSED_COPY, 8'h75, FLAG_EMPTY);
+  expect_header_only(MISSED_COPY, 8'h76, FLAG_DROPPED);
+  expect_header_only(MISSED_COPY, 8'h77, FLAG_DROPPED);
+  timing_command(2, 0);
+  wait_for_expected();
+
+  commit();
+  check_status(status_of(8'h77, 0, 0, 1), "commit with no window open");
+  missed_start(8'h78);
+  check_status(status_of(8'h78, 0, 1, 1), "accepted start 78");
+  commit_with_start(AIM_FIRST_AFTER, 8'h79, "commit, start 79 at the first core edge after E");
+  read_status(value);
+  read_status(second_value);
+  if (value !== status_of(8'h79, 0, 1, 1) && value !== status_of(8'h79, 1, 1, 1))
+    fail($sformatf("start 79 dropped inside the window of E: STATUS reads %h, expected %h or %h", value,
+                   status_of(8'h79, 0, 1, 1), status_of(8'h79, 1, 1, 1)));
+  if (second_value !== value)
+    fail($sformatf("start 79 dropped inside the window of E: STATUS reads %h, then %h", value, second_value));
+  $display("NOTE at %0.3f ns: start 79 inside the window of E left window_missed %b", $realtime,
+           value[MISSED_BIT]);
+  expect_header_only(MISSED_COPY, 8'h78, FLAG_EMPTY);
+  expect_header_only(MISSED_COPY, 8'h79, FLAG_DROPPED);
+  timing_command(2, 0);
+  wait_for_expected();
+
+  // Dropped start with the own packet unsent
+  write_register(ADDRESS_CONTROL, {24'h0, MISSED_COPY, 4'h0});
+  commit();
+  check_status(status_of(8'h79, 0, 0, 1), "commit as a copy that is not chain head");
+  missed_start(8'h7A);
+  timing_command(2, 0);
+  idle(10);
+  check_status(status_of(8'h7A, 0, 0, 1), "window 7A closed with its packet held");
+  missed_start(8'h7B);
+  check_status(status_of(8'h7B, 1, 0, 1), "start 7B dropped with the packet of 7A unsent");
+  send_upstream(COPY_ABOVE, 8'h7B, 8'h00, 1, words);
+  push_packet(words);
+  expect_header_only(MISSED_COPY, 8'h7A, FLAG_EMPTY);
+  expect_header_only(MISSED_COPY, 8'h7B, FLAG_DROPPED);
+  wait_for_expected();
+  write_register(ADDRESS_CONTROL, MISSED_CONTROL);
+  commit();
+
+  // Core reset, with the STATUS read moved across its end. The first trial has the bit from a
+  // dropped start, the others from a lost start, with four not_configured packets owed.
+  missed_start(8'h7C);
+  missed_start(8'h7D);
+  check_status(status_of(8'h7D, 1, 1, 1), "start 7D dropped before the core reset");
+  in_reset_seen = 0;
+  out_of_reset_seen = 0;
+  for (int lag = 0; lag < 4; lag++) begin
+    if (lag > 0) begin
+      for (int k = 0; k < 4; k++)
+        missed_start(8'h80 + 8'(8 * lag + k));
+      window = 8'h80 + 8'(8 * lag + 3);
+      check_status(status_of(window, 0, 0, 0), $sformatf("four not_configured starts, trial %0d", lag));
+      window = 8'h80 + 8'(8 * lag + 4);
+      missed_start(window);
+      check_status(status_of(window, 1, 0, 0), $sformatf("start %h lost before the core reset", window));
+    end
+
+    core_reset_hold();
+    push_expected(notice_word(1));
+    release_with_read(lag, value, response_opcode);
+    $display("NOTE at %0.3f ns: STATUS read across the end of the core reset, lag %0d: opcode %h value %h",
+             $realtime, lag, response_opcode, value);
+    if ((response_opcode & 8'hDF) !== 8'h81)
+      fail($sformatf("STATUS read across the end of the core reset, lag %0d: response opcode %h", lag,
+                     response_opcode));
+    else if (response_opcode[5] && value !== 32'h0000_0001 && value !== 32'h0000_0002)
+      fail($sformatf("STATUS read across the end of the core reset, lag %0d: reads %h, expected 00000001 or 00000002",
+                     lag, value));
+    else if (!response_opcode[5] && value !== 32'h0000_0002)
+      fail($sformatf("STATUS read after the core reset, lag %0d: reads %h, expected 00000002", lag, value));
+    if (value === 32'h0000_0001)
+      in_reset_seen = 1;
+    if (value === 32'h0000_0002)
+      out_of_reset_seen = 1;
+    check_status(32'h0000_0002, $sformatf("after the core reset, lag %0d", lag));
+    wait_for_expected();
+  end
+  if (!in_reset_seen || !out_of_reset_seen)
+    fail("the STATUS reads did not fall on both sides of the end of the core reset");
+
+  end_of_run();
+endtask
diff -ruN a/tb/sounding_correlator_tb_ring.svh b/tb/sounding_correlator_tb_ring.svh
--- a/tb/sounding_correlator_tb_ring.svh
+++ b/tb/sounding_correlator_tb_ring.svh
@@ -7,7 +7,7 @@
 localparam logic [7:0] ADDRESS_STATUS = 8'h04;
 localparam logic [7:0] ADDRESS_SEED = 8'h10;
 localparam logic [7:0] ADDRESS_CODE = 8'h20;
-localparam logic [31:0] ID_VALUE = 32'h5C0D_0501;
+localparam logic [31:0] ID_VALUE = 32'h5C0D_0502;
 
 function automatic packet_word_t notice_word(input bit copy_id_known);
   packet_word_t word;
diff -ruN a/tests/cases/vectors/resets.stim b/tests/cases/vectors/resets.stim
--- a/tests/cases/vectors/resets.stim
+++ b/tests/cases/vectors/resets.stim
@@ -451,7 +451,7 @@
 idle 13
 # ring reset in mid-window, then an access in the first cycle after it
 ring_reset 4
-ring_read 0x00 0x5c0d0501
+ring_read 0x00 0x5c0d0502
 ring_read 0x10 0x0
 ring_read 0x01 0x0
 sc 3 128 1 -1734 3299
diff -ruN a/tests/cases/vectors/windows.stim b/tests/cases/vectors/windows.stim
--- a/tests/cases/vectors/windows.stim
+++ b/tests/cases/vectors/windows.stim
@@ -1604,5 +1604,5 @@
 idle 3
 wait_packets 8
 idle 500
-ring_read 0x04 0x1004
+ring_read 0x04 0x1014
 end
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -164,6 +164,56 @@
         model.run_stimulus("\n".join(REFUSED[name]))
 
 
+# registers of revision 2
+
+def test_id_revision():
+    model.run_stimulus("\n".join(["wait_packets 1", "ring_read 0x00 0x5c0d0502", "end"]))
+    with pytest.raises(model.StimulusError):
+        model.run_stimulus("\n".join(["wait_packets 1", "ring_read 0x00 0x5c0d0501", "end"]))
+
+
+CONFIGURED = ["wait_packets 1", "ring_write 0x01 0x01", "commit"]
+
+WINDOW_MISSED = {
+    "dropped start sets, commit clears": CONFIGURED + [
+        "timing 1 1", "idle 3", "timing 1 2", "idle 400", "ring_read 0x04 0x21c",
+        "commit", "idle 400", "ring_read 0x04 0x20c",
+        "timing 2 0", "wait_packets 3", "end"],
+    "lost start sets": CONFIGURED + [
+        "timing 1 1", "idle 3", "timing 1 2", "idle 3", "timing 1 3", "idle 3", "timing 1 4", "idle 3",
+        "commit", "idle 400", "ring_read 0x04 0x40c",
+        "timing 1 5", "idle 400", "ring_read 0x04 0x51c",
+        "timing 2 0", "wait_packets 5", "end"],
+    "ring reset keeps, core reset clears": CONFIGURED + [
+        "timing 1 1", "idle 3", "timing 1 2", "idle 400", "ring_read 0x04 0x21c",
+        "ring_reset 4", "ring_read 0x04 0x21c",
+        "core_reset 8", "idle 400", "ring_read 0x04 0x2",
+        "wait_packets 2", "end"],
+    "accepted and not_configured starts change nothing": [
+        "wait_packets 1", "timing 1 1", "idle 400", "ring_read 0x04 0x102",
+        "ring_write 0x01 0x01", "commit", "wait_packets 2",
+        "timing 1 2", "idle 400", "ring_read 0x04 0x20c",
+        "timing 1 3", "idle 400", "ring_read 0x04 0x31c",
+        "timing 2 0", "wait_packets 4",
+        "timing 1 4", "idle 400", "ring_read 0x04 0x41c",
+        "timing 2 0", "wait_packets 5", "end"],
+}
+
+
+# Each STATUS read must also fail with window_missed inverted
+@pytest.mark.parametrize("name", sorted(WINDOW_MISSED))
+def test_window_missed(name):
+    lines = WINDOW_MISSED[name]
+    model.run_stimulus("\n".join(lines))
+    reads = [k for k, line in enumerate(lines) if line.startswith("ring_read 0x04")]
+    assert reads
+    for k in reads:
+        value = int(lines[k].split()[2], 0) ^ 0x10
+        wrong = lines[:k] + [f"ring_read 0x04 {value:#x}"] + lines[k + 1:]
+        with pytest.raises(model.StimulusError):
+            model.run_stimulus("\n".join(wrong))
+
+
 # generated vectors against a plain second computation
 
 VECTORS = ROOT / "tests" / "cases" / "vectors"
