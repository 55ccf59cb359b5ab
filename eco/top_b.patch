--- a/rtl/top/opc_egress_credits.sv
+++ b/rtl/top/opc_egress_credits.sv
@@ -24,6 +24,11 @@
       ok_single[v]   = held[v] != '0 || held[3] != '0;
       ok_line[v]     = held[3] >= 6'(shared_need[v]);
     end
+
+    // Requests and snoops leave the last four shared credits to responses
+    ok_single[VC_REQ] = held[VC_REQ] != '0 || held[3] >= 6'd4;
+    ok_single[VC_SNP] = held[VC_SNP] != '0 || held[3] >= 6'd4;
+    ok_line[VC_REQ]   = shared_need[VC_REQ] == 2'd0 || held[3] >= 6'(shared_need[VC_REQ]) + 6'd3;
   end
 
   assign pool = (held[spend_vc] != '0) ? spend_vc : 2'd3;
