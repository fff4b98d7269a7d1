diff -ruN a/rtl/fit_pass.sv b/rtl/fit_pass.sv
--- a/rtl/fit_pass.sv
+++ b/rtl/fit_pass.sv
@@ -126,29 +126,43 @@
   logic                running_q;
   logic [10:0]         period_q;
   logic [PERIOD-1:0]   slot_hot;
+  logic [PERIOD-1:0]   slot_next;
   logic                last_slot;
   logic                weight_done;
 
   assign last_slot = slot_hot[PERIOD-1];
 
+  always_comb begin
+    slot_next = slot_hot;
+    if (start) begin
+      slot_next = PERIOD'(1);
+    end else if (running_q) begin
+      if (weight_done) begin
+        slot_next = '0;
+      end else if (last_slot) begin
+        slot_next = PERIOD'(1);
+      end else begin
+        slot_next = slot_hot << 1;
+      end
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       running_q <= 1'b0;
       period_q <= '0;
       slot_hot <= '0;
-    end else if (start) begin
-      running_q <= 1'b1;
-      period_q <= '0;
-      slot_hot <= PERIOD'(1);
-    end else if (running_q) begin
-      if (weight_done) begin
-        running_q <= 1'b0;
-        slot_hot <= '0;
-      end else if (last_slot) begin
-        slot_hot <= PERIOD'(1);
-        period_q <= period_q + 11'd1;
-      end else begin
-        slot_hot <= slot_hot << 1;
+    end else begin
+      slot_hot <= slot_next;
+      if (start) begin
+        running_q <= 1'b1;
+        period_q <= '0;
+      end else if (running_q) begin
+        if (weight_done) begin
+          running_q <= 1'b0;
+        end else if (last_slot) begin
+          period_q <= period_q + 11'd1;
+        end
       end
     end
   end
@@ -282,17 +296,72 @@
     request_b[11] = square;
   end
 
-  always_comb begin
-    for (int m = 0; m < N; m++) begin
-      operand_a[m] = '0;
-      operand_b[m] = '0;
-      for (int p = 0; p < PRODUCTS; p++) begin
-        if (issued(p) && p % N == m && slot_hot[slot_of(p)]) begin
-          operand_a[m] = request_a[p];
-          operand_b[m] = request_b[p];
+  // Bounds of each copy: the first and last slot that its consumer reads
+  function automatic int first_operand_slot(input int m);
+    for (int p = m; p < PRODUCTS; p += N) begin
+      if (issued(p)) begin
+        return slot_of(p);
+      end
+    end
+    return 0;
+  endfunction
+
+  function automatic int last_operand_slot(input int m);
+    int slot;
+    slot = 0;
+    for (int p = m; p < PRODUCTS; p += N) begin
+      if (issued(p)) begin
+        slot = slot_of(p);
+      end
+    end
+    return slot;
+  endfunction
+
+  function automatic int earlier_slot(input int a, input int b);
+    return (a < b) ? a : b;
+  endfunction
+
+  function automatic int later_slot(input int a, input int b);
+    return (a < b) ? b : a;
+  endfunction
+
+  // The multipliers stand far from the pass, so each one selects its operands on its own copy of
+  // slot_hot placed beside it, and the accumulators below and fit_weight keep copies of their own.
+  // Every copy loads slot_next together with slot_hot and equals it in every cycle. The long wire from
+  // the slot logic then runs ahead of a register, and each copy drives a small fanout. Synthesis keeps
+  // every register, which keeps the copies apart. A copy holds only the slots that its consumer reads.
+  for (genvar m = 0; m < N; m++) begin : g_operand_slot
+    localparam int FIRST = first_operand_slot(m);
+    localparam int LAST = last_operand_slot(m);
+
+    logic [LAST:FIRST] operand_slot_hot;
+    logic [19:0]       selected_a;
+    logic [19:0]       selected_b;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        operand_slot_hot <= '0;
+      end else begin
+        operand_slot_hot <= slot_next[LAST:FIRST];
+      end
+    end
+
+    always_comb begin
+      selected_a = '0;
+      selected_b = '0;
+      for (int p = m; p < PRODUCTS; p += N) begin
+        if (issued(p) && operand_slot_hot[slot_of(p)]) begin
+          selected_a = request_a[p];
+          selected_b = request_b[p];
         end
       end
     end
+
+    assign operand_a[m] = selected_a;
+    assign operand_b[m] = selected_b;
+  end
+
+  always_comb begin
     for (int p = 0; p < PRODUCTS; p++) begin
       result[p] = product[p%N];
     end
@@ -308,6 +377,20 @@
     logic [41:0] first_sum;
     logic [41:0] second_sum;
 
+    // Own copy of the slot
+    localparam int FIRST = earlier_slot(emerging_slot(3*axis), emerging_slot(3*axis+2));
+    localparam int LAST = later_slot(emerging_slot(3*axis), emerging_slot(3*axis+2));
+
+    logic [LAST:FIRST] projection_slot_hot;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        projection_slot_hot <= '0;
+      end else begin
+        projection_slot_hot <= slot_next[LAST:FIRST];
+      end
+    end
+
     always_comb begin
       first_sum = 42'(signed'(result[3*axis]));
       second_sum = projection_q;
