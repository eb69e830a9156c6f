diff --git a/tb/shiso_ec_tb.sv b/tb/shiso_ec_tb.sv
index 155182e..4a93536 100644
--- a/tb/shiso_ec_tb.sv
+++ b/tb/shiso_ec_tb.sv
@@ -28,6 +28,7 @@ module shiso_ec_tb;
   localparam bit [11:0] ADDR_MEM_WDATA_HIGH = 12'h024;
   localparam bit [11:0] ADDR_MEM_DATA = 12'h028;
   localparam bit [11:0] ADDR_MEM_RDATA_HIGH = 12'h02C;
+  localparam bit [11:0] ADDR_GAP_CAUSE = 12'h030;
   localparam int SELECT_SINE = 0;
   localparam int SELECT_ECHO = 1;
   localparam int SELECT_TAIL = 2;
@@ -322,6 +323,13 @@ module shiso_ec_tb;
     afe_cycle++;
   end
 
+  // Cycles in which the AFE offered a sample and was refused
+  int afe_refused;
+
+  always @(posedge afe_clk)
+    if ((afe_rx_valid && !afe_rx_ready) || (afe_tx_valid && !afe_tx_ready))
+      afe_refused++;
+
   function automatic void afe_new_sample();
     int x;
     longint s;
@@ -902,6 +910,12 @@ module shiso_ec_tb;
     if (checks_armed && !apb_rst_n && apb_pready)
       fail("apb_pready high while apb_rst_n is asserted");
 
