--- a/rtl/tmux_alloc_decide.sv
+++ b/rtl/tmux_alloc_decide.sv
@@ -9,7 +9,7 @@
 
   assign next_count = count + 10'd1;
 
-  // BANK FULL
-  assign truncate = parity ? bank_full[1] : bank_full[0];
+  // BANK FULL OR CROSSING CAP
+  assign truncate = (parity ? bank_full[1] : bank_full[0]) || count >= 10'd160;
 
 endmodule
