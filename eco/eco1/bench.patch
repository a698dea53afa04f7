diff --git a/tb/pru_ref_pkg.sv b/tb/pru_ref_pkg.sv
index 8f09acc..602b71c 100644
--- a/tb/pru_ref_pkg.sv
+++ b/tb/pru_ref_pkg.sv
@@ -24,7 +24,7 @@ package pru_ref_pkg;
   localparam logic [11:0] REG_TRACK_X1 = 12'h030;
   localparam logic [11:0] REG_TRACK_X2 = 12'h034;
   localparam logic [11:0] REG_DWELL = 12'h038;
-  localparam logic [31:0] ID_VALUE = 32'h5052_5501;
+  localparam logic [31:0] ID_VALUE = 32'h5052_5502;
 
   typedef struct {
     int hi;
@@ -40,6 +40,7 @@ package pru_ref_pkg;
     int spacing;
     int k1;
     int k2;
+    bit bypass;         // CTRL[1] CORR_BYPASS
   } config_t;
 
   typedef struct {
@@ -70,6 +71,7 @@ package pru_ref_pkg;
     c.spacing = 1;
     c.k1 = 16'h8000;
     c.k2 = 16'h199A;
+    c.bypass = 1'b0;
     return c;
   endfunction
 
@@ -546,6 +548,10 @@ package pru_ref_pkg;
       theta_v = r.theta_v;
       correction = nco_start(x1, active.delay, r.samples);
       step = nco_step(x1, active.spacing);
+      if (active.bypass) begin
+        correction = 0;
+        step = 0;
+      end
       gate_count = active.gates + 1;
       gate = 0;
       in_pulse = 1'b1;
@@ -657,11 +663,15 @@ package pru_ref_pkg;
         REG_K2: registers.k2 = int'(data[15:0]);
         default: ;
       endcase
+      if (address == REG_CTRL)
+        registers.bypass = data[1];
     endfunction
 
     // Expected read value at a quiet time; checked is 0 where the model cannot know it.
     function logic [31:0] read_register(logic [11:0] address, output bit checked);
       checked = 1'b1;
+      if (address == REG_CTRL)
+        return {30'd0, registers.bypass, registers.acquire};
       case (address)
         REG_ID: return ID_VALUE;
         REG_CTRL: return {31'd0, registers.acquire};
diff --git a/tb/pru_tb.sv b/tb/pru_tb.sv
index e1c1147..dc0a7f8 100644
--- a/tb/pru_tb.sv
+++ b/tb/pru_tb.sv
@@ -818,6 +818,9 @@ module pru_tb;
 
     task automatic configure(config_t c);
       ahb_write(REG_CTRL, {31'd0, c.acquire});
+      // A second write sets the bypass, so that a set without it keeps the bus traffic that it had before.
+      if (c.bypass)
+        ahb_write(REG_CTRL, {30'd0, c.bypass, c.acquire});
       ahb_write(REG_GATES, 32'(c.gates));
       ahb_write(REG_GATE_DELAY, 32'(c.delay));
       ahb_write(REG_GATE_SPACING, 32'(c.spacing));
@@ -842,6 +845,7 @@ module pru_tb;
       c.acquire = acquire;
       c.k1 = k1;
       c.k2 = k2;
+      c.bypass = 1'b0;
       return c;
     endfunction
 
@@ -1340,10 +1344,13 @@ module pru_tb;
     task automatic test_workload();
       config_t c;
       pulse_t p;
+      int bypass_dwell;
       c = make_config(512, 25, 1);
       configure(c);
       scene = default_scene();
       ready_mode = READY_SAFE_STALLS;
+      // at least one of the dwells whose words are sent runs with CORR_BYPASS
+      bypass_dwell = random.range(0, 3);
       for (int d = 0; d < 6; d++) begin
         scene.wide = (d == 3 || d == 4);
         for (int k = 0; k < ((d == 5) ? 1 : 3); k++) begin
@@ -1358,6 +1365,7 @@ module pru_tb;
             c.k1 = random.range(16'h2000, 16'hC000);
             c.k2 = random.range(16'h0800, 16'h3000);
             c.acquire = random.chance(30);
+            c.bypass = (d == bypass_dwell) || random.chance(50);
             configure(c);
           end
         end
@@ -1898,6 +1906,95 @@ module pru_tb;
       wait_fifo_ready();
       queue_pulse(make_pulse(1, 8, 25, 1, 9, 40));
       checkpoint("write during the core reset");
+
+      // CORR_BYPASS written in a dwell loads at the next dwell start, and the tracker runs on
+      configure(make_config(16, 25, 1));
+      marker = bursts_closed;
+      queue_pulse(make_pulse(1, 24, 25, 1, 16, 30));
+      queue_pulse(make_pulse(0, 24, 25, 1, 16, 30));
+      wait_bursts(marker + 2);
+      wait_gate(4);
+      ahb_write(REG_CTRL, 32'h2);
+      check_register(REG_CTRL, "CTRL after CORR_BYPASS was set in a dwell");
+      queue_pulse(make_pulse(0, 24, 25, 1, 16, 30));
+      queue_pulse(make_pulse(1, 24, 25, 1, 16, 30));
+      queue_pulse(make_pulse(0, 24, 25, 1, 16, 30));
+      wait_rx_empty();
+      repeat (30)
+        @(posedge clk_core);
+      check_register(REG_TRACK_X1, "TRACK_X1 in a dwell with CORR_BYPASS");
+      check_register(REG_TRACK_X2, "TRACK_X2 in a dwell with CORR_BYPASS");
+      ahb_write(REG_CTRL, 32'h0);
+      check_register(REG_CTRL, "CTRL after CORR_BYPASS was cleared in a dwell");
+      queue_pulse(make_pulse(0, 24, 25, 1, 16, 30));
+      queue_pulse(make_pulse(1, 24, 25, 1, 16, 30));
+      queue_pulse(make_pulse(0, 24, 25, 1, 16, 30));
+      queue_pulse(make_pulse(1, 24, 25, 1, 16, 30));
+      checkpoint("correction bypass at the dwell start");
+
+      // CORR_BYPASS is sent again after a core reset, and the fabric reset clears it
+      ahb_write(REG_CTRL, 32'h3);
+      config_settle();
+      reset_pulse(1'b1, 1'b0, 1'b0, 100.0);
+      wait_fifo_ready();
+      config_settle();
+      queue_dwell(2, 24, 16, 30);
+      queue_dwell(2, 24, 16, 30);
+      wait_rx_empty();
+      reset_pulse(1'b0, 1'b0, 1'b1, 100.0);
+      repeat (4)
+        @(posedge clk_fab);
+      check_register(REG_CTRL, "CTRL after the fabric reset");
+      ahb_write(REG_GATES, 32'd15);
+      config_settle();
+      queue_dwell(2, 24, 16, 30);
+      queue_pulse(make_pulse(1, 24, 25, 1, 16, 30));
+      checkpoint("correction bypass through the core and fabric resets");
+
+      // a core reset while the fabric reset is held runs the next dwell with the reset set, so without CORR_BYPASS
+      ahb_write(REG_CTRL, 32'h2);
+      config_settle();
+      rst_fab_n = 1'b0;
+      model.fab_reset();
+      #20;
+      reset_pulse(1'b1, 1'b0, 1'b0, 100.0);
+      wait_fifo_ready();
+      marker = bursts_closed;
+      queue_pulse(make_pulse(1, 24, 25, 1, 48, 30));
+      queue_pulse(make_pulse(0, 24, 25, 1, 48, 30));
+      wait_bursts(marker + 1);
+      repeat (60)
+        @(posedge clk_core);
+      rst_fab_n = 1'b1;
+      repeat (8)
+        @(posedge clk_fab);
+      config_settle();
+      queue_pulse(make_pulse(1, 24, 25, 1, 48, 30));
+      checkpoint("core reset with CORR_BYPASS while the fabric reset is held");
+
+      // a fabric reset in each phase of a send leaves the core with the set that it last received, so a dwell that
+      // starts in the reset runs with CORR_BYPASS as sent, whatever GATE_DELAY it took
+      for (int k = 0; k < 16; k++) begin
+        ahb_write(REG_CTRL, 32'h2);
+        ahb_write(REG_GATES, 32'd47);
+        config_settle();
+        ahb_write(REG_GATE_DELAY, 32'(40 + k));
+        #(3.0 * real'(k));
+        rst_fab_n = 1'b0;
+        marker = bursts_closed;
+        queue_pulse(make_pulse(1, 24, 25, 1, 48, 30));
+        wait_bursts(marker + 1);
+        repeat (30)
+          @(posedge clk_core);
+        // The model takes the reset set only now, because the core cannot receive it while the fabric is in reset.
+        model.fab_reset();
+        rst_fab_n = 1'b1;
+        repeat (8)
+          @(posedge clk_fab);
+      end
+      config_settle();
+      queue_pulse(make_pulse(1, 24, 25, 1, 48, 30));
+      checkpoint("fabric reset in each phase of a send with CORR_BYPASS");
     endtask
 
     // Puts a transfer on the bus so that it is sampled at the given clk_fab edge after a fabric reset ends.
