// Adapter egress: slice collectors, line store, credit counters and the round-robin sender.
module opc_egress
  import opc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  link_up,
  input  logic [DIE_W-1:0]      die_id,

  // ADAPTER PINS
  output logic                  d2d_tx_flitv,
  output logic [1:0]            d2d_tx_vc,
  output logic [FLIT_W-1:0]     d2d_tx_flit,
  input  logic [3:0]            d2d_tx_crd,

  // SLICE OUTPUTS, AT THE PARTITION PINS
  input  logic [3:0]            slice_valid,
  input  logic [1:0]            slice_vc        [4],
  input  logic [FLIT_W-1:0]     slice_flit      [4],
  output logic [3:0]            slice_crd,
  input  logic [3:0]            retry_valid,
  input  logic [DIE_W-1:0]      retry_src_die   [4],
  input  logic [NODE_W-1:0]     retry_node      [4],
  input  logic [TXN_W-1:0]      retry_txn_id    [4],

  // RESERVATION EVENTS
  output logic [3:0]            snoop_done,         // a snoop answer or retry of the slice has left
  output logic [3:0]            read_forwarded,     // a mesh read of the slice went to its home

  // MESH PASS-THROUGH
  input  logic                  mesh_snp_valid,
  input  mesh_snp_t             mesh_snp,
  output logic                  mesh_snp_pop,
  input  logic                  mesh_rsp_valid,
  input  mesh_rsp_t             mesh_rsp,
  output logic                  mesh_rsp_pop,
  input  logic                  mesh_dat_valid,
  input  mesh_dat_t             mesh_dat,
  output logic                  mesh_dat_sent       // a line has left, two data credits are free
);

  // Sources by index: slice requests 0 to 3, mesh snoops 4, slice snoop answers 5 to 8,
  // retries 9 to 12, mesh responses 13 and mesh data lines 14
  localparam int SOURCES = 15;
  localparam int MESH_HDR_W = OP_W + DIE_W + NODE_W + TXN_W + STATE_W;

  // PARTITION REGISTERS
  logic [3:0]        part_valid;
  logic [1:0]        part_vc    [4];
  logic [FLIT_W-1:0] part_flit  [4];
  logic [3:0]        retry_q;
  logic [20:0]       retry_word [4];
  d2d_hdr_t          part_hdr   [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= '0;
      retry_q    <= '0;
    end else begin
      part_valid <= slice_valid;
      retry_q    <= retry_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      part_vc[s]    <= slice_vc[s];
      part_flit[s]  <= slice_flit[s];
      retry_word[s] <= {retry_src_die[s], retry_node[s], retry_txn_id[s]};
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_part_hdr
    assign part_hdr[s] = part_flit[s][D2D_HDR_W-1:0];
  end

  // CREDIT COUNTERS
  logic [3:0] crd_in;
  logic [2:0] ok_single;
  logic [2:0] ok_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_in <= '0;
    end else begin
      crd_in <= d2d_tx_crd;
    end
  end

  // SLICE COLLECTORS
  logic [1:0]           beats_left  [4];
  logic [3:0]           beat_bypass;
  logic [5:0]           beat_slot   [4];
  logic [3:0]           part_header;
  logic [3:0]           part_beat;
  logic [3:0]           part_data;
  logic [3:0]           part_to_req;
  logic [3:0]           bypass_taken;
  logic [3:0]           req_sent;       // the queue head already left on the bypass
  logic [3:0]           rsp_sent;
  logic [3:0]           req_push;
  logic [3:0]           rsp_push;
  logic [3:0]           req_pop;
  logic [3:0]           rsp_pop;
  logic [3:0]           retry_pop;
  logic [3:0]           reqq_valid;
  logic [3:0]           rspq_valid;
  logic [3:0]           retryq_valid;
  logic [D2D_HDR_W-1:0] reqq_head   [4];
  logic [D2D_HDR_W-1:0] rspq_head   [4];
  logic [20:0]          retryq_head [4];
  logic [1:0]           reqq_write  [4];
  logic [1:0]           rspq_write  [4];
  logic [1:0]           reqq_read   [4];
  logic [1:0]           rspq_read   [4];
  logic [2:0]           reqq_count  [4];
  logic [2:0]           rspq_count  [4];
  logic [2:0]           retryq_count [4];
  logic [1:0]           retryq_write [4];
  logic [1:0]           retryq_read  [4];
  logic [4:0]           skid_valid;
  logic [5:0]           skid_slot   [5];
  logic [FLIT_W-1:0]    skid_beat0  [5];
  logic [FLIT_W-1:0]    skid_beat1  [5];
  logic [4:0]           skid_pop;

  for (genvar s = 0; s < 4; s++) begin : g_collect
    assign part_header[s] = part_valid[s] && beats_left[s] == 2'd0;
    assign part_beat[s]   = part_valid[s] && beats_left[s] != 2'd0;
    assign part_data[s]   = has_data(part_hdr[s].op);
    assign part_to_req[s] = part_vc[s] == VC_REQ;
    assign req_push[s]    = part_header[s] && part_to_req[s];
    assign rsp_push[s]    = part_header[s] && !part_to_req[s];

    assign read_forwarded[s] = part_header[s] && part_to_req[s]
                               && (part_hdr[s].op == OP_RD_SHARED || part_hdr[s].op == OP_RD_UNIQUE);

    // A header always enters its queue, so that the queue write does not wait for the
    // arbiter. When it leaves on the bypass, the entry is dropped in the next cycle.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_sent[s] <= 1'b0;
        rsp_sent[s] <= 1'b0;
      end else begin
        req_sent[s] <= bypass_taken[s] && part_to_req[s];
        rsp_sent[s] <= bypass_taken[s] && !part_to_req[s];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beats_left[s]  <= '0;
        beat_bypass[s] <= 1'b0;
        beat_slot[s]   <= '0;
      end else if (part_header[s] && part_data[s]) begin
        beats_left[s]  <= 2'd2;
        beat_bypass[s] <= bypass_taken[s];
        beat_slot[s]   <= part_to_req[s] ? {1'b0, 2'(s), 1'b1, reqq_write[s]}
                                         : {1'b0, 2'(s), 1'b0, rspq_write[s]};
      end else if (part_beat[s]) begin
        beats_left[s] <= beats_left[s] - 1'b1;
      end
    end

    opc_fifo #(.WIDTH(D2D_HDR_W), .DEPTH(SLICE_D2D_CRD)) u_req_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .push        (req_push[s]),
      .push_data   (part_hdr[s]),
      .pop         (req_pop[s]),
      .head_valid  (reqq_valid[s]),
      .head_data   (reqq_head[s]),
      .write_index (reqq_write[s]),
      .read_index  (reqq_read[s]),
      .count       (reqq_count[s])
    );

    opc_fifo #(.WIDTH(D2D_HDR_W), .DEPTH(4)) u_rsp_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .push        (rsp_push[s]),
      .push_data   (part_hdr[s]),
      .pop         (rsp_pop[s]),
      .head_valid  (rspq_valid[s]),
      .head_data   (rspq_head[s]),
      .write_index (rspq_write[s]),
      .read_index  (rspq_read[s]),
      .count       (rspq_count[s])
    );

    opc_fifo #(.WIDTH(21), .DEPTH(4)) u_retry_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .push        (retry_q[s]),
      .push_data   (retry_word[s]),
      .pop         (retry_pop[s]),
      .head_valid  (retryq_valid[s]),
      .head_data   (retryq_head[s]),
      .write_index (retryq_write[s]),
      .read_index  (retryq_read[s]),
      .count       (retryq_count[s])
    );

    opc_line_skid u_skid (
      .clk        (clk),
      .rst_n      (rst_n),
      .beat_valid (part_beat[s] && !beat_bypass[s]),
      .beat_first (beats_left[s] == 2'd2),
      .beat_slot  (beat_slot[s]),
      .beat_data  (part_flit[s]),
      .pop        (skid_pop[s]),
      .line_valid (skid_valid[s]),
      .line_slot  (skid_slot[s]),
      .line_beat0 (skid_beat0[s]),
      .line_beat1 (skid_beat1[s])
    );
  end

  // MESH DATA COLLECTOR
  logic                  mdat_push;
  logic                  mdat_pop;
  logic                  mdatq_valid;
  logic [MESH_HDR_W-1:0] mdatq_head;
  logic [1:0]            mdatq_write;
  logic [1:0]            mdatq_read;
  logic [2:0]            mdatq_count;

  assign mdat_push = mesh_dat_valid && !mesh_dat.beat;

  opc_fifo #(.WIDTH(MESH_HDR_W), .DEPTH(MESH_RX_CRD_DAT / 2)) u_mdat_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (mdat_push),
    .push_data   ({mesh_dat.op, mesh_dat.tgt_die, mesh_dat.node, mesh_dat.txn_id, mesh_dat.state}),
    .pop         (mdat_pop),
    .head_valid  (mdatq_valid),
    .head_data   (mdatq_head),
    .write_index (mdatq_write),
    .read_index  (mdatq_read),
    .count       (mdatq_count)
  );

  opc_line_skid u_mdat_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .beat_valid (mesh_dat_valid),
    .beat_first (!mesh_dat.beat),
    .beat_slot  ({4'b1000, mdatq_write}),
    .beat_data  (mesh_dat.data),
    .pop        (skid_pop[4]),
    .line_valid (skid_valid[4]),
    .line_slot  (skid_slot[4]),
    .line_beat0 (skid_beat0[4]),
    .line_beat1 (skid_beat1[4])
  );

  // LINE STORE
  // Slot 8s+i holds response i of slice s, slot 8s+4+i its request i, slot 32+i mesh line i.
  logic [4:0]        write_grant;
  logic              write_fire;
  logic [5:0]        write_slot;
  logic [FLIT_W-1:0] write_beat0;
  logic [FLIT_W-1:0] write_beat1;
  logic              read_fire;
  logic [5:0]        read_slot;
  logic [FLIT_W-1:0] bank_rdata [2];
  logic [35:0]       slot_ready;

  opc_rr_arb #(.N(5)) u_write_arb (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (skid_valid),
    .advance (1'b1),
    .grant   (write_grant)
  );

  assign write_fire = skid_valid != '0;
  assign skid_pop   = write_grant;

  always_comb begin
    write_slot  = '0;
    write_beat0 = '0;
    write_beat1 = '0;
    for (int i = 0; i < 5; i++) begin
      if (write_grant[i]) begin
        write_slot  = write_slot | skid_slot[i];
        write_beat0 = write_beat0 | skid_beat0[i];
        write_beat1 = write_beat1 | skid_beat1[i];
      end
    end
  end

  opc_sram_64x256 u_bank0 (
    .clk   (clk),
    .ce    (write_fire || read_fire),
    .we    (write_fire),
    .addr  (write_fire ? write_slot : read_slot),
    .wdata (write_beat0),
    .rdata (bank_rdata[0])
  );

  opc_sram_64x256 u_bank1 (
    .clk   (clk),
    .ce    (write_fire || read_fire),
    .we    (write_fire),
    .addr  (write_fire ? write_slot : read_slot),
    .wdata (write_beat1),
    .rdata (bank_rdata[1])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ready <= '0;
    end else begin
      for (int k = 0; k < 36; k++) begin
        if (write_fire && write_slot == 6'(k)) begin
          slot_ready[k] <= 1'b1;
        end else if (read_fire && read_slot == 6'(k)) begin
          slot_ready[k] <= 1'b0;
        end
      end
    end
  end

  // CANDIDATES
  logic [SOURCES-1:0] cand_valid;
  d2d_hdr_t           cand_hdr    [SOURCES];
  logic [SOURCES-1:0] cand_line;
  logic [SOURCES-1:0] cand_banked;
  logic [5:0]         cand_slot   [SOURCES];
  logic [SOURCES-1:0] eligible;
  logic [1:0]         beats_out;
  logic               port_free;

  assign port_free = beats_out == 2'd0;

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      cand_valid[i]  = 1'b0;
      cand_hdr[i]    = '0;
      cand_banked[i] = 1'b0;
      cand_slot[i]   = '0;
    end

    for (int s = 0; s < 4; s++) begin
      // slice requests
      cand_slot[s] = {1'b0, 2'(s), 1'b1, reqq_read[s]};
      if (reqq_valid[s]) begin
        cand_hdr[s]    = reqq_head[s];
        cand_banked[s] = has_data(cand_hdr[s].op);
        cand_valid[s]  = !req_sent[s] && (!cand_banked[s] || slot_ready[cand_slot[s]]);
      end else begin
        cand_hdr[s]    = part_hdr[s];
        cand_valid[s]  = part_header[s] && part_to_req[s];
      end

      // slice snoop answers
      cand_slot[5 + s] = {1'b0, 2'(s), 1'b0, rspq_read[s]};
      if (rspq_valid[s]) begin
        cand_hdr[5 + s]    = rspq_head[s];
        cand_banked[5 + s] = has_data(cand_hdr[5 + s].op);
        cand_valid[5 + s]  = !rsp_sent[s] && (!cand_banked[5 + s] || slot_ready[cand_slot[5 + s]]);
      end else begin
        cand_hdr[5 + s]    = part_hdr[s];
        cand_valid[5 + s]  = part_header[s] && !part_to_req[s];
      end

      // retries
      cand_valid[9 + s]          = retryq_valid[s];
      cand_hdr[9 + s].op         = OP_RETRY;
      cand_hdr[9 + s].src_die    = die_id;
      cand_hdr[9 + s].tgt_die    = retryq_head[s][20:19];
      cand_hdr[9 + s].node       = retryq_head[s][18:12];
      cand_hdr[9 + s].txn_id     = retryq_head[s][11:0];
    end

    // mesh snoops
    cand_valid[4]          = mesh_snp_valid;
    cand_hdr[4].op         = mesh_snp.op;
    cand_hdr[4].src_die    = die_id;
    cand_hdr[4].tgt_die    = mesh_snp.tgt_die;
    cand_hdr[4].node       = mesh_snp.node;
    cand_hdr[4].txn_id     = mesh_snp.txn_id;
    cand_hdr[4].addr       = mesh_snp.addr;
    cand_hdr[4].ret_die    = mesh_snp.ret_die;

    // mesh responses
    cand_valid[13]         = mesh_rsp_valid;
    cand_hdr[13].op        = mesh_rsp.op;
    cand_hdr[13].src_die   = die_id;
    cand_hdr[13].tgt_die   = mesh_rsp.tgt_die;
    cand_hdr[13].node      = mesh_rsp.node;
    cand_hdr[13].txn_id    = mesh_rsp.txn_id;
    cand_hdr[13].state     = mesh_rsp.state;
    cand_hdr[13].presence  = mesh_rsp.presence;

    // mesh data lines
    cand_slot[14]          = {4'b1000, mdatq_read};
    cand_banked[14]        = 1'b1;
    cand_valid[14]         = mdatq_valid && slot_ready[cand_slot[14]];
    cand_hdr[14].op        = mdatq_head[MESH_HDR_W-1 -: OP_W];
    cand_hdr[14].src_die   = die_id;
    cand_hdr[14].tgt_die   = mdatq_head[TXN_W + NODE_W + STATE_W +: DIE_W];
    cand_hdr[14].node      = mdatq_head[TXN_W + STATE_W +: NODE_W];
    cand_hdr[14].txn_id    = mdatq_head[STATE_W +: TXN_W];
    cand_hdr[14].state     = mdatq_head[STATE_W-1:0];
  end

  // ELIGIBILITY
  // A banked line waits while the bank writer owns the macros.
  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      logic [1:0] vc;
      vc           = (i < 4) ? VC_REQ : (i == 4) ? VC_SNP : VC_RSP;
      cand_line[i] = has_data(cand_hdr[i].op);
      eligible[i]  = cand_valid[i] && link_up && port_free
                     && !(cand_banked[i] && write_fire)
                     && (cand_line[i] ? ok_line[vc] : ok_single[vc]);
    end
  end

  // ARBITRATION
  logic [3:0]         req_grant;
  logic [9:0]         rsp_grant;
  logic [2:0]         chan_request;
  logic [2:0]         chan_grant;
  logic               fire;
  logic [SOURCES-1:0] pick;

  assign chan_request = {eligible[14:5] != '0, eligible[4], eligible[3:0] != '0};
  assign fire         = chan_request != '0;

  opc_rr_arb #(.N(3)) u_chan_arb (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (chan_request),
    .advance (fire),
    .grant   (chan_grant)
  );

  opc_rr_arb #(.N(4)) u_req_arb (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible[3:0]),
    .advance (fire && chan_grant[0]),
    .grant   (req_grant)
  );

  opc_rr_arb #(.N(10)) u_rsp_arb (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible[14:5]),
    .advance (fire && chan_grant[2]),
    .grant   (rsp_grant)
  );

  assign pick = {rsp_grant & {10{chan_grant[2]}}, eligible[4] && chan_grant[1], req_grant & {4{chan_grant[0]}}};

  // SELECTED MESSAGE
  d2d_hdr_t   sel_hdr;
  logic       sel_line;
  logic       sel_banked;
  logic [5:0] sel_slot;
  logic [1:0] sel_vc;
  logic [3:0] sel_bypass;

  always_comb begin
    sel_hdr    = '0;
    sel_line   = 1'b0;
    sel_banked = 1'b0;
    sel_slot   = '0;
    for (int i = 0; i < SOURCES; i++) begin
      if (pick[i]) begin
        sel_hdr    = sel_hdr | cand_hdr[i];
        sel_line   = sel_line | cand_line[i];
        sel_banked = sel_banked | cand_banked[i];
        sel_slot   = sel_slot | cand_slot[i];
      end
    end
    sel_vc = chan_grant[0] ? VC_REQ : chan_grant[1] ? VC_SNP : VC_RSP;
    for (int s = 0; s < 4; s++) begin
      sel_bypass[s] = (pick[s] && !reqq_valid[s]) || (pick[5 + s] && !rspq_valid[s]);
    end
  end

  assign bypass_taken = sel_bypass;
  assign read_fire    = fire && sel_line && sel_banked;
  assign read_slot    = sel_slot;

  for (genvar s = 0; s < 4; s++) begin : g_pops
    assign req_pop[s]    = (pick[s] && reqq_valid[s]) || req_sent[s];
    assign rsp_pop[s]    = (pick[5 + s] && rspq_valid[s]) || rsp_sent[s];
    assign retry_pop[s]  = pick[9 + s];
    assign snoop_done[s] = pick[5 + s] || pick[9 + s];
  end

  assign mesh_snp_pop  = pick[4];
  assign mesh_rsp_pop  = pick[13];
  assign mdat_pop      = pick[14];
  assign mesh_dat_sent = pick[14];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_crd <= '0;
    end else begin
      slice_crd <= pick[3:0];
    end
  end

  // CREDIT UPDATE
  opc_egress_credits u_credits (
    .clk        (clk),
    .rst_n      (rst_n),
    .link_up    (link_up),
    .grant      (crd_in),
    .spend      (fire),
    .spend_vc   (sel_vc),
    .spend_line (sel_line),
    .ok_single  (ok_single),
    .ok_line    (ok_line)
  );

  // SENDER
  logic              beats_banked;
  logic [1:0]        beats_slice;
  logic [1:0]        beats_vc;
  logic [FLIT_W-1:0] hold_beat1;
  logic [FLIT_W-1:0] beat_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_out    <= '0;
      beats_banked <= 1'b0;
      beats_slice  <= '0;
      beats_vc     <= '0;
    end else if (fire && sel_line) begin
      beats_out    <= 2'd2;
      beats_banked <= sel_banked;
      beats_slice  <= {sel_bypass[3] || sel_bypass[2], sel_bypass[3] || sel_bypass[1]};
      beats_vc     <= sel_vc;
    end else if (beats_out != 2'd0) begin
      beats_out <= beats_out - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (beats_banked && beats_out == 2'd2) begin
      hold_beat1 <= bank_rdata[1];
    end
  end

  always_comb begin
    if (beats_banked) begin
      beat_out = (beats_out == 2'd2) ? bank_rdata[0] : hold_beat1;
    end else begin
      beat_out = part_flit[beats_slice];
    end
  end

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2d_tx_flitv <= 1'b0;
      d2d_tx_vc    <= '0;
    end else begin
      d2d_tx_flitv <= fire || beats_out != 2'd0;
      d2d_tx_vc    <= fire ? sel_vc : beats_vc;
    end
  end

  always_ff @(posedge clk) begin
    d2d_tx_flit <= fire ? FLIT_W'(sel_hdr) : beat_out;
  end

  // verilator lint_off UNUSEDSIGNAL
  logic unused;
  assign unused = ^{reqq_count[0], reqq_count[1], reqq_count[2], reqq_count[3],
                    rspq_count[0], rspq_count[1], rspq_count[2], rspq_count[3],
                    retryq_count[0], retryq_count[1], retryq_count[2], retryq_count[3],
                    retryq_write[0], retryq_write[1], retryq_write[2], retryq_write[3],
                    retryq_read[0], retryq_read[1], retryq_read[2], retryq_read[3],
                    mdatq_count, mesh_snp.src_die, mesh_rsp.src_die, mesh_dat.src_die};
  // verilator lint_on UNUSEDSIGNAL

endmodule
