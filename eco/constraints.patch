--- a/constraints/func_hi.sdc
+++ b/constraints/func_hi.sdc
@@ -92,19 +92,26 @@
 set_output_delay {*}$outside -max 9.2 $north_outputs
 set_output_delay {*}$outside -min 0.0 $north_outputs
 
+# hresetn is asserted asynchronously and released synchronously to hclk, as
+# AHB-Lite gives it. The registers that hold a transfer while the register
+# file leaves reset are cleared by it directly, so its release is timed
+# against hclk (recovery and removal) with the north budget.
+set_input_delay {*}$outside -max 9.2 [get_ports hresetn]
+set_input_delay {*}$outside -min 0.0 [get_ports hresetn]
+
 # The scan outputs carry nothing outside scan test, and the chip ignores them.
 # They get a delay so that every output is constrained, and the false path
 # then takes them out of this mode's timing.
 set_output_delay 0.0 -clock clk_core [get_ports scan_out*]
 set_false_path -to [get_ports scan_out*]
 
-# The resets act asynchronously and are released through a synchronizer in
-# each clock. The register file also samples the datapath resets for its
+# The datapath resets act asynchronously and are released through a
+# synchronizer in each clock. The register file also samples them for its
 # status, and rst_mem_n clears its EDAC request. All of this is bounded from
 # the pins instead of timed to a clock.
-set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_mem_n hresetn}]
+set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_mem_n}]
 # asynchronous resets have no hold relation to any clock
-set_false_path -hold -from [get_ports {rst_core_n rst_mem_n hresetn}]
+set_false_path -hold -from [get_ports {rst_core_n rst_mem_n}]
 
 # The core, memory and AHB clocks are asynchronous. Every signal between them
 # goes through a two-stage synchronizer or is loaded on a synchronized enable,
--- a/constraints/func_lo.sdc
+++ b/constraints/func_lo.sdc
@@ -102,19 +102,26 @@
 set_output_delay {*}$outside -max 9.2 $north_outputs
 set_output_delay {*}$outside -min 0.0 $north_outputs
 
+# hresetn is asserted asynchronously and released synchronously to hclk, as
+# AHB-Lite gives it. The registers that hold a transfer while the register
+# file leaves reset are cleared by it directly, so its release is timed
+# against hclk (recovery and removal) with the north budget.
+set_input_delay {*}$outside -max 9.2 [get_ports hresetn]
+set_input_delay {*}$outside -min 0.0 [get_ports hresetn]
+
 # The scan outputs carry nothing outside scan test, and the chip ignores them.
 # They get a delay so that every output is constrained, and the false path
 # then takes them out of this mode's timing.
 set_output_delay 0.0 -clock clk_core [get_ports scan_out*]
 set_false_path -to [get_ports scan_out*]
 
-# The resets act asynchronously and are released through a synchronizer in
-# each clock. The register file also samples the datapath resets for its
+# The datapath resets act asynchronously and are released through a
+# synchronizer in each clock. The register file also samples them for its
 # status, and rst_mem_n clears its EDAC request. All of this is bounded from
 # the pins instead of timed to a clock.
-set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_mem_n hresetn}]
+set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_mem_n}]
 # asynchronous resets have no hold relation to any clock
-set_false_path -hold -from [get_ports {rst_core_n rst_mem_n hresetn}]
+set_false_path -hold -from [get_ports {rst_core_n rst_mem_n}]
 
 # The core, memory and AHB clocks are asynchronous. Every signal between them
 # goes through a two-stage synchronizer or is loaded on a synchronized enable,
