deliberate test bug for the change of release 1.1.
ahb_hreadyout is low again while the register file is in reset, as in
release 1.0, so a slave in reset stalls the bus.

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -65,7 +65,7 @@
 +  assign take_index = held_valid ? held_index : ahb_haddr[5:2];
 +  assign take_fault = held_valid ? held_fault : address_fault;
 +
-+  assign ahb_hreadyout = !held_valid && !(data_error || edac_wait || geometry_wait);
++  assign ahb_hreadyout = bus_ready && !held_valid && !(data_error || edac_wait || geometry_wait);
    assign ahb_hresp     = data_error || error_tail;
  
    // transfer pipeline
