diff --git a/constraints/shiso_ec_func.sdc b/constraints/shiso_ec_func.sdc
index fb133f9..239b9f7 100644
--- a/constraints/shiso_ec_func.sdc
+++ b/constraints/shiso_ec_func.sdc
@@ -87,7 +87,9 @@ if {[info exists ::env(FLOW_SCAN_ENABLE_FREE)]} {
 
 # RESETS
 # Each reset port is asserted asynchronously and reaches only the first stages of its synchronizer, so its
-# wire is bounded to one period of its own clock and has no hold check.
+# wire is bounded to one period of its own clock and has no hold check. The core and AFE reset ports also
+# reach the first stage of a bit_sync on apb_clk that records their asserted level in GAP_CAUSE. The same
+# bound serves it, since a reset is held for at least two apb_clk periods.
 set_max_delay -ignore_clock_latency 8.333 -from [get_ports core_rst_n]
 set_false_path -hold -from [get_ports core_rst_n]
 # AFE reset, asynchronous like the core reset.
@@ -106,9 +108,12 @@ set_false_path -hold -from [get_clocks afe_clk] -to [get_clocks core_clk]
 set_max_delay -ignore_clock_latency 8.333 -from [get_clocks core_clk] -to [get_clocks afe_clk]
 set_false_path -hold -from [get_clocks core_clk] -to [get_clocks afe_clk]
 # The configuration registers and the indirect access words are held static while their synchronized
-# request crosses, so they only need to settle within one core period.
+# request crosses, so they only need to settle within one core period. GAP_CAUSE's acknowledge levels are
+# bounded the same way, since each enters a bit_sync and is held until its request falls.
 set_max_delay -ignore_clock_latency 8.333 -from [get_clocks apb_clk] -to [get_clocks core_clk]
 set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
-# Status bits, read data and the access acknowledge back to the APB bank, bounded as above.
+# Status bits, read data and the access acknowledge back to the APB bank, bounded as above. GAP_CAUSE's
+# request levels from the core side are bounded the same way, since each enters a bit_sync and is held
+# until it is acknowledged.
 set_max_delay -ignore_clock_latency 8.333 -from [get_clocks core_clk] -to [get_clocks apb_clk]
 set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
diff --git a/constraints/shiso_ec_shift.sdc b/constraints/shiso_ec_shift.sdc
index 8439cae..6f27afa 100644
--- a/constraints/shiso_ec_shift.sdc
+++ b/constraints/shiso_ec_shift.sdc
@@ -30,7 +30,8 @@ set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]
 
 # RESETS
 # Under test each reset comes straight from its port to every register of its domain, so it is timed
-# as a synchronous input of scan_clk.
+# as a synchronous input of scan_clk. The core and AFE reset ports also feed the data input of a bit_sync
+# for GAP_CAUSE, which the same input delay times.
 set reset_inputs [get_ports {core_rst_n afe_rst_n apb_rst_n}]
 set_input_delay {*}$scan_outside -max 16.0 $reset_inputs
 set_input_delay {*}$scan_outside -min 0.0 $reset_inputs
