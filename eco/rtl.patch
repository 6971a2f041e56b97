--- a/rtl/ctc_ahb.sv
+++ b/rtl/ctc_ahb.sv
@@ -4,6 +4,10 @@
   // verilator lint_off SYNCASYNCNET
   input  logic        ahb_rst_n,
   // verilator lint_on SYNCASYNCNET
+  // the bus reset itself, released synchronously to ahb_clk as AHB-Lite
+  // gives it, for the registers that hold a transfer while the register file
+  // leaves reset
+  input  logic        hresetn,
   input  logic        scan_en,
   input  logic        ahb_hsel,
   input  logic [11:0] ahb_haddr,
@@ -279,8 +283,7 @@
   assign write_allowed = data_phase && data_write && !data_fault && !geometry_wait && (!index_cfg || status_idle);
 
   // The register file leaves reset two cycles after hresetn through its
-  // synchronizer. HREADYOUT stays low until then, so a transfer started in
-  // the first cycle after hresetn waits instead of being lost.
+  // synchronizer, and takes transfers one cycle after that.
   logic bus_ready;
 
   always_ff @(posedge ahb_clk or negedge ahb_rst_n) begin
@@ -291,7 +294,46 @@
     end
   end
 
-  assign ahb_hreadyout = bus_ready && !(data_error || edac_wait || geometry_wait);
+  // HREADYOUT is high and HRESP OKAY while hresetn is low, as AHB-Lite asks
+  // of every slave. A transfer that the master starts before the register
+  // file takes transfers is held here, with wait states in its data phase,
+  // and passed on in the first cycle in which the register file takes
+  // transfers, as if it had started then. These registers are cleared by
+  // hresetn itself, whose release is synchronous to ahb_clk in AHB-Lite and
+  // is timed against it.
+  logic       held_valid;
+  logic       held_write;
+  logic [3:0] held_index;
+  logic       held_fault;
+
+  always_ff @(posedge ahb_clk or negedge hresetn) begin
+    if (!hresetn) begin
+      held_valid <= 1'b0;
+      held_write <= 1'b0;
+      held_index <= 4'd0;
+      held_fault <= 1'b0;
+    end else if (bus_ready) begin
+      held_valid <= 1'b0;
+    end else if (accept) begin
+      held_valid <= 1'b1;
+      held_write <= ahb_hwrite;
+      held_index <= ahb_haddr[5:2];
+      held_fault <= address_fault;
+    end
+  end
+
+  // the address phase that the register file takes
+  logic       take;
+  logic       take_write;
+  logic [3:0] take_index;
+  logic       take_fault;
+
+  assign take       = bus_ready && (held_valid || accept);
+  assign take_write = held_valid ? held_write : ahb_hwrite;
+  assign take_index = held_valid ? held_index : ahb_haddr[5:2];
+  assign take_fault = held_valid ? held_fault : address_fault;
+
+  assign ahb_hreadyout = !held_valid && !(data_error || edac_wait || geometry_wait);
   assign ahb_hresp     = data_error || error_tail;
 
   // transfer pipeline
@@ -304,11 +346,11 @@
       error_tail <= 1'b0;
     end else begin
       error_tail <= data_error;
-      if (accept) begin
+      if (take) begin
         data_phase <= 1'b1;
-        data_write <= ahb_hwrite;
-        data_index <= ahb_haddr[5:2];
-        data_fault <= address_fault;
+        data_write <= take_write;
+        data_index <= take_index;
+        data_fault <= take_fault;
       end else if (!edac_wait && !geometry_wait) begin
         data_phase <= 1'b0;
       end
@@ -331,7 +373,7 @@
   // EDAC read handshake
   logic edac_request;
 
-  assign edac_request = accept && !address_fault && !ahb_hwrite && (ahb_haddr[5:2] == RegEdac) && !mem_reset_sync;
+  assign edac_request = take && !take_fault && !take_write && (take_index == RegEdac) && !mem_reset_sync;
 
   always_ff @(posedge ahb_clk or negedge ahb_rst_n) begin
     if (!ahb_rst_n) begin
@@ -551,12 +593,18 @@
     else $error("ERROR response without its second cycle");
   assert property (ahb_hresp && ahb_hreadyout |-> $past(ahb_hresp && !ahb_hreadyout))
     else $error("ERROR second cycle without its first");
-  assert property (!ahb_hreadyout && !ahb_hresp |-> edac_read || geometry_wait || !bus_ready)
-    else $error("wait state outside an EDAC read or a GEOMETRY write");
-  assert property (accept && !address_fault && !(ahb_haddr[5:2] == (ahb_hwrite ? RegGeometry : RegEdac)) |=> ahb_hreadyout || ahb_hresp)
+  assert property (!ahb_hreadyout && !ahb_hresp |-> edac_read || geometry_wait || held_valid)
+    else $error("wait state outside an EDAC read, a GEOMETRY write or a held transfer");
+  assert property (take && !take_fault && !(take_index == (take_write ? RegGeometry : RegEdac)) |=> ahb_hreadyout || ahb_hresp)
     else $error("wait state on a transfer that has none");
-  assert property (!data_phase |-> ahb_hreadyout || !bus_ready)
+  assert property (!data_phase |-> ahb_hreadyout || held_valid)
     else $error("hreadyout low outside a data phase");
+  assert property (accept && !bus_ready |=> held_valid)
+    else $error("transfer before the register file takes transfers not held");
+
+  // AHB-Lite: every slave drives HREADYOUT high and HRESP OKAY during reset
+  assert property (@(posedge ahb_clk) disable iff (1'b0) !hresetn |-> ahb_hreadyout && !ahb_hresp)
+    else $error("HREADYOUT low or HRESP ERROR while hresetn is low");
 `endif
 
 endmodule
--- a/rtl/uvite_ctc.sv
+++ b/rtl/uvite_ctc.sv
@@ -452,6 +452,7 @@
   ctc_ahb u_ahb (
     .ahb_clk          (ahb_clk),
     .ahb_rst_n        (ahb_rst_n),
+    .hresetn          (hresetn),
     .scan_en          (scan_en),
     .ahb_hsel         (ahb_hsel),
     .ahb_haddr        (ahb_haddr),
