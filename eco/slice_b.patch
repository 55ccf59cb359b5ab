--- a/rtl/slice/opc_slice.sv
+++ b/rtl/slice/opc_slice.sv
@@ -160,6 +160,7 @@
   logic [2:0]        s2_slot;
   logic [4:0]        s2_entry;
   logic              s2_match;
+  logic [4:0]        s2_match_entry;
 
   logic              replay_pending;
   logic              replay_ready;
@@ -186,6 +187,9 @@
   // S1 INPUT CHOICE
   logic [5:0]        s1_set;
   logic              tracker_match;
+  logic              tracker_retry;
+  logic [4:0]        tracker_index;
+  logic              answer_take;
   logic              request_match;
   logic              entry_free;
   logic [4:0]        entry_free_index;
@@ -246,9 +250,11 @@
 
   // ACCEPT OR RETRY
   // Every snoop reserves a forward slot, a tracker entry and a data credit, since S1 cannot
-  // know the outcome. A replay takes the cycle, so an arriving snoop is retried.
-  assign snoop_accept = init_done && !replay_go && snp_in_valid && !tracker_match && !snoop_hazard &&
+  // know the outcome. A replay takes the cycle, so an arriving snoop is retried. A snoop that
+  // matches a write-back is answered from its buffer rows once both rows are written.
+  assign snoop_accept = init_done && !replay_go && snp_in_valid && !tracker_retry && !snoop_hazard &&
                         slot_free && entry_free && data_credit != '0;
+  assign answer_take  = snoop_accept && tracker_match;
   assign snoop_retry  = snp_in_valid && !snoop_accept;
 
   // A request waits while a forward slot holds a tag write, so that write finds S2 empty.
@@ -318,6 +324,10 @@
     end
   end
 
+  always_ff @(posedge core_clk) begin
+    s2_match_entry <= tracker_index;
+  end
+
   // TAG ARRAYS
   logic        tag_read;
   logic [63:0] tag_rdata [4];
@@ -427,6 +437,9 @@
   logic              own_set;
   logic [PRES_W-1:0] ret_bit;
   logic              snoop_error;
+  logic              snoop_answer;
+  logic              s2_snoop_tags;
+  logic              s2_sbe;
   logic              snoop_hit_plain;
   logic              snoop_hit_own;
   logic              snoop_miss;
@@ -449,16 +462,21 @@
   logic              slot_setup;
   logic              slot_release_s2;
 
-  assign squash     = s2_valid && any_sbe && !any_dbe;
+  // An answer from write-back rows does not depend on the tags, so it is not replayed. The
+  // corrected tag entry is still written back.
+  assign s2_sbe     = s2_valid && any_sbe && !any_dbe;
+  assign squash     = s2_sbe && !(s2_snoop && s2_match);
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
@@ -481,6 +499,11 @@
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
@@ -501,7 +524,8 @@
     end
   end
 
-  assign s2_hq_push  = snoop_error || snoop_hit_plain || snoop_hit_own || request_hit_shared || request_hit_unique;
+  assign s2_hq_push  = snoop_answer || snoop_error || snoop_hit_plain || snoop_hit_own ||
+                       request_hit_shared || request_hit_unique;
   assign s2_job      = {s2_kind, s2_addr[5:0], hit_way, s2_rowpair, s2_hdr};
   assign s2_out_push = request_retry || request_hit_unique || request_miss;
 
@@ -512,7 +536,7 @@
   assign entry_arm_presence = s2_snoop ? way_presence[victim_way] : hit_presence;
   assign entry_release_s2   = s2_live && (s2_snoop || s2_unique) && !entry_arm;
   assign slot_setup         = snoop_miss || snoop_hit_own;
-  assign slot_release_s2    = snoop_error || snoop_hit_plain;
+  assign slot_release_s2    = snoop_answer || snoop_error || snoop_hit_plain;
 
   // REPLAY
   always_ff @(posedge core_clk) begin
@@ -568,7 +592,7 @@
     if (s2_valid) begin
       tw_set      <= s2_addr[5:0];
       tw_way      <= (any_sbe || any_dbe) ? error_way : hit_way;
