--- a/rtl/eif_lane.sv
+++ b/rtl/eif_lane.sv
@@ -493,6 +493,19 @@
   end
 
   // M2: MTU compare, flags and output register
+  // The rewrite block pushes the outer tag when its TPID select is not 0 and
+  // the inner tag when its VID is not 0, 4 bytes each, so the frame checked
+  // against the MTU is that much longer. The sum has 15 bits and can't wrap.
+  // It stays inside the compare, since a named sum would share its low bits'
+  // name with the length register and rename that register in synthesis.
+  logic        outer_pushed;
+  logic        inner_pushed;
+  logic [14:0] tag_bytes;
+
+  assign outer_pushed = m1_attributes.outer_tag[1:0] != 2'd0;
+  assign inner_pushed = m1_attributes.inner_tag[11:0] != 12'd0;
+  assign tag_bytes = {11'd0, outer_pushed & inner_pushed, outer_pushed ^ inner_pushed, 2'b00};
+
   always_ff @(posedge stage_clk[STAGE_M2]) begin
     out_desc[OUT_VLAN_LSB-1:0] <= m1_pass;
     out_desc[OUT_MTU_LSB-1:OUT_VLAN_LSB] <= m1_failed ? '0 : m1_chain;
@@ -508,7 +521,7 @@
       out_mtu_exceeded <= 1'b0;
       out_parity_error <= 1'b0;
     end else begin
-      out_mtu_exceeded <= !m1_failed & (m1_pass.length > m1_attributes.mtu);
+      out_mtu_exceeded <= !m1_failed & (15'(m1_pass.length) + tag_bytes > 15'(m1_attributes.mtu));
       out_parity_error <= m1_failed;
     end
   end
