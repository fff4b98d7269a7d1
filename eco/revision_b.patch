diff -ruN a/rtl/arundo.sv b/rtl/arundo.sv
--- a/rtl/arundo.sv
+++ b/rtl/arundo.sv
@@ -122,6 +122,7 @@
   logic [95:0]  active_position;
   logic [63:0]  active_sun;
   logic [127:0] active_thresholds;
+  logic [35:0]  active_bounds;
 
   cfg_regs u_cfg_regs (
       .clk(clk_core),
@@ -137,7 +138,8 @@
       .active_body(active_body),
       .active_position(active_position),
       .active_sun(active_sun),
-      .active_thresholds(active_thresholds)
+      .active_thresholds(active_thresholds),
+      .active_bounds(active_bounds)
   );
 
   // Line buffers
@@ -547,6 +549,7 @@
       .cfg_position(active_position),
       .cfg_sun(active_sun),
       .cfg_fit(active_thresholds[127:64]),
+      .cfg_bounds(active_bounds),
       .edge_done(edge_done),
       .edge_done_buf(edge_done_buf),
       .edge_done_error(edge_done_error),
diff -ruN a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -16,15 +16,17 @@
     output logic [383:0] active_body,
     output logic [95:0]  active_position,
     output logic [63:0]  active_sun,
-    output logic [127:0] active_thresholds
+    output logic [127:0] active_thresholds,
+    output logic [35:0]  active_bounds
 );
 
-  localparam int TYPES = 5;
+  localparam int TYPES = 6;
   localparam int CAMERA = 0;
   localparam int BODY = 1;
   localparam int POSITION = 2;
   localparam int SUN = 3;
   localparam int THRESHOLDS = 4;
+  localparam int BOUNDS = 5;
   localparam int HOLDING_WORDS = 12;
 
   localparam logic [31:0] SUN_RESET_0 = 32'h4000_0000;
@@ -68,8 +70,8 @@
         header_target[THRESHOLDS] = 1'b1;
         header_last_index = 4'd3;
       end
-      // Revision A checks the length of a BOUNDS packet and stages nothing
       8'h06: begin
+        header_target[BOUNDS] = 1'b1;
         header_last_index = 4'd1;
       end
       default: begin
@@ -264,4 +266,23 @@
     end
   end
 
+  // Only the bounds and the first bounded pass of BOUNDS are kept: word 1 bits 15:0 and word 0 bits 19:0.
+  logic [35:0] staging_bounds;
+
+  always_ff @(posedge staging_clk[BOUNDS] or negedge rst_n) begin
+    if (!rst_n) begin
+      staging_bounds <= '0;
+    end else begin
+      staging_bounds <= {holding[0][19:16], holding[1][15:0], holding[0][15:0]};
+    end
+  end
+
+  always_ff @(posedge active_clk[BOUNDS] or negedge rst_n) begin
+    if (!rst_n) begin
+      active_bounds <= '0;
+    end else begin
+      active_bounds <= staging_bounds;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/fit_engine.sv b/rtl/fit_engine.sv
--- a/rtl/fit_engine.sv
+++ b/rtl/fit_engine.sv
@@ -1,8 +1,9 @@
 // Fit engine: finds the body's position from the lit limb in one edge buffer after each frame.
 // We capture the frame's configuration at its end, compose the point-to-line-of-sight matrix while the
 // edge pipeline drains, then sweep the buffer once to turn every point into a unit line of sight, and make
