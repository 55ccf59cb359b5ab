--- a/rtl/slice/opc_slice.sv
+++ b/rtl/slice/opc_slice.sv
@@ -157,6 +157,7 @@
   logic [2:0]        s2_slot;
   logic [4:0]        s2_entry;
   logic              s2_match;
+  logic [4:0]        s2_match_entry;
 
   logic              replay_pending;
   logic              replay_ready;
@@ -183,6 +184,8 @@
   // S1 INPUT CHOICE
   logic [5:0]        s1_set;
   logic              tracker_match;
+  logic              tracker_complete;
+  logic [4:0]        tracker_index;
   logic              request_match;
   logic              entry_free;
   logic [4:0]        entry_free_index;
@@ -245,8 +248,9 @@
   // ACCEPT OR RETRY
   // Every snoop reserves a forward slot, a tracker entry and a data credit, since S1 cannot
   // know the outcome. A replay takes the cycle, so an arriving snoop is retried.
-  assign snoop_accept = init_done && !replay_go && snp_in_valid && !tracker_match && !snoop_hazard &&
-                        slot_free && entry_free && data_credit != '0;
+  // A snoop that matches a write-back with both rows written is answered from those rows.
+  assign snoop_accept = init_done && !replay_go && snp_in_valid && (!tracker_match || tracker_complete) &&
+                        !snoop_hazard && slot_free && entry_free && data_credit != '0;
   assign snoop_retry  = snp_in_valid && !snoop_accept;
 
   // A request waits while a forward slot holds a tag write, so that write finds S2 empty.
@@ -316,6 +320,10 @@
     end
   end
 
+  always_ff @(posedge core_clk) begin
+    s2_match_entry <= tracker_index;
+  end
+
   // TAG ARRAYS
   logic        tag_read;
   logic [63:0] tag_rdata [4];
@@ -425,6 +433,8 @@
   logic              own_set;
   logic [PRES_W-1:0] ret_bit;
   logic              snoop_error;
+  logic              snoop_answer;
+  logic              s2_snoop_tags;
   logic              snoop_hit_plain;
   logic              snoop_hit_own;
   logic              snoop_miss;
@@ -447,16 +457,19 @@
   logic              slot_setup;
   logic              slot_release_s2;
 
-  assign squash     = s2_valid && any_sbe && !any_dbe;
+  // A snoop answered from write-back rows needs no tag, so a tag error is repaired without replay.
+  assign squash     = s2_valid && any_sbe && !any_dbe && !(s2_snoop && s2_match);
   assign s2_live    = s2_valid && !squash;
   assign s2_request = !s2_snoop;
   assign own_set    = |(hit_presence & own_bit);
   assign ret_bit    = PRES_W'(1) << s2_ret_die;
 
-  assign snoop_error        = s2_live && s2_snoop && any_dbe;
-  assign snoop_hit_plain    = s2_live && s2_snoop && !any_dbe && hit && !(s2_unique && own_set);
-  assign snoop_hit_own      = s2_live && s2_snoop && !any_dbe && hit && s2_unique && own_set;
-  assign snoop_miss         = s2_live && s2_snoop && !any_dbe && !hit;
+  assign s2_snoop_tags      = s2_snoop && !s2_match;
+  assign snoop_answer       = s2_live && s2_snoop && s2_match;
+  assign snoop_error        = s2_live && s2_snoop_tags && any_dbe;
+  assign snoop_hit_plain    = s2_live && s2_snoop_tags && !any_dbe && hit && !(s2_unique && own_set);
+  assign snoop_hit_own      = s2_live && s2_snoop_tags && !any_dbe && hit && s2_unique && own_set;
+  assign snoop_miss         = s2_live && s2_snoop_tags && !any_dbe && !hit;
   assign request_retry      = s2_live && s2_request && s2_match;
   assign request_hit_shared = s2_live && s2_request && !s2_match && !any_dbe && hit && !s2_unique;
   assign request_hit_unique = s2_live && s2_request && !s2_match && !any_dbe && hit && s2_unique;
@@ -479,6 +492,11 @@
     if (snoop_error) begin
       s2_kind   = KIND_HDR_D2D;
       s2_hdr.op = OP_SNP_RESP_ERR;
