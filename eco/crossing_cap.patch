--- a/rtl/tmux_alloc_decide.sv
+++ b/rtl/tmux_alloc_decide.sv
@@ -5,7 +5,7 @@
   output logic       truncate
 );
 
-  // BANK FULL
-  assign truncate = bank_pointer >= 10'd512;
+  // BANK FULL OR CROSSING CAP
+  assign truncate = bank_pointer >= 10'd512 || selected_count >= 10'd160;
 
 endmodule