-// up to eight Gauss-Newton passes, each followed by a 3x3 solve in the scalar unit. The buffer is left
-// empty by the last pass or by a bank sweep, and released once the results have been handed over.
+// up to eight Gauss-Newton passes, each weighted by the bounds and followed by a 3x3 solve in the scalar unit.
+// The buffer is left empty by the last pass or by a bank sweep, and released once the results have been
+// handed over.
 module fit_engine #(
     parameter int MULTIPLIERS = 4
 ) (
@@ -21,6 +22,7 @@
     input  logic [63:0]  cfg_sun,
     input  logic [63:0]  cfg_fit,
     /* verilator lint_on UNUSEDSIGNAL */
+    input  logic [35:0]  cfg_bounds,
     input  logic         edge_done,
     input  logic         edge_done_buf,
     input  logic         edge_done_error,
@@ -53,6 +55,7 @@
     WAIT_EDGE,
     SWEEP,
     PREPARE,
+    BOUNDS,
     PASS,
     SOLVE,
     FINAL,
@@ -107,6 +110,8 @@
   logic [31:0]      convergence_q;
   logic [31:0]      sun_q;
   logic [3:0]       limit_q;
+  logic [31:0]      bounds_q;
+  logic [3:0]       first_bounded_q;
 
   always_ff @(posedge capture_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -117,6 +122,8 @@
       convergence_q <= '0;
       sun_q <= '0;
       limit_q <= '0;
+      bounds_q <= '0;
+      first_bounded_q <= '0;
     end else begin
       camera_q <= cfg_camera;
       inverse_axes_q <= cfg_body[95:0];
@@ -127,6 +134,8 @@
       convergence_q <= cfg_fit[63:32];
       sun_q <= cfg_sun[31:0];
       limit_q <= (cfg_fit[3:0] == 4'd0 || cfg_fit[3:0] > 4'd8) ? 4'd8 : cfg_fit[3:0];
+      bounds_q <= cfg_bounds[31:0];
+      first_bounded_q <= (cfg_bounds[35:32] == 4'd0) ? 4'd1 : cfg_bounds[35:32];
     end
   end
 
@@ -335,6 +344,10 @@
   logic        pass_run_q;
   logic        clear_words_q;
   logic        pass_done;
+  logic        too_few;
+  logic        bounds_run_q;
+  logic        bounds_done;
+  logic [31:0] pass_bounds;
   logic [1:0]  pass_request;
   logic [1:0]  pass_write;
   logic [17:0] pass_address;
@@ -349,6 +362,10 @@
       .clear_sums(sweep_run_q),
       .clear_words(clear_words_q),
       .done(pass_done),
+      .too_few(too_few),
+      .convert(bounds_run_q),
+      .converted(bounds_done),
+      .bounds(pass_bounds),
       .axes(axes),
       .radius_squared(wide[0][41:0]),
       .scale(scale),
@@ -395,6 +412,9 @@
   logic       chosen_buffer;
 
   assign chosen = end_seen_q[next_buffer_q] || end_seen_q[!next_buffer_q];
+
+  // Both bounds are off in the passes before the first bounded one.
+  assign pass_bounds = (5'(passes_q) + 5'd1 >= 5'(first_bounded_q)) ? bounds_q : '0;
   assign chosen_buffer = end_seen_q[next_buffer_q] ? next_buffer_q : !next_buffer_q;
 
   always_ff @(posedge engine_clk or negedge rst_n) begin
@@ -408,6 +428,7 @@
       program_q <= PROGRAM_COMPOSE;
       sweep_run_q <= 1'b0;
       pass_run_q <= 1'b0;
+      bounds_run_q <= 1'b0;
       clear_words_q <= 1'b0;
       sweep_start_q <= 1'b0;
       sweep_seen_q <= 1'b0;
@@ -417,6 +438,7 @@
       scalar_start_q <= 1'b0;
       sweep_run_q <= 1'b0;
       pass_run_q <= 1'b0;
+      bounds_run_q <= 1'b0;
       sweep_start_q <= 1'b0;
       release_q <= '0;
       case (state_q)
@@ -465,17 +487,29 @@
             scalar_start_q <= 1'b1;
             program_q <= PROGRAM_FINAL;
           end else if (scalar_done) begin
+            state_q <= BOUNDS;
+            bounds_run_q <= 1'b1;
+          end
+        end
+        BOUNDS: begin
+          if (bounds_done) begin
             state_q <= PASS;
             pass_run_q <= 1'b1;
             clear_words_q <= (passes_q + 4'd1) == limit_q;
           end
         end
+        // A pass that kept fewer than three points ends the fit as a singular matrix would, without a solve.
         PASS: begin
           if (pass_done) begin
             passes_q <= passes_q + 4'd1;
-            state_q <= SOLVE;
             scalar_start_q <= 1'b1;
-            program_q <= PROGRAM_SOLVE;
+            if (too_few) begin
+              state_q <= FINAL;
+              program_q <= PROGRAM_FINAL;
+            end else begin
+              state_q <= SOLVE;
+              program_q <= PROGRAM_SOLVE;
+            end
           end
         end
         SOLVE: begin
diff -ruN a/rtl/fit_inverse_square_seed.sv b/rtl/fit_inverse_square_seed.sv
--- a/rtl/fit_inverse_square_seed.sv
+++ b/rtl/fit_inverse_square_seed.sv
@@ -0,0 +1,76 @@
+// Seed of 1/mu^2 for mu in [1, 2): t / 2^19 at the middle of each of 64 intervals
+module fit_inverse_square_seed (
+    input  logic [5:0]  index,
+    output logic [18:0] t
+);
+
+  always_comb begin
+    case (index)
+      6'd0: t = 19'd516191;
+      6'd1: t = 19'd500550;
+      6'd2: t = 19'd485609;
+      6'd3: t = 19'd471327;
+      6'd4: t = 19'd457666;
+      6'd5: t = 19'd444591;
+      6'd6: t = 19'd432068;
+      6'd7: t = 19'd420066;
+      6'd8: t = 19'd408558;
+      6'd9: t = 19'd397517;
+      6'd10: t = 19'd386917;
+      6'd11: t = 19'd376735;
+      6'd12: t = 19'd366950;
+      6'd13: t = 19'd357542;
+      6'd14: t = 19'd348490;
+      6'd15: t = 19'd339778;
+      6'd16: t = 19'd331389;
+      6'd17: t = 19'd323307;
+      6'd18: t = 19'd315516;
+      6'd19: t = 19'd308004;
+      6'd20: t = 19'd300757;
+      6'd21: t = 19'd293763;
+      6'd22: t = 19'd287010;
+      6'd23: t = 19'd280488;
+      6'd24: t = 19'd274185;
+      6'd25: t = 19'd268092;
+      6'd26: t = 19'd262200;
+      6'd27: t = 19'd256500;
+      6'd28: t = 19'd250984;
+      6'd29: t = 19'd245644;
+      6'd30: t = 19'd240473;
+      6'd31: t = 19'd235463;
+      6'd32: t = 19'd230608;
+      6'd33: t = 19'd225902;
+      6'd34: t = 19'd221339;
+      6'd35: t = 19'd216912;
+      6'd36: t = 19'd212617;
+      6'd37: t = 19'd208448;
+      6'd38: t = 19'd204401;
+      6'd39: t = 19'd200470;
+      6'd40: t = 19'd196652;
+      6'd41: t = 19'd192941;
+      6'd42: t = 19'd189335;
+      6'd43: t = 19'd185829;
+      6'd44: t = 19'd182419;
+      6'd45: t = 19'd179102;
+      6'd46: t = 19'd175875;
+      6'd47: t = 19'd172735;
+      6'd48: t = 19'd169678;
+      6'd49: t = 19'd166701;
+      6'd50: t = 19'd163802;
+      6'd51: t = 19'd160978;
+      6'd52: t = 19'd158226;
+      6'd53: t = 19'd155544;
+      6'd54: t = 19'd152930;
+      6'd55: t = 19'd150381;
+      6'd56: t = 19'd147896;
+      6'd57: t = 19'd145471;
+      6'd58: t = 19'd143106;
+      6'd59: t = 19'd140798;
+      6'd60: t = 19'd138545;
+      6'd61: t = 19'd136346;
+      6'd62: t = 19'd134199;
+      6'd63: t = 19'd132102;
+    endcase
+  end
+
+endmodule
diff -ruN a/rtl/fit_pass.sv b/rtl/fit_pass.sv
--- a/rtl/fit_pass.sv
+++ b/rtl/fit_pass.sv
@@ -1,8 +1,9 @@
 // One Gauss-Newton pass of the fit engine over the prepared edge list.
-// We project each unit line of sight onto the two axes of the current tangent plane, compare its
-// squared distance from the axis with the squared angular radius of the limb, and accumulate the
-// normal matrix and the right-hand side of the circle fit in that plane. A point takes 11 products,
-// issued in a fixed order on the shared multipliers, one point a period.
+// We project each unit line of sight onto the two axes of the current tangent plane and compare its
+// squared distance from the axis with the squared angular radius of the limb. fit_weight weights each
+// point by its residual and accumulates the normal matrix and the right-hand side of the circle fit in
+// that plane. A point takes 9 products here, issued in a fixed order on the shared multipliers, one point
+// a period, and 8 more on fit_weight's own.
 module fit_pass #(
     parameter int MULTIPLIERS = 4
 ) (
@@ -13,6 +14,10 @@
     input  logic                         clear_sums,
     input  logic                         clear_words,
     output logic                         done,
+    output logic                         too_few,
+    input  logic                         convert,
+    output logic                         converted,
+    input  logic [31:0]                  bounds,
     input  logic [5:0][19:0]             axes,
     input  logic [41:0]                  radius_squared,
     input  logic [3:0]                   scale,
@@ -31,7 +36,7 @@
 );
 
   localparam int N = MULTIPLIERS;
-  localparam int PRODUCTS = 11;
+  localparam int PRODUCTS = 12;
   localparam int PERIOD = (PRODUCTS + N - 1) / N;
   localparam int NONE = -1000;
   localparam int LATENCY = 3;
@@ -106,12 +111,15 @@
 
   localparam int PLANE_TIME = schedule(0);
   localparam int RESIDUAL_TIME = schedule(1);
-  localparam int END_TIME = schedule(2);
   localparam int PLANE_STAGE = schedule(3);
   localparam int VALID_PLANE_STAGE = schedule(4);
   localparam int VALID_RESIDUAL_STAGE = schedule(5);
-  localparam int LEAD = (4 + PERIOD - 1) / PERIOD;
-  localparam int LAST_PERIOD = 1023 + LEAD + floor_div(END_TIME, PERIOD);
+
+  // Products 7, 9 and 10 of revision A keep their place in the schedule of the stage registers, but their
+  // accumulators now take fit_weight's products, so they are not issued. Product 11 forms the weight.
+  function automatic bit issued(input int p);
+    return p != 7 && p != 9 && p != 10;
+  endfunction
 
   // Period counter and one-hot slot
 
@@ -119,6 +127,7 @@
   logic [10:0]         period_q;
   logic [PERIOD-1:0]   slot_hot;
   logic                last_slot;
+  logic                weight_done;
 
   assign last_slot = slot_hot[PERIOD-1];
 
@@ -132,7 +141,7 @@
       period_q <= '0;
       slot_hot <= PERIOD'(1);
     end else if (running_q) begin
-      if (last_slot && 32'(period_q) == LAST_PERIOD) begin
+      if (weight_done) begin
         running_q <= 1'b0;
         slot_hot <= '0;
       end else if (last_slot) begin
@@ -144,7 +153,7 @@
     end
   end
 
-  assign done = last_slot && 32'(period_q) == LAST_PERIOD;
+  assign done = weight_done;
 
   // Reads, and on the last pass a zero written right behind each read
 
@@ -154,6 +163,7 @@
   logic       clear_now_q;
   logic [2:0] read_issued_q;
   logic [2:0] read_parity_q;
+  logic [2:0] read_last_q;
 
   assign read_now = slot_hot[time_slot(-4)] && period_q < 11'd1024;
   assign read_scan = period_q[9:0];
@@ -162,11 +172,13 @@
     if (!rst_n) begin
       read_issued_q <= '0;
       read_parity_q <= '0;
+      read_last_q <= '0;
       clear_now_q <= 1'b0;
       clear_scan_q <= '0;
     end else begin
       read_issued_q <= {read_issued_q[1:0], read_now};
       read_parity_q <= {read_parity_q[1:0], read_scan[0]};
+      read_last_q <= {read_last_q[1:0], read_now && read_scan == 10'd1023};
       clear_now_q <= read_now & clear_words;
       clear_scan_q <= read_scan;
     end
@@ -196,6 +208,7 @@
   logic                           word_valid;
   logic [2:0][19:0]               unit_q;
   logic [VALID_RESIDUAL_STAGE:0]  valid_flag;
+  logic [VALID_RESIDUAL_STAGE:0]  last_flag;
   logic                           point_clk;
 
   assign word = read_parity_q[2] ? mem_read_data[123:64] : mem_read_data[59:0];
@@ -227,6 +240,17 @@
       .q(valid_flag)
   );
 
+  // The last scan's word marks the point whose last add ends the pass, valid or not.
+  fit_chain #(
+      .WIDTH(1),
+      .DEPTH(VALID_RESIDUAL_STAGE + 1)
+  ) u_last_chain (
+      .clk(point_clk),
+      .rst_n(rst_n),
+      .d(read_last_q[2]),
+      .q(last_flag)
+  );
+
   // Products in their fixed order
 
   logic [PRODUCTS-1:0][19:0] request_a;
@@ -234,6 +258,8 @@
   logic [PRODUCTS-1:0][39:0] result;
   logic [PLANE_STAGE:0][39:0] plane;
   logic [19:0]               residual_q;
+  logic [19:0]               seed;
+  logic [19:0]               square;
 
   always_comb begin
     for (int i = 0; i < 3; i++) begin
@@ -252,6 +278,8 @@
     request_b[9] = residual_q;
     request_a[10] = plane[PLANE_STAGE][19:0];
     request_b[10] = residual_q;
+    request_a[11] = seed;
+    request_b[11] = square;
   end
 
   always_comb begin
@@ -259,7 +287,7 @@
       operand_a[m] = '0;
       operand_b[m] = '0;
       for (int p = 0; p < PRODUCTS; p++) begin
-        if (p % N == m && slot_hot[slot_of(p)]) begin
+        if (issued(p) && p % N == m && slot_hot[slot_of(p)]) begin
           operand_a[m] = request_a[p];
           operand_b[m] = request_b[p];
         end
@@ -360,7 +388,8 @@
   logic signed [41:0] distance_q;
   logic signed [41:0] residual_wide;
   logic [19:0]        residual_next;
-  logic               residual_valid;
+  logic               residual_valid_q;
+  logic               residual_last_q;
   logic               distance_clk;
   logic               residual_clk;
 
@@ -386,7 +415,6 @@
   end
 
   assign residual_wide = (distance_q + 42'sd32768) >>> 16;
-  assign residual_valid = valid_flag[VALID_RESIDUAL_STAGE];
 
   always_comb begin
     if (residual_wide > 42'sd524287) begin
@@ -408,131 +436,45 @@
   always_ff @(posedge residual_clk or negedge rst_n) begin
     if (!rst_n) begin
       residual_q <= '0;
+      residual_valid_q <= 1'b0;
+      residual_last_q <= 1'b0;
     end else begin
       residual_q <= residual_next;
+      residual_valid_q <= valid_flag[VALID_RESIDUAL_STAGE];
+      residual_last_q <= last_flag[VALID_RESIDUAL_STAGE];
     end
   end
 
-  // Accumulators in result order
-
-  // A product enters as bits 39:9 with bit 8 as the carry, which rounds it to the nearest.
-  logic [8:0]       add_now;
-  logic [8:0][39:0] addend;
-  logic [8:0]       carry;
-
-  always_comb begin
-    add_now = '0;
-    addend = '0;
-    carry = '0;
-    add_now[0] = slot_hot[emerging_slot(6)];
-    addend[0] = 40'(signed'(result[6][39:9]));
-    carry[0] = result[6][8];
-    add_now[1] = slot_hot[emerging_slot(7)];
-    addend[1] = 40'(signed'(result[7][39:9]));
-    carry[1] = result[7][8];
-    add_now[3] = slot_hot[emerging_slot(8)];
-    addend[3] = 40'(signed'(result[8][39:9]));
-    carry[3] = result[8][8];
-    add_now[2] = slot_hot[time_slot(PLANE_TIME + 1)];
-    addend[2] = 40'(signed'(plane[0][39:20]));
-    add_now[4] = slot_hot[time_slot(PLANE_TIME + 1)];
-    addend[4] = 40'(signed'(plane[0][19:0]));
-    add_now[5] = slot_hot[time_slot(RESIDUAL_TIME)] && residual_valid;
-    add_now[6] = slot_hot[emerging_slot(9)];
-    addend[6] = 40'(signed'(result[9][39:9]));
-    carry[6] = result[9][8];
-    add_now[7] = slot_hot[emerging_slot(10)];
-    addend[7] = 40'(signed'(result[10][39:9]));
-    carry[7] = result[10][8];
-    add_now[8] = slot_hot[time_slot(RESIDUAL_TIME)] && residual_valid;
-    addend[8] = 40'(signed'(residual_next));
-  end
-
-  // Accumulators that add in the same cycle share a clock gate.
-  function automatic int add_key(input int n);
-    case (n)
-      0: return modulo(slot_of(6) + LATENCY, PERIOD);
-      1: return modulo(slot_of(7) + LATENCY, PERIOD);
-      2, 4: return modulo(PLANE_TIME + 1, PERIOD);
-      3: return modulo(slot_of(8) + LATENCY, PERIOD);
-      5, 8: return PERIOD + modulo(RESIDUAL_TIME, PERIOD);
-      6: return modulo(slot_of(9) + LATENCY, PERIOD);
-      default: return modulo(slot_of(10) + LATENCY, PERIOD);
-    endcase
-  endfunction
-
-  function automatic int group_of(input int n);
-    int group;
-    group = 0;
-    for (int k = 0; k < n; k++) begin
-      int first;
-      first = 1;
-      for (int j = 0; j < k; j++) begin
-        if (add_key(j) == add_key(k)) begin
-          first = 0;
-        end
-      end
-      if (first == 1 && add_key(k) == add_key(n)) begin
-        return group;
-      end
-      group = group + first;
-    end
-    return group;
-  endfunction
-
-  function automatic int first_of(input int group);
-    for (int n = 0; n < 9; n++) begin
-      if (group_of(n) == group) begin
-        return n;
-      end
-    end
-    return 0;
-  endfunction
+  // Weights and accumulators
 
