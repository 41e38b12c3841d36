deliberate test bug: LOST_WORDS wraps again, as in release 1.1, so the bench run that
counts past 0xFFFF must fail

--- a/build/eco/src/rtl/rxfe_fifo_read_control.sv	2026-12-25 20:57:04.262487896 +0000
+++ b/build/eco/src/rtl/rxfe_fifo_read_control.sv	2026-12-25 20:57:04.263851770 +0000
@@ -129,7 +129,7 @@
         if (reset) begin
             lost_words <= '0;
         end else begin
-            lost_words <= lost_words_sum[16] ? 16'hFFFF : lost_words_sum[15:0];
+            lost_words <= lost_words_sum[15:0];
         end
     end
 
