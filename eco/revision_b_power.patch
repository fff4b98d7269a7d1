--- a/rtl/edge_offset.sv
+++ b/rtl/edge_offset.sv
@@ -1,6 +1,9 @@
 // Maximum test and parabolic subpixel offset of one pixel, seven pipeline stages
 module edge_offset (
     input  logic        clk,
+    input  logic        rst_n,
+    input  logic        scan_en,
+    input  logic        advance,
     input  logic        allowed,
     input  logic [15:0] threshold,
     input  logic [15:0] minus,
@@ -29,46 +32,111 @@
   assign peak = allowed & ($signed(centre) > $signed(threshold)) & (rise_minus > 0) & (rise_plus >= 0);
 
   // Stage 0 holds the terms, and stages 1 to 5 find one quotient bit each, most significant first.
-  logic        stage_candidate [STEPS + 1];
-  logic        stage_negative [STEPS + 1];
-  logic [16:0] stage_remainder [STEPS + 1];
-  logic [16:0] stage_divisor [STEPS + 1];
+  // A stage's data loads only behind a candidate, so the dividers stay still between maxima. The candidate
+  // bits themselves load on every cycle of the pipeline.
+  // Packed, because the stages load on clocks of their own: an unpacked array written from several clocks
+  // reads as a memory with several write clocks in the equivalence tools.
+  logic [STEPS:0]       stage_candidate;
+  logic [STEPS:0]       stage_negative;
+  logic [STEPS:0][16:0] stage_remainder;
+  logic [STEPS:0][16:0] stage_divisor;
+  logic        pipe_clk;
+  logic        terms_clk;
+
+  // Every gate here hangs off the core clock, with the pipeline's advance in its enable, and none off
+  // another gate's output.
+  clock_gate u_pipe_gate (
+      .clk(clk),
+      .enable(advance),
+      .test_enable(scan_en),
+      .gated_clk(pipe_clk)
+  );
+
+  clock_gate u_terms_gate (
+      .clk(clk),
+      .enable(advance & peak),
+      .test_enable(scan_en),
+      .gated_clk(terms_clk)
+  );
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge pipe_clk) begin
     stage_candidate[0] <= peak;
+  end
+
+  always_ff @(posedge terms_clk) begin
     stage_negative[0] <= plus_over_minus[16];
     stage_remainder[0] <= plus_over_minus[16] ? {1'b0, minus_over_plus[15:0]} : {1'b0, plus_over_minus[15:0]};
     stage_divisor[0] <= curvature[16:0];
   end
 
