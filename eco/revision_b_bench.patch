diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -6,7 +6,9 @@
 checks everything it sees there. It was written from *Arundo-RNP
 specification* and *Arundo-RNP interface*, without the RTL. One build serves
 every run, and a run is chosen by plusargs (``+test=NAME``, ``+seed=N``, and
-``+period_ns`` for ``clk_core``). A run passes when its last line is
+``+period_ns`` for ``clk_core``). ``+case=NAME`` runs a case other than the
+run's own, for example ``+test=workload +case=workload`` for revision A's
+workload with the bounds at reset. A run passes when its last line is
 ``BENCH PASS``. A failed check prints ``ERROR`` and the run ends with
 ``BENCH FAIL``, or a protocol assertion stops it at once.
 
@@ -99,7 +101,7 @@
 Full frames take 524,288 cycles, so the runs that compare fits with the model
 are long. The directed runs use short cut frames wherever a fit is not
 needed. The cycle counts below are those of the runs on the RTL as tested,
-11.8 million in all.
+14.0 million in all.
 
 All resets last their minimum length, 64 ns for ``rst_core_n`` and four
 ``clk_core`` cycles for ``rst_link_n``. The reset runs start the design from
@@ -112,9 +114,16 @@
      - ``clk_core`` cycles
      - what it shows
    * - ``workload``
-     - 1,095,000
-     - Two frames back to back with no idle cycle, both packets against the
-       model, under a sky of 40 stars. The second frame's SUN packet is
+     - 1,097,000
+     - Case ``revb_workload``. A BOUNDS packet is made active by a cut frame
+       and another staged, and a core reset in the middle of a third must
+       return both to zero (only a case without BOUNDS packets shows that).
+       Then two frames back to back with no idle cycle, both packets against
+       the model, under a sky of 40 stars. Every point of the first frame's
+       first pass lies past the first bound. The second frame's BOUNDS packet
+       is staged while the first streams, and from the third pass on each
+       pass has points on the first and second bounds and one unit past
+       them, weighted and dropped. The second frame's SUN packet is
        staged while the first frame streams and turns the light 20 degrees
        off the columns. The first packet is held after its header until the
        result FIFO is full, and the rest is taken one word every 17 link
@@ -143,7 +152,8 @@
      - Same-scan candidates back to back ahead of the limb.
    * - ``config``
      - 1,072,000
-     - Packets of one type twice, short and long packets, an unknown type and a
+     - Case ``revb_config``, whose BOUNDS packet weights the second frame.
+       Packets of one type twice, short and long packets, an unknown type and a
        BOUNDS packet, with gaps in ``s_cfg`` and back-pressure on ``m_res``. The
        second frame is fitted with a needle-shaped body along the optical axis
        and the principal point on a limb point, whose line of sight is then
@@ -163,16 +173,26 @@
        frame after are dropped and counted, and the held packet arrives
        intact.
    * - ``reset_core``
-     - 113,000
+     - 138,000
      - A core reset with a result packet held at the port and a configuration
        packet arriving, which must end in the abort word and drop the rest of
        the cut packet. The first complete packet afterwards must be applied.
        Then a core reset in each link cycle of a THRESHOLDS packet, alone and
-       with a second packet right behind it.
+       with a second packet right behind it, and a core reset while the host
+       stalls inside a BOUNDS packet, whose rest must be dropped without the
+       THRESHOLDS packet behind it.
    * - ``reset_link``
      - 100,000
      - The same for the link reset, which must lose the packet in progress
        without an abort word and keep the active configuration.
+   * - ``outliers``
+     - 1,095,000
+     - Case ``revb_outliers``: stars beyond the limb weighted and dropped, and
+       a BOUNDS packet staged during frame 0 that acts on frame 1 only.
+   * - ``bounds``
+     - 1,095,000
+     - Case ``revb_bounds``: points exactly on each bound and a few units past
+       them in the first pass, then a second bound below the first.
    * - ``reset_both``
      - 95,000
      - Both resets together in mid-traffic, then with the link reset from 40 ns
