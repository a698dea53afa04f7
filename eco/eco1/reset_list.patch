--- a/scripts/reset_xcheck/registers.txt
+++ b/scripts/reset_xcheck/registers.txt
@@ -165,3 +165,8 @@
 u_ahb_regs.status_valid_q                       fab    -        1'b0
 u_ahb_regs.overflow_sync[0..15].u_sync.meta_q   fab    rx       1'b0
 u_ahb_regs.overflow_sync[0..15].u_sync.sync_q[1:0] fab  rx       2'd0
+
+# ECO 1
+u_ahb_regs.corr_bypass_q                        fab    -        1'b0
+u_cfg_cdc.corr_bypass_pending_q                 core   -        1'b0
+u_seq.corr_bypass_q                             core   -        1'b0
--- a/scripts/reset_xcheck/registers_90.txt
+++ b/scripts/reset_xcheck/registers_90.txt
@@ -174,3 +174,8 @@
 u_ahb_regs.status_valid_q                       fab    -        1'b0
 u_ahb_regs.overflow_sync[0..15].u_sync.meta_q   fab    rx       1'b0
 u_ahb_regs.overflow_sync[0..15].u_sync.sync_q[1:0] fab  rx       2'd0
+
+# ECO 1
+u_ahb_regs.corr_bypass_q                        fab    -        1'b0
+u_cfg_cdc.corr_bypass_pending_q                 core   -        1'b0
+u_seq.corr_bypass_q                             core   -        1'b0