+    end else if (s2_snoop && s2_match) begin
+      s2_kind      = KIND_BUF_D2D;
+      s2_rowpair   = s2_match_entry;
+      s2_hdr.op    = OP_SNP_RESP_DATA;
+      s2_hdr.state = ST_SC;
     end else if (s2_snoop && !s2_unique) begin
       s2_hdr.op       = OP_SNP_RESP_DATA;
       s2_hdr.state    = ST_SD;
@@ -499,7 +517,8 @@
     end
   end
 
-  assign s2_hq_push  = snoop_error || snoop_hit_plain || snoop_hit_own || request_hit_shared || request_hit_unique;
+  assign s2_hq_push  = snoop_answer || snoop_error || snoop_hit_plain || snoop_hit_own ||
+                       request_hit_shared || request_hit_unique;
   assign s2_job      = {s2_kind, s2_addr[5:0], hit_way, s2_rowpair, s2_hdr};
   assign s2_out_push = request_retry || request_hit_unique || request_miss;
 
@@ -510,7 +529,7 @@
   assign entry_arm_presence = s2_snoop ? way_presence[victim_way] : hit_presence;
   assign entry_release_s2   = s2_live && (s2_snoop || s2_unique) && !entry_arm;
   assign slot_setup         = snoop_miss || snoop_hit_own;
-  assign slot_release_s2    = snoop_error || snoop_hit_plain;
+  assign slot_release_s2    = snoop_answer || snoop_error || snoop_hit_plain;
 
   // REPLAY
   always_ff @(posedge core_clk) begin
@@ -618,7 +637,7 @@
       csr_ev_stale    <= 1'b0;
       csr_dbe_set_way <= '0;
     end else begin
-      csr_ev_sbe   <= squash;
+      csr_ev_sbe   <= s2_valid && any_sbe && !any_dbe;
       csr_ev_dbe   <= s2_valid && any_dbe;
       csr_ev_stale <= comp_stale;
       if (s2_valid && any_dbe) begin
@@ -808,6 +827,8 @@
     .rst_n              (core_rst_n),
     .lookup_addr        (snp_in_addr),
     .lookup_match       (tracker_match),
+    .lookup_complete    (tracker_complete),
+    .lookup_index       (tracker_index),
     .request_addr       (req_head_addr),
     .request_match      (request_match),
     .free_any           (entry_free),
@@ -826,8 +847,8 @@
     .release_slot_index (slot_release_entry_index),
     .rows_done          (rows_done),
     .rows_index         (rows_index),
-    .read_queue         (c_grant),
-    .read_queue_index   (wb_index),
+    .read_queue         (c_grant || snoop_answer),
+    .read_queue_index   (snoop_answer ? s2_match_entry : wb_index),
     .read_done          (read_done),
     .read_index         (read_index),
     .die_id             (csr_die_id),
--- a/rtl/slice/opc_slice_tracker.sv
+++ b/rtl/slice/opc_slice_tracker.sv
@@ -10,6 +10,8 @@
   // LOOKUP AND RESERVATION IN S1
   input  logic [ADDR_W-1:0]   lookup_addr,      // snoop at the pins
   output logic                lookup_match,
+  output logic                lookup_complete,  // the matching entry's rows are written and idle
+  output logic [4:0]          lookup_index,
   input  logic [ADDR_W-1:0]   request_addr,     // head of the request queue
   output logic                request_match,
   output logic                free_any,
@@ -80,7 +82,15 @@
     assign request_vector[e] = armed[e] && (line_addr[e] == request_addr);
   end
 
-  assign lookup_match  = |match_vector;
+  assign lookup_match    = |match_vector;
+  assign lookup_complete = |(match_vector & rows_written & ~reading);
+
+  always_comb begin
+    lookup_index = '0;
+    for (int e = 0; e < ENTRIES; e++) begin
+      lookup_index |= match_vector[e] ? 5'(e) : '0;
+    end
+  end
   assign request_match = |request_vector;
 
   // FREE ENTRY
@@ -96,7 +106,7 @@
   end
 
   // WRITE-BACK CHOICE
-  assign send_ready = committed & rows_written & ~sent;
+  assign send_ready = committed & rows_written & ~sent & ~reading;
 
   always_comb begin
     wb_valid = 1'b0;