@@ -189,6 +209,8 @@
    * - ``saturation_fit``
      - 1,072,000
      - The same case in two full frames, both packets against the model.
+       Revision B runs both on case ``revb_saturation``, the same scene and
+       configuration through revision B's model.
 
 In ``saturation`` a star of flux 16,400 is centred on a pixel, so its peak
 is clipped to 4095 and its corners lie near 1,250, below the background
@@ -235,12 +257,22 @@
    * - a SUN packet staged during a frame, light off the axes
      - ``sectors``, ``config``
      - ``workload``, second frame
+   * - a BOUNDS packet staged during a frame, acting on the next
+     - ``outliers``
+     - ``workload``, second frame
+   * - points on each bound and just past it, weighted and dropped
+     - ``bounds``
+     - ``workload``, second frame, passes 3 to 8
 
 The long runs keep every check they had, the slow drain of ``backpressure``
 included. ``backpressure``,
 ``stars_lit``, ``sectors``, ``config`` and ``texture`` form the extra bench
 of the sign-off configuration, which counts for mutants and coverage outside
-a release. Every one of the twelve runs is run by continuous integration in
+a release. In revision B the main bench keeps revision A1's six runs, 2.13
+million cycles, and the extra bench adds ``saturation_fit``, ``outliers``,
+``bounds`` and
+``+test=workload +case=workload``, which fits revision A's workload with the
+bounds at reset and so shows that a core reset returns them to zero. Every one of the twelve runs is run by continuous integration in
 the simulator (``bench-sim``, 33 seconds on the tests of commit 184ea03).
 
 Revision A1's design file adds ``+test=saturation +seed=15`` to the five runs,
diff -ruN a/tb/arundo_tb.sv b/tb/arundo_tb.sv
--- a/tb/arundo_tb.sv
+++ b/tb/arundo_tb.sv
@@ -16,13 +16,14 @@
   localparam int MAX_ERRORS = 20;
   localparam string DIRECTED_CASE = "horizon";
   localparam string BACKPRESSURE_CASE = "stars_lit";
-  localparam string SATURATION_CASE = "saturation";
+  localparam string SATURATION_CASE = "revb_saturation";
   localparam int RESULT_FIFO_WORDS = 16;
   localparam int SLOW_DRAIN_EDGES = 16;
   localparam int SLOW_DRAIN_WORDS = 8;
 
   // Run arguments
   string test_name = "workload";
+  string case_name = "";
   int    seed = 1;
   real   core_period_ns = 8.333;
 
@@ -860,10 +861,14 @@
   endtask
 
   task automatic run_case(string name);
-    int expected_packets;
-
     if (!load_case(name))
       finish_run();
+    run_loaded_case();
+  endtask
+
+  task automatic run_loaded_case();
+    int expected_packets;
+
     expected_packets = expected_packet_count(case_expect);
     send_case_frames(case_scene, case_config);
     wait_packets(expected_packets, 4 * FIT_LIMIT_CYCLES);
@@ -910,6 +915,49 @@
     drain_slowly(SLOW_DRAIN_EDGES);
   endtask
 
