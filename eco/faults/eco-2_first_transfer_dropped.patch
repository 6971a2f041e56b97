deliberate test bug for the change of release 1.1.
A transfer that the master starts before the register file takes
transfers is never held, so it is dropped without a wait state.

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -47,7 +47,7 @@
 +    end else if (bus_ready) begin
 +      held_valid <= 1'b0;
 +    end else if (accept) begin
-+      held_valid <= 1'b1;
++      held_valid <= 1'b0;
 +      held_write <= ahb_hwrite;
 +      held_index <= ahb_haddr[5:2];
 +      held_fault <= address_fault;
