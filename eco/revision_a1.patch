diff -ruN a/rtl/arundo.sv b/rtl/arundo.sv
--- a/rtl/arundo.sv
+++ b/rtl/arundo.sv
@@ -509,13 +509,18 @@
       .done_dropped(star_done_dropped)
   );
 
+  // Bit 0 of the entry is revision A1's saturation flag, formed from the peak bits after the star unit's
+  // entry register. That register's own bit 0 stays in place unread, as the metal-only change leaves it.
+  logic sl_saturated;
+  assign sl_saturated = &sl_write_data[15:4];
+
   sram_sp #(.WORDS(256), .BITS(64)) u_sl (
       .clk(clk_core),
       .test_mode(scan_mode),
       .enable(sl_enable),
       .write(sl_write),
       .address(sl_address),
-      .write_data(sl_write_data),
+      .write_data({sl_write_data[63:1], sl_saturated}),
       .read_data(sl_read_data)
   );
 
