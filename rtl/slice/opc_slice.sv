// Owned-line proxy cache slice.
module opc_slice
  import opc_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 8
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,          // synchronous, registered in the top

  // CONFIGURATION
  input  logic [DIE_W-1:0]     csr_die_id,
  input  logic [1:0]           csr_slice_id,        // tied per instance in the top
  input  logic                 csr_inject_sbe,      // one-cycle pulses
  input  logic                 csr_inject_dbe,
  input  logic [EPOCH_W-1:0]   csr_epoch,           // reset epoch, from the top
  output logic                 csr_ready,           // tag initialization done
  output logic                 csr_ev_sbe,
  output logic                 csr_ev_dbe,
  output logic                 csr_ev_stale,
  output logic                 csr_ev_retry,
  output logic [7:0]           csr_dbe_set_way,     // {way, set} of the last double-bit error

  // PEER SNOOPS
  input  logic                 snp_in_valid,
  input  logic                 snp_in_unique,
  input  logic [DIE_W-1:0]     snp_in_src_die,      // home die
  input  logic [DIE_W-1:0]     snp_in_ret_die,      // requesting die
  input  logic [NODE_W-1:0]    snp_in_node,
  input  logic [TXN_W-1:0]     snp_in_txn_id,
  input  logic [ADDR_W-1:0]    snp_in_addr,
  output logic                 snp_retry_valid,
  output logic [DIE_W-1:0]     snp_retry_src_die,
  output logic [NODE_W-1:0]    snp_retry_node,
  output logic [TXN_W-1:0]     snp_retry_txn_id,

  // MESH REQUESTS
  input  logic                 req_in_valid,
  input  logic                 req_in_unique,
  input  logic [NODE_W-1:0]    req_in_node,
  input  logic [TXN_W-1:0]     req_in_txn_id,
  input  logic [ADDR_W-1:0]    req_in_addr,
  output logic                 req_in_crd,

  // RESPONSES: home completions and local snoop responses
  input  logic                 rsp_in_valid,
  input  logic [OP_W-1:0]      rsp_in_op,
  input  logic [TXN_W-1:0]     rsp_in_txn_id,
  input  logic [STATE_W-1:0]   rsp_in_state,

  // DATA: local snoop response beats
  input  logic                 dat_in_valid,
  input  logic [OP_W-1:0]      dat_in_op,
  input  logic [TXN_W-1:0]     dat_in_txn_id,
  input  logic [STATE_W-1:0]   dat_in_state,
  input  logic                 dat_in_beat,
  input  logic [FLIT_W-1:0]    dat_in_data,

  // TO THE ADAPTER
  output logic                 d2d_out_header_valid,
  output logic [1:0]           d2d_out_vc,          // channel of the header
  output logic [D2D_HDR_W-1:0] d2d_out_header,
  output logic                 d2d_out_valid,       // data beats
  output logic [FLIT_W-1:0]    d2d_out_flit,
  output logic [1:0]           d2d_out_waiting,     // a request or a response waits for a start
  input  logic [1:0]           d2d_out_start,       // a request or a response may start this cycle

  // TO THE MESH
  output logic                 mesh_out_valid,
  output logic [1:0]           mesh_out_chan,       // 0 snoop, 1 response, 2 data
  output logic [MESH_DAT_W-1:0] mesh_out_flit,
  output logic [1:0]           mesh_out_waiting,    // a line or a RETRY waits for a start
  input  logic [1:0]           mesh_out_start,      // a line or a RETRY may start this cycle

  // SCAN
  input  logic                 scan_en,
  input  logic [2:0]           scan_in,
  output logic [2:0]           scan_out
);

  localparam logic [2:0] KIND_ARR_D2D  = 3'd0;
  localparam logic [2:0] KIND_ARR_MESH = 3'd1;
  localparam logic [2:0] KIND_ARR_BUF  = 3'd2;
  localparam logic [2:0] KIND_BUF_D2D  = 3'd3;
  localparam logic [2:0] KIND_HDR_D2D  = 3'd4;
  localparam logic [2:0] KIND_HDR_MESH = 3'd5;
  localparam int JOB_W = 3 + 6 + 2 + 5 + D2D_HDR_W;
  localparam int REQ_W = 1 + NODE_W + TXN_W + ADDR_W;
  localparam int OUT_W = 2 + NODE_W + TXN_W + ADDR_W;
  localparam int HIT_QUEUE_DEPTH = 4;   // also the data credits
  localparam int OUT_QUEUE_DEPTH = 4;
  localparam int CREDIT_W = 3;

  logic [NODE_W-1:0] slice_node;
  logic [PRES_W-1:0] own_bit;

  assign slice_node = SLICE_NODE_BASE + NODE_W'(csr_slice_id);
  assign own_bit    = PRES_W'(1) << csr_die_id;

  // TAG INITIALIZATION
  logic       init_done;
  logic [5:0] init_set;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      init_done <= 1'b0;
      init_set  <= '0;
    end else if (!init_done) begin
      init_set <= init_set + 1'b1;
      if (init_set == 6'd63) begin
        init_done <= 1'b1;
      end
    end
  end

  assign csr_ready = init_done;

  // REQUEST QUEUE
  logic              req_head_valid;
  logic [REQ_W-1:0]  req_head;
  logic              req_head_unique;
  logic [NODE_W-1:0] req_head_node;
  logic [TXN_W-1:0]  req_head_txn_id;
  logic [ADDR_W-1:0] req_head_addr;
  logic              req_issue;
  logic [SLICE_REQ_CRD-1:0]       unused_req_valid;
  logic [SLICE_REQ_CRD-1:0]       unused_req_tap;

  opc_slice_fifo #(
    .WIDTH (REQ_W),
    .DEPTH (SLICE_REQ_CRD)
  ) u_request_queue (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .push        (req_in_valid),
    .push_data   ({req_in_unique, req_in_node, req_in_txn_id, req_in_addr}),
    .pop         (req_issue),
    .head_valid  (req_head_valid),
    .head_data   (req_head),
    .entry_valid (unused_req_valid),
    .entry_tap   (unused_req_tap)
  );

  assign {req_head_unique, req_head_node, req_head_txn_id, req_head_addr} = req_head;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      req_in_crd <= 1'b0;
    end else begin
      req_in_crd <= req_issue;
    end
  end

  // PIPELINE REGISTERS
  logic              s2_valid;
  logic              s2_snoop;
  logic              s2_unique;
  logic [DIE_W-1:0]  s2_home;
  logic [DIE_W-1:0]  s2_ret_die;
  logic [NODE_W-1:0] s2_node;
  logic [TXN_W-1:0]  s2_txn_id;
  logic [ADDR_W-1:0] s2_addr;
  logic [2:0]        s2_slot;
  logic [4:0]        s2_entry;
  logic              s2_match;

  logic              replay_pending;
  logic              replay_ready;
  logic              replay_go;
  logic              replay_snoop;
  logic              replay_unique;
  logic [DIE_W-1:0]  replay_home;
  logic [DIE_W-1:0]  replay_ret_die;
  logic [NODE_W-1:0] replay_node;
  logic [TXN_W-1:0]  replay_txn_id;
  logic [ADDR_W-1:0] replay_addr;
  logic [2:0]        replay_slot;
  logic [4:0]        replay_entry;
  logic              replay_match;

  logic              tw_valid;
  logic [5:0]        tw_set;
  logic [1:0]        tw_way;
  logic [42:0]       tw_data;
  logic [5:0]        tw_syndrome;
  logic [6:0]        tw_inject;
  logic              tw_touch;
  logic              tw_drop;             // clears tw_drop_way beside the write of tw_way
  logic [1:0]        tw_drop_way;

  // S1 INPUT CHOICE
  logic [5:0]        s1_set;
  logic              tracker_match;
  logic              request_match;
  logic              entry_free;
  logic [4:0]        entry_free_index;
  logic              slot_free;
  logic [2:0]        slot_free_index;
  logic [CREDIT_W-1:0] data_credit;
  logic [CREDIT_W-1:0] out_credit;
  logic              snoop_accept;
  logic              snoop_retry;
  logic              slot_tag_want;

  assign replay_go      = replay_pending && replay_ready;
  assign s1_set         = replay_go ? replay_addr[5:0] : (snp_in_valid ? snp_in_addr[5:0] : req_head_addr[5:0]);

  // SAME-SET HAZARD
  // The snoop's set and the queued request's set are checked apart, so the choice between
  // them stays off the compare.
  logic [HIT_QUEUE_DEPTH-1:0]      hq_entry_valid;
  logic [FWD_SLOTS-1:0]            slot_busy;
  logic [FWD_SLOTS*6-1:0]          slot_busy_set;
  logic [HIT_QUEUE_DEPTH*6-1:0]    hq_entry_set;
  logic                            snoop_hazard;
  logic                            request_hazard;

  opc_slice_hazard #(
    .QUEUE_DEPTH (HIT_QUEUE_DEPTH)
  ) u_snoop_hazard (
    .set            (snp_in_addr[5:0]),
    .s2_valid       (s2_valid),
    .s2_set         (s2_addr[5:0]),
    .tw_valid       (tw_valid),
    .tw_set         (tw_set),
    .replay_pending (replay_pending),
    .replay_set     (replay_addr[5:0]),
    .queue_valid    (hq_entry_valid),
    .queue_set      (hq_entry_set),
    .slot_busy      (slot_busy),
    .slot_set       (slot_busy_set),
    .hazard         (snoop_hazard)
  );

  opc_slice_hazard #(
    .QUEUE_DEPTH (HIT_QUEUE_DEPTH)
  ) u_request_hazard (
    .set            (req_head_addr[5:0]),
    .s2_valid       (s2_valid),
    .s2_set         (s2_addr[5:0]),
    .tw_valid       (tw_valid),
    .tw_set         (tw_set),
    .replay_pending (replay_pending),
    .replay_set     (replay_addr[5:0]),
    .queue_valid    (hq_entry_valid),
    .queue_set      (hq_entry_set),
    .slot_busy      (slot_busy),
    .slot_set       (slot_busy_set),
    .hazard         (request_hazard)
  );

  // ACCEPT OR RETRY
  // Every snoop reserves a forward slot, a tracker entry and a data credit, since S1 cannot
  // know the outcome. A replay takes the cycle, so an arriving snoop is retried.
  assign snoop_accept = init_done && !replay_go && snp_in_valid && !tracker_match && !snoop_hazard &&
                        slot_free && entry_free && data_credit != '0;
  assign snoop_retry  = snp_in_valid && !snoop_accept;

  // A request waits while a forward slot holds a tag write, so that write finds S2 empty.
  assign req_issue = init_done && !replay_go && !snp_in_valid && req_head_valid && !request_hazard &&
                     data_credit != '0 && out_credit != '0 && (entry_free || !req_head_unique) &&
                     !slot_tag_want;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      snp_retry_valid <= 1'b0;
      csr_ev_retry    <= 1'b0;
    end else begin
      snp_retry_valid <= snoop_retry;
      csr_ev_retry    <= snoop_retry;
    end
  end

  always_ff @(posedge core_clk) begin
    snp_retry_src_die <= snp_in_src_die;
    snp_retry_node    <= snp_in_node;
    snp_retry_txn_id  <= snp_in_txn_id;
  end

  // S2 REGISTER
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= replay_go || snoop_accept || req_issue;
    end
  end

  always_ff @(posedge core_clk) begin
    if (replay_go) begin
      s2_snoop   <= replay_snoop;
      s2_unique  <= replay_unique;
      s2_home    <= replay_home;
      s2_ret_die <= replay_ret_die;
      s2_node    <= replay_node;
      s2_txn_id  <= replay_txn_id;
      s2_addr    <= replay_addr;
      s2_slot    <= replay_slot;
      s2_entry   <= replay_entry;
      s2_match   <= replay_match;
    end else if (snp_in_valid) begin
      s2_snoop   <= 1'b1;
      s2_unique  <= snp_in_unique;
      s2_home    <= snp_in_src_die;
      s2_ret_die <= snp_in_ret_die;
      s2_node    <= snp_in_node;
      s2_txn_id  <= snp_in_txn_id;
      s2_addr    <= snp_in_addr;
      s2_slot    <= slot_free_index;
      s2_entry   <= entry_free_index;
      s2_match   <= tracker_match;
    end else begin
      s2_snoop   <= 1'b0;
      s2_unique  <= req_head_unique;
      s2_home    <= '0;
      s2_ret_die <= '0;
      s2_node    <= req_head_node;
      s2_txn_id  <= req_head_txn_id;
      s2_addr    <= req_head_addr;
      s2_slot    <= '0;
      s2_entry   <= entry_free_index;
      s2_match   <= request_match;
    end
  end

  // TAG ARRAYS
  logic        tag_read;
  logic [63:0] tag_rdata [4];
  logic        tag_write [4];
  logic [5:0]  tag_write_set;
  logic [49:0] tag_write_word;
  logic [49:0] tw_encoded;

  assign tag_read = init_done && (replay_go || snp_in_valid || req_head_valid);

  opc_slice_ecc_write u_ecc_write (
    .data     (tw_data),
    .syndrome (tw_syndrome),
    .word     (tw_encoded)
  );

  assign tag_write_set  = init_done ? tw_set : init_set;
  assign tag_write_word = init_done ? (tw_encoded ^ {tw_inject, 43'd0}) : '0;

  for (genvar w = 0; w < WAYS; w++) begin : g_tag
    logic way_drop;

    assign way_drop     = tw_drop && tw_drop_way == 2'(w);
    assign tag_write[w] = !init_done || (tw_valid && (tw_way == 2'(w) || way_drop));

    opc_rf_64x64 u_tag (
      .clk   (core_clk),
      .ren   (tag_read),
      .raddr (s1_set),
      .rdata (tag_rdata[w]),
      .wen   (tag_write[w]),
      .waddr (tag_write_set),
      .wdata ({14'd0, way_drop ? 50'd0 : tag_write_word})
    );
  end

  // S2 TAG COMPARE AND CHECK
  logic [WAYS-1:0]   way_valid;
  logic [WAYS-1:0]   way_hit;
  logic [WAYS-1:0]   way_sbe;
  logic [WAYS-1:0]   way_dbe;
  logic [5:0]        way_syndrome [WAYS];
  logic [35:0]       way_tag [WAYS];
  logic [PRES_W-1:0] way_presence [WAYS];
  logic              hit;
  logic [1:0]        hit_way;
  logic [PRES_W-1:0] hit_presence;
  logic              any_sbe;
  logic              any_dbe;
  logic [1:0]        error_way;
  logic [1:0]        victim_way;
  logic              victim_owned;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign way_tag[w]      = tag_rdata[w][35:0];
    assign way_presence[w] = tag_rdata[w][42:39];
    assign way_valid[w]    = tag_rdata[w][38:36] == MOESI_O;
    assign way_hit[w]      = way_valid[w] && !way_dbe[w] && way_tag[w] == s2_addr[ADDR_W-1:6];

    opc_slice_ecc_check u_check (
      .word         (tag_rdata[w][49:0]),
      .single_error (way_sbe[w]),
      .double_error (way_dbe[w]),
      .syndrome     (way_syndrome[w])
    );
  end

  assign hit     = |way_hit;
  assign any_sbe = |way_sbe;
  assign any_dbe = |way_dbe;

  always_comb begin
    hit_way      = '0;
    hit_presence = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_hit[w]) begin
        hit_way = 2'(w);
      end
    end
    for (int w = 0; w < WAYS; w++) begin
      hit_presence |= way_hit[w] ? way_presence[w] : '0;
    end
  end

  always_comb begin
    error_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (any_sbe ? way_sbe[w] : way_dbe[w]) begin
        error_way = 2'(w);
      end
    end
  end

  opc_slice_plru u_plru (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .lookup_set   (s2_addr[5:0]),
    .way_valid    (way_valid),
    .victim_way   (victim_way),
    .victim_owned (victim_owned),
    .touch        (tw_valid && tw_touch),
    .touch_set    (tw_set),
    .touch_way    (tw_way)
  );

  // S2 OUTCOME
  logic              squash;
  logic              s2_live;
  logic              s2_request;
  logic              own_set;
  logic [PRES_W-1:0] ret_bit;
  logic              snoop_error;
  logic              snoop_hit_plain;
  logic              snoop_hit_own;
  logic              snoop_miss;
  logic              request_retry;
  logic              request_hit_shared;
  logic              request_hit_unique;
  logic              request_miss;
  logic              s2_tag_write;
  logic              hit_tag_write;
  logic              s2_hq_push;
  logic [JOB_W-1:0]  s2_job;
  d2d_hdr_t          s2_hdr;
  logic [2:0]        s2_kind;
  logic [4:0]        s2_rowpair;
  logic              s2_out_push;
  logic              entry_arm;
  logic              entry_arm_commit;
  logic [ADDR_W-1:0] entry_arm_addr;
  logic [PRES_W-1:0] entry_arm_presence;
  logic              entry_release_s2;
  logic              slot_setup;
  logic              slot_release_s2;

  // A single-bit error is replayed even beside a double-bit error, because the outcome needs
  // every other way's tag corrected. A way with a double-bit error never hits, so a hit on a
  // good way stands, and the error outcomes are left to misses.
  assign squash     = s2_valid && any_sbe;
  assign s2_live    = s2_valid && !squash;
  assign s2_request = !s2_snoop;
  assign own_set    = |(hit_presence & own_bit);
  assign ret_bit    = PRES_W'(1) << s2_ret_die;

  assign snoop_error        = s2_live && s2_snoop && any_dbe && !hit;
  assign snoop_hit_plain    = s2_live && s2_snoop && hit && !(s2_unique && own_set);
  assign snoop_hit_own      = s2_live && s2_snoop && hit && s2_unique && own_set;
  assign snoop_miss         = s2_live && s2_snoop && !any_dbe && !hit;
  assign request_retry      = s2_live && s2_request && s2_match;
  assign request_hit_shared = s2_live && s2_request && !s2_match && hit && !s2_unique;
  assign request_hit_unique = s2_live && s2_request && !s2_match && hit && s2_unique;
  assign request_miss       = s2_live && s2_request && !s2_match && !hit;

  // S2 tag write
  // A hit writes its own way and clears a way with a double-bit error in the same cycle.
  assign hit_tag_write = s2_live && hit && !(s2_request && s2_match);
  assign s2_tag_write  = s2_valid && (any_sbe || any_dbe) || hit_tag_write;

  // Hit queue entry
  always_comb begin
    s2_hdr         = '0;
    s2_hdr.src_die = csr_die_id;
    s2_hdr.tgt_die = s2_home;
    s2_hdr.node    = s2_node;
    s2_hdr.txn_id  = s2_txn_id;
    s2_hdr.addr    = s2_addr;
    s2_kind        = KIND_ARR_D2D;
    s2_rowpair     = s2_entry;
    if (snoop_error) begin
      s2_kind   = KIND_HDR_D2D;
      s2_hdr.op = OP_SNP_RESP_ERR;
    end else if (s2_snoop && !s2_unique) begin
      s2_hdr.op       = OP_SNP_RESP_DATA;
      s2_hdr.state    = ST_SD;
      s2_hdr.presence = hit_presence | ret_bit;
    end else if (s2_snoop && !own_set) begin
      s2_hdr.op       = OP_SNP_RESP_DATA;
      s2_hdr.state    = ST_UD;
      s2_hdr.presence = hit_presence;
    end else if (s2_snoop) begin
      s2_kind    = KIND_ARR_BUF;
      s2_rowpair = {2'b11, s2_slot};
    end else if (!s2_unique) begin
      s2_kind      = KIND_ARR_MESH;
      s2_hdr.op    = OP_COMP_DATA;
      s2_hdr.state = ST_SC;
    end else begin
      s2_kind = KIND_ARR_BUF;
    end
  end

  assign s2_hq_push  = snoop_error || snoop_hit_plain || snoop_hit_own || request_hit_shared || request_hit_unique;
  assign s2_job      = {s2_kind, s2_addr[5:0], hit_way, s2_rowpair, s2_hdr};
  assign s2_out_push = request_retry || request_hit_unique || request_miss;

  // Reservations kept or given back
  assign entry_arm          = (snoop_miss && !s2_unique && victim_owned) || request_hit_unique;
  assign entry_arm_commit   = request_hit_unique;
  assign entry_arm_addr     = s2_snoop ? {way_tag[victim_way], s2_addr[5:0]} : s2_addr;
  assign entry_arm_presence = s2_snoop ? way_presence[victim_way] : hit_presence;
  assign entry_release_s2   = s2_live && (s2_snoop || s2_unique) && !entry_arm;
  assign slot_setup         = snoop_miss || snoop_hit_own;
  assign slot_release_s2    = snoop_error || snoop_hit_plain;

  // REPLAY
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      replay_pending <= 1'b0;
      replay_ready   <= 1'b0;
    end else if (squash) begin
      replay_pending <= 1'b1;
      replay_ready   <= 1'b0;
    end else if (replay_go) begin
      replay_pending <= 1'b0;
      replay_ready   <= 1'b0;
    end else begin
      replay_ready <= replay_pending;
    end
  end

  always_ff @(posedge core_clk) begin
    if (squash) begin
      replay_snoop   <= s2_snoop;
      replay_unique  <= s2_unique;
      replay_home    <= s2_home;
      replay_ret_die <= s2_ret_die;
      replay_node    <= s2_node;
      replay_txn_id  <= s2_txn_id;
      replay_addr    <= s2_addr;
      replay_slot    <= s2_slot;
      replay_entry   <= s2_entry;
      replay_match   <= s2_match;
    end
  end

  // TAG WRITE REGISTER
  logic        slot_tag_grant;
  logic [5:0]  slot_tag_set;
  logic [1:0]  slot_tag_way;
  logic [42:0] slot_tag_word;
  logic        inject_single;
  logic        inject_double;

  // An allocating write waits for a cycle with S2 empty.
  assign slot_tag_grant = slot_tag_want && !s2_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tw_valid <= 1'b0;
    end else begin
      tw_valid <= s2_tag_write || slot_tag_grant;
    end
  end

  always_ff @(posedge core_clk) begin
    if (s2_valid) begin
      tw_set      <= s2_addr[5:0];
      tw_way      <= hit_tag_write ? hit_way : error_way;
      tw_syndrome <= squash ? way_syndrome[error_way] : '0;
      tw_inject   <= '0;
      tw_touch    <= snoop_hit_plain && !s2_unique || request_hit_shared;
      tw_drop     <= hit_tag_write && any_dbe;
      tw_drop_way <= error_way;
      if (squash) begin
        tw_data <= tag_rdata[error_way][42:0];
      end else if (snoop_hit_plain && !s2_unique) begin
        tw_data <= {hit_presence | ret_bit, MOESI_O, s2_addr[ADDR_W-1:6]};
      end else if (request_hit_shared) begin
        tw_data <= {hit_presence | own_bit, MOESI_O, s2_addr[ADDR_W-1:6]};
      end else begin
        tw_data <= '0;
      end
    end else begin
      tw_set      <= slot_tag_set;
      tw_way      <= slot_tag_way;
      tw_syndrome <= '0;
      tw_inject   <= {5'd0, inject_double, inject_single || inject_double};
      tw_touch    <= 1'b1;
      tw_drop     <= 1'b0;
      tw_drop_way <= '0;
      tw_data     <= slot_tag_word;
    end
  end

  // ERROR INJECTION AND EVENTS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      inject_single <= 1'b0;
      inject_double <= 1'b0;
    end else begin
      if (slot_tag_grant) begin
        inject_single <= 1'b0;
        inject_double <= 1'b0;
      end
      if (csr_inject_sbe) begin
        inject_single <= 1'b1;
      end
      if (csr_inject_dbe) begin
        inject_double <= 1'b1;
      end
    end
  end

  logic comp_stale;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      csr_ev_sbe      <= 1'b0;
      csr_ev_dbe      <= 1'b0;
      csr_ev_stale    <= 1'b0;
      csr_dbe_set_way <= '0;
    end else begin
      csr_ev_sbe   <= squash;
      csr_ev_dbe   <= s2_live && any_dbe;
      csr_ev_stale <= comp_stale;
      if (s2_live && any_dbe) begin
        csr_dbe_set_way <= {error_way, s2_addr[5:0]};
      end
    end
  end

  // HIT QUEUE
  logic             a_ready;
  logic             a_maybe;
  logic             a_grant;
  logic             hq_head_valid;
  logic [JOB_W-1:0] hq_head;
  logic [JOB_W-1:0] a_job;
  logic [7:0]       issue_ok;
  logic             request_buf_ok;
  logic             request_hdr_ok;
  logic             retry_ok;

  opc_slice_fifo #(
    .WIDTH (JOB_W),
    .DEPTH (HIT_QUEUE_DEPTH),
    .TAP_LSB (D2D_HDR_W + 7),
    .TAP_W   (6)
  ) u_hit_queue (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .push        (s2_hq_push && !(a_grant && !hq_head_valid)),
    .push_data   (s2_job),
    .pop         (a_grant && hq_head_valid),
    .head_valid  (hq_head_valid),
    .head_data   (hq_head),
    .entry_valid (hq_entry_valid),
    .entry_tap   (hq_entry_set)
  );

  // A snoop hit goes straight from S2 to the data array when the queue is empty.
  assign a_job   = hq_head_valid ? hq_head : s2_job;
  assign a_ready = hq_head_valid || (s2_hq_push && s2_snoop);
  assign a_grant = a_ready && issue_ok[a_job[JOB_W-1 -: 3]];
  assign a_maybe = hq_head_valid || (s2_valid && s2_snoop);

  // REQUEST OUTPUT QUEUE
  logic             out_head_valid;
  logic [OUT_W-1:0] out_head;
  logic             out_head_retry;
  logic             out_head_unique;
  logic [NODE_W-1:0] out_head_node;
  logic [TXN_W-1:0] out_head_txn_id;
  logic [ADDR_W-1:0] out_head_addr;
  logic             d_ready;
  logic             d_grant;
  d2d_hdr_t         d_hdr;
  logic [OUT_QUEUE_DEPTH-1:0]     unused_out_valid;
  logic [OUT_QUEUE_DEPTH-1:0]     unused_out_tap;

  opc_slice_fifo #(
    .WIDTH (OUT_W),
    .DEPTH (OUT_QUEUE_DEPTH)
  ) u_request_out (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .push        (s2_out_push),
    .push_data   ({request_retry || request_hit_unique, s2_unique, s2_node, s2_txn_id, s2_addr}),
    .pop         (d_grant),
    .head_valid  (out_head_valid),
    .head_data   (out_head),
    .entry_valid (unused_out_valid),
    .entry_tap   (unused_out_tap)
  );

  assign {out_head_retry, out_head_unique, out_head_node, out_head_txn_id, out_head_addr} = out_head;

  always_comb begin
    d_hdr         = '0;
    d_hdr.src_die = csr_die_id;
    d_hdr.node    = out_head_node;
    d_hdr.txn_id  = out_head_txn_id;
    if (out_head_retry) begin
      d_hdr.op      = OP_RETRY;
      d_hdr.tgt_die = csr_die_id;
    end else begin
      d_hdr.op      = out_head_unique ? OP_RD_UNIQUE : OP_RD_SHARED;
      d_hdr.tgt_die = out_head_addr[ADDR_W-1 -: DIE_W];
      d_hdr.addr    = out_head_addr;
    end
  end

  assign d_ready = out_head_valid && (out_head_retry ? retry_ok : request_hdr_ok);

  // JOB ARBITRATION
  // Hits first, then forward slots, write-backs and request messages. Lower sources wait
  // whenever S2 holds a snoop, so the late hit result never reaches their grants.
  logic             b_valid;
  logic [2:0]       b_kind;
  logic [5:0]       b_set;
  logic [1:0]       b_way;
  logic [4:0]       b_rowpair;
  d2d_hdr_t         b_hdr;
  logic             b_grant;
  logic             c_ready;
  logic             c_grant;
  logic [4:0]       wb_index;
  d2d_hdr_t         wb_hdr;
  logic             wb_valid;
  logic             job_valid;
  logic [2:0]       job_kind;
  logic [5:0]       job_set;
  logic [1:0]       job_way;
  logic [4:0]       job_rowpair;
  d2d_hdr_t         job_hdr;

  assign b_grant = b_valid && !a_maybe;
  assign c_ready = wb_valid && request_buf_ok;
  assign c_grant = c_ready && !a_maybe && !b_valid;
  assign d_grant = d_ready && !a_maybe && !b_valid && !c_ready;

  always_comb begin
    job_valid = a_grant || b_grant || c_grant || d_grant;
    if (a_grant) begin
      {job_kind, job_set, job_way, job_rowpair, job_hdr} = a_job;
    end else if (b_valid) begin
      job_kind    = b_kind;
      job_set     = b_set;
      job_way     = b_way;
      job_rowpair = b_rowpair;
      job_hdr     = b_hdr;
    end else if (c_ready) begin
      job_kind    = KIND_BUF_D2D;
      job_set     = '0;
      job_way     = '0;
      job_rowpair = wb_index;
      job_hdr     = wb_hdr;
    end else begin
      job_kind    = out_head_retry ? KIND_HDR_MESH : KIND_HDR_D2D;
      job_set     = '0;
      job_way     = '0;
      job_rowpair = '0;
      job_hdr     = d_hdr;
    end
  end

  // CREDITS
  logic data_release;
  logic out_release;

  assign data_release = s2_live && !s2_hq_push;
  assign out_release  = s2_live && s2_request && !s2_out_push;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      data_credit <= CREDIT_W'(HIT_QUEUE_DEPTH);
      out_credit  <= CREDIT_W'(OUT_QUEUE_DEPTH);
    end else begin
      data_credit <= data_credit - CREDIT_W'(snoop_accept || req_issue) + CREDIT_W'(data_release) + CREDIT_W'(a_grant);
      out_credit  <= out_credit - CREDIT_W'(req_issue) + CREDIT_W'(out_release) + CREDIT_W'(d_grant);
    end
  end

  // ADAPTER MESSAGES WAITING
  // The egress permits starts to the slices that ask, and gives a response start on its own
  // for a snoop that reaches S1, so an uncontended hit never waits for it. A slice asks only
  // for the channel of the job that its arbitration would take next, because a start for a
  // job that waits behind a hit would lapse.
  logic adapter_want;
  logic [2:0] hq_head_kind;
  logic snoop_behind;

  // A snoop on the pins behind a queued job or a staged request cannot go straight to the array
  // in the next cycle, so the slice asks for a later start at once rather than from its hit
  // queue. Behind a staged snoop it does not ask, because that snoop's line holds the adapter
  // port for three cycles and an earlier header would only wait in the egress's line store.
  assign snoop_behind = snp_in_valid && (hq_head_valid || (s2_valid && !s2_snoop));

  assign hq_head_kind = hq_head[JOB_W-1 -: 3];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      d2d_out_waiting <= '0;
    end else begin
      d2d_out_waiting[0] <= !hq_head_valid && !adapter_want && (wb_valid || (out_head_valid && !out_head_retry));
      d2d_out_waiting[1] <= (hq_head_valid ? (hq_head_kind == KIND_ARR_D2D || hq_head_kind == KIND_HDR_D2D) : adapter_want)
                            || snoop_behind;
    end
  end

  // MESH MESSAGES WAITING
  // A read hit also gets a line start on its own when it can first leave the hit queue, so
  // these bits matter only for a line or a RETRY held behind other work.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mesh_out_waiting <= '0;
    end else begin
      mesh_out_waiting[0] <= hq_head_valid && hq_head_kind == KIND_ARR_MESH;
      mesh_out_waiting[1] <= out_head_valid && out_head_retry;
    end
  end

  // MESH ANSWERS
  logic rsp_snoop;
  logic rsp_completion;
  logic dat_snoop;
  logic [FWD_SLOTS-1:0] slot_waiting;

  assign rsp_completion = rsp_in_valid && rsp_in_op == OP_COMP_WB;
  // An answer from before a core reset carries another epoch and is dropped.
  assign rsp_snoop      = rsp_in_valid && rsp_in_op == OP_SNP_RESP && rsp_in_txn_id[SLICE_TXN_KIND] &&
                          rsp_in_txn_id[SLICE_TXN_EPOCH_LSB +: EPOCH_W] == csr_epoch &&
                          slot_waiting[rsp_in_txn_id[2:0]];
  assign dat_snoop      = dat_in_valid && dat_in_op == OP_SNP_RESP_DATA && dat_in_txn_id[SLICE_TXN_KIND] &&
                          dat_in_txn_id[SLICE_TXN_EPOCH_LSB +: EPOCH_W] == csr_epoch &&
                          slot_waiting[dat_in_txn_id[2:0]];

  // TRACKER
  logic       rows_done;
  logic [4:0] rows_index;
  logic       read_done;
  logic [4:0] read_index;
  logic       slot_commit;
  logic [4:0] slot_commit_index;
  logic       slot_release_entry;
  logic [4:0] slot_release_entry_index;

  opc_slice_tracker #(
    .ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .lookup_addr        (snp_in_addr),
    .lookup_match       (tracker_match),
    .request_addr       (req_head_addr),
    .request_match      (request_match),
    .free_any           (entry_free),
    .free_index         (entry_free_index),
    .reserve            (snoop_accept || (req_issue && req_head_unique)),
    .arm                (entry_arm),
    .arm_index          (s2_entry),
    .arm_addr           (entry_arm_addr),
    .arm_presence       (entry_arm_presence),
    .arm_commit         (entry_arm_commit),
    .release_s2         (entry_release_s2),
    .release_s2_index   (s2_entry),
    .commit             (slot_commit),
    .commit_index       (slot_commit_index),
    .release_slot       (slot_release_entry),
    .release_slot_index (slot_release_entry_index),
    .rows_done          (rows_done),
    .rows_index         (rows_index),
    .read_queue         (c_grant),
    .read_queue_index   (wb_index),
    .read_done          (read_done),
    .read_index         (read_index),
    .die_id             (csr_die_id),
    .slice_node         (slice_node),
    .epoch              (csr_epoch),
    .wb_valid           (wb_valid),
    .wb_index           (wb_index),
    .wb_hdr             (wb_hdr),
    .wb_grant           (c_grant),
    .comp_valid         (rsp_completion),
    .comp_txn_id        (rsp_in_txn_id),
    .comp_stale         (comp_stale)
  );

  // FORWARD SLOTS
  logic       beat_written;
  logic [2:0] beat_slot;
  logic       beat_index;

  opc_slice_forward u_forward (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .die_id              (csr_die_id),
    .slice_node          (slice_node),
    .epoch               (csr_epoch),
    .free_any            (slot_free),
    .free_index          (slot_free_index),
    .reserve             (snoop_accept),
    .setup               (slot_setup),
    .setup_index         (s2_slot),
    .setup_hit_own       (snoop_hit_own),
    .setup_unique        (s2_unique),
    .setup_home          (s2_home),
    .setup_ret_die       (s2_ret_die),
    .setup_node          (s2_node),
    .setup_txn_id        (s2_txn_id),
    .setup_addr          (s2_addr),
    .setup_presence      (hit_presence),
    .setup_victim_way    (victim_way),
    .setup_victim_owned  (victim_owned),
    .setup_has_entry     (entry_arm),
    .setup_entry         (s2_entry),
    .release_s2          (slot_release_s2),
    .release_s2_index    (s2_slot),
    .rsp_valid           (rsp_snoop),
    .rsp_slot            (rsp_in_txn_id[2:0]),
    .rsp_state           (rsp_in_state),
    .dat_valid           (dat_snoop),
    .dat_slot            (dat_in_txn_id[2:0]),
    .dat_state           (dat_in_state),
    .beat_written        (beat_written),
    .beat_slot           (beat_slot),
    .beat_index          (beat_index),
    .rows_done           (rows_done),
    .rows_index          (rows_index),
    .waiting             (slot_waiting),
    .issue_ok            (issue_ok),
    .job_valid           (b_valid),
    .job_kind            (b_kind),
    .job_set             (b_set),
    .job_way             (b_way),
    .job_rowpair         (b_rowpair),
    .job_hdr             (b_hdr),
    .job_grant           (b_grant),
    .entry_commit        (slot_commit),
    .entry_commit_index  (slot_commit_index),
    .entry_release       (slot_release_entry),
    .entry_release_index (slot_release_entry_index),
    .tag_want            (slot_tag_want),
    .tag_set             (slot_tag_set),
    .tag_way             (slot_tag_way),
    .tag_word            (slot_tag_word),
    .tag_grant           (slot_tag_grant),
    .busy                (slot_busy),
    .busy_set            (slot_busy_set),
    .adapter_want        (adapter_want)
  );

  // DATA PATH AND OUTPUTS
  opc_slice_engine u_engine (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .issue_ok        (issue_ok),
    .job_valid       (job_valid),
    .job_kind        (job_kind),
    .job_set         (job_set),
    .job_way         (job_way),
    .job_rowpair     (job_rowpair),
    .job_hdr         (job_hdr),
    .beat_push       (dat_snoop),
    .beat_push_slot  (dat_in_txn_id[2:0]),
    .beat_push_index (dat_in_beat),
    .beat_push_data  (dat_in_data),
    .beat_written    (beat_written),
    .beat_slot       (beat_slot),
    .beat_index      (beat_index),
    .rows_done       (rows_done),
    .rows_index      (rows_index),
    .read_done       (read_done),
    .read_index      (read_index),
    .d2d_start       (d2d_out_start),
    .mesh_start      (mesh_out_start),
    .request_buf_ok  (request_buf_ok),
    .request_hdr_ok  (request_hdr_ok),
    .retry_ok        (retry_ok),
    .d2d_out_header_valid (d2d_out_header_valid),
    .d2d_out_vc      (d2d_out_vc),
    .d2d_out_header  (d2d_out_header),
    .d2d_out_valid   (d2d_out_valid),
    .d2d_out_flit    (d2d_out_flit),
    .mesh_out_valid  (mesh_out_valid),
    .mesh_out_chan   (mesh_out_chan),
    .mesh_out_flit   (mesh_out_flit)
  );

  // SCAN
  // Chains are stitched after placement, so the ports stay idle here.
  logic unused_scan;

  assign unused_scan = scan_en ^ (^scan_in);
  assign scan_out    = '0;

endmodule
