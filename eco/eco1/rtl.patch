diff --git a/rtl/pru.sv b/rtl/pru.sv
index 17a5d16..191ea83 100644
--- a/rtl/pru.sv
+++ b/rtl/pru.sv
@@ -128,6 +128,8 @@ module pru
 
   // SEQUENCER
   logic [CFG_WIDTH-1:0] cfg_pending;
+  logic                 corr_bypass_pending;
+  logic                 corr_bypass;
   logic                 smp_valid;
   logic [55:0]          smp_data;
   logic                 smp_first;
@@ -161,6 +163,7 @@ module pru
     .fifo_clear   (fifo_clear),
     .rd_en        (rd_en),
     .cfg_pending  (cfg_pending),
+    .corr_bypass_pending (corr_bypass_pending),
     .smp_valid    (smp_valid),
     .smp_data     (smp_data),
     .smp_first    (smp_first),
@@ -168,6 +171,7 @@ module pru
     .smp_ok       (smp_ok),
     .corr_valid   (corr_valid),
     .acquire      (acquire),
+    .corr_bypass  (corr_bypass),
     .k1           (k1),
     .k2           (k2),
     .gate_delay   (gate_delay),
@@ -228,6 +232,7 @@ module pru
     .alpha_v      (alpha_v),
     .burst_len    (burst_len),
     .acquire      (acquire),
+    .corr_bypass  (corr_bypass),
     .k1           (k1),
     .k2           (k2),
     .gate_delay   (gate_delay),
@@ -441,6 +446,7 @@ module pru
   // REGISTERS AND CROSSINGS
   logic                    cfg_req;
   logic [CFG_WIDTH-1:0]    cfg_data;
+  logic                    cfg_corr_bypass;
   logic                    cfg_ack;
   logic                    status_req;
   logic [STATUS_WIDTH-1:0] status_data;
@@ -463,6 +469,7 @@ module pru
     .ahb_hresp     (ahb_hresp),
     .cfg_req       (cfg_req),
     .cfg_data      (cfg_data),
+    .cfg_corr_bypass (cfg_corr_bypass),
     .cfg_ack       (cfg_ack),
     .status_req    (status_req),
     .status_data   (status_data),
@@ -478,8 +485,10 @@ module pru
     .scan_en        (scan_en),
     .cfg_req        (cfg_req),
     .cfg_data       (cfg_data),
+    .cfg_corr_bypass (cfg_corr_bypass),
     .cfg_ack        (cfg_ack),
     .cfg_pending    (cfg_pending),
+    .corr_bypass_pending (corr_bypass_pending),
     .mo_drop        (mo_drop),
     .gate_excess    (gate_excess),
     .pulse_error    (pulse_error),
diff --git a/rtl/pru_ahb_regs.sv b/rtl/pru_ahb_regs.sv
index ba00d5b..61aed44 100644
--- a/rtl/pru_ahb_regs.sv
+++ b/rtl/pru_ahb_regs.sv
@@ -19,6 +19,7 @@ module pru_ahb_regs
   output logic                    ahb_hresp,
   output logic                    cfg_req,
   output logic [CFG_WIDTH-1:0]    cfg_data,
+  output logic                    cfg_corr_bypass,
   input  logic                    cfg_ack,
   input  logic                    status_req,
   input  logic [STATUS_WIDTH-1:0] status_data,
@@ -45,7 +46,7 @@ module pru_ahb_regs
   localparam logic [3:0] REG_TRACK_X2 = 4'd13;
   localparam logic [3:0] REG_DWELL = 4'd14;
 
-  localparam logic [31:0] ID_VALUE = 32'h5052_5501;
+  localparam logic [31:0] ID_VALUE = 32'h5052_5502;
   localparam logic [2:0] SIZE_WORD = 3'b010;
   localparam logic [1:0] TRANS_NONSEQ = 2'b10;
   localparam logic [1:0] TRANS_SEQ = 2'b11;
@@ -82,6 +83,8 @@ module pru_ahb_regs
   logic                    cfg_send;
   logic                    cfg_gclk;
   logic [CFG_WIDTH-1:0]    cfg_send_q;
+  logic                    corr_bypass_q;
+  logic                    corr_bypass_send_q;
   logic                    cfg_busy;
   logic                    status_req_fab;
   logic                    status_ack_q;
@@ -157,6 +160,14 @@ module pru_ahb_regs
     end
   end
 
+  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
+    if (!rst_fab_n) begin
+      corr_bypass_q <= 1'b0;
+    end else if (write_q && index_q == REG_CTRL) begin
+      corr_bypass_q <= ahb_hwdata[1];
+    end
+  end
+
   // RESET STATES
   // Both start high, so that nothing is sent to the core before its state is known.
   pru_sync #(
@@ -219,8 +230,16 @@ module pru_ahb_regs
     cfg_send_q <= cfg_q;
   end
 
+  // The bypass bit's copy runs on the ungated clock with its own enable, so that it needs no clock gate.
+  always_ff @(posedge clk_fab) begin
+    if (cfg_send) begin
+      corr_bypass_send_q <= corr_bypass_q;
+    end
+  end
+
   assign cfg_req = cfg_req_q;
   assign cfg_data = cfg_send_q;
+  assign cfg_corr_bypass = corr_bypass_send_q;
   assign cfg_busy = cfg_dirty_q || cfg_req_q;
 
   // STATUS HANDSHAKE
@@ -286,7 +305,7 @@ module pru_ahb_regs
     read_word = '0;
     case (index_q)
       REG_ID:           read_word = ID_VALUE;