-  function automatic int group_count();
-    int count;
-    count = 0;
-    for (int n = 0; n < 9; n++) begin
-      if (group_of(n) + 1 > count) begin
-        count = group_of(n) + 1;
-      end
-    end
-    return count;
-  endfunction
-
-  localparam int GROUPS = group_count();
-
-  logic [GROUPS-1:0] sum_clk;
-
-  for (genvar g = 0; g < GROUPS; g++) begin : g_sum_gate
-    localparam int FIRST = first_of(g);
-
-    clock_gate u_gate (
-        .clk(clk),
-        .enable(add_now[FIRST] || start || clear_sums),
-        .test_enable(scan_en),
-        .gated_clk(sum_clk[g])
-    );
-  end
-
-  for (genvar n = 0; n < 9; n++) begin : g_sum
-    localparam int GROUP = group_of(n);
-
-    logic [39:0] sum_q;
-
-    always_ff @(posedge sum_clk[GROUP] or negedge rst_n) begin
-      if (!rst_n) begin
-        sum_q <= '0;
-      end else if (start || clear_sums) begin
-        sum_q <= '0;
-      end else if (n == 5) begin
-        sum_q <= sum_q + 40'd1;
-      end else begin
-        sum_q <= sum_q + addend[n] + 40'(carry[n]);
-      end
-    end
-
-    assign sums[n] = sum_q;
-  end
+  // A point's plane coordinates and residual are taken in the slot in which revision A issued product 9,
+  // where the schedule keeps them together.
+  fit_weight #(
+      .PERIOD(PERIOD),
+      .CAPTURE_SLOT(slot_of(9)),
+      .SEED_SLOT(slot_of(11))
+  ) u_weight (
+      .clk(clk),
+      .rst_n(rst_n),
+      .scan_en(scan_en),
+      .start(start),
+      .clear_sums(clear_sums),
+      .slot_hot(slot_hot),
+      .convert(convert),
+      .converted(converted),
+      .bounds(bounds),
+      .radius_squared(radius_squared),
+      .plane_u(plane[PLANE_STAGE][39:20]),
+      .plane_v(plane[PLANE_STAGE][19:0]),
+      .residual(residual_q),
+      .residual_valid(residual_valid_q),
+      .residual_last(residual_last_q),
+      .seed(seed),
+      .square(square),
+      .seed_product(result[11]),
+      .sums(sums),
+      .too_few(too_few),
+      .done(weight_done)
+  );
 
 endmodule
