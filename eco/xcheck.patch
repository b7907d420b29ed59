diff -ruN a/tests/xcheck/xcheck_tb.sv b/tests/xcheck/xcheck_tb.sv
--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -112,7 +112,8 @@
   endtask
 
   // The shadow bank after reset is bank 1. Every entry of its four tables is
-  // written, then the swap makes it active, so the samples must become known.
+  // written, then the swap request and a frame start make it active, so the
+  // samples must become known.
   task automatic load_tables();
     item_t swap;
     for (int rail = 0; rail < 2; rail++) begin
@@ -126,6 +127,7 @@
     swap = config_word({8'h04, 56'h0}, 1'b1);
     swap.swap = 1'b1;
     items.push_back(swap);
+    items.push_back(data_word(1'b1));
   endtask
 
   // DRIVER
