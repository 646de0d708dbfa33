diff -ruN a/rtl/sre_readcheck.sv b/rtl/sre_readcheck.sv
--- a/rtl/sre_readcheck.sv
+++ b/rtl/sre_readcheck.sv
@@ -1003,7 +1003,7 @@
       log_valid <= c2_valid & |event_mask;
       ev_corrected <= c2_valid & any_corrected;
       ev_uncorrectable <= c2_valid & |uncorrectable;
-      ev_repeat <= c2_valid & any_error & ~|new_condition;
+      ev_repeat <= c2_valid & any_error & ~|new_condition & ~|verify_fail;
       ev_repaired <= c2_valid & source_verify & ~|verify_fail;
       ev_failed <= c2_valid & source_verify & |verify_fail;
       ev_queue_drop <= c2_valid & push_refuse;
diff -ruN a/rtl/sre_regs.sv b/rtl/sre_regs.sv
--- a/rtl/sre_regs.sv
+++ b/rtl/sre_regs.sv
@@ -267,7 +267,7 @@
   // Write the global registers
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      irq_enable <= 6'h3F;
+      irq_enable <= 6'h00;
     end else if (exec_write && global_hit && index == REG_IRQ_ENABLE) begin
       irq_enable <= cmd_wdata[5:0];
     end
