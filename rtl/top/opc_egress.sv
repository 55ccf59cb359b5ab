// Adapter egress: slice collectors, line store, credit counters and the round-robin sender.
module opc_egress
  import opc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  checks_en,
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

  // Sources by index: slice requests 0 to 3, mesh snoops 4, slice answers 5 to 8,
  // mesh responses 9 and mesh data lines 10
  localparam int SOURCES    = 11;
  localparam int MESH_HDR_W = OP_W + DIE_W + NODE_W + TXN_W + STATE_W;
  localparam int ENTRY_W    = OP_W + DIE_W + NODE_W + TXN_W + ADDR_W + STATE_W + PRES_W;
  localparam int ANSWER_W   = $clog2(SLICE_SNP_OPEN);
  localparam int ANSWER_C_W = $clog2(SLICE_SNP_OPEN + 1);

  // Queued slice headers leave out src_die, which is die_id, and ret_die, which is 0
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [ENTRY_W-1:0] pack(input d2d_hdr_t h);
    return {h.op, h.tgt_die, h.node, h.txn_id, h.addr, h.state, h.presence};
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  function automatic d2d_hdr_t unpack(input logic [ENTRY_W-1:0] e, input logic [DIE_W-1:0] src);
    d2d_hdr_t h;
    h         = '0;
    h.src_die = src;
    {h.op, h.tgt_die, h.node, h.txn_id, h.addr, h.state, h.presence} = e;
    return h;
  endfunction

  // LINE SLOTS
  // Slot 16s+i holds answer i of slice s (i up to 8), 16s+12+i its request i, 16m+9 mesh line m.
  function automatic logic slot_used(input int k);
    return (k % 16) <= SLICE_SNP_OPEN - 1 || (k % 16) == 9 || (k % 16) >= 12;
  endfunction

  // PARTITION REGISTERS
  logic [3:0]        part_valid;
  logic [1:0]        part_vc    [4];
  logic [FLIT_W-1:0] part_flit  [4];
  logic [3:0]        retry_q;
  logic [20:0]       retry_word [4];
  d2d_hdr_t          retry_hdr  [4];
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
      part_vc[s]   <= slice_vc[s];
      part_flit[s]  <= slice_flit[s];
      retry_word[s] <= {retry_src_die[s], retry_node[s], retry_txn_id[s]};
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_part_hdr
    assign part_hdr[s] = part_flit[s][D2D_HDR_W-1:0];

    always_comb begin
      retry_hdr[s]         = '0;
      retry_hdr[s].op      = OP_RETRY;
      retry_hdr[s].tgt_die = retry_word[s][20:19];
      retry_hdr[s].node    = retry_word[s][18:12];
      retry_hdr[s].txn_id  = retry_word[s][11:0];
    end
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
  // Answers and retries of a slice share one queue, so they leave in the order they came.
  logic [1:0]           beats_left  [4];
  logic [3:0]           beat_bypass;
  logic [5:0]           beat_slot   [4];
  logic [3:0]           part_header;
  logic [3:0]           part_beat;
  logic [3:0]           part_data;
  logic [3:0]           part_to_req;
  logic [3:0]           bypass_taken;
  logic [3:0]           req_sent;       // the queue head already left on the bypass
  logic [3:0]           ans_sent;
  logic [3:0]           req_push;
  logic [3:0]           ans_push;
  logic [3:0]           req_pop;
  logic [3:0]           ans_pop;
  logic [3:0]           reqq_valid;
  logic [3:0]           ansq_valid;
  logic [ENTRY_W-1:0]   reqq_head   [4];
  logic [ENTRY_W-1:0]   ansq_head   [4];
  logic [1:0]           reqq_write  [4];
  logic [1:0]           reqq_read   [4];
  logic [2:0]           reqq_count  [4];
  logic [ANSWER_W-1:0]  ansq_write  [4];
  logic [ANSWER_W-1:0]  ansq_read   [4];
  logic [ANSWER_C_W-1:0] ansq_count [4];
  logic                 stage_request [5][2];
  logic [5:0]           stage_slot    [5][2];
  logic [FLIT_W-1:0]    stage_data    [5][2];
  logic                 stage_grant   [5][2];
  logic                 stage_urgent  [5][2];
  logic                 stage_held    [5][2];
  logic                 stage_fresh   [5][2];

  for (genvar s = 0; s < 4; s++) begin : g_collect
    assign part_header[s] = part_valid[s] && beats_left[s] == 2'd0;
    assign part_beat[s]   = part_valid[s] && beats_left[s] != 2'd0;
    assign part_data[s]   = has_data(part_hdr[s].op);
    assign part_to_req[s] = part_vc[s] == VC_REQ;
    assign req_push[s]    = part_header[s] && part_to_req[s];
    assign ans_push[s]    = part_header[s] && !part_to_req[s];

    assign read_forwarded[s] = part_header[s] && part_to_req[s]
                               && (part_hdr[s].op == OP_RD_SHARED || part_hdr[s].op == OP_RD_UNIQUE);

    // A header always enters its queue, so that the queue write does not wait for the
    // arbiter. When it leaves on the bypass, the entry is dropped in the next cycle.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_sent[s] <= 1'b0;
        ans_sent[s] <= 1'b0;
      end else begin
        req_sent[s] <= bypass_taken[s] && part_to_req[s];
        ans_sent[s] <= bypass_taken[s] && !part_to_req[s];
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
        beat_slot[s]   <= part_to_req[s] ? {2'(s), 2'b11, reqq_write[s]} : {2'(s), 4'(ansq_write[s])};
      end else if (part_beat[s]) begin
        beats_left[s] <= beats_left[s] - 1'b1;
      end
    end

    opc_fifo #(.WIDTH(ENTRY_W), .DEPTH(SLICE_D2D_CRD)) u_req_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .push        (req_push[s]),
      .push_data   (pack(part_hdr[s])),
      .pop         (req_pop[s]),
      .head_valid  (reqq_valid[s]),
      .head_data   (reqq_head[s]),
      .write_index (reqq_write[s]),
      .read_index  (reqq_read[s]),
      .count       (reqq_count[s])
    );

    opc_pair_fifo #(.WIDTH(ENTRY_W), .DEPTH(SLICE_SNP_OPEN)) u_answer_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .checks_en   (checks_en),
      .push_first  (ans_push[s]),
      .first_data  (pack(part_hdr[s])),
      .push_second (retry_q[s]),
      .second_data (pack(retry_hdr[s])),
      .pop         (ans_pop[s]),
      .head_valid  (ansq_valid[s]),
      .head_data   (ansq_head[s]),
      .first_index (ansq_write[s]),
      .read_index  (ansq_read[s]),
      .count       (ansq_count[s])
    );

    for (genvar b = 0; b < 2; b++) begin : g_stage
      assign stage_fresh[s][b] = part_beat[s] && !beat_bypass[s] && beats_left[s] == 2'(2 - b);

      opc_beat_stage u_stage (
        .clk          (clk),
        .rst_n        (rst_n),
        .checks_en    (checks_en),
        .in_valid     (stage_fresh[s][b]),
        .in_slot      (beat_slot[s]),
        .in_data      (part_flit[s]),
        .grant        (stage_grant[s][b]),
        .request      (stage_request[s][b]),
        .urgent       (stage_urgent[s][b]),
        .occupied     (stage_held[s][b]),
        .out_slot     (stage_slot[s][b]),
        .out_data     (stage_data[s][b])
      );
    end
  end

  // MESH DATA COLLECTOR
  // Mesh lines arrive one beat a cycle and take the banks only when no slice wants them,
  // so each bank has a two-beat queue for them.
  logic                  mdat_push;
  logic                  mdat_pop;
  logic                  mdatq_valid;
  logic [MESH_HDR_W-1:0] mdatq_head;
  logic [1:0]            mdatq_write;
  logic [1:0]            mdatq_read;
  logic [2:0]            mdatq_count;
  logic [5:0]            mesh_slot;
  logic [5:0]            mesh_beat_slot;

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

  always_ff @(posedge clk) begin
    if (mdat_push) begin
      mesh_slot <= {mdatq_write, 4'd9};
    end
  end

  assign mesh_beat_slot = mesh_dat.beat ? mesh_slot : {mdatq_write, 4'd9};

  for (genvar b = 0; b < 2; b++) begin : g_mesh_stage
    logic       push;
    logic [1:0] count;
    logic       unused_write;
    logic       unused_read;

    assign push = mesh_dat_valid && mesh_dat.beat == 1'(b);

    opc_fifo #(.WIDTH(6 + FLIT_W), .DEPTH(2), .WRITE_THROUGH(1'b1)) u_stage (
      .clk         (clk),
      .rst_n       (rst_n),
      .push        (push),
      .push_data   ({mesh_beat_slot, mesh_dat.data}),
      .pop         (stage_grant[4][b]),
      .head_valid  (stage_request[4][b]),
      .head_data   ({stage_slot[4][b], stage_data[4][b]}),
      .write_index (unused_write),
      .read_index  (unused_read),
      .count       (count)
    );

    assign stage_urgent[4][b] = push && count == 2'd2;
    assign stage_held[4][b]   = count != 2'd0;
    assign stage_fresh[4][b]  = push;

    always_ff @(posedge clk) begin
      if (checks_en) begin
        assert (!(push && count == 2'd2 && !stage_grant[4][b])) else $error("mesh beat stage overflow");
      end
    end
  end

  // LINE STORE
  // Each bank has its own writer: slices in round robin, then the mesh. A line is read from
  // both banks at once and goes ahead of the writes of its cycle when that is safe.
  logic [3:0]        slice_grant [2];
  logic              write_fire  [2];
  logic [5:0]        write_slot  [2];
  logic [FLIT_W-1:0] write_data  [2];
  logic              read_fire;
  logic [5:0]        read_slot;
  logic              bank_busy;
  logic              write_hold;
  logic [FLIT_W-1:0] bank_rdata  [2];
  logic [63:0]       have        [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [3:0] slice_request;
    logic [3:0] slice_urgent;
    logic [3:0] slice_held;
    logic [3:0] slice_choice;
    logic       mesh_first;

    // Oldest beats first: a stage that must empty this cycle, then held beats, then new ones
    for (genvar s = 0; s < 4; s++) begin : g_class
      assign slice_request[s] = stage_request[s][b];
      assign slice_urgent[s]  = stage_urgent[s][b];
      assign slice_held[s]    = stage_held[s][b];
    end

    assign mesh_first   = stage_urgent[4][b] && slice_urgent == '0;
    assign slice_choice = slice_urgent != '0 ? slice_urgent : slice_held != '0 ? slice_held : slice_request;

    opc_rr_arb #(.N(4)) u_write_arb (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (slice_choice),
      .advance (!write_hold && !mesh_first),
      .grant   (slice_grant[b])
    );

    always_comb begin
      for (int s = 0; s < 4; s++) begin
        stage_grant[s][b] = slice_grant[b][s] && !write_hold && !mesh_first;
      end
      stage_grant[4][b] = stage_request[4][b] && (mesh_first || slice_request == '0) && !write_hold;
      write_fire[b]     = (stage_request[4][b] || slice_request != '0) && !write_hold;
      write_slot[b]     = '0;
      write_data[b]     = '0;
      for (int i = 0; i < 5; i++) begin
        if (stage_grant[i][b]) begin
          write_slot[b] = write_slot[b] | stage_slot[i][b];
          write_data[b] = write_data[b] | stage_data[i][b];
        end
      end
    end

    opc_sram_64x256 u_bank (
      .clk   (clk),
      .ce    (write_fire[b] || read_fire),
      .we    (write_fire[b]),
      .addr  (write_fire[b] ? write_slot[b] : read_slot),
      .wdata (write_data[b]),
      .rdata (bank_rdata[b])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        have[b] <= '0;
      end else begin
        for (int k = 0; k < 64; k++) begin
          if (!slot_used(k)) begin
            have[b][k] <= 1'b0;
          end else if (write_fire[b] && write_slot[b] == 6'(k)) begin
            have[b][k] <= 1'b1;
          end else if (read_fire && read_slot == 6'(k)) begin
            have[b][k] <= 1'b0;
          end
        end
      end
    end
  end

  // A read may hold back the writes of its cycle while no stage must empty and each bank
  // has at most two beats waiting, which then still reach their bank in time.
  always_comb begin
    logic       any_urgent;
    logic       any_write;
    logic [2:0] waiting [2];
    any_urgent = 1'b0;
    any_write  = 1'b0;
    waiting[0] = '0;
    waiting[1] = '0;
    for (int i = 0; i < 5; i++) begin
      for (int b = 0; b < 2; b++) begin
        any_urgent = any_urgent || stage_urgent[i][b];
        any_write  = any_write || stage_request[i][b];
        waiting[b] = waiting[b] + 3'(stage_held[i][b]) + 3'(stage_fresh[i][b]);
      end
    end
    bank_busy = any_write && (any_urgent || waiting[0] > 3'd2 || waiting[1] > 3'd2);
  end

  assign write_hold = read_fire;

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
      cand_slot[s] = {2'(s), 2'b11, reqq_read[s]};
      if (reqq_valid[s]) begin
        cand_hdr[s]    = unpack(reqq_head[s], die_id);
        cand_banked[s] = has_data(cand_hdr[s].op);
        cand_valid[s]  = !req_sent[s] && (!cand_banked[s] || (have[0][cand_slot[s]] && have[1][cand_slot[s]]));
      end else begin
        cand_hdr[s]    = part_hdr[s];
        cand_valid[s]  = part_header[s] && part_to_req[s];
      end

      // slice answers and retries
      cand_slot[5 + s] = {2'(s), 4'(ansq_read[s])};
      if (ansq_valid[s]) begin
        cand_hdr[5 + s]    = unpack(ansq_head[s], die_id);
        cand_banked[5 + s] = has_data(cand_hdr[5 + s].op);
        cand_valid[5 + s]  = !ans_sent[s]
                             && (!cand_banked[5 + s] || (have[0][cand_slot[5 + s]] && have[1][cand_slot[5 + s]]));
      end else begin
        cand_hdr[5 + s]    = part_hdr[s];
        cand_valid[5 + s]  = part_header[s] && !part_to_req[s];
      end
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
    cand_valid[9]          = mesh_rsp_valid;
    cand_hdr[9].op         = mesh_rsp.op;
    cand_hdr[9].src_die    = die_id;
    cand_hdr[9].tgt_die    = mesh_rsp.tgt_die;
    cand_hdr[9].node       = mesh_rsp.node;
    cand_hdr[9].txn_id     = mesh_rsp.txn_id;
    cand_hdr[9].state      = mesh_rsp.state;
    cand_hdr[9].presence   = mesh_rsp.presence;

    // mesh data lines
    cand_slot[10]          = {mdatq_read, 4'd9};
    cand_banked[10]        = 1'b1;
    cand_valid[10]         = mdatq_valid && have[0][cand_slot[10]] && have[1][cand_slot[10]];
    cand_hdr[10].op        = mdatq_head[MESH_HDR_W-1 -: OP_W];
    cand_hdr[10].src_die   = die_id;
    cand_hdr[10].tgt_die   = mdatq_head[TXN_W + NODE_W + STATE_W +: DIE_W];
    cand_hdr[10].node      = mdatq_head[TXN_W + STATE_W +: NODE_W];
    cand_hdr[10].txn_id    = mdatq_head[STATE_W +: TXN_W];
    cand_hdr[10].state     = mdatq_head[STATE_W-1:0];
  end

  // ELIGIBILITY
  // A banked line waits while the bank writer owns the macros.
  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      logic [1:0] vc;
      vc           = (i < 4) ? VC_REQ : (i == 4) ? VC_SNP : VC_RSP;
      cand_line[i] = has_data(cand_hdr[i].op);
      eligible[i]  = cand_valid[i] && link_up && port_free
                     && !(cand_banked[i] && bank_busy)
                     && (cand_line[i] ? ok_line[vc] : ok_single[vc]);
    end
  end

  // ARBITRATION
  logic [3:0]         req_grant;
  logic [5:0]         rsp_grant;
  logic [2:0]         chan_request;
  logic [2:0]         chan_grant;
  logic               fire;
  logic [SOURCES-1:0] pick;

  assign chan_request = {eligible[10:5] != '0, eligible[4], eligible[3:0] != '0};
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

  opc_rr_arb #(.N(6)) u_rsp_arb (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible[10:5]),
    .advance (fire && chan_grant[2]),
    .grant   (rsp_grant)
  );

  assign pick = {rsp_grant & {6{chan_grant[2]}}, eligible[4] && chan_grant[1], req_grant & {4{chan_grant[0]}}};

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
      sel_bypass[s] = (pick[s] && !reqq_valid[s]) || (pick[5 + s] && !ansq_valid[s]);
    end
  end

  assign bypass_taken = sel_bypass;
  assign read_fire    = fire && sel_line && sel_banked;
  assign read_slot    = sel_slot;

  for (genvar s = 0; s < 4; s++) begin : g_pops
    assign req_pop[s]    = (pick[s] && reqq_valid[s]) || req_sent[s];
    assign ans_pop[s]    = (pick[5 + s] && ansq_valid[s]) || ans_sent[s];
    assign snoop_done[s] = pick[5 + s];
  end

  assign mesh_snp_pop  = pick[4];
  assign mesh_rsp_pop  = pick[9];
  assign mdat_pop      = pick[10];
  assign mesh_dat_sent = pick[10];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_crd <= '0;
    end else begin
      slice_crd <= pick[3:0];
    end
  end

  // CREDIT UPDATE
  logic [1:0] flit_vc;
  logic [1:0] beats_vc;

  assign flit_vc = fire ? sel_vc : beats_vc;

  opc_egress_credits u_credits (
    .clk       (clk),
    .rst_n     (rst_n),
    .link_up   (link_up),
    .grant     (crd_in),
    .spend     (fire || beats_out != 2'd0),
    .spend_vc  (flit_vc),
    .ok_single (ok_single),
    .ok_line   (ok_line)
  );

  // SENDER
  logic              beats_banked;
  logic [1:0]        beats_slice;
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
                    ansq_count[0], ansq_count[1], ansq_count[2], ansq_count[3],
                    mdatq_count, mesh_snp.src_die, mesh_rsp.src_die, mesh_dat.src_die};
  // verilator lint_on UNUSEDSIGNAL

endmodule
