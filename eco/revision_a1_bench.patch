diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -53,11 +53,13 @@
 ======
 
 Result packets are compared word by word with ``NAME_expect.hex``. Every
-packet is also checked for its form (header, length, unused bits). The star
+packet is also checked for its form (header, length, unused bits, which in a
+star entry are bits 3:1 since revision A1). The star
 fields of every packet, cut frames included, are compared exactly with a star
 finder that applies the detection, flux and centroid rules of *Star unit* to
 the lines that were actually sent, with the star thresholds that the
-configuration must have made active. Each reported star must also lie within
+configuration must have made active, and with the saturation flag of
+revision A1 on a peak of 4095. Each reported star must also lie within
 40/64 pixel on each axis of a true star of the scene. The 3 x 3 first moment
 includes the background, which pulls the centroid towards the centre of the
 peak pixel, and that is at most half a pixel from the true position.
@@ -97,7 +99,7 @@
 Full frames take 524,288 cycles, so the runs that compare fits with the model
 are long. The directed runs use short cut frames wherever a fit is not
 needed. The cycle counts below are those of the runs on the RTL as tested,
-10.6 million in all.
+11.8 million in all.
 
 All resets last their minimum length, 64 ns for ``rst_core_n`` and four
 ``clk_core`` cycles for ``rst_link_n``. The reset runs start the design from
@@ -175,6 +177,28 @@
      - 95,000
      - Both resets together in mid-traffic, then with the link reset from 40 ns
        before to 40 ns after the core reset.
+   * - ``saturation``
+     - 79,000
+     - Case ``saturation`` of revision A1, both frames cut by ``s_pix_tlast``
+       three lines below the last star centre the model lists, so that both
+       star-list halves fill without a fit. The star fields of each packet are
+       compared with the model's packet of that frame. The case holds a
+       saturated star whose entry carries the flag, a saturated 2 x 2
+       plateau that must not be listed and twelve stars just short of
+       saturation, with a background threshold of 1,400.
+   * - ``saturation_fit``
+     - 1,072,000
+     - The same case in two full frames, both packets against the model.
+
+In ``saturation`` a star of flux 16,400 is centred on a pixel, so its peak
+is clipped to 4095 and its corners lie near 1,250, below the background
+threshold. Its entry carries the flag in both frames. A star of flux 28,000
+on a pixel corner saturates four pixels, and the first of them has a
+saturated diagonal neighbour, so the corner test drops it. Twelve stars
+centred on pixels peak in frame 0 at 4095 less one power of two each (4094
+down to 2047), so that each peak bit is the only one clear in some entry,
+and none of them is flagged. The noise of frame 1 takes two of them to 4095,
+and they are flagged there.
 
 The reset runs offer a word on every port that a reset closes in the first
 cycle after the reset ends. A word offered while a port is closed simply
@@ -219,6 +243,11 @@
 a release. Every one of the twelve runs is run by continuous integration in
 the simulator (``bench-sim``, 33 seconds on the tests of commit 184ea03).
 
+Revision A1's design file adds ``+test=saturation +seed=15`` to the five runs,
+and its extra bench adds ``+test=saturation_fit +seed=16``. The short run is
+the only one in the main bench whose star list holds a saturated peak, and
+so the only one that sees the flag.
+
 Sign-off's bench check took 25.7 seconds for the five runs (workload 13.6 s,
 framing 8.2 s, the reset runs 4.0 s) in its run ``release1`` on the tests of
 commit 184ea03, against 28.0 seconds for the same runs before the change. The
diff -ruN a/tb/arundo_scene.sv b/tb/arundo_scene.sv
--- a/tb/arundo_scene.sv
+++ b/tb/arundo_scene.sv
@@ -214,6 +214,9 @@
   endclass
 
   // Stars of one frame as the star unit must report them, found on the drawn lines
+  // Revision A1 sets bit 0 of an entry whose peak pixel is saturated
+  localparam int PEAK_MAX = 4095;
+
   class star_finder;
     int          star_threshold;
     int          background_threshold;
@@ -279,7 +282,7 @@
         end
         x_c = 64 * longint'(x) + rounded_offset(moment_x, flux);
         y_c = 64 * longint'(y - 1) + rounded_offset(moment_y, flux);