+  // The reset drives no logic in this module. It only stops these checks, because a core reset that arrives
+  // while the clock is low drops the advance and shuts the gates between a check's sample and its test.
+  held_terms: assert property (@(negedge clk) disable iff (!rst_n)
+      advance && peak |=> stage_negative[0] == $past(plus_over_minus[16])
+      && stage_divisor[0] == $past(curvature[16:0]));
+
+  // One restoring step, as the held-value checks recompute it
+  function automatic logic step_fits(logic [16:0] remainder_in, logic [16:0] divisor_in);
+    logic [18:0] trial;
+    trial = {1'b0, remainder_in, 1'b0} - {2'b0, divisor_in};
+    return ~trial[18];
+  endfunction
+
+  function automatic logic [16:0] step_remainder(logic [16:0] remainder_in, logic [16:0] divisor_in);
+    logic [18:0] trial;
+    trial = {1'b0, remainder_in, 1'b0} - {2'b0, divisor_in};
+    return trial[18] ? {remainder_in[15:0], 1'b0} : trial[16:0];
+  endfunction
+
   for (genvar i = 1; i <= STEPS; i++) begin : g_step
     logic [18:0]  difference;
     logic         fits;
+    logic [16:0]  remainder;
     logic [i-1:0] quotient;
     logic         exact;
+    logic         step_clk;
 
     // Restoring step
     assign difference = {1'b0, stage_remainder[i-1], 1'b0} - {2'b0, stage_divisor[i-1]};
     assign fits = ~difference[18];
+    assign remainder = fits ? difference[16:0] : {stage_remainder[i-1][15:0], 1'b0};
+
+    clock_gate u_step_gate (
+        .clk(clk),
+        .enable(advance & stage_candidate[i-1]),
+        .test_enable(scan_en),
+        .gated_clk(step_clk)
+    );
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge pipe_clk) begin
       stage_candidate[i] <= stage_candidate[i-1];
+    end
+
+    always_ff @(posedge step_clk) begin
       stage_negative[i] <= stage_negative[i-1];
       stage_divisor[i] <= stage_divisor[i-1];
-      stage_remainder[i] <= fits ? difference[16:0] : {stage_remainder[i-1][15:0], 1'b0};
+      stage_remainder[i] <= remainder;
     end
 
     if (i == 1) begin : g_first
-      always_ff @(posedge clk) begin
+      always_ff @(posedge step_clk) begin
         quotient <= fits;
         exact <= (stage_remainder[0] == stage_divisor[0]);
       end
     end else begin : g_next
-      always_ff @(posedge clk) begin
+      always_ff @(posedge step_clk) begin
         quotient <= {g_step[i-1].quotient, fits};
         exact <= g_step[i-1].exact;
       end
     end
+
+    // The expected step is recomputed from the previous stage's registers. Verilator's $past of the step's own
+    // remainder and fits gave the value after the edge whenever two stages loaded on consecutive edges.
+    held_step: assert property (@(negedge clk) disable iff (!rst_n)
+        advance && stage_candidate[i-1] |=>
+        stage_remainder[i] == step_remainder($past(stage_remainder[i-1]), $past(stage_divisor[i-1]))
+        && quotient[0] == step_fits($past(stage_remainder[i-1]), $past(stage_divisor[i-1]))
+        && stage_divisor[i] == $past(stage_divisor[i-1]) && stage_negative[i] == $past(stage_negative[i-1]));
   end
 
   // Rounding, half away from zero
@@ -78,10 +146,31 @@
   assign half_test = {1'b0, stage_remainder[STEPS], 1'b0} - {2'b0, stage_divisor[STEPS]};
   assign round_up = ~half_test[18];
 
-  always_ff @(posedge clk) begin
+  logic       result_clk;
+  logic [5:0] rounded;
+
+  assign rounded = g_step[STEPS].exact ? 6'd32 : 6'(g_step[STEPS].quotient) + 6'(round_up);
+
+  clock_gate u_result_gate (
+      .clk(clk),
+      .enable(advance & stage_candidate[STEPS]),
+      .test_enable(scan_en),
+      .gated_clk(result_clk)
+  );
+
+  always_ff @(posedge pipe_clk) begin
     candidate <= stage_candidate[STEPS];
+  end
+
+  always_ff @(posedge result_clk) begin
     negative <= stage_negative[STEPS];
-    magnitude <= g_step[STEPS].exact ? 6'd32 : 6'(g_step[STEPS].quotient) + 6'(round_up);
+    magnitude <= rounded;
   end
 
+  // The magnitude and sign are read only with the candidate bit, so they must then be this point's. The held
+  // values are checked at the falling edge, where every register of the pipeline has settled.
+  held_result: assert property (@(negedge clk) disable iff (!rst_n)
+      advance && stage_candidate[STEPS] |=> candidate && magnitude == $past(rounded)
+      && negative == $past(stage_negative[STEPS]));
+
 endmodule
--- a/rtl/edge_unit.sv
+++ b/rtl/edge_unit.sv
@@ -335,7 +335,10 @@
   logic       odd_negative;
 
   edge_offset u_even_offset (
-      .clk(pipe_clk),
+      .clk(clk),
+      .rst_n(rst_n),
+      .scan_en(scan_en),
+      .advance(pipe_enable),
       .allowed(stage_valid[0] & ~stage_first[0]),
       .threshold(frame_threshold),
       .minus(even_minus),
@@ -347,7 +350,10 @@
   );
 
   edge_offset u_odd_offset (
-      .clk(pipe_clk),
+      .clk(clk),
+      .rst_n(rst_n),
+      .scan_en(scan_en),
+      .advance(pipe_enable),
       .allowed(stage_valid[0] & ~window_last),
       .threshold(frame_threshold),
       .minus(odd_minus),
@@ -370,13 +376,54 @@
   assign even_size = $signed({1'b0, even_magnitude});
   assign odd_size = $signed({1'b0, odd_magnitude});
 
-  always_ff @(posedge pipe_clk) begin
-    even_product_a <= 25'(even_size) * 25'(even_negative ? minus_key_a : key_a);
-    even_product_b <= 25'(even_size) * 25'(even_negative ? minus_key_b : key_b);
-    odd_product_a <= 25'(odd_size) * 25'(odd_negative ? minus_key_a : key_a);
-    odd_product_b <= 25'(odd_size) * 25'(odd_negative ? minus_key_b : key_b);
+  // Each pixel's products load only with its candidate, as do its coordinates and its queue's arrival,
+  // so that nothing downstream of the dividers moves between maxima.
+  logic               even_take;
+  logic               odd_take;
+  logic               even_product_clk;
+  logic               odd_product_clk;
+  logic signed [24:0] even_next_a;
+  logic signed [24:0] even_next_b;
+  logic signed [24:0] odd_next_a;
+  logic signed [24:0] odd_next_b;
+
+  assign even_take = stage_valid[OFFSET_DEPTH] & even_candidate;
+  assign odd_take = stage_valid[OFFSET_DEPTH] & odd_candidate;
+  assign even_next_a = 25'(even_size) * 25'(even_negative ? minus_key_a : key_a);
+  assign even_next_b = 25'(even_size) * 25'(even_negative ? minus_key_b : key_b);
+  assign odd_next_a = 25'(odd_size) * 25'(odd_negative ? minus_key_a : key_a);
+  assign odd_next_b = 25'(odd_size) * 25'(odd_negative ? minus_key_b : key_b);
+
+  clock_gate u_even_product_gate (
+      .clk(clk),
+      .enable(even_take),
+      .test_enable(scan_en),
+      .gated_clk(even_product_clk)
+  );
+
+  clock_gate u_odd_product_gate (
+      .clk(clk),
+      .enable(odd_take),
+      .test_enable(scan_en),
+      .gated_clk(odd_product_clk)
+  );
+
+  always_ff @(posedge even_product_clk) begin
+    even_product_a <= even_next_a;
+    even_product_b <= even_next_b;
   end
 
+  always_ff @(posedge odd_product_clk) begin
+    odd_product_a <= odd_next_a;
+    odd_product_b <= odd_next_b;
+  end
+
+  held_even_product: assert property (@(negedge clk) disable iff (!rst_n)
+      product_even |-> even_product_a == $past(even_next_a) && even_product_b == $past(even_next_b));
+
+  held_odd_product: assert property (@(negedge clk) disable iff (!rst_n)
+      product_odd |-> odd_product_a == $past(odd_next_a) && odd_product_b == $past(odd_next_b));
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       product_even <= 1'b0;
@@ -476,15 +523,43 @@
   logic [17:0] odd_a;
   logic [17:0] odd_b;
 
-  always_ff @(posedge pipe_clk) begin
+  logic even_coordinate_clk;
+  logic odd_coordinate_clk;
+
+  clock_gate u_even_coordinate_gate (
+      .clk(clk),
+      .enable(product_even),
+      .test_enable(scan_en),
+      .gated_clk(even_coordinate_clk)
+  );
+
+  clock_gate u_odd_coordinate_gate (
+      .clk(clk),
+      .enable(product_odd),
+      .test_enable(scan_en),
+      .gated_clk(odd_coordinate_clk)
+  );
+
+  always_ff @(posedge even_coordinate_clk) begin
     even_scan <= scan_number(position_s);
     even_a <= even_a_sum[31:14];
     even_b <= even_b_sum[31:14];
+  end
+
+  always_ff @(posedge odd_coordinate_clk) begin
     odd_scan <= scan_number(odd_s);
     odd_a <= odd_a_sum[31:14];
     odd_b <= odd_b_sum[31:14];
   end
 
+  held_even_coordinate: assert property (@(negedge clk) disable iff (!rst_n)
+      coordinate_even |-> even_scan == $past(scan_number(position_s)) && even_a == $past(even_a_sum[31:14])
+      && even_b == $past(even_b_sum[31:14]));
+
+  held_odd_coordinate: assert property (@(negedge clk) disable iff (!rst_n)
+      coordinate_odd |-> odd_scan == $past(scan_number(odd_s)) && odd_a == $past(odd_a_sum[31:14])
+      && odd_b == $past(odd_b_sum[31:14]));
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       coordinate_even <= 1'b0;
@@ -508,9 +583,11 @@
   assign keep_even = coordinate_even & ~(same_scan & odd_first);
   assign keep_odd = coordinate_odd & ~(same_scan & ~odd_first) & ~clash;
 
-  logic [8:0]  route_address [2];
-  logic [17:0] route_a [2];
-  logic [17:0] route_b [2];
+  // Packed, because each parity's arrival loads on a clock of its own: an unpacked array written from two
+  // clocks reads as a memory with two write clocks in the equivalence tools.
+  logic [1:0][8:0]  route_address;
+  logic [1:0][17:0] route_a;
+  logic [1:0][17:0] route_b;
   logic [1:0]  even_here;
   logic [1:0]  odd_here;
 
@@ -518,11 +595,25 @@
     assign even_here[parity] = keep_even & (even_scan[0] == 1'(parity));
     assign odd_here[parity] = keep_odd & (odd_scan[0] == 1'(parity));
 
-    always_ff @(posedge pipe_clk) begin
+    logic route_clk;
+
+    clock_gate u_route_gate (
+        .clk(clk),
+        .enable(even_here[parity] | odd_here[parity]),
+        .test_enable(scan_en),
+        .gated_clk(route_clk)
+    );
+
+    always_ff @(posedge route_clk) begin
       route_address[parity] <= even_here[parity] ? even_scan[9:1] : odd_scan[9:1];
       route_a[parity] <= even_here[parity] ? even_a : odd_a;
       route_b[parity] <= even_here[parity] ? even_b : odd_b;
     end
+
+    held_route: assert property (@(negedge clk) disable iff (!rst_n)
+        route_valid[parity] |-> route_a[parity] == $past(even_here[parity] ? even_a : odd_a)
+        && route_b[parity] == $past(even_here[parity] ? even_b : odd_b)
+        && route_address[parity] == $past(even_here[parity] ? even_scan[9:1] : odd_scan[9:1]));
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