diff -ruN a/rtl/fit_scalar.sv b/rtl/fit_scalar.sv
--- a/rtl/fit_scalar.sv
+++ b/rtl/fit_scalar.sv
@@ -258,9 +258,10 @@
         load_value = 45'(signed'(sums[source_a-6'd11]));
         load_exponent = -12'sd17 - scale_once;
       end
+      // N33 is the sum of the point weights, in units of 2^-18.
       6'd16: begin
         load_value = 45'(signed'(sums[5]));
-        load_exponent = '0;
+        load_exponent = -12'sd18;
       end
       6'd17, 6'd18: begin
         load_value = 45'(signed'(sums[source_a-6'd11]));
diff -ruN a/rtl/fit_weight.sv b/rtl/fit_weight.sv
--- a/rtl/fit_weight.sv
+++ b/rtl/fit_weight.sv
@@ -0,0 +1,626 @@
+// Robust weighting of a Gauss-Newton pass and the nine accumulators of its normal equations.
+// Before each pass we turn the two bounds into units of the pass's residual. Each point then gets the weight
+// q = (B1/|m|)^2 past the first bound, zero past the second and one otherwise, from a table of 1/mu^2 and
+// one product in the shared multipliers' free slot. Eight products on our own multipliers scale the Jacobian
+// and the residual by q and form the accumulator terms, one point a period like the rest of the pass.
+module fit_weight #(
+    parameter int PERIOD = 4,
+    parameter int CAPTURE_SLOT = 3,
+    parameter int SEED_SLOT = 3
+) (
+    input  logic              clk,
+    input  logic              rst_n,
+    input  logic              scan_en,
+    input  logic              start,
+    input  logic              clear_sums,
+    input  logic [PERIOD-1:0] slot_hot,
+    input  logic              convert,
+    output logic              converted,
+    input  logic [31:0]       bounds,
+    // Bits 14:0 of W are below the conversion's resolution.
+    /* verilator lint_off UNUSEDSIGNAL */
+    input  logic [41:0]       radius_squared,
+    /* verilator lint_on UNUSEDSIGNAL */
+    input  logic [19:0]       plane_u,
+    input  logic [19:0]       plane_v,
+    input  logic [19:0]       residual,
+    input  logic              residual_valid,
+    input  logic              residual_last,
+    output logic [19:0]       seed,
+    output logic [19:0]       square,
+    input  logic [39:0]       seed_product,
+    output logic [8:0][39:0]  sums,
+    output logic              too_few,
+    output logic              done
+);
+
+  localparam int MULTIPLIERS = ((8 + PERIOD - 1) / PERIOD < 2) ? 2 : (8 + PERIOD - 1) / PERIOD;
+  localparam int NONE = -1000;
+  localparam int LATENCY = 3;
+  localparam logic [18:0] ONE = 19'h40000;
+
+  // Schedule
+
+  function automatic int modulo(input int value, input int divisor);
+    int remainder;
+    remainder = value % divisor;
+    return (remainder < 0) ? remainder + divisor : remainder;
+  endfunction
+
+  // Times count from the cycle after a point is captured, at the slot after CAPTURE_SLOT.
+  function automatic int slot_at(input int time_of_point);
+    return modulo(CAPTURE_SLOT + 1 + time_of_point, PERIOD);
+  endfunction
+
+  function automatic int seed_time();
+    for (int t = 1; t <= PERIOD; t++) begin
+      if (slot_at(t) == SEED_SLOT) begin
+        return t;
+      end
+    end
+    return NONE;
+  endfunction
+
+  localparam int SEED_TIME = seed_time();
+  localparam int WEIGHT_TIME = SEED_TIME + LATENCY;
+
+  // Product j runs on multiplier j mod MULTIPLIERS in the first slot that is free once its operands are.
+  // Products 0 to 2 take the weight, 3 to 7 also the scaled plane coordinates of products 0 and 1.
+  /* verilator lint_off UNUSEDSIGNAL */
+  function automatic int issue_time(input int which);
+    int times[8];
+    int ready;
+    int busy;
+    for (int j = 0; j < 8; j++) begin
+      if (j < 3) begin
+        ready = WEIGHT_TIME + 1;
+      end else begin
+        ready = ((times[0] > times[1]) ? times[0] : times[1]) + LATENCY + 1;
+      end
+      times[j] = NONE;
+      for (int t = ready; t < ready + PERIOD; t++) begin
+        busy = 0;
+        for (int k = 0; k < j; k++) begin
+          if (k % MULTIPLIERS == j % MULTIPLIERS && slot_at(times[k]) == slot_at(t)) begin
+            busy = 1;
+          end
+        end
+        if (busy == 0 && times[j] == NONE) begin
+          times[j] = t;
+        end
+      end
+    end
+    return times[which];
+  endfunction
+  /* verilator lint_on UNUSEDSIGNAL */
+
+  // Stage of a chain loaded at the end of time loaded that holds the point at time t
+  function automatic int stage(input int loaded, input int t);
+    return (t - loaded - 1) / PERIOD;
+  endfunction
+
+  // Accumulator n adds at this time: N11, N12, N13, N22, N23, N33, G1, G2, G3
+  function automatic int add_time(input int n);
+    case (n)
+      0: return issue_time(3) + LATENCY;
+      1: return issue_time(4) + LATENCY;
+      2: return issue_time(0) + LATENCY + 1;
+      3: return issue_time(5) + LATENCY;
+      4: return issue_time(1) + LATENCY + 1;
+      5: return WEIGHT_TIME + 1;
+      6: return issue_time(6) + LATENCY;
+      7: return issue_time(7) + LATENCY;
+      default: return issue_time(2) + LATENCY + 1;
+    endcase
+  endfunction
+
+  function automatic int last_time();
+    int latest;
+    latest = 0;
+    for (int n = 0; n < 9; n++) begin
+      if (add_time(n) > latest) begin
+        latest = add_time(n);
+      end
+    end
+    return latest;
+  endfunction
+
+  function automatic int weight_depth();
+    int deepest;
+    deepest = 0;
+    for (int j = 0; j < 8; j++) begin
+      if (stage(WEIGHT_TIME, issue_time(j)) > deepest) begin
+        deepest = stage(WEIGHT_TIME, issue_time(j));
+      end
+    end
+    return deepest + 1;
+  endfunction
+
+  function automatic int scaled_depth(input int first, input int readers);
+    int deepest;
+    deepest = 0;
+    for (int j = 3; j < 8; j++) begin
+      if (readers[j] && stage(issue_time(first) + LATENCY, issue_time(j)) > deepest) begin
+        deepest = stage(issue_time(first) + LATENCY, issue_time(j));
+      end
+    end
+    return deepest + 1;
+  endfunction
+
+  localparam int LAST_TIME = last_time();
+  localparam int POINT_DEPTH = stage(-1, WEIGHT_TIME) + 1;
+  localparam int SEED_DEPTH = stage(0, WEIGHT_TIME) + 1;
+  localparam int WEIGHT_DEPTH = weight_depth();
+  localparam int FLAG_DEPTH = stage(WEIGHT_TIME, LAST_TIME) + 1;
+  localparam int U_DEPTH = scaled_depth(0, 32'b0101_1000);
+  localparam int V_DEPTH = scaled_depth(1, 32'b1010_0000);
+  localparam int U_LOADED = issue_time(0) + LATENCY;
+  localparam int V_LOADED = issue_time(1) + LATENCY;
+
+  function automatic logic [4:0] leading_one(input logic [19:0] value);
+    leading_one = '0;
+    for (int i = 0; i < 20; i++) begin
+      if (value[i]) begin
+        leading_one = 5'(i);
+      end
+    end
+  endfunction
+
+  // Own multipliers
+
+  logic [MULTIPLIERS-1:0][19:0] operand_a;
+  logic [MULTIPLIERS-1:0][19:0] operand_b;
+  logic [MULTIPLIERS-1:0][39:0] product;
+
+  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_multiplier
+    fit_multiplier u_multiplier (
+        .clk(clk),
+        .rst_n(rst_n),
+        .a(operand_a[m]),
+        .b(operand_b[m]),
+        .product(product[m])
+    );
+  end
+
+  // Bounds conversion
+
+  logic [8:1]  step_q;
+  logic [18:0] radius_scaled;
+  logic [18:0] first_q;
+  logic [18:0] second_q;
+  logic [4:0]  exponent_q;
+  logic [19:0] normalized_q;
+  logic [18:0] square_q;
+  logic        bound_clk;
+  logic        normal_clk;
+  logic        square_clk;
+
+  assign radius_scaled = (|radius_squared[41:34]) ? 19'h7FFFF : radius_squared[33:15];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      step_q <= '0;
+    end else begin
+      step_q <= {step_q[7:1], convert};
+    end
+  end
+
+  function automatic logic [18:0] converted_bound(input logic [15:0] field, input logic [39:0] scaled);
+    logic [23:0] rounded;
+    rounded = 24'((scaled + 40'h8000) >> 16);
+    if (field == '0) begin
+      return '0;
+    end else if (rounded == '0) begin
+      return 19'd1;
+    end else begin
+      return rounded[18:0];
+    end
+  endfunction
+
+  clock_gate u_bound_gate (
+      .clk(clk),
+      .enable(step_q[3]),
+      .test_enable(scan_en),
+      .gated_clk(bound_clk)
+  );
+
+  always_ff @(posedge bound_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      first_q <= '0;
+      second_q <= '0;
+    end else begin
+      first_q <= converted_bound(bounds[15:0], product[0]);
+      second_q <= converted_bound(bounds[31:16], product[1]);
+    end
+  end
+
+  clock_gate u_normal_gate (
+      .clk(clk),
+      .enable(step_q[4]),
+      .test_enable(scan_en),
+      .gated_clk(normal_clk)
+  );
+
+  always_ff @(posedge normal_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      exponent_q <= '0;
+      normalized_q <= '0;
+    end else begin
+      exponent_q <= leading_one(20'(first_q));
+      normalized_q <= 20'(first_q) << (5'd18 - leading_one(20'(first_q)));
+    end
+  end
+
+  clock_gate u_square_gate (
+      .clk(clk),
+      .enable(step_q[8]),
+      .test_enable(scan_en),
+      .gated_clk(square_clk)
+  );
+
+  always_ff @(posedge square_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      square_q <= '0;
+    end else begin
+      square_q <= product[0][37:19];
+    end
+  end
+
+  assign converted = step_q[8];
+  assign square = 20'(square_q);
+
+  // Points as they leave the pass
+
+  logic [POINT_DEPTH-1:0][59:0] point;
+  logic [POINT_DEPTH-1:0][1:0]  point_flags_q;
+  logic [19:0]                  magnitude_q;
+  logic                         point_clk;
+  logic                         point_flag_clk;
+
+  clock_gate u_point_gate (
+      .clk(clk),
+      .enable(slot_hot[CAPTURE_SLOT]),
+      .test_enable(scan_en),
+      .gated_clk(point_clk)
+  );
+
+  fit_chain #(
+      .WIDTH(60),
+      .DEPTH(POINT_DEPTH)
+  ) u_point_chain (
+      .clk(point_clk),
+      .rst_n(rst_n),
+      .d({plane_u, plane_v, residual}),
+      .q(point)
+  );
+
+  always_ff @(posedge point_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      magnitude_q <= '0;
+    end else begin
+      magnitude_q <= residual[19] ? 20'(-residual) : residual;
+    end
+  end
+
+  // The valid and last-point bits are cleared when a pass starts, so that a point left in a stage by the
+  // previous pass never adds or ends this one.
+  clock_gate u_point_flag_gate (
+      .clk(clk),
+      .enable(slot_hot[CAPTURE_SLOT] || start),
+      .test_enable(scan_en),
+      .gated_clk(point_flag_clk)
+  );
+
+  always_ff @(posedge point_flag_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      point_flags_q <= '0;
+    end else if (start) begin
+      point_flags_q <= '0;
+    end else begin
+      point_flags_q[0] <= {residual_last, residual_valid};
+      for (int j = 1; j < POINT_DEPTH; j++) begin
+        point_flags_q[j] <= point_flags_q[j-1];
+      end
+    end
+  end
+
+  // Tests against the bounds and the seed of 1/mu^2
+
+  logic [4:0]                   magnitude_leading;
+  // Only the six bits below the leading one index the table.
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [19:0]                  magnitude_normalized;
+  /* verilator lint_on UNUSEDSIGNAL */
+  logic [18:0]                  table_value;
+  logic                         past_first;
+  logic                         past_second;
+  logic [SEED_DEPTH-1:0][25:0]  seed_stage;
+  logic                         seed_clk;
+
+  assign magnitude_leading = leading_one(magnitude_q);
+  assign magnitude_normalized = magnitude_q << (5'd19 - magnitude_leading);
+  assign past_first = first_q != '0 && magnitude_q > 20'(first_q);
+  assign past_second = second_q != '0 && magnitude_q > 20'(second_q);
+
+  fit_inverse_square_seed u_seed_table (
+      .index(magnitude_normalized[18:13]),
+      .t(table_value)
+  );
+
+  clock_gate u_seed_gate (
+      .clk(clk),
+      .enable(slot_hot[slot_at(0)]),
+      .test_enable(scan_en),
+      .gated_clk(seed_clk)
+  );
+
+  fit_chain #(
+      .WIDTH(26),
+      .DEPTH(SEED_DEPTH)
+  ) u_seed_chain (
+      .clk(seed_clk),
+      .rst_n(rst_n),
+      .d({table_value, magnitude_leading - exponent_q, past_first, past_second}),
+      .q(seed_stage)
+  );
+
+  assign seed = 20'(seed_stage[stage(0, SEED_TIME)][25:7]);
+
+  // Weight
+
+  localparam int POINT_AT_WEIGHT = stage(-1, WEIGHT_TIME);
+  localparam int SEED_AT_WEIGHT = stage(0, WEIGHT_TIME);
+
+  logic [4:0]                    difference;
+  logic                          weighted;
+  logic                          dropped;
+  logic                          point_valid;
+  logic [5:0]                    shift;
+  logic [20:0]                   shifted;
+  logic [20:0]                   rounded;
+  logic [18:0]                   weight_next;
+  logic [WEIGHT_DEPTH-1:0][78:0] weight_stage;
+  logic [FLAG_DEPTH-1:0][1:0]    weight_flags_q;
+  logic [1:0]                    kept_q;
+  logic                          weight_clk;
+  logic                          weight_flag_clk;
+
+  assign difference = seed_stage[SEED_AT_WEIGHT][6:2];
+  assign weighted = seed_stage[SEED_AT_WEIGHT][1];
+  assign dropped = seed_stage[SEED_AT_WEIGHT][0];
+  assign point_valid = point_flags_q[POINT_AT_WEIGHT][0];
+
+  // Rounded at bit 18 + 2 (n - e): shifted one place short, incremented, then halved.
+  assign shift = 6'd17 + {difference, 1'b0};
+  assign shifted = (shift >= 6'd40) ? '0 : 21'(seed_product >> shift);
+  assign rounded = (shifted + 21'd1) >> 1;
+
+  always_comb begin
+    if (!point_valid || dropped) begin
+      weight_next = '0;
+    end else if (!weighted || rounded >= 21'(ONE)) begin
+      weight_next = ONE;
+    end else begin
+      weight_next = rounded[18:0];
+    end
+  end
+
+  clock_gate u_weight_gate (
+      .clk(clk),
+      .enable(slot_hot[slot_at(WEIGHT_TIME)]),
+      .test_enable(scan_en),
+      .gated_clk(weight_clk)
+  );
+
+  fit_chain #(
+      .WIDTH(79),
+      .DEPTH(WEIGHT_DEPTH)
+  ) u_weight_chain (
+      .clk(weight_clk),
+      .rst_n(rst_n),
+      .d({weight_next, point[POINT_AT_WEIGHT]}),
+      .q(weight_stage)
+  );
+
+  clock_gate u_weight_flag_gate (
+      .clk(clk),
+      .enable(slot_hot[slot_at(WEIGHT_TIME)] || start),
+      .test_enable(scan_en),
+      .gated_clk(weight_flag_clk)
+  );
+
+  always_ff @(posedge weight_flag_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      weight_flags_q <= '0;
+      kept_q <= '0;
+    end else if (start) begin
+      weight_flags_q <= '0;
+      kept_q <= '0;
+    end else begin
+      weight_flags_q[0] <= point_flags_q[POINT_AT_WEIGHT];
+      for (int j = 1; j < FLAG_DEPTH; j++) begin
+        weight_flags_q[j] <= weight_flags_q[j-1];
+      end
+      if (weight_next != '0 && kept_q != 2'd3) begin
+        kept_q <= kept_q + 2'd1;
+      end
+    end
+  end
+
+  assign too_few = (first_q != '0 || second_q != '0) && kept_q != 2'd3;
+
+  // Scaled plane coordinates and residual
+
+  logic [U_DEPTH-1:0][19:0] scaled_u;
+  logic [V_DEPTH-1:0][19:0] scaled_v;
+  logic [19:0]              scaled_residual_q;
+
+  for (genvar j = 0; j < 3; j++) begin : g_scaled
+    localparam int MULTIPLIER = j % MULTIPLIERS;
+    localparam int LOADED = issue_time(j) + LATENCY;
+
+    logic        scaled_clk;
+    logic [19:0] rounded_product;
+
+    assign rounded_product = 20'((product[MULTIPLIER] + 40'h20000) >>> 18);
+
+    clock_gate u_gate (
+        .clk(clk),
+        .enable(slot_hot[slot_at(LOADED)]),
+        .test_enable(scan_en),
+        .gated_clk(scaled_clk)
+    );
+
+    if (j == 0) begin : g_u
+      fit_chain #(
+          .WIDTH(20),
+          .DEPTH(U_DEPTH)
+      ) u_chain (
+          .clk(scaled_clk),
+          .rst_n(rst_n),
+          .d(rounded_product),
+          .q(scaled_u)
+      );
+    end else if (j == 1) begin : g_v
+      fit_chain #(
+          .WIDTH(20),
+          .DEPTH(V_DEPTH)
+      ) u_chain (
+          .clk(scaled_clk),
+          .rst_n(rst_n),
+          .d(rounded_product),
+          .q(scaled_v)
+      );
+    end else begin : g_residual
+      always_ff @(posedge scaled_clk or negedge rst_n) begin
+        if (!rst_n) begin
+          scaled_residual_q <= '0;
+        end else begin
+          scaled_residual_q <= rounded_product;
+        end
+      end
+    end
+  end
+
+  // Products in their fixed order: t_u, t_v, z, then t_u s_u, t_u s_v, t_v s_v, t_u m, t_v m
+
+  logic [7:0][19:0] request_a;
+  logic [7:0][19:0] request_b;
+  logic [7:0]       request_now;
+
+  for (genvar j = 0; j < 8; j++) begin : g_request
+    localparam int ISSUE_SLOT = slot_at(issue_time(j));
+    localparam int WEIGHT_STAGE = stage(WEIGHT_TIME, issue_time(j));
+    localparam int U_STAGE = stage(U_LOADED, issue_time(j));
+    localparam int V_STAGE = stage(V_LOADED, issue_time(j));
+
+    assign request_now[j] = slot_hot[ISSUE_SLOT];
+
+    if (j < 3) begin : g_first
+      assign request_a[j] = 20'(weight_stage[WEIGHT_STAGE][78:60]);
+      assign request_b[j] = weight_stage[WEIGHT_STAGE][59-20*j-:20];
+    end else if (j == 3) begin : g_uu
+      assign request_a[j] = scaled_u[U_STAGE];
+      assign request_b[j] = weight_stage[WEIGHT_STAGE][59:40];
+    end else if (j == 4) begin : g_uv
+      assign request_a[j] = scaled_u[U_STAGE];
+      assign request_b[j] = weight_stage[WEIGHT_STAGE][39:20];
+    end else if (j == 5) begin : g_vv
+      assign request_a[j] = scaled_v[V_STAGE];
+      assign request_b[j] = weight_stage[WEIGHT_STAGE][39:20];
+    end else if (j == 6) begin : g_um
+      assign request_a[j] = scaled_u[U_STAGE];
+      assign request_b[j] = weight_stage[WEIGHT_STAGE][19:0];
+    end else begin : g_vm
+      assign request_a[j] = scaled_v[V_STAGE];
+      assign request_b[j] = weight_stage[WEIGHT_STAGE][19:0];
+    end
+  end
+
+  // The conversion runs between passes, when no product slot is open.
+  always_comb begin
+    for (int m = 0; m < MULTIPLIERS; m++) begin
+      operand_a[m] = '0;
+      operand_b[m] = '0;
+    end
+    for (int j = 0; j < 8; j++) begin
+      if (request_now[j]) begin
+        operand_a[j%MULTIPLIERS] = request_a[j];
+        operand_b[j%MULTIPLIERS] = request_b[j];
+      end
+    end
+    if (convert) begin
+      operand_a[0] = 20'(bounds[15:0]);
+      operand_b[0] = 20'(radius_scaled);
+      operand_a[1] = 20'(bounds[31:16]);
+      operand_b[1] = 20'(radius_scaled);
+    end else if (step_q[5]) begin
+      operand_a[0] = normalized_q;
+      operand_b[0] = normalized_q;
+    end
+  end
+
+  // Accumulators
+
+  logic [8:0]       add_now;
+  logic [8:0][39:0] addend;
+  logic [8:0]       carry;
+
+  for (genvar n = 0; n < 9; n++) begin : g_sum
+    localparam int ADD_TIME = add_time(n);
+    localparam int PRODUCT = (n == 0) ? 3 : (n == 1) ? 4 : (n == 3) ? 5 : (n == 6) ? 6 : 7;
+
+    logic        sum_clk;
+    logic [39:0] sum_q;
+
+    assign add_now[n] = slot_hot[slot_at(ADD_TIME)] && weight_flags_q[stage(WEIGHT_TIME, ADD_TIME)][0];
+
+    if (n == 2) begin : g_u
+      assign addend[n] = 40'(signed'(scaled_u[0]));
+      assign carry[n] = 1'b0;
+    end else if (n == 4) begin : g_v
+      assign addend[n] = 40'(signed'(scaled_v[0]));
+      assign carry[n] = 1'b0;
+    end else if (n == 5) begin : g_count
+      assign addend[n] = 40'(weight_stage[0][78:60]);
+      assign carry[n] = 1'b0;
+    end else if (n == 8) begin : g_residual
+      assign addend[n] = 40'(signed'(scaled_residual_q));
+      assign carry[n] = 1'b0;
+    end else begin : g_product
+      // A product enters as bits 39:9 with bit 8 as the carry, which rounds it to the nearest.
+      assign addend[n] = 40'(signed'(product[PRODUCT%MULTIPLIERS][39:9]));
+      assign carry[n] = product[PRODUCT%MULTIPLIERS][8];
+    end
+
+    clock_gate u_gate (
+        .clk(clk),
+        .enable(add_now[n] || start || clear_sums),
+        .test_enable(scan_en),
+        .gated_clk(sum_clk)
+    );
+
+    always_ff @(posedge sum_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        sum_q <= '0;
+      end else if (start || clear_sums) begin
+        sum_q <= '0;
+      end else begin
+        sum_q <= sum_q + addend[n] + 40'(carry[n]);
+      end
+    end
+
+    assign sums[n] = sum_q;
+  end
+
+  // End of the pass, in the cycle after the last add of the last point
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      done <= 1'b0;
+    end else begin
+      done <= slot_hot[slot_at(LAST_TIME)] && weight_flags_q[stage(WEIGHT_TIME, LAST_TIME)][1];
+    end
+  end
+
+endmodule