+  // Sampled before the edge, so an APB reset asserted inside an access cycle is judged with the
+  // values that it left on the outputs
+  always @(posedge apb_clk)
+    if (checks_armed && !test_mode && !apb_pready && (apb_prdata != 32'h0 || apb_pslverr))
+      fail($sformatf("PRDATA 0x%08h, PSLVERR %0d while apb_pready is low", apb_prdata, apb_pslverr));
+
   task automatic apb_lock();
     while (apb_busy)
       @(negedge apb_clk);
@@ -1001,6 +1015,8 @@ module shiso_ec_tb;
 
   task automatic core_stop();
     disturb();
+    if (reg_control[0])
+      model.stop_written();
     reg_control[0] = 0;
     apb_write(ADDR_CONTROL, reg_control);
     wait_running(0);
@@ -1055,6 +1071,8 @@ module shiso_ec_tb;
     @(negedge afe_clk);
     afe_clock_run = 0;
     #(stopped_ns);
+    if (stopped_ns > 400.0)
+      model.afe_clock_lost(reg_control[0], 0);
     if (stopped_ns > 1000.0) begin
       read_status(status);
       if (status[4])
@@ -1074,6 +1092,7 @@ module shiso_ec_tb;
     #1;
     disturb();
     core_rst_n = 0;
+    model.core_reset_asserted();
     model.core_reset();
     model.set_config(register_config());
     tones_in_flight.delete();
@@ -1111,6 +1130,7 @@ module shiso_ec_tb;
     #1;
     disturb();
     afe_rst_n = 0;
+    model.afe_reset_asserted();
     #(length_ns);
     // A sample pair waits in the first cycle after the reset
     afe_force_slot = 1;
@@ -1132,6 +1152,7 @@ module shiso_ec_tb;
     apb_abort = 1;
     apb_rst_n = 0;
     registers_to_reset();
+    model.apb_reset(6'h00);
     #(length_ns);
     @(negedge apb_clk);
     apb_abort = 0;
@@ -1150,13 +1171,17 @@ module shiso_ec_tb;
     // STATUS shows the core again only after its synchronizers have refilled
     repeat (4)
       @(negedge apb_clk);
+    if (!core_rst_n)
+      model.core_reset_asserted();
+    if (!afe_rst_n)
+      model.afe_reset_asserted();
     disturb();
     bench_gaps++;
   endtask
 
   // The first pulse lets each reset synchronizer release once, so that the second gives every
   // asynchronous reset net a falling edge whatever the start state.
-  task automatic power_up(input real length_ns);
+  task automatic power_up(input real length_ns, input bit apb_first = 0);
     #1;
     core_rst_n = 0;
     afe_rst_n = 0;
@@ -1172,13 +1197,22 @@ module shiso_ec_tb;
     #1;
     judging = 1;
     #(length_ns - 1.0);
-    core_rst_n = 1;
-    #(real'($urandom_range(40)));
-    afe_rst_n = 1;
-    #(real'($urandom_range(40)));
-    apb_rst_n = 1;
+    if (apb_first) begin
+      apb_rst_n = 1;
+      #100;
+      afe_rst_n = 1;
+      #100;
+      core_rst_n = 1;
+    end else begin
+      core_rst_n = 1;
+      #(real'($urandom_range(40)));
+      afe_rst_n = 1;
+      #(real'($urandom_range(40)));
+      apb_rst_n = 1;
+    end
     repeat (4)
       @(negedge apb_clk);
+    model.apb_reset(apb_first ? (CAUSE_CORE_RESET | CAUSE_AFE_RESET) : 6'h00);
     checks_armed = 1;
   endtask
 
@@ -1189,6 +1223,38 @@ module shiso_ec_tb;
     apb_check(ADDR_OFFSET, 32'd256, "OFFSET reset value");
     apb_check(ADDR_STEP, 32'h0004_100C, "STEP reset value");
     apb_check(ADDR_MEM_ADDR, 32'h0, "MEM_ADDR reset value");
+    apb_check(ADDR_GAP_CAUSE, {26'd0, model.gap_cause}, "GAP_CAUSE reset value");
+  endtask
+
+  // GAP_CAUSE against the model. The bits read are then cleared, so that a cause arriving
+  // between the read and the write stays for the next check. Unexpected bits are cleared at
+  // once, so that every later check sees only causes that came after it.
+  task automatic check_gap_cause(input string when, input bit clear = 1);
+    bit [31:0] data;
+    bit [5:0] unexpected;
+    apb_read(ADDR_GAP_CAUSE, data);
+    if (data !== {26'd0, model.gap_cause}) begin
+      fail($sformatf("GAP_CAUSE %s: read 0x%08h (%s), expected %s", when, data, cause_names(data[5:0]),
+                     cause_names(model.gap_cause)));
+      unexpected = data[5:0] & ~model.gap_cause;
+      model.gap_cause &= data[5:0];
+      if (unexpected != 6'h00)
+        apb_write(ADDR_GAP_CAUSE, unexpected);
+    end
+    if (clear && model.gap_cause != 6'h00)
+      clear_gap_cause(model.gap_cause);
+  endtask
+
+  task automatic clear_gap_cause(input bit [31:0] value);
+    apb_write(ADDR_GAP_CAUSE, value);
+    model.gap_cause_write(value, 4'hF);
+  endtask
+
+  task automatic restart_afe_clock();
+    new_afe_phase();
+    afe_clock_run = 1;
+    afe_restarts++;
+    disturb();
   endtask
 
   // The table goes in as one burst of back-to-back transfers, so each write but the first
@@ -1375,20 +1441,25 @@ module shiso_ec_tb;
     int clean_before;
     start_system(200.0, 256, 6, 63, 0, 7, 2, 1, 1);
     wait_symbols(5.0);
+    check_gap_cause("in steady traffic");
     for (int cluster = 0; cluster < 2; cluster++) begin
       for (int i = 0; i < 11; i++) begin
         core_restart(real'($urandom_range(4000, 500)));
+        check_gap_cause("after a core stop");
         #(real'($urandom_range(6000, 1500)));
         afe_clock_stop(real'($urandom_range(4000, 1200)));
+        check_gap_cause("after an afe_clk stop");
         #(real'($urandom_range(6000, 1500)));
       end
       wait_symbols(4.5);
+      check_gap_cause("after a cluster of stops");
     end
 
     // A stop of several symbols leaves stale constellations in both slots
     note("long core stop");
     clean_before = clean_bursts.size();
     core_restart(3.2 * SYMBOL_NS);
+    check_gap_cause("after a stop of 3.2 symbols");
     wait_symbols(5.0);
     if (clean_bursts.size() == clean_before)
       fail("no exact burst after a stop of several symbols");
@@ -1402,6 +1473,7 @@ module shiso_ec_tb;
     apb_write(ADDR_CONTROL, reg_control);
     core_start();
     core_restarts++;
+    check_gap_cause("after the last stop");
     check_echo_taps(0, 63);
     check_tail_taps();
     check_traffic(8000, 4000);
@@ -1445,6 +1517,7 @@ module shiso_ec_tb;
       wait_running(1);
       #3000;
       check_counts(0);
+      check_gap_cause("after a core reset alone");
       check_echo_taps(0, 63);
       check_tail_taps();
       core_restarts++;
@@ -1458,9 +1531,11 @@ module shiso_ec_tb;
     start_system(200.0, 256, 6, 63, 0, 7, 2, 1, 1);
     for (int i = 0; i < 2; i++) begin
       wait_symbols(2.2 + 0.41 * i);
+      check_gap_cause("before an AFE reset");
       afe_reset_pulse(200.0 + 50.0 * i);
     end
     wait_symbols(2.5);
+    check_gap_cause("after an AFE reset alone");
     check_echo_taps(0, 63);
     check_counts(2);
     check_traffic(3000, 2000);
@@ -1477,6 +1552,7 @@ module shiso_ec_tb;
     apb_reset_pulse(200.0);
     check_registers_at_reset();
     wait_running(0);
+    check_gap_cause("after the stop that an APB reset made");
     // The next start copies the reset values
     core_start();
     wait_symbols(1.5);
@@ -1496,6 +1572,7 @@ module shiso_ec_tb;
       end
     join
     wait_running(0);
+    check_gap_cause("after an APB reset during an indirect write");
     write_config(256, 6, 63, 0, 7, 2, 1, 1);
     core_start();
     check_sine(100, 32'h1234);
@@ -1650,6 +1727,7 @@ module shiso_ec_tb;
       apb_read(ADDR_COUNTS, counts_before);
       disturb();
       sample_backpressure = 1;
+      model.stream_broken(CAUSE_OVERFLOW, 1);
       #(16.0 * SAMPLE_NS);
       sample_backpressure = 0;
       apb_read(ADDR_COUNTS, counts_after);
@@ -1658,18 +1736,31 @@ module shiso_ec_tb;
       disturb();
       bench_gaps++;
       wait_resync();
+      check_gap_cause("after an overflow of the running stream");
       wait_symbols(1.2);
     end
 
     // Framing errors
     disturb();
     drop_first_once = 1;
+    model.stream_broken(CAUSE_FRAMING, 1);
     bench_gaps++;
     wait_symbols(1.5);
+    check_gap_cause("after a missing afe_tx_first");
+
+    // A core reset after the clear must not record the framing error again
+    core_reset_pulse(200.0, 0);
+    bench_gaps = 0;   // COUNTS restarts at a core reset
+    wait_running(1);
+    wait_resync();
+    check_gap_cause("after a core reset that follows a cleared framing error");
+
     disturb();
     extra_first_once = 1;
+    model.stream_broken(CAUSE_FRAMING, 1);
     bench_gaps++;
     wait_symbols(2.5);
+    check_gap_cause("after an extra afe_tx_first");
     check_counts(bench_gaps);
     check_traffic(3000, 1000);
   endtask
@@ -1679,7 +1770,7 @@ module shiso_ec_tb;
     bit slverr;
     bit done;
     bit [11:0] unmapped[5];
-    unmapped = '{12'h030, 12'h034, 12'h100, 12'h7FC, 12'hFFC};
+    unmapped = '{12'h034, 12'h03C, 12'h100, 12'h7FC, 12'hFFC};
     start_system(200.0, 256, 6, 63, 0, 7, 2, 1, 1);
     tone_backpressure = 1;
 
@@ -1910,6 +2001,354 @@ module shiso_ec_tb;
     check_traffic(2000, 2000);
   endtask
 
+  task automatic test_gap_cause();
+    bit [31:0] data;
+    bit [31:0] later;
+    bit [31:0] status;
+    bit slverr;
+    bit done;
+    bit [3:0] strobes[4];
+    bit [1:0] seen;
+    bit read_saw;
+    bit clear_left;
+    int refused;
+
+    // Power-up with the APB reset released first
+    power_up(200.0, 1);
+    check_gap_cause("after a power-up that releases the APB reset first", 0);
+
+    // Partial strobes clear nothing, and a 1 clears its own bit only
+    strobes = '{4'b0111, 4'b1110, 4'b0001, 4'b0000};
+    foreach (strobes[i]) begin
+      apb_access(ADDR_GAP_CAUSE, 1, 32'hFFFF_FFFF, strobes[i], data, slverr, done);
+      if (!done || !slverr || data != 32'h0)
+        fail($sformatf("GAP_CAUSE write with PSTRB %4b: PSLVERR %0d, PRDATA 0x%08h", strobes[i], slverr, data));
+    end
+    check_gap_cause("after partial-strobe writes", 0);
+    clear_gap_cause(32'hFFFF_FFC0 | CAUSE_CORE_RESET);
+    check_gap_cause("after CORE_RESET alone was cleared", 0);
+    clear_gap_cause(CAUSE_AFE_RESET);
+    check_registers_at_reset();
+    write_config(256, 6, 63, 0, 7, 2, 1, 1);
+    core_start();
+    load_sine();
+
+    // afe_clk lost while running, read and cleared without afe_clk
+    note("afe_clk stopped while running");
+    disturb();
+    @(negedge afe_clk);
+    afe_clock_run = 0;
+    #1500;
+    model.afe_clock_lost(1, 0);
+    check_gap_cause("with afe_clk stopped");
+    check_gap_cause("cleared with afe_clk stopped", 0);
+    restart_afe_clock();
+    #3000;
+    check_gap_cause("after afe_clk returned", 0);
+
+    // Core reset alone, read and cleared during the reset
+    note("core reset alone");
+    fork
+      core_reset_pulse(600.0, 0);
+      begin
+        #300;
+        check_gap_cause("during a core reset");
+        check_gap_cause("cleared during a core reset", 0);
+      end
+    join
+    wait_running(1);
+    #3000;
+    check_gap_cause("after a core reset alone", 0);
+
+    // A core reset before the loss is declared clears the presence with its history
+    note("core reset while afe_clk is lost");
+    disturb();
+    @(negedge afe_clk);
+    afe_clock_run = 0;
+    #60;
+    core_reset_pulse(300.0, 0);
+    #1000;
+    check_gap_cause("after a core reset during an afe_clk loss");
+    restart_afe_clock();
+    wait_running(1);
+    #3000;
+    check_gap_cause("after afe_clk returned", 0);
+
+    // AFE reset alone, and during an afe_clk loss. Either stops the toggle for more than 16 core cycles.
+    note("AFE reset alone");
+    afe_reset_pulse(400.0);
+    #3000;
+    check_gap_cause("after an AFE reset alone");
+    note("AFE reset while afe_clk is lost");
+    disturb();
+    @(negedge afe_clk);
+    afe_clock_run = 0;
+    #40;
+    afe_rst_n = 0;
+    model.afe_reset_asserted();
+    #300;
+    afe_rst_n = 1;
+    #1000;
+    check_gap_cause("after an AFE reset during an afe_clk loss", 0);
+    restart_afe_clock();
+    #3000;
+    check_gap_cause("after afe_clk returned", 0);
+
+    // APB reset alone with an idle core, after a CLOCK_LOST request that was acknowledged. It is
+    // asserted inside the access cycle of a read that returns AFE_RESET, and the monitor of the
+    // APB outputs sees PRDATA return to 0 with PREADY.
+    note("APB reset alone, idle core, inside a GAP_CAUSE read");
+    apb_lock();
+    fork
+      begin
+        apb_access(ADDR_GAP_CAUSE, 0, 0, 4'h0, data, slverr, done, 1);
+        apb_busy = 0;
+      end
+      begin
+        @(negedge apb_clk);
+        @(negedge apb_clk);
+        #2;
+        apb_reset_pulse(200.0);
+      end
+    join
+    if (done)
+      fail("the GAP_CAUSE read ended although an APB reset was asserted in its access cycle");
+    check_gap_cause("after an APB reset alone", 0);
+    wait_running(0);
+    #2000;
+    check_gap_cause("after the stop that an APB reset made", 0);
+    write_config(256, 6, 63, 0, 7, 2, 1, 1);
+    core_start();
+
+    // Software stop: STOPPED one edge after the CONTROL write, read and cleared while stopped
+    note("software stop");
+    disturb();
+    reg_control[0] = 0;
+    model.stop_written();
+    apb_lock();
+    apb_access(ADDR_CONTROL, 1, reg_control, 4'hF, data, slverr, done, 1, 0, 1);
+    apb_access(ADDR_GAP_CAUSE, 0, 0, 4'h0, data, slverr, done, 1, 1, 0);
+    apb_busy = 0;
+    if (!done || slverr || data != {26'd0, CAUSE_STOPPED})
+      fail($sformatf("GAP_CAUSE read right behind the stop: 0x%08h PSLVERR %0d", data, slverr));
+    wait_running(0);
+    disturb();
+    check_gap_cause("while stopped");
+    check_gap_cause("cleared while stopped", 0);
+
+    // Set meets clear. The AFE reset falls between two apb_clk edges, the access is taken at the
+    // (k + 1)th edge after it, and AFE_RESET is set at the third. A read at the setting edge returns
+    // the old value and a clear there leaves the bit set, so at every k exactly one of the two sees it.
+    note("AFE resets against reads and clears while stopped");
+    read_saw = 0;
+    clear_left = 0;
+    for (int k = 0; k < 7; k++) begin
+      for (int write = 0; write < 2; write++) begin
+        apb_lock();
+        @(negedge apb_clk);
+        #1;
+        disturb();
+        afe_rst_n = 0;
+        repeat (k)
+          @(negedge apb_clk);
+        apb_access(ADDR_GAP_CAUSE, write, CAUSE_AFE_RESET, 4'hF, data, slverr, done, 1, 1);
+        apb_busy = 0;
+        #200;
+        afe_rst_n = 1;
+        apb_read(ADDR_GAP_CAUSE, later);
+        seen[write] = write ? later[5] : data[5];
+        if (!done || slverr || (later & ~32'(CAUSE_AFE_RESET)) != 0 || (!write && !later[5]))
+          fail($sformatf("AFE reset %0d edges before a %s: PSLVERR %0d, GAP_CAUSE then 0x%08h", k,
+                         write ? "clear" : "read", slverr, later));
+        if (later[5])
+          apb_write(ADDR_GAP_CAUSE, CAUSE_AFE_RESET);
+      end
+      if (seen[0] == seen[1])
+        fail($sformatf("AFE reset %0d edges before the access: the read saw AFE_RESET %0d, the clear left it %0d",
+                       k, seen[0], seen[1]));
+      if (k >= 3 && !seen[0])
+        fail($sformatf("AFE_RESET not set by the third apb_clk edge after the port fell (k %0d)", k));
+      read_saw |= seen[0];
+      clear_left |= seen[1];
+    end
+    if (!read_saw || !clear_left)
+      fail("the reset sweep did not cross the edge that sets AFE_RESET");
+    check_gap_cause("after AFE resets while stopped", 0);
+
+    // afe_clk stopped and back while the core is stopped: not recorded
+    note("afe_clk stopped and back while the core is stopped");
+    disturb();
+    @(negedge afe_clk);
+    afe_clock_run = 0;
+    #2000;
+    check_gap_cause("with afe_clk stopped while the core is stopped", 0);
+    restart_afe_clock();
+    #500;
+    core_start();
+    core_restarts++;
+    #3000;
+    check_gap_cause("after a restart with afe_clk back", 0);
+
+    // afe_clk lost while the core is stopped: recorded after the restart
+    note("afe_clk lost while the core is stopped");
+    core_stop();
+    check_gap_cause("after a stop");
+    disturb();
+    @(negedge afe_clk);
+    afe_clock_run = 0;
+    #2000;
+    check_gap_cause("with afe_clk lost while the core is stopped", 0);
+    core_start();
+    core_restarts++;
+    #2000;
+    model.afe_clock_lost(1, 0);
+    check_gap_cause("after a restart without afe_clk");
+    restart_afe_clock();
+
+    // APB reset in mid-update. afe_clk stops just before it, so the CLOCK_LOST request is raised
+    // during the reset and is still waiting for its acknowledge at the release.
+    wait (adapt_events > 0);
+    #2000;
+    note("APB reset in mid-update, afe_clk lost during it");
+    disturb();
+    @(negedge afe_clk);
+    afe_clock_run = 0;
+    #20;
+    apb_reset_pulse(400.0, 0);
+    model.afe_clock_lost(1, 0);
+
+    // The request is taken at the fifth apb_clk edge after the release. A read taken at the sixth
+    // and a clear chained behind it (eighth) meet the request's fall, which must set nothing.
+    apb_lock();
+    @(negedge apb_clk);
+    apb_access(ADDR_GAP_CAUSE, 0, 0, 4'h0, data, slverr, done, 1, 1, 1);
+    apb_access(ADDR_GAP_CAUSE, 1, CAUSE_CLOCK_LOST, 4'hF, later, slverr, done, 1, 1, 0);
+    apb_busy = 0;
+    if (data != {26'd0, model.gap_cause})
+      fail($sformatf("GAP_CAUSE read at the sixth apb_clk edge after an APB reset in mid-update: 0x%08h (%s), expected %s",
+                     data, cause_names(data[5:0]), cause_names(model.gap_cause)));
+    model.gap_cause_write(CAUSE_CLOCK_LOST, 4'hF);
+    read_status(status);
+    if (!status[0])
+      fail("STATUS.RUNNING clear just after an APB reset, so no update was running");
+    check_gap_cause("after the request taken at the APB reset's release was cleared", 0);
+    restart_afe_clock();
+    wait_running(0);
+    disturb();
+    check_gap_cause("after the drain that the APB reset began", 0);
+    write_config(256, 6, 63, 0, 7, 2, 1, 1);
+    core_start();
+    core_restarts++;
+
+    // Ordinary stop of 3 us with the stream running. The AFE FIFOs fill and overflow.
+    wait_resync();
+    note("ordinary stop of 3 us");
+    refused = afe_refused;
+    core_stop();
+    #3000;
+    if (afe_refused == refused)
+      fail("the AFE was never refused during a stop of 3 us");
+    core_start();
+    core_restarts++;
+    #5000;
+    check_gap_cause("after an ordinary stop of 3 us");
+
+    // Second afe_clk loss against the CLOCK_LOST handshake
+    clock_lost_in_apb_reset(0);
+    clock_lost_in_apb_reset(1);
+    wait_resync();
+    check_traffic(500, 0);
+  endtask
+
+  // An APB reset holds a CLOCK_LOST request up, and sample backpressure holds the drain that the
+  // reset starts, so the core clock runs through the reset and afe_clk can be lost twice. A second
+  // loss inside the reset joins the request, which then sets CLOCK_LOST once. With
+  // second_after_release set, the second loss is timed to reach the core after it has seen the
+  // acknowledge and before the acknowledge falls, so it is sent as a new request after the clear.
+  task automatic clock_lost_in_apb_reset(input bit second_after_release);
+    bit [31:0] data;
+    bit [31:0] later;
+    bit [31:0] status;
+    bit slverr;
+    bit done;
+    real edge_before;
+    real release_at;
+    wait_resync();
+    check_gap_cause("before an APB reset with the drain held");
+    note(second_after_release ? "afe_clk lost in an APB reset and again in the handshake's return"
+                              : "afe_clk lost twice in one APB reset");
+    disturb();
+    sample_backpressure = 1;
+    #300;
+    @(negedge afe_clk);
+    afe_clock_run = 0;
+    #20;
+    apb_abort = 1;
+    apb_rst_n = 0;
+    registers_to_reset();
+    model.apb_reset(6'h00);
+    model.afe_clock_lost(1, 0);
+    #300;
+    restart_afe_clock();
+
+    // The release goes 0.5 ns after the apb_clk fall at edge_before + 60 ns, so the request is taken
+    // at edge_before + 150 ns and the core sees the acknowledge by edge_before + 167 ns. The
+    // acknowledge falls no earlier than edge_before + 210 ns. The loss is declared at the 19th
+    // core_clk edge after the first one behind the last afe_clk rise (a two-stage synchronizer and
+    // 16 quiet cycles), so a rise from edge_before + 12 ns to + 41 ns puts it in between.
+    if (second_after_release) begin
+      #250;
+      @(negedge apb_clk);
+      edge_before = $realtime;
+      #12;
+      @(posedge afe_clk);
+      afe_clock_run = 0;
+      release_at = edge_before + 60.5;
+    end else begin
+      #200;
+      @(negedge afe_clk);
+      afe_clock_run = 0;
+      #300;
+      @(negedge apb_clk);
+      release_at = $realtime + 0.5;
+    end
+    #(release_at - $realtime);
+    apb_abort = 0;
+    apb_rst_n = 1;
+    repeat (4)
+      @(negedge apb_clk);
+    disturb();
+    bench_gaps++;
+
+    // Read at the sixth edge after the release and clear at the eighth, ahead of any second request
+    apb_lock();
+    @(negedge apb_clk);
+    apb_access(ADDR_GAP_CAUSE, 0, 0, 4'h0, data, slverr, done, 1, 1, 1);
+    apb_access(ADDR_GAP_CAUSE, 1, CAUSE_CLOCK_LOST, 4'hF, later, slverr, done, 1, 1, 0);
+    apb_busy = 0;
+    if (data != {26'd0, model.gap_cause})
+      fail($sformatf("GAP_CAUSE read at the sixth apb_clk edge after an APB reset with afe_clk lost: 0x%08h (%s), expected %s",
+                     data, cause_names(data[5:0]), cause_names(model.gap_cause)));
+    model.gap_cause_write(CAUSE_CLOCK_LOST, 4'hF);
+    if (second_after_release)
+      model.afe_clock_lost(1, 0);
+    #500;
+    read_status(status);
+    if (!status[0])
+      fail("STATUS.RUNNING clear after an APB reset with sample backpressure, so the drain was not held");
+    check_gap_cause(second_after_release ? "after a second afe_clk loss in the handshake's return"
+                                         : "after two afe_clk losses in one APB reset");
+
+    sample_backpressure = 0;
+    restart_afe_clock();
+    wait_running(0);
+    disturb();
+    check_gap_cause("after the held drain", 0);
+    write_config(256, 6, 63, 0, 7, 2, 1, 1);
+    core_start();
+    core_restarts++;
+  endtask
+
   // ---------------------------------------------------------------------------
   // MAIN
   // ---------------------------------------------------------------------------
@@ -1939,6 +2378,7 @@ module shiso_ec_tb;
       "limits": test_limits();
       "collisions": test_collisions();
       "scan_mode": test_scan_mode();
+      "gap_cause": test_gap_cause();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
@@ -1969,6 +2409,7 @@ module shiso_ec_tb;
     $display("%s: %0d samples checked, %0d flagged; %0d tones checked, %0d flagged; %0d adapted bursts, %0d swaps",
              test_name, samples_checked, samples_flagged, tones_checked, tones_flagged,
              model.adapted_bursts, model.swaps);
+    $display("%s: %0.3f ms simulated", test_name, $realtime / 1.0e6);
     print_latency_figures();
     if (errors == 0)
       $display("BENCH PASS");
