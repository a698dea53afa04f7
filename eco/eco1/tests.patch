diff --git a/tests/mutants/bypass_active.sv b/tests/mutants/bypass_active.sv
new file mode 100644
index 0000000..4af1df1
--- /dev/null
+++ b/tests/mutants/bypass_active.sv
@@ -0,0 +1,152 @@
+// The sequencer against its copy with the active CORR_BYPASS bit left without reset, with the burst analyzer that
+// times the only read of that bit.
+module bypass_active
+  import pru_pkg::*;
+(
+  input  logic                 clk_core,
+  input  logic                 rst_core_n,
+  input  logic                 rd_valid,
+  input  logic [58:0]          rd_data,
+  input  logic                 fifo_clear,
+  input  logic [CFG_WIDTH-1:0] cfg_pending,
+  input  logic                 corr_bypass_pending,
+  input  logic                 corr_valid
+);
+
+  localparam int OUTPUTS = 1 + 1 + 1 + 1 + 1 + 16 + 16 + 12 + 8 + 1 + 1 + TAG_WIDTH + 1 + 9 + 1 + 10 + 16 + 16 + 16 + 8;
+
+  logic                 rd_en [2];
+  logic                 smp_valid [2];
+  logic [55:0]          smp_data [2];
+  logic                 smp_first [2];
+  logic                 smp_last [2];
+  logic                 smp_ok [2];
+  logic                 acquire [2];
+  logic                 corr_bypass [2];
+  logic [15:0]          k1 [2];
+  logic [15:0]          k2 [2];
+  logic [11:0]          gate_delay [2];
+  logic [7:0]           gate_spacing [2];
+  logic                 gate_valid [2];
+  logic                 gate_first [2];
+  logic [55:0]          gate_data [2];
+  logic [TAG_WIDTH-1:0] gate_tag [2];
+  logic                 prev_rd_en [2];
+  logic [8:0]           prev_rd_gate [2];
+  logic                 lost_valid [2];
+  logic [9:0]           lost_count [2];
+  logic [15:0]          gate_excess [2];
+  logic [15:0]          pulse_error [2];
+  logic [15:0]          dwell_count [2];
+  logic [7:0]           dwell_pulses [2];
+  logic [OUTPUTS-1:0]   controls [2];
+  logic                 ang_valid;
+
+  pru_seq u_original (
+    .clk_core            (clk_core),
+    .rst_core_n          (rst_core_n),
+    .scan_en             (1'b0),
+    .rd_valid            (rd_valid),
+    .rd_data             (rd_data),
+    .fifo_clear          (fifo_clear),
+    .rd_en               (rd_en[0]),
+    .cfg_pending         (cfg_pending),
+    .corr_bypass_pending (corr_bypass_pending),
+    .smp_valid           (smp_valid[0]),
+    .smp_data            (smp_data[0]),
+    .smp_first           (smp_first[0]),
+    .smp_last            (smp_last[0]),
+    .smp_ok              (smp_ok[0]),
+    .corr_valid          (corr_valid),
+    .acquire             (acquire[0]),
+    .corr_bypass         (corr_bypass[0]),
+    .k1                  (k1[0]),
+    .k2                  (k2[0]),
+    .gate_delay          (gate_delay[0]),
+    .gate_spacing        (gate_spacing[0]),
+    .gate_valid          (gate_valid[0]),
+    .gate_first          (gate_first[0]),
+    .gate_data           (gate_data[0]),
+    .gate_tag            (gate_tag[0]),
+    .prev_rd_en          (prev_rd_en[0]),
+    .prev_rd_gate        (prev_rd_gate[0]),
+    .lost_valid          (lost_valid[0]),
+    .lost_count          (lost_count[0]),
+    .gate_excess         (gate_excess[0]),
+    .pulse_error         (pulse_error[0]),
+    .dwell_count         (dwell_count[0]),
+    .dwell_pulses        (dwell_pulses[0])
+  );
+
+  pru_seq_mutant u_mutant (
+    .clk_core            (clk_core),
+    .rst_core_n          (rst_core_n),
+    .scan_en             (1'b0),
+    .rd_valid            (rd_valid),
+    .rd_data             (rd_data),
+    .fifo_clear          (fifo_clear),
+    .rd_en               (rd_en[1]),
+    .cfg_pending         (cfg_pending),
+    .corr_bypass_pending (corr_bypass_pending),
+    .smp_valid           (smp_valid[1]),
+    .smp_data            (smp_data[1]),
+    .smp_first           (smp_first[1]),
+    .smp_last            (smp_last[1]),
+    .smp_ok              (smp_ok[1]),
+    .corr_valid          (corr_valid),
+    .acquire             (acquire[1]),
+    .corr_bypass         (corr_bypass[1]),
+    .k1                  (k1[1]),
+    .k2                  (k2[1]),
+    .gate_delay          (gate_delay[1]),
+    .gate_spacing        (gate_spacing[1]),
+    .gate_valid          (gate_valid[1]),
+    .gate_first          (gate_first[1]),
+    .gate_data           (gate_data[1]),
+    .gate_tag            (gate_tag[1]),
+    .prev_rd_en          (prev_rd_en[1]),
+    .prev_rd_gate        (prev_rd_gate[1]),
+    .lost_valid          (lost_valid[1]),
+    .lost_count          (lost_count[1]),
+    .gate_excess         (gate_excess[1]),
+    .pulse_error         (pulse_error[1]),
+    .dwell_count         (dwell_count[1]),
+    .dwell_pulses        (dwell_pulses[1])
+  );
+
+  // BURST ANALYZER
+  // The tracker reads corr_bypass only into its distance register, whose clock gate opens on ang_valid.
+  pru_burst u_burst (
+    .clk_core   (clk_core),
+    .rst_core_n (rst_core_n),
+    .scan_en    (1'b0),
+    .smp_valid  (smp_valid[0]),
+    .smp_data   (smp_data[0]),
+    .smp_first  (smp_first[0]),
+    .smp_last   (smp_last[0]),
+    .smp_ok     (smp_ok[0]),
+    .ang_valid  (ang_valid),
+    .theta_h    (),
+    .theta_v    (),
+    .alpha_h    (),
+    .alpha_v    (),
+    .burst_len  ()
+  );
+
+  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
+    assign controls[copy] = {rd_en[copy], smp_valid[copy], smp_first[copy], smp_last[copy], smp_ok[copy], k1[copy],
+                             k2[copy], gate_delay[copy], gate_spacing[copy], gate_valid[copy], gate_first[copy],
+                             gate_tag[copy], acquire[copy], prev_rd_gate[copy], lost_valid[copy], lost_count[copy],
+                             gate_excess[copy], pulse_error[copy], dwell_count[copy], dwell_pulses[copy]};
+  end
+
+  // PORTS
+  always_comb begin
+    assert (controls[0] == controls[1]);
+    assert (prev_rd_en[0] == prev_rd_en[1]);
+    assert (smp_data[0] == smp_data[1]);
+    assert (gate_data[0] == gate_data[1]);
+    assert (!ang_valid || corr_bypass[0] == corr_bypass[1]);
+  end
+
+endmodule
diff --git a/tests/mutants/prove.py b/tests/mutants/prove.py
index 90a705f..f8752a9 100755
--- a/tests/mutants/prove.py
+++ b/tests/mutants/prove.py
@@ -50,6 +50,16 @@ SAMPLE_VALID_RESET = block("""
       smp_valid_q <= pass_sample;
 """)
 
+BYPASS_ACTIVE_RESET = block("""
+  always_ff @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      corr_bypass_q <= 1'b0;
+    end else if (dwell_start) begin
+      corr_bypass_q <= corr_bypass_pending;
+    end
+  end
+""")
+
 # name: (module, the miter's top, RTL files, (text, mutant's text), (text, control's text))
 PROOFS = {
     "status_capture": (
@@ -87,6 +97,16 @@ PROOFS = {
         "pru_seq", "sample_gate", ["pru_pkg.sv", "pru_clock_gate.sv", "pru_seq.sv"],
         ("    .enable  (pass_sample || take_gate),", "    .enable  (1'b1),"),
         ("    .enable  (pass_sample || take_gate),", "    .enable  (1'b0),")),
+    "bypass_active": (
+        "pru_seq", "bypass_active", ["pru_pkg.sv", "pru_clock_gate.sv", "pru_seq.sv", "pru_cordic.sv", "pru_burst.sv"],
+        (BYPASS_ACTIVE_RESET, block("""
+  always_ff @(posedge clk_core) begin
+    if (dwell_start) begin
+      corr_bypass_q <= corr_bypass_pending;
+    end
+  end
+""")),
+        (BYPASS_ACTIVE_RESET, BYPASS_ACTIVE_RESET.replace("end else if (dwell_start)", "end else if (valid_burst_end)"))),
 }
 
 # Multiclock semantics: every flop and latch becomes logic on one global step, so clocks and asynchronous resets
diff --git a/tests/mutants/sample_gate.sv b/tests/mutants/sample_gate.sv
index c24a593..ea0bc18 100644
--- a/tests/mutants/sample_gate.sv
+++ b/tests/mutants/sample_gate.sv
@@ -8,6 +8,7 @@ module sample_gate
   input  logic [58:0]          rd_data,
   input  logic                 fifo_clear,
   input  logic [CFG_WIDTH-1:0] cfg_pending,
+  input  logic                 corr_bypass_pending,
   input  logic                 corr_valid
 );
 
@@ -20,6 +21,7 @@ module sample_gate
   logic                 smp_last [2];
   logic                 smp_ok [2];
   logic                 acquire [2];
+  logic                 corr_bypass [2];
   logic [15:0]          k1 [2];
   logic [15:0]          k2 [2];
   logic [11:0]          gate_delay [2];
@@ -47,6 +49,7 @@ module sample_gate
     .fifo_clear   (fifo_clear),
     .rd_en        (rd_en[0]),
     .cfg_pending  (cfg_pending),
+    .corr_bypass_pending (corr_bypass_pending),
     .smp_valid    (smp_valid[0]),
     .smp_data     (smp_data[0]),
     .smp_first    (smp_first[0]),
@@ -54,6 +57,7 @@ module sample_gate
     .smp_ok       (smp_ok[0]),
     .corr_valid   (corr_valid),
     .acquire      (acquire[0]),
+    .corr_bypass  (corr_bypass[0]),
     .k1           (k1[0]),
     .k2           (k2[0]),
     .gate_delay   (gate_delay[0]),
@@ -81,6 +85,7 @@ module sample_gate
     .fifo_clear   (fifo_clear),
     .rd_en        (rd_en[1]),
     .cfg_pending  (cfg_pending),
+    .corr_bypass_pending (corr_bypass_pending),
     .smp_valid    (smp_valid[1]),
     .smp_data     (smp_data[1]),
     .smp_first    (smp_first[1]),
@@ -88,6 +93,7 @@ module sample_gate
     .smp_ok       (smp_ok[1]),
     .corr_valid   (corr_valid),
     .acquire      (acquire[1]),
+    .corr_bypass  (corr_bypass[1]),
     .k1           (k1[1]),
     .k2           (k2[1]),
     .gate_delay   (gate_delay[1]),
@@ -119,6 +125,7 @@ module sample_gate
   always_comb begin
     assert (controls[0] == controls[1]);
     assert (prev_rd_en[0] == prev_rd_en[1]);
+    assert (corr_bypass[0] == corr_bypass[1]);
     assert (!smp_valid[0] || smp_data[0] == smp_data[1]);
     assert (!(gate_valid[0] && gate_tag[0][TAG_WRITE]) || gate_data[0] == gate_data[1]);
   end
diff --git a/tests/mutants/sample_valid.sv b/tests/mutants/sample_valid.sv
index aae30fd..72500c4 100644
--- a/tests/mutants/sample_valid.sv
+++ b/tests/mutants/sample_valid.sv
@@ -8,6 +8,7 @@ module sample_valid
   input  logic [58:0]          rd_data,
   input  logic                 clear_offer,
   input  logic [CFG_WIDTH-1:0] cfg_pending,
+  input  logic                 corr_bypass_pending,
   input  logic                 corr_valid
 );
 
@@ -22,6 +23,7 @@ module sample_valid
   logic                 smp_last [2];
   logic                 smp_ok [2];
   logic                 acquire [2];
+  logic                 corr_bypass [2];
   logic [15:0]          k1 [2];
   logic [15:0]          k2 [2];
   logic [11:0]          gate_delay [2];
@@ -70,6 +72,7 @@ module sample_valid
     .fifo_clear   (fifo_clear),
     .rd_en        (rd_en[0]),
     .cfg_pending  (cfg_pending),
+    .corr_bypass_pending (corr_bypass_pending),
     .smp_valid    (smp_valid[0]),
     .smp_data     (smp_data[0]),
     .smp_first    (smp_first[0]),
@@ -77,6 +80,7 @@ module sample_valid
     .smp_ok       (smp_ok[0]),
     .corr_valid   (corr_valid),
     .acquire      (acquire[0]),
+    .corr_bypass  (corr_bypass[0]),
     .k1           (k1[0]),
     .k2           (k2[0]),
     .gate_delay   (gate_delay[0]),
@@ -104,6 +108,7 @@ module sample_valid
     .fifo_clear   (fifo_clear),
     .rd_en        (rd_en[1]),
     .cfg_pending  (cfg_pending),
+    .corr_bypass_pending (corr_bypass_pending),
     .smp_valid    (smp_valid[1]),
     .smp_data     (smp_data[1]),
     .smp_first    (smp_first[1]),
@@ -111,6 +116,7 @@ module sample_valid
     .smp_ok       (smp_ok[1]),
     .corr_valid   (corr_valid),
     .acquire      (acquire[1]),
+    .corr_bypass  (corr_bypass[1]),
     .k1           (k1[1]),
     .k2           (k2[1]),
     .gate_delay   (gate_delay[1]),
@@ -158,6 +164,7 @@ module sample_valid
   always_comb begin
     assert (controls[0] == controls[1]);
     assert (prev_rd_en[0] == prev_rd_en[1]);
+    assert (corr_bypass[0] == corr_bypass[1]);
     assert (smp_data[0] == smp_data[1]);
     assert (gate_data[0] == gate_data[1]);
     assert (smp_valid[0] == smp_valid[1] || stale);
diff --git a/tests/mutants/status_capture.sv b/tests/mutants/status_capture.sv
index 9a2b1f5..fe84fa8 100644
--- a/tests/mutants/status_capture.sv
+++ b/tests/mutants/status_capture.sv
@@ -24,6 +24,7 @@ module status_capture
   logic                 hresp [2];
   logic                 cfg_req [2];
   logic [CFG_WIDTH-1:0] cfg_data [2];
+  logic                 cfg_corr_bypass [2];
   logic                 status_ack [2];
 
   // CORE SIDE
@@ -58,6 +59,7 @@ module status_capture
     .ahb_hresp     (hresp[0]),
     .cfg_req       (cfg_req[0]),
     .cfg_data      (cfg_data[0]),
+    .cfg_corr_bypass (cfg_corr_bypass[0]),
     .cfg_ack       (cfg_ack),
     .status_req    (status_req),
     .status_data   (status_data),
@@ -83,6 +85,7 @@ module status_capture
     .ahb_hresp     (hresp[1]),
     .cfg_req       (cfg_req[1]),
     .cfg_data      (cfg_data[1]),
+    .cfg_corr_bypass (cfg_corr_bypass[1]),
     .cfg_ack       (cfg_ack),
     .status_req    (status_req),
     .status_data   (status_data),
@@ -99,6 +102,7 @@ module status_capture
     assert (hresp[0] == hresp[1]);
     assert (cfg_req[0] == cfg_req[1]);
     assert (cfg_data[0] == cfg_data[1]);
+    assert (cfg_corr_bypass[0] == cfg_corr_bypass[1]);
     assert (status_ack[0] == status_ack[1]);
   end
 
diff --git a/tests/mutants/status_request.sv b/tests/mutants/status_request.sv
index 8406f9e..1742876 100644
--- a/tests/mutants/status_request.sv
+++ b/tests/mutants/status_request.sv
@@ -6,6 +6,7 @@ module status_request
   input  logic                 rst_core_n,
   input  logic                 cfg_req,
   input  logic [CFG_WIDTH-1:0] cfg_data,
+  input  logic                 cfg_corr_bypass,
   input  logic [15:0]          mo_drop,
   input  logic [15:0]          gate_excess,
   input  logic [15:0]          pulse_error,
@@ -18,6 +19,7 @@ module status_request
 
   logic                    cfg_ack [2];
   logic [CFG_WIDTH-1:0]    cfg_pending [2];
+  logic                    corr_bypass_pending [2];
   logic                    status_req [2];
   logic [STATUS_WIDTH-1:0] status_data [2];
   logic                    core_resetting [2];
@@ -28,8 +30,10 @@ module status_request
     .scan_en        (1'b0),
     .cfg_req        (cfg_req),
     .cfg_data       (cfg_data),
+    .cfg_corr_bypass (cfg_corr_bypass),
     .cfg_ack        (cfg_ack[0]),
     .cfg_pending    (cfg_pending[0]),
+    .corr_bypass_pending (corr_bypass_pending[0]),
     .mo_drop        (mo_drop),
     .gate_excess    (gate_excess),
     .pulse_error    (pulse_error),
@@ -49,8 +53,10 @@ module status_request
     .scan_en        (1'b0),
     .cfg_req        (cfg_req),
     .cfg_data       (cfg_data),
+    .cfg_corr_bypass (cfg_corr_bypass),
     .cfg_ack        (cfg_ack[1]),
     .cfg_pending    (cfg_pending[1]),
+    .corr_bypass_pending (corr_bypass_pending[1]),
     .mo_drop        (mo_drop),
     .gate_excess    (gate_excess),
     .pulse_error    (pulse_error),
@@ -86,6 +92,7 @@ module status_request
   always_comb begin
     assert (cfg_ack[0] == cfg_ack[1]);
     assert (cfg_pending[0] == cfg_pending[1]);
+    assert (corr_bypass_pending[0] == corr_bypass_pending[1]);
     assert (status_data[0] == status_data[1]);
     assert (core_resetting[0] == core_resetting[1]);
     assert (status_req[0] == status_req[1] || stale);
