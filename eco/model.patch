diff --git a/model/shiso_ec_model.sv b/model/shiso_ec_model.sv
index 704c442..aa50164 100644
--- a/model/shiso_ec_model.sv
+++ b/model/shiso_ec_model.sv
@@ -64,6 +64,25 @@ package shiso_ec_model_pkg;
     int coef[256];
   } broadcast_t;
 
+  // GAP_CAUSE fields
+  localparam bit [5:0] CAUSE_CLOCK_LOST = 6'h01;
+  localparam bit [5:0] CAUSE_OVERFLOW = 6'h02;
+  localparam bit [5:0] CAUSE_FRAMING = 6'h04;
+  localparam bit [5:0] CAUSE_STOPPED = 6'h08;
+  localparam bit [5:0] CAUSE_CORE_RESET = 6'h10;
+  localparam bit [5:0] CAUSE_AFE_RESET = 6'h20;
+
+  function automatic string cause_names(bit [5:0] value);
+    string names[6];
+    string text;
+    names = '{"CLOCK_LOST", "OVERFLOW", "FRAMING", "STOPPED", "CORE_RESET", "AFE_RESET"};
+    text = "";
+    for (int i = 0; i < 6; i++)
+      if (value[i])
+        text = (text == "") ? names[i] : {text, " ", names[i]};
+    return (text == "") ? "none" : text;
+  endfunction
+
   class shiso_ec_model;
     int lanes;
     int taps;
@@ -85,6 +104,9 @@ package shiso_ec_model_pkg;
     int const_re[16][CONST_TONES];
     int const_im[16][CONST_TONES];
 
+    // Gap causes recorded in the APB domain
+    bit [5:0] gap_cause;
+
     // Burst errors
     int error_re[CONST_TONES];
     int error_im[CONST_TONES];
@@ -108,6 +130,7 @@ package shiso_ec_model_pkg;
       end
       adapted_bursts = 0;
       swaps = 0;
+      gap_cause = 6'h00;
       core_reset();
     endfunction
 
@@ -131,6 +154,44 @@ package shiso_ec_model_pkg;
       cfg = value;
     endfunction
 
+    // GAP CAUSE REGISTER
+    // A cause seen in the core needs the core clock, and a stream cause also needs the stream
+    // in CORE_RUN. The reset ports and CONTROL.RUN are seen in the APB domain whatever the core does.
+    function void stop_written();
+      gap_cause |= CAUSE_STOPPED;
+    endfunction
+
+    function void core_reset_asserted();
+      gap_cause |= CAUSE_CORE_RESET;
+    endfunction
+
+    function void afe_reset_asserted();
+      gap_cause |= CAUSE_AFE_RESET;
+    endfunction
+
+    // The quiet count runs only on the gated clock, and its end is masked while the AFE reset is seen
+    function void afe_clock_lost(bit core_clock_runs, bit afe_reset_seen);
+      if (core_clock_runs && !afe_reset_seen)
+        gap_cause |= CAUSE_CLOCK_LOST;
+    endfunction
+
+    // During a stop or another gap the FIFOs fill by design, so only a running stream records
+    function void stream_broken(bit [5:0] cause, bit stream_runs);
+      if (stream_runs)
+        gap_cause |= cause & (CAUSE_OVERFLOW | CAUSE_FRAMING);
+    endfunction
+
+    function void gap_cause_write(bit [31:0] data, bit [3:0] strobe);
+      if (strobe == 4'hF)
+        gap_cause &= ~data[5:0];
+    endfunction
+
+    // An APB reset clears every bit, and then records again what is still asserted or requested:
+    // a reset port held past the release, or a core request not yet acknowledged.
+    function void apb_reset(bit [5:0] still_asserted);
+      gap_cause = still_asserted;
+    endfunction
+
     // RECEIVE FRAMING
     function void receive_label(int symbol, int position, output int receive_symbol, output int receive_position);
       if (position >= cfg.offset) begin