-      tw_syndrome <= squash ? way_syndrome[error_way] : '0;
+      tw_syndrome <= s2_sbe ? way_syndrome[error_way] : '0;
       tw_inject   <= '0;
       tw_touch    <= snoop_hit_plain && !s2_unique || request_hit_shared;
       if (any_dbe) begin
@@ -620,7 +644,7 @@
       csr_ev_stale    <= 1'b0;
       csr_dbe_set_way <= '0;
     end else begin
-      csr_ev_sbe   <= squash;
+      csr_ev_sbe   <= s2_sbe;
       csr_ev_dbe   <= s2_valid && any_dbe;
       csr_ev_stale <= comp_stale;
       if (s2_valid && any_dbe) begin
@@ -661,7 +685,10 @@
   assign a_job   = hq_head_valid ? hq_head : s2_job;
   assign a_ready = hq_head_valid || (s2_hq_push && s2_snoop);
   assign a_grant = a_ready && issue_ok[a_job[JOB_W-1 -: 3]];
-  assign a_maybe = hq_head_valid || (s2_valid && s2_snoop);
+
+  // A snoop taken as an answer holds the lower sources from S1 on, because a write-back's read
+  // that ended in the next cycle would clear the answer's mark on the entry.
+  assign a_maybe = hq_head_valid || (s2_valid && s2_snoop) || answer_take;
 
   // REQUEST OUTPUT QUEUE
   logic             out_head_valid;
@@ -802,7 +829,8 @@
       d2d_out_waiting <= '0;
     end else begin
       d2d_out_waiting[0] <= !hq_head_valid && !adapter_want && (wb_valid || (out_head_valid && !out_head_retry));
-      d2d_out_waiting[1] <= (hq_head_valid ? (hq_head_kind == KIND_ARR_D2D || hq_head_kind == KIND_HDR_D2D) : adapter_want)
+      d2d_out_waiting[1] <= (hq_head_valid ? (hq_head_kind == KIND_ARR_D2D || hq_head_kind == KIND_HDR_D2D ||
+                                              hq_head_kind == KIND_BUF_D2D) : adapter_want)
                             || snoop_behind;
     end
   end
@@ -839,6 +867,9 @@
     .rst_n              (core_rst_n),
     .lookup_addr        (snp_in_addr),
     .lookup_match       (tracker_match),
+    .lookup_retry       (tracker_retry),
+    .lookup_index       (tracker_index),
+    .lookup_take        (answer_take),
     .request_addr       (req_head_addr),
     .request_match      (request_match),
     .free_any           (entry_free),
--- a/rtl/slice/opc_slice_tracker.sv
+++ b/rtl/slice/opc_slice_tracker.sv
@@ -10,6 +10,9 @@
   // LOOKUP AND RESERVATION IN S1
   input  logic [ADDR_W-1:0]   lookup_addr,      // snoop at the pins
   output logic                lookup_match,
+  output logic                lookup_retry,     // a match on an entry whose rows are not written
+  output logic [4:0]          lookup_index,
+  input  logic                lookup_take,      // the snoop is accepted and will read the matched rows
   input  logic [ADDR_W-1:0]   request_addr,     // head of the request queue
   output logic                request_match,
   output logic                free_any,
@@ -80,8 +83,17 @@
   end
 
   assign lookup_match  = |match_vector;
+  assign lookup_retry  = |(match_vector & ~rows_written);
   assign request_match = |request_vector;
 
+  // An address is held by one entry at most
+  always_comb begin
+    lookup_index = '0;
+    for (int e = 0; e < ENTRIES; e++) begin
+      lookup_index |= match_vector[e] ? 5'(e) : '0;
+    end
+  end
+
   // FREE ENTRY
   always_comb begin
     free_any   = 1'b0;
@@ -184,6 +196,9 @@
         if (read_queue && read_queue_index == 5'(e)) begin
           reading[e] <= 1'b1;
         end
+        if (lookup_take && match_vector[e]) begin
+          reading[e] <= 1'b1;
+        end
         if (comp_valid && comp_ok && comp_index == 5'(e)) begin
           completed[e] <= 1'b1;
         end
