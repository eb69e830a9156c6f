diff --git a/rtl/afe_bridge.sv b/rtl/afe_bridge.sv
index e80733c..3200237 100644
--- a/rtl/afe_bridge.sv
+++ b/rtl/afe_bridge.sv
@@ -33,7 +33,9 @@ module afe_bridge (
     output logic        gap_event,
     output logic        gap_active,
     output logic        afe_clock_present,
-    output logic        afe_in_reset
+    output logic        afe_in_reset,
+    output logic        overflow_seen,
+    output logic        afe_alive_seen
 );
 
     localparam logic [2:0] AFE_WAIT = 3'd0;   // stopped until the next flush
@@ -70,9 +72,7 @@ module afe_bridge (
     logic              fifo_write_clear;
 
     // CORE DOMAIN
-    logic              afe_alive_seen;
     logic              ack_seen;
-    logic              overflow_seen;
     logic              toggle_seen;
     logic              toggle_last;
     logic [4:0]        quiet_count;
diff --git a/rtl/gap_cause.sv b/rtl/gap_cause.sv
new file mode 100644
index 0000000..d4f1b1a
--- /dev/null
+++ b/rtl/gap_cause.sv
@@ -0,0 +1,155 @@
+// Gap cause register at 0x030 and the crossings of its causes into the APB domain.
+module gap_cause (
+    input  logic        apb_clock,
+    input  logic        apb_reset_n,
+    input  logic        core_gclock,
+    input  logic        core_reset_n,
+    input  logic        core_rst_n,          // port level
+    input  logic        afe_rst_n,           // port level
+
+    // APB
+    input  logic        apb_psel,
+    input  logic [11:2] apb_paddr,
+    input  logic        apb_pwrite,
+    input  logic [5:0]  apb_pwdata,
+    input  logic [3:0]  apb_pstrb,
+    input  logic        apb_pready,          // the bank's
+    input  logic        run,
+    input  logic [5:0]  bank_prdata,
+    input  logic        bank_pslverr,
+    output logic [5:0]  prdata,
+    output logic        pslverr,
+
+    // CORE TAPS
+    input  logic        gap_active,
+    input  logic        overflow_seen,
+    input  logic        framing_error,
+    input  logic        afe_clock_present,
+    input  logic        afe_alive_seen
+);
+
+    // CORE EVENTS
+    logic       present_last;
+    logic [2:0] core_event;   // FRAMING, OVERFLOW, CLOCK_LOST
+    logic [2:0] request;
+    logic [2:0] pending;
+    logic [2:0] raise;
+    logic [2:0] ack_seen;
+
+    assign core_event[0] = present_last & ~afe_clock_present & afe_alive_seen;
+    assign core_event[1] = overflow_seen & ~gap_active;
+    assign core_event[2] = framing_error & ~gap_active;
+
+    // CORE REQUESTS
+    // An event while a request waits for its acknowledge joins it. One that comes after the
+    // acknowledge is held in pending and sent once the handshake has returned to idle.
+    assign raise = (core_event | pending) & ~request & ~ack_seen;
+
+    always_ff @(posedge core_gclock or negedge core_reset_n) begin
+        if (!core_reset_n) begin
+            present_last <= 1'b0;
+            request <= 3'd0;
+            pending <= 3'd0;
+        end else begin
+            present_last <= afe_clock_present;
+            request <= raise | (request & ~ack_seen);
+            pending <= (pending | (core_event & ack_seen)) & ~raise;
+        end
+    end
+
+    // REQUEST CROSSINGS
+    logic [2:0] request_seen;
+    logic [2:0] ack;
+
+    for (genvar i = 0; i < 3; i++) begin : g_crossing
+        bit_sync u_request_sync (
+            .clock   (apb_clock),
+            .reset_n (apb_reset_n),
+            .data    (request[i]),
+            .synced  (request_seen[i])
+        );
+
+        bit_sync u_ack_sync (
+            .clock   (core_gclock),
+            .reset_n (core_reset_n),
+            .data    (ack[i]),
+            .synced  (ack_seen[i])
+        );
+    end
+
+    // RESET PORTS
+    // The port levels go straight into the first stage, which resets to 1 (not in reset).
+    logic       core_released;
+    logic       afe_released;
+    logic [1:0] reset_asserted;   // AFE, core
+    logic [1:0] reset_last;
+
+    bit_sync #(
+        .RESET_VALUE (1'b1)
+    ) u_core_reset_sync (
+        .clock   (apb_clock),
+        .reset_n (apb_reset_n),
+        .data    (core_rst_n),
+        .synced  (core_released)
+    );
+
+    bit_sync #(
+        .RESET_VALUE (1'b1)
+    ) u_afe_reset_sync (
+        .clock   (apb_clock),
+        .reset_n (apb_reset_n),
+        .data    (afe_rst_n),
+        .synced  (afe_released)
+    );
+
+    assign reset_asserted = ~{afe_released, core_released};
+
+    // ADDRESS DECODE
+    // The bank answers 0x030 as unmapped, in one cycle from idle, so the transfer is taken here
+    // in the same setup cycle and its PSLVERR and read data are replaced below.
+    logic       take;
+    logic       strobe_error;
+    logic [5:0] clear;
+    logic [5:0] set;
+    logic       run_last;
+
+    assign take = apb_psel & ~apb_pready & (apb_paddr == 10'd12);
+    assign strobe_error = apb_pwrite & (apb_pstrb != 4'b1111);
+    assign clear = (take & apb_pwrite & (apb_pstrb == 4'b1111)) ? apb_pwdata : 6'd0;
+
+    assign set[2:0] = request_seen & ~ack;
+    assign set[3] = run_last & ~run;
+    assign set[5:4] = reset_asserted & ~reset_last;
+
+    // REGISTER AND RESPONSE
+    logic [5:0] cause;
+    logic       own_response;
+    logic       own_error;
+    logic [5:0] own_rdata;
+
+    // A set wins over a clear of the same bit, so no cause is lost.
+    always_ff @(posedge apb_clock or negedge apb_reset_n) begin
+        if (!apb_reset_n) begin
+            cause <= 6'd0;
+            ack <= 3'd0;
+            run_last <= 1'b0;
+            reset_last <= 2'd0;
+            own_response <= 1'b0;
+            own_error <= 1'b0;
+            own_rdata <= 6'd0;
+        end else begin
+            cause <= (cause & ~clear) | set;
+            ack <= request_seen;
+            run_last <= run;
+            reset_last <= reset_asserted;
+            own_response <= take;
+            own_error <= take & strobe_error;
+            own_rdata <= (take & ~apb_pwrite) ? cause : 6'd0;
+        end
+    end
+
+    // READ DATA AND ERROR MERGE
+    assign pslverr = own_response ? own_error : bank_pslverr;
+    assign prdata = bank_prdata | own_rdata;
+
+endmodule
diff --git a/rtl/shiso_ec.sv b/rtl/shiso_ec.sv
index a7e607e..b3f3725 100644
--- a/rtl/shiso_ec.sv
+++ b/rtl/shiso_ec.sv
@@ -4,7 +4,9 @@ module shiso_ec #(
 ) (
     // NORTH EDGE
     input  logic        afe_clk,
-    input  logic        afe_rst_n,
+    /* verilator lint_off SYNCASYNCNET */
+    input  logic        afe_rst_n,     // also sampled as GAP_CAUSE.AFE_RESET
+    /* verilator lint_on SYNCASYNCNET */
     input  logic [15:0] afe_rx_data,
     input  logic        afe_rx_valid,
     output logic        afe_rx_ready,
@@ -22,7 +24,9 @@ module shiso_ec #(
 
     // SOUTH EDGE
     input  logic        core_clk,
-    input  logic        core_rst_n,
+    /* verilator lint_off SYNCASYNCNET */
+    input  logic        core_rst_n,    // also sampled as GAP_CAUSE.CORE_RESET
+    /* verilator lint_on SYNCASYNCNET */
     output logic [15:0] dmt_sample_data,
     output logic        dmt_sample_first,
     output logic [3:0]  dmt_sample_symbol,
@@ -116,6 +120,12 @@ module shiso_ec #(
     logic [15:0] update_cycles;
     logic        adapted;
 
+    // GAP CAUSE
+    logic [31:0] bank_prdata;
+    logic        bank_pslverr;
+    logic        overflow_seen;
+    logic        afe_alive_seen;
+
     // SAMPLE PATH
     logic        framing_error;
     logic        pair_valid;
@@ -212,9 +222,9 @@ module shiso_ec #(
         .apb_pwrite        (apb_pwrite),
         .apb_pwdata        (apb_pwdata),
         .apb_pstrb         (apb_pstrb),
-        .apb_prdata        (apb_prdata),
+        .apb_prdata        (bank_prdata),
         .apb_pready        (apb_pready),
-        .apb_pslverr       (apb_pslverr),
+        .apb_pslverr       (bank_pslverr),
         .run_request       (run_request),
         .cfg_control       (cfg_control),
         .cfg_tone_range    (cfg_tone_range),
@@ -265,9 +275,38 @@ module shiso_ec #(
         .gap_event         (gap_event),
         .gap_active        (gap_active),
         .afe_clock_present (afe_clock_present),
-        .afe_in_reset      (afe_in_reset)
+        .afe_in_reset      (afe_in_reset),
+        .overflow_seen     (overflow_seen),
+        .afe_alive_seen    (afe_alive_seen)
+    );
+
+    gap_cause u_gap_cause (
+        .apb_clock         (apb_clock),
+        .apb_reset_n       (apb_reset_n),
+        .core_gclock       (core_gclock),
+        .core_reset_n      (core_reset_n),
+        .core_rst_n        (core_rst_n),
+        .afe_rst_n         (afe_rst_n),
+        .apb_psel          (apb_psel),
+        .apb_paddr         (apb_paddr[11:2]),
+        .apb_pwrite        (apb_pwrite),
+        .apb_pwdata        (apb_pwdata[5:0]),
+        .apb_pstrb         (apb_pstrb),
+        .apb_pready        (apb_pready),
+        .run               (run_request),
+        .bank_prdata       (bank_prdata[5:0]),
+        .bank_pslverr      (bank_pslverr),
+        .prdata            (apb_prdata[5:0]),
+        .pslverr           (apb_pslverr),
+        .gap_active        (gap_active),
+        .overflow_seen     (overflow_seen),
+        .framing_error     (framing_error),
+        .afe_clock_present (afe_clock_present),
+        .afe_alive_seen    (afe_alive_seen)
     );
 
+    assign apb_prdata[31:6] = bank_prdata[31:6];
+
     tail_fir #(
         .LANES (LANES)
     ) u_tail_fir (