@@ -322,7 +405,7 @@
 
     clock_gate u_gate (
         .clk(clk),
-        .enable(slot_hot[emerging_slot(3*axis)] || slot_hot[emerging_slot(3*axis+2)]),
+        .enable(projection_slot_hot[emerging_slot(3*axis)] || projection_slot_hot[emerging_slot(3*axis+2)]),
         .test_enable(scan_en),
         .gated_clk(projection_clk)
     );
@@ -330,7 +413,7 @@
     always_ff @(posedge projection_clk or negedge rst_n) begin
       if (!rst_n) begin
         projection_q <= '0;
-      end else if (slot_hot[emerging_slot(3*axis)]) begin
+      end else if (projection_slot_hot[emerging_slot(3*axis)]) begin
         projection_q <= first_sum;
       end else begin
         projection_q <= second_sum;
@@ -393,9 +476,23 @@
   logic               distance_clk;
   logic               residual_clk;
 
+  // Own copy of the slot
+  localparam int DISTANCE_FIRST = earlier_slot(emerging_slot(6), emerging_slot(8));
+  localparam int DISTANCE_LAST = later_slot(emerging_slot(6), emerging_slot(8));
+
+  logic [DISTANCE_LAST:DISTANCE_FIRST] distance_slot_hot;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      distance_slot_hot <= '0;
+    end else begin
+      distance_slot_hot <= slot_next[DISTANCE_LAST:DISTANCE_FIRST];
+    end
+  end
+
   clock_gate u_distance_gate (
       .clk(clk),
-      .enable(slot_hot[emerging_slot(6)] || slot_hot[emerging_slot(8)]),
+      .enable(distance_slot_hot[emerging_slot(6)] || distance_slot_hot[emerging_slot(8)]),
       .test_enable(scan_en),
       .gated_clk(distance_clk)
   );
@@ -403,7 +500,7 @@
   always_ff @(posedge distance_clk or negedge rst_n) begin
     if (!rst_n) begin
       distance_q <= '0;
-    end else if (slot_hot[emerging_slot(6)]) begin
+    end else if (distance_slot_hot[emerging_slot(6)]) begin
       if (slot_of(8) == slot_of(6)) begin
         distance_q <= 42'(signed'(result[6])) - 42'(signed'(radius_squared)) + 42'(signed'(result[8]));
       end else begin
@@ -447,6 +544,17 @@
 
   // Weights and accumulators
 
+  // Own copy of the slot for fit_weight
+  logic [PERIOD-1:0] weight_slot_hot;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      weight_slot_hot <= '0;
+    end else begin
+      weight_slot_hot <= slot_next;
+    end
+  end
+
   // A point's plane coordinates and residual are taken in the slot in which revision A issued product 9,
   // where the schedule keeps them together.
   fit_weight #(
@@ -459,7 +567,7 @@
       .scan_en(scan_en),
       .start(start),
       .clear_sums(clear_sums),
-      .slot_hot(slot_hot),
+      .slot_hot(weight_slot_hot),
       .convert(convert),
       .converted(converted),
       .bounds(bounds),
diff -ruN a/rtl/fit_sweep.sv b/rtl/fit_sweep.sv
--- a/rtl/fit_sweep.sv
+++ b/rtl/fit_sweep.sv
@@ -169,28 +169,42 @@
   logic                running_q;
   logic [10:0]         period_q;
   logic [PERIOD-1:0]   slot_hot;
+  logic [PERIOD-1:0]   slot_next;
   logic                last_slot;
 
   assign last_slot = slot_hot[PERIOD-1];
 
