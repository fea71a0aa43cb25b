--- a/rtl/rect_line_control.sv
+++ b/rtl/rect_line_control.sv
@@ -71,6 +71,7 @@
   logic        pixel_beat;
   logic        frame_start_beat;
   logic        early_start;
+  logic        unconfigured_start;
   logic        new_frame;
   logic        counted;
   logic [10:0] column;
@@ -103,6 +104,7 @@
   assign pixel_beat = in_valid & ~in_user[1];
   assign frame_start_beat = pixel_beat & in_user[0];
   assign early_start = frame_start_beat & frame_active;
+  assign unconfigured_start = frame_start_beat & ~cfg_valid;
   assign new_frame = frame_start_beat & cfg_valid;
   assign counted = pixel_beat & (new_frame | (input_open & ~frame_start_beat));
   assign column = new_frame ? 11'd0 : in_col;
@@ -359,7 +361,7 @@
 
       tap_flush <= flush_now;
       line_clock_enable <= preload_start | armed | beat_next | (settle != 4'd0) | flush_now;
-      evt_line <= abort;
+      evt_line <= abort | unconfigured_start;
     end
   end
 
--- a/model/rect_model.py
+++ b/model/rect_model.py
@@ -236,7 +236,6 @@
             self.packet = []
             self.cfg = None
             self.events.add(edge + 3)
-            return
         if user & 2:
             self.config_beat(edge, data, last)
         elif user & 1:
@@ -268,6 +267,7 @@
             self.events.add(edge + 3)
             self.abort(edge)
         elif self.cfg is None:
+            self.events.add(edge + 3)
             return
         self.frame_active = True
         self.frame_end = None
--- a/tb/szeged_rect_tb.sv
+++ b/tb/szeged_rect_tb.sv
@@ -224,6 +224,7 @@
       event_at[at + 3] = 1'b1;
       void'(abort_rows(at, unused_last));
     end else if (!configured) begin
+      event_at[at + 3] = 1'b1;
       return;
     end
     frame_active = 1'b1;
@@ -276,7 +277,6 @@
       packet_count = 0;
       configured = 1'b0;
       event_at[at + 3] = 1'b1;
-      return;
     end
     if (s_axis_tuser[1])
       config_beat(at);
@@ -977,6 +977,280 @@
     wait_frame_done();
   endtask
 
+  // FRAME STARTS WHILE UNCONFIGURED
+  // Each of these tests starts from a reset, so that it gives the same edges alone and inside the error run.
+  task automatic start_clean();
+    pulse_reset();
+    idle(2);
+  endtask
+
+  task automatic drive_start();
+    new_frame();
+    drive_beat(pixel_word(0, 0), 2'b01, 1'b0);
+  endtask
+
+  task automatic test_start_rejected();
+    longint at;
+    int widths [6] = '{64, 64, 7, 64, 64, 64};
+    int heights [6] = '{2, 2, 2, 0, 2, 2};
+    int bands [6] = '{0, 0, 0, 0, 24, 0};
+    int beats [6] = '{10, PACKET_BEATS + 1, PACKET_BEATS, PACKET_BEATS, PACKET_BEATS, 400};
+    string packets [6] = '{"a 10-beat packet", "a 1181-beat packet", "a packet of odd width",
+                           "a packet of height 0", "a packet with B = 24", "a packet cut by a pixel beat"};
+    start_clean();
+
+    // Frame start on the edge after the rejecting beat: two pulses on consecutive edges
+    for (int i = 0; i < 6; i++) begin
+      send_packet(widths[i], heights[i], bands[i], 0, "identity", beats[i], i < 5);
+      if (i == 5)
+        drive_beat(16'h1234, 2'b00, 1'b0);
+      at = driven_edge;
+      drive_start();
+      expect_pulses({"start after ", packets[i]}, at - 2, at + 8, '{at + 3, at + 4});
+    end
+
+    // Two edges after the rejection, followed by a frame that must be ignored
+    send_packet(64, 801, 0, 0, "identity");
+    at = driven_edge;
+    idle(1);
+    send_frame(2);
+    expect_pulses("start two edges after a rejected packet", at - 2, driven_edge, '{at + 3, at + 5});
+
+    // A good packet ends the unconfigured state at its tlast, so a start on the next edge begins a frame
+    send_packet(64, 2, 0, 8'h3C, "rot5");
+    at = driven_edge;
+    send_frame(2);
+    wait_frame_done();
+    expect_pulses("start after a good packet", at - 2, driven_edge, '{});
+  endtask
+
+  task automatic test_start_cut();
+    longint at;
+    int beats [3] = '{600, PACKET_BEATS - 1, PACKET_BEATS + 1};
+    start_clean();
+
+    // A start that cuts a packet gives one pulse for the rejection and its own event. The frame it begins is
+    // ignored, and so is the start of the next one, with a pulse of its own.
+    for (int i = 0; i < 3; i++) begin
+      send_packet(64, 2, 0, 8'h5A, "identity", beats[i], 1'b0);
+      at = driven_edge + 1;
+      send_frame(2);
+      expect_pulses($sformatf("start cutting a packet at beat %0d", beats[i]), at - 3, driven_edge, '{at + 3});
+      at = driven_edge + 1;
+      send_frame(1);
+      expect_pulses("start after the ignored frame", at, driven_edge, '{at + 3});
+    end
+
+    send_packet(64, 2, 0, 8'h5A, "identity");
+    send_frame(2);
+    wait_frame_done();
+  endtask
+
+  task automatic test_start_packet();
+    longint at;
+    start_clean();
+    configure_and_run(64, 2, 0, "rot5");
+
+    // The engine is unconfigured from the first beat of a packet, so a start on the next edge cuts the packet
+    // with one pulse, and a second start on the edge after gives its own.
+    send_packet(64, 2, 0, 8'h5A, "identity", 1, 1'b0);
+    at = driven_edge;
+    drive_start();
+    drive_start();
+    expect_pulses("starts after the first beat of a packet", at - 2, at + 8, '{at + 4, at + 5});
+
+    // Short packets cut one after the other, each start with one pulse
+    for (int beats = 2; beats <= 4; beats++) begin
+      send_packet(64, 2, 0, 8'h5A, "identity", beats, 1'b0);
+      at = driven_edge;
+      drive_start();
+      expect_pulses($sformatf("start after beat %0d of a packet", beats), at - 2, at + 8, '{at + 4});
+    end
+    at = driven_edge;
+    drive_start();
+    expect_pulses("start with no packet", at + 1, at + 8, '{at + 4});
+
+    configure_and_run(64, 2, 0, "identity");
+  endtask
+
+  task automatic test_start_reset();
+    longint at;
+    start_clean();
+    configure_and_run(64, 2, 0, "rot5");
+
+    // Starts at E0 and E0+1 are ignored, and the first pulse is that of the start at E0+2, seen at E0+5
+    pulse_reset();
+    at = driven_edge + 1;
+    repeat (4)
+      drive_start();
+    expect_pulses("starts from E0", at - 3, at + 10, '{at + 5, at + 6});
+
+    // A frame after the reset, ignored apart from its start
+    at = driven_edge + 1;
+    send_frame(2);
+    expect_pulses("frame after a reset", at, driven_edge, '{at + 3});
+
+    // Reset during a packet, then a start at E0+2 that cuts nothing
+    send_packet(64, 2, 0, 8'h21, "rot5", 700, 1'b0);
+    pulse_reset();
+    at = driven_edge + 1;
+    idle(2);
+    drive_start();
+    expect_pulses("start after a reset during a packet", at - 3, at + 10, '{at + 5});
+
+    // Reset between a start and its pulse: the pulse is lost
+    for (int wait_cycles = 0; wait_cycles < 2; wait_cycles++) begin
+      drive_start();
+      at = driven_edge;
+      idle(wait_cycles);
+      pulse_reset();
+      idle(2);
+      expect_pulses("reset between a start and its pulse", at, at + 8, '{});
+    end
+
+    // Configured again, and a start at E0+2 of the next reset
+    configure_and_run(64, 2, 0, "identity");
+    pulse_reset();
+    at = driven_edge + 1;
+    idle(2);
+    send_frame(1);
+    expect_pulses("frame at E0+2", at, driven_edge, '{at + 5});
+    configure_and_run(64, 2, 0, "identity");
+  endtask
+
+  task automatic test_start_repeated();
+    longint at;
+    longint edges [$];
+    start_clean();
+
+    // Starts on consecutive edges, then on every other edge, one with tlast set
+    at = driven_edge + 1;
+    repeat (4)
+      drive_start();
+    idle(1);
+    drive_start();
+    idle(1);
+    new_frame();
+    drive_beat(pixel_word(0, 0), 2'b01, 1'b1);
+    expect_pulses("repeated starts", at - 2, at + 12, '{at + 3, at + 4, at + 5, at + 6, at + 8, at + 10});
+
+    // Frames with rows of every length, one pulse for each start only
+    edges.delete();
+    at = driven_edge + 1;
+    for (int i = 0; i < 3; i++) begin
+      edges.push_back(driven_edge + 4);
+      new_frame();
+      send_row(0, ROW_BEATS, 1'b1);
+      send_row(1, 100);
+      send_row(2, 1300);
+    end
+    expect_pulses("frames while unconfigured", at, driven_edge, edges);
+
+    // Frames with random input gaps
+    gap_percent = 20;
+    edges.delete();
+    at = driven_edge + 1;
+    for (int i = 0; i < 3; i++) begin
+      edges.push_back(driven_edge + 4);
+      send_frame(1);
+    end
+    gap_percent = 0;
+    expect_pulses("frames with gaps while unconfigured", at, driven_edge, edges);
+
+    configure_and_run(64, 2, 0, "identity");
+  endtask
+
+  task automatic test_start_abort();
+    longint at;
+    longint abort_at;
+    start_clean();
+
+    // Short row 0 with no output row in progress ends the frame at once. A one-beat packet on the next edge is
+    // rejected and a start after it meets the unconfigured engine: pulses on three consecutive edges.
+    send_packet(1280, 4, 0, 8'h33, "identity");
+    new_frame();
+    send_row(0, 100, 1'b1);
+    at = driven_edge;
+    drive_beat(16'd64, 2'b10, 1'b1);
+    drive_start();
+    expect_pulses("short row, packet and start", at - 2, at + 8, '{at + 3, at + 4, at + 5});
+
+    // Short row while output row 1 runs. That row ends flagged at L, the end of the frame, a packet begins
+    // at L+1 and starts follow at L+2, which cuts the packet, and at L+3.
+    send_packet(1280, 4, 0, 8'h33, "identity");
+    send_frame(2);
+    send_row(2, 100);
+    abort_at = driven_edge;
+    while (!frame_end_known)
+      drive_gap();
+    idle_until(frame_end + 1);
+    drive_beat(16'd1280, 2'b10, 1'b0);
+    drive_start();
+    drive_start();
+    expect_pulses("flagged row, packet and starts", abort_at - 2, frame_end + 10,
+                  '{abort_at + 3, frame_end, frame_end + 5, frame_end + 6});
+
+    // Long row with no output row in progress, then a packet and two starts
+    send_packet(1280, 4, 0, 8'h33, "identity");
+    send_frame(2);
+    send_row(2, ROW_BEATS + 1);
+    at = driven_edge;
+    drive_beat(16'd1280, 2'b10, 1'b0);
+    drive_start();
+    drive_start();
+    expect_pulses("long row, packet and starts", at - 2, at + 10, '{at + 3, at + 5, at + 6});
+
+    configure_and_run(64, 2, 0, "identity");
+  endtask
+
+  task automatic test_start_early();
+    longint at;
+    start_clean();
+
+    // A configuration beat on the last edge of a frame is refused and the start after it begins a frame
+    send_packet(64, 2, 0, 8'h21, "rot5");
+    send_frame(2);
+    while (!frame_end_known)
+      drive_gap();
+    idle_until(frame_end);
+    at = driven_edge + 1;
+    drive_beat(16'd64, 2'b10, 1'b1);
+    send_frame(2);
+    expect_pulses("refused beat and start", at - 2, at + 8, '{at + 3});
+
+    // The same two beats one edge later: the packet is parsed and rejected, and the start is unconfigured
+    while (!frame_end_known)
+      drive_gap();
+    idle_until(frame_end + 1);
+    at = driven_edge + 1;
+    drive_beat(16'd64, 2'b10, 1'b1);
+    drive_start();
+    expect_pulses("rejected beat and start", at - 2, at + 8, '{at + 3, at + 4});
+
+    // A start one edge before the first beat of a packet begins a frame, and the packet is refused
+    send_packet(64, 2, 0, 8'h21, "rot5");
+    idle(2);
+    new_frame();
+    drive_beat(pixel_word(0, 0), 2'b01, 1'b0);
+    at = driven_edge;
+    send_packet(128, 2, 1, 8'h00, "identity");
+    for (int column = 1; column < ROW_BEATS; column++)
+      drive_beat(pixel_word(0, column), 2'b00, column == ROW_BEATS - 1);
+    send_rows(1, 1);
+    expect_pulses("start before a packet", at - 2, driven_edge, '{at + 4});
+    wait_frame_done();
+  endtask
+
+  task automatic test_unconfigured_starts();
+    test_start_rejected();
+    test_start_cut();
+    test_start_packet();
+    test_start_reset();
+    test_start_repeated();
+    test_start_abort();
+    test_start_early();
+  endtask
+
   task automatic test_mesh();
     string mesh = "identity";
     int width = 1280;
@@ -1003,6 +1277,7 @@
       "workload": cycle_limit = 1500000;
       "band23": cycle_limit = 1150000;
       "stress": cycle_limit = 400000;
+      "errors": cycle_limit = 400000;
       default: cycle_limit = 200000;
     endcase
 
@@ -1025,7 +1300,17 @@
       "stress": test_stress();
       "border": test_border();
       "sizes": test_sizes();
-      "errors": test_errors();
+      "errors": begin
+        test_errors();
+        test_unconfigured_starts();
+      end
+      "start_rejected": test_start_rejected();
+      "start_cut": test_start_cut();
+      "start_packet": test_start_packet();
+      "start_reset": test_start_reset();
+      "start_repeated": test_start_repeated();
+      "start_abort": test_start_abort();
+      "start_early": test_start_early();
       "reset": test_reset();
       "refused_cut": test_refused_cut();
       "mesh": test_mesh();