-        entries.push_back({16'(x_c), 16'(y_c), 16'(flux), 12'(p), 4'h0});
+        entries.push_back({16'(x_c), 16'(y_c), 16'(flux), 12'(p), 3'h0, p == PEAK_MAX});
       end
     endfunction
 
diff -ruN a/tb/arundo_tb.sv b/tb/arundo_tb.sv
--- a/tb/arundo_tb.sv
+++ b/tb/arundo_tb.sv
@@ -16,6 +16,7 @@
   localparam int MAX_ERRORS = 20;
   localparam string DIRECTED_CASE = "horizon";
   localparam string BACKPRESSURE_CASE = "stars_lit";
+  localparam string SATURATION_CASE = "saturation";
   localparam int RESULT_FIFO_WORDS = 16;
   localparam int SLOW_DRAIN_EDGES = 16;
   localparam int SLOW_DRAIN_WORDS = 8;
@@ -673,8 +674,8 @@
     if (packet.words[2][31:17] != 0 || packet.words[13][31:16] != 0)
       fail($sformatf("packet %0d: unused status or count bits set", index));
     for (int k = 0; k < stars && 15 + 2 * k < packet.words.size(); k++)
-      if (packet.words[15 + 2 * k][3:0] != 0)
-        fail($sformatf("packet %0d star %0d: unused bits 3:0 set", index, k));
+      if (packet.words[15 + 2 * k][3:1] != 0)
+        fail($sformatf("packet %0d star %0d: unused bits 3:1 set", index, k));
   endfunction
 
   // The star fields of a packet against the stars found on the lines that were sent
@@ -1024,6 +1025,73 @@
     check_cut_packet(find_packet(4), 5, 4, 1, 0, "frame 4 after the dropped frame");
   endtask
 
+  // Star fields of a packet against the model's packet of the same frame
+  function automatic void compare_star_words(int index, logic [31:0] expected[$], string label);
+    result_packet packet;
+
+    packet = packets[index];
+    if (packet.words[13][7:0] != expected[13][7:0] || packet.words[3][31:16] != expected[3][31:16]) begin
+      fail($sformatf("%s: %0d stars and %0d dropped, the model lists %0d and %0d", label, packet.words[13][7:0],
+                     packet.words[3][31:16], expected[13][7:0], expected[3][31:16]));
+      return;
+    end
+    for (int i = 14; i < expected.size() && i < packet.words.size(); i++)
+      if (packet.words[i] != expected[i])
+        fail($sformatf("%s: %s is 0x%08h, the model gives 0x%08h", label, field_name(i), packet.words[i],
+                       expected[i]));
+  endfunction
+
+  // Each frame of the saturation case is cut three lines below the last star centre that the model lists, so
+  // that both star-list halves fill without a fit
+  task automatic run_saturation();
+    logic [31:0] expected[$];
+    int lines;
+    int flagged;
+    int index;
+    string label;
+
+    arm_watchdog(FRAME_CYCLES);
+    if (!load_case(SATURATION_CASE))
+      finish_run();
+
+    lines = 0;
+    flagged = 0;
+    for (int frame = 0; frame < 2; frame++) begin
+      expected_packet(case_expect, frame, expected);
+      for (int k = 0; 15 + 2 * k < expected.size(); k++) begin
+        if ((int'(expected[14 + 2 * k][15:0]) + 32) / 64 + 4 > lines)
+          lines = (int'(expected[14 + 2 * k][15:0]) + 32) / 64 + 4;
+        flagged += int'(expected[15 + 2 * k][0]);
+      end
+    end
+    if (flagged == 0)
+      fail($sformatf("case %s lists no saturated star", SATURATION_CASE));
+    note($sformatf("%0d flagged entries expected, frames cut on line %0d", flagged, lines - 1));
+
+    send_first_configuration(case_scene);
+    for (int frame = 0; frame < 2; frame++) begin
+      fault_line = lines - 1;
+      fault_beat = 100;
+      case_scene.start_frame(frame);
+      send_lines(case_scene, 0, lines - 1);
+      fault_line = -1;
+    end
+    pixel_idle(1);
+
+    wait_packets(2, 4 * FIT_LIMIT_CYCLES);
+    wait_core(2000);
+    if (packets.size() != 2)
+      fail($sformatf("%0d result packets for two cut frames", packets.size()));
+    for (int frame = 0; frame < 2; frame++) begin
+      index = find_packet(frame);
+      label = $sformatf("frame %0d cut on line %0d", frame, lines - 1);
+      check_cut_packet(index, frame, frame, 0, 0, label);
+      expected_packet(case_expect, frame, expected);
+      if (index >= 0)
+        compare_star_words(index, expected, label);
+    end
+  endtask
+
   // The link holds a star list long enough that the result FIFO fills and the packer still has words to read
   task automatic run_backpressure();
     logic [31:0] expected[$];
@@ -1483,6 +1551,8 @@
         cfg_gap_percent = 30;
         run_named_case("config", 2);
       end
+      "saturation": run_saturation();
+      "saturation_fit": run_named_case(SATURATION_CASE, 2);
       "framing": run_framing();
       "backpressure": run_backpressure();
       "reset_core": begin