+  // +case=NAME replaces a run's own case, for example revision A's workload with the bounds at reset
+  function automatic string case_or(string name);
+    return case_name != "" ? case_name : name;
+  endfunction
+
+  function automatic longint queue_bounds(logic [31:0] word0, logic [31:0] word1);
+    logic [31:0] payload[$];
+
+    payload = '{word0, word1};
+    return queue_packet(8'h06, payload);
+  endfunction
+
+  // A BOUNDS packet is made active by a cut frame and another is staged, and a core reset in the middle of a
+  // third must return both to zero. Only a case whose first frame sends no BOUNDS packet shows it.
+  localparam logic [31:0] STAGED_FIRST_BOUND = 32'h0000_0001;
+  localparam logic [31:0] STAGED_SECOND_BOUND = 32'h0000_0000;
+
+  task automatic clear_bounds();
+    longint header;
+
+    void'(queue_bounds(STAGED_FIRST_BOUND, STAGED_SECOND_BOUND));
+    wait_config_sent();
+    wait_core(STAGING_CYCLES);
+    send_short_frame(2, 1, 100);
+    pixel_idle(1);
+    void'(queue_bounds(STAGED_FIRST_BOUND, STAGED_SECOND_BOUND));
+    while (packets.size() < 1)
+      wait_core(64);
+    check_cut_packet(0, 0, 0, 0, 0, "frame cut with a BOUNDS packet active");
+
+    header = queue_bounds(STAGED_FIRST_BOUND, STAGED_SECOND_BOUND);
+    wait_offer_edge(header, 1);
+    within_link_cycle();
+    note("core reset in the middle of a BOUNDS packet, with one active and another staged");
+    core_reset();
+    wait_config_sent();
+
+    // Frame numbers start again after the reset, so the run counts frames and packets from there
+    packets.delete();
+    frame_stars.delete();
+    frame_first_beat.delete();
+  endtask
+
   // Runs
   task automatic run_workload();
     longint cycles;
@@ -918,10 +966,13 @@
     real rate;
 
     arm_watchdog(3 * FRAME_CYCLES);
+    if (!load_case(case_or("revb_workload")))
+      finish_run();
+    clear_bounds();
     fork
       drain_first_packet();
     join_none
-    run_case("workload");
+    run_loaded_case();
     if (first_packet_slow_words <= RESULT_FIFO_WORDS + 1 + SLOW_DRAIN_WORDS)
       fail($sformatf("only %0d words of the first packet were taken slowly, too few to keep the result FIFO full",
                      first_packet_slow_words));
@@ -946,7 +997,7 @@
 
   task automatic run_named_case(string name, int frames);
     arm_watchdog((frames + 1) * FRAME_CYCLES);
-    run_case(name);
+    run_case(case_or(name));
   endtask
 
   task automatic send_first_configuration(scene source);
@@ -1315,6 +1366,7 @@
 
   task automatic run_reset_core();
     int held;
+    longint bounds_header;
     longint headers[$];
     logic [31:0] words[$];
 
@@ -1368,6 +1420,26 @@
       end
     end
 
+    // The host stalls inside a BOUNDS packet, after its header or its first word, and resumes after a core
+    // reset. The rest of that packet must not take the THRESHOLDS packet behind it with it. Only word1_on
+    // lists a star, which tells it apart from the thresholds at reset.
+    for (int k = 0; k < 3; k++) begin
+      held = packets.size();
+      bounds_header = queue_bounds(STAGED_FIRST_BOUND, STAGED_SECOND_BOUND);
+      headers = '{queue_thresholds(word1_on)};
+      words = '{word1_on};
+      wait_offer_edge(bounds_header, k);
+      cfg_gap_percent = 100;
+      within_link_cycle();
+      core_reset();
+      cfg_gap_percent = 0;
+      frames_since_core_reset = 0;
+      send_probe();
+      wait_config_sent();
+      check_probe(held, word1_after(headers, words, core_released_at, '0), 0, 0,
+                  $sformatf("core reset in link cycle %0d of a stalled BOUNDS packet, THRESHOLDS behind it", k));
+    end
+
     check_no_more_packets();
   endtask
 
@@ -1522,6 +1594,7 @@
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("case=%s", case_name));
     void'($value$plusargs("period_ns=%f", core_period_ns));
     void'($urandom(seed));
     note($sformatf("run %s, seed %0d, clk_core %.3f ns, clk_link %.1f ns", test_name, seed, core_period_ns,
@@ -1549,7 +1622,12 @@
       "config": begin
         res_ready_percent = 60;
         cfg_gap_percent = 30;
-        run_named_case("config", 2);
+        run_named_case("revb_config", 2);
+      end
+      "outliers": run_named_case("revb_outliers", 2);
+      "bounds": begin
+        res_ready_percent = 60;
+        run_named_case("revb_bounds", 2);
       end
       "saturation": run_saturation();
       "saturation_fit": run_named_case(SATURATION_CASE, 2);