-      REG_CTRL:         read_word[0] = cfg_q[CFG_ACQUIRE];
+      REG_CTRL:         read_word[1:0] = {corr_bypass_q, cfg_q[CFG_ACQUIRE]};
       REG_GATES:        read_word[8:0] = cfg_q[CFG_GATES_LSB +: 9];
       REG_GATE_DELAY:   read_word[11:0] = cfg_q[CFG_DELAY_LSB +: 12];
       REG_GATE_SPACING: read_word[7:0] = cfg_q[CFG_SPACING_LSB +: 8];
diff --git a/rtl/pru_cfg_cdc.sv b/rtl/pru_cfg_cdc.sv
index 64b3084..9918a1e 100644
--- a/rtl/pru_cfg_cdc.sv
+++ b/rtl/pru_cfg_cdc.sv
@@ -7,8 +7,10 @@ module pru_cfg_cdc
   input  logic                    scan_en,
   input  logic                    cfg_req,
   input  logic [CFG_WIDTH-1:0]    cfg_data,
+  input  logic                    cfg_corr_bypass,
   output logic                    cfg_ack,
   output logic [CFG_WIDTH-1:0]    cfg_pending,
+  output logic                    corr_bypass_pending,
   input  logic [15:0]             mo_drop,
   input  logic [15:0]             gate_excess,
   input  logic [15:0]             pulse_error,
@@ -26,6 +28,7 @@ module pru_cfg_cdc
   logic                    cfg_ack_q;
   logic                    cfg_capture;
   logic [CFG_WIDTH-1:0]    cfg_pending_q;
+  logic                    corr_bypass_pending_q;
   logic                    status_ack_core;
   logic                    status_req_q;
   logic                    status_load;
@@ -63,8 +66,17 @@ module pru_cfg_cdc
     end
   end
 
+  always_ff @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      corr_bypass_pending_q <= 1'b0;
+    end else if (cfg_capture) begin
+      corr_bypass_pending_q <= cfg_corr_bypass;
+    end
+  end
+
   assign cfg_ack = cfg_ack_q;
   assign cfg_pending = cfg_pending_q;
+  assign corr_bypass_pending = corr_bypass_pending_q;
 
   // STATUS
   // The acknowledge synchronizer starts high, so that a new snapshot waits until the slave's acknowledge is known low.
diff --git a/rtl/pru_seq.sv b/rtl/pru_seq.sv
index dde470b..12ee7c4 100644
--- a/rtl/pru_seq.sv
+++ b/rtl/pru_seq.sv
@@ -10,6 +10,7 @@ module pru_seq
   input  logic                 fifo_clear,
   output logic                 rd_en,
   input  logic [CFG_WIDTH-1:0] cfg_pending,
+  input  logic                 corr_bypass_pending,
   output logic                 smp_valid,
   output logic [55:0]          smp_data,
   output logic                 smp_first,
@@ -17,6 +18,7 @@ module pru_seq
   output logic                 smp_ok,
   input  logic                 corr_valid,
   output logic                 acquire,
+  output logic                 corr_bypass,
   output logic [15:0]          k1,
   output logic [15:0]          k2,
   output logic [11:0]          gate_delay,
@@ -67,6 +69,7 @@ module pru_seq
   logic [15:0] k2_q;
   logic [11:0] gate_delay_q;
   logic [7:0]  gate_spacing_q;
+  logic        corr_bypass_q;
 
   // ENTRY DECODE
   logic entry_last;
@@ -260,6 +263,8 @@ module pru_seq
   end
 
   // ACTIVE CONFIGURATION
+  // A dwell with the correction bypassed loads a zero gate spacing, and the tracker takes a zero distance, so the
+  // NCO start and step of its pulses are zero.
   logic cfg_gclk;
 
   pru_clock_gate u_cfg_clock_gate (
@@ -281,7 +286,16 @@ module pru_seq
       k1_q <= cfg_pending[CFG_K1_LSB +: 16];
       k2_q <= cfg_pending[CFG_K2_LSB +: 16];
       gate_delay_q <= cfg_pending[CFG_DELAY_LSB +: 12];
-      gate_spacing_q <= cfg_pending[CFG_SPACING_LSB +: 8];
+      gate_spacing_q <= corr_bypass_pending ? 8'd0 : cfg_pending[CFG_SPACING_LSB +: 8];
+    end
+  end
+
+  // The bypass bit stays off the gated bank, on the core clock with an enable.
+  always_ff @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      corr_bypass_q <= 1'b0;
+    end else if (dwell_start) begin
+      corr_bypass_q <= corr_bypass_pending;
     end
   end
 
@@ -295,6 +309,7 @@ module pru_seq
   end
 
   assign acquire = acquire_q;
+  assign corr_bypass = corr_bypass_q;
   assign k1 = k1_q;
   assign k2 = k2_q;
   assign gate_delay = gate_delay_q;
diff --git a/rtl/pru_tracker.sv b/rtl/pru_tracker.sv
index d4faa0a..c83010a 100644
--- a/rtl/pru_tracker.sv
+++ b/rtl/pru_tracker.sv
@@ -10,6 +10,7 @@ module pru_tracker (
   input  logic [23:0] alpha_v,
   input  logic [7:0]  burst_len,
   input  logic        acquire,
+  input  logic        corr_bypass,
   input  logic [15:0] k1,
   input  logic [15:0] k2,
   input  logic [11:0] gate_delay,
@@ -157,7 +158,7 @@ module pru_tracker (
 `else
     predict_q <= x1_q + x2_q;
 `endif
-    distance_q <= {1'b0, gate_delay, 1'b0} + {6'd0, burst_len} - 14'd1;
+    distance_q <= corr_bypass ? 14'd0 : {1'b0, gate_delay, 1'b0} + {6'd0, burst_len} - 14'd1;
     acquire_q <= acquire | !tracking_q;
   end
 