+  always_comb begin
+    slot_next = slot_hot;
+    if (start) begin
+      slot_next = PERIOD'(1);
+    end else if (running_q) begin
+      if (last_slot && 32'(period_q) == LAST_PERIOD) begin
+        slot_next = '0;
+      end else if (last_slot) begin
+        slot_next = PERIOD'(1);
+      end else begin
+        slot_next = slot_hot << 1;
+      end
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       running_q <= 1'b0;
       period_q <= '0;
       slot_hot <= '0;
-    end else if (start) begin
-      running_q <= 1'b1;
-      period_q <= '0;
-      slot_hot <= PERIOD'(1);
-    end else if (running_q) begin
-      if (last_slot && 32'(period_q) == LAST_PERIOD) begin
-        running_q <= 1'b0;
-        slot_hot <= '0;
-      end else if (last_slot) begin
-        slot_hot <= PERIOD'(1);
-        period_q <= period_q + 11'd1;
-      end else begin
-        slot_hot <= slot_hot << 1;
+    end else begin
+      slot_hot <= slot_next;
+      if (start) begin
+        running_q <= 1'b1;
+        period_q <= '0;
+      end else if (running_q) begin
+        if (last_slot && 32'(period_q) == LAST_PERIOD) begin
+          running_q <= 1'b0;
+        end else if (last_slot) begin
+          period_q <= period_q + 11'd1;
+        end
       end
     end
   end
@@ -278,17 +292,60 @@
     request_b[11] = polynomial_q;
   end
 
-  always_comb begin
-    for (int m = 0; m < N; m++) begin
-      operand_a[m] = '0;
-      operand_b[m] = '0;
-      for (int p = 0; p < PRODUCTS; p++) begin
-        if (p % N == m && slot_hot[slot_of(p)]) begin
-          operand_a[m] = request_a[p];
-          operand_b[m] = request_b[p];
+  // Bounds of each copy: the first and last slot that its consumer reads
+  function automatic int first_operand_slot(input int m);
+    return slot_of(m);
+  endfunction
+
+  function automatic int last_operand_slot(input int m);
+    return slot_of(m + N * ((PRODUCTS - 1 - m) / N));
+  endfunction
+
+  function automatic int earlier_slot(input int a, input int b);
+    return (a < b) ? a : b;
+  endfunction
+
+  function automatic int later_slot(input int a, input int b);
+    return (a < b) ? b : a;
+  endfunction
+
+  // The multipliers stand far from the sweep, so each one selects its operands on its own copy of
+  // slot_hot placed beside it, and the accumulators below keep copies of their own. Every copy loads
+  // slot_next together with slot_hot and equals it in every cycle. The long wire from the slot logic
+  // then runs ahead of a register, and each copy drives a small fanout. Synthesis keeps every
+  // register, which keeps the copies apart. A copy holds only the slots that its consumer reads.
+  for (genvar m = 0; m < N; m++) begin : g_operand_slot
+    localparam int FIRST = first_operand_slot(m);
+    localparam int LAST = last_operand_slot(m);
+
+    logic [LAST:FIRST] operand_slot_hot;
+    logic [19:0]       selected_a;
+    logic [19:0]       selected_b;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        operand_slot_hot <= '0;
+      end else begin
+        operand_slot_hot <= slot_next[LAST:FIRST];
+      end
+    end
+
+    always_comb begin
+      selected_a = '0;
+      selected_b = '0;
+      for (int p = m; p < PRODUCTS; p += N) begin
+        if (operand_slot_hot[slot_of(p)]) begin
+          selected_a = request_a[p];
+          selected_b = request_b[p];
         end
       end
     end
+
+    assign operand_a[m] = selected_a;
+    assign operand_b[m] = selected_b;
+  end
+
+  always_comb begin
     for (int p = 0; p < PRODUCTS; p++) begin
       result[p] = product[p%N];
     end
@@ -302,9 +359,23 @@
     logic               sight_clk;
     logic signed [44:0] sight_q;
 
+    // Own copy of the slot
+    localparam int FIRST = earlier_slot(emerging_slot(i), emerging_slot(3+i));
+    localparam int LAST = later_slot(emerging_slot(i), emerging_slot(3+i));
+
+    logic [LAST:FIRST]  sight_slot_hot;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        sight_slot_hot <= '0;
+      end else begin
+        sight_slot_hot <= slot_next[LAST:FIRST];
+      end
+    end
+
     clock_gate u_gate (
         .clk(clk),
-        .enable(slot_hot[emerging_slot(i)] || slot_hot[emerging_slot(3+i)]),
+        .enable(sight_slot_hot[emerging_slot(i)] || sight_slot_hot[emerging_slot(3+i)]),
         .test_enable(scan_en),
         .gated_clk(sight_clk)
     );
@@ -312,7 +383,7 @@
     always_ff @(posedge sight_clk or negedge rst_n) begin
       if (!rst_n) begin
         sight_q <= '0;
-      end else if (slot_hot[emerging_slot(i)]) begin
+      end else if (sight_slot_hot[emerging_slot(i)]) begin
         if (slot_of(3 + i) == slot_of(i)) begin
           sight_q <= 45'(signed'(offset[i])) + 45'(signed'(result[i])) + 45'(signed'(result[3+i]));
         end else begin
@@ -392,9 +463,23 @@
   logic [40:0] square_sum_q;
   logic        square_clk;
 
+  // Own copy of the slot
+  localparam int SQUARE_FIRST = earlier_slot(emerging_slot(6), emerging_slot(8));
+  localparam int SQUARE_LAST = later_slot(emerging_slot(6), emerging_slot(8));
+
+  logic [SQUARE_LAST:SQUARE_FIRST] square_slot_hot;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      square_slot_hot <= '0;
+    end else begin
+      square_slot_hot <= slot_next[SQUARE_LAST:SQUARE_FIRST];
+    end
+  end
+
   clock_gate u_square_gate (
       .clk(clk),
-      .enable(slot_hot[emerging_slot(6)] || slot_hot[emerging_slot(8)]),
+      .enable(square_slot_hot[emerging_slot(6)] || square_slot_hot[emerging_slot(8)]),
       .test_enable(scan_en),
       .gated_clk(square_clk)
   );
@@ -419,7 +504,7 @@
   always_ff @(posedge square_clk or negedge rst_n) begin
     if (!rst_n) begin
       square_sum_q <= '0;
-    end else if (slot_hot[emerging_slot(6)]) begin
+    end else if (square_slot_hot[emerging_slot(6)]) begin
       square_sum_q <= square_first;
     end else begin
       square_sum_q <= square_next;
