// Adapter ingress: header queues per channel, the ingress beat queue and credit grants.
module opc_ingress
  import opc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  link_up,

  // ADAPTER PINS
  input  logic                  d2d_rx_flitv,
  input  logic [1:0]            d2d_rx_vc,
  input  logic [FLIT_W-1:0]     d2d_rx_flit,
  output logic [3:0]            d2d_rx_crd,

  // PEER SNOOPS, TO THE SLICES
  output logic                  snp_valid,
  output logic                  snp_unique,
  output logic [DIE_W-1:0]      snp_src_die,
  output logic [DIE_W-1:0]      snp_ret_die,
  output logic [NODE_W-1:0]     snp_node,
  output logic [TXN_W-1:0]      snp_txn_id,
  output logic [ADDR_W-1:0]     snp_addr,
  input  logic                  snp_pop,

  // REQUESTS, TO THE MESH
  output logic                  req_valid,
  output mesh_req_t             req_flit,
  input  logic                  req_pop,

  // RESPONSES WITHOUT DATA, TO A SLICE OR THE MESH
  output logic                  rsp_valid,
  output mesh_rsp_t             rsp_flit,
  input  logic                  rsp_pop,

  // DATA LINES, TO THE MESH
  output logic                  dat_valid,          // a header and both beats are ready
  output mesh_dat_t             dat_flit,           // fields of the line and its head beat
  input  logic                  dat_pop,            // one beat has gone

  output logic                  proto_event
);

  localparam int SNP_W  = 1 + 2 * DIE_W + NODE_W + TXN_W + ADDR_W;
  localparam int DESC_W = OP_W + 2 * DIE_W + NODE_W + TXN_W + STATE_W;

  // A data message gives back the credits of its header and both beats as its header arrives
  // while no more than these many headers and beats are held without a credit behind them;
  // the queues have room for them.
  localparam int EARLY_HEADERS = 4;
  localparam int EARLY_BEATS   = 8;
  localparam int REQ_DEPTH     = D2D_RX_CRD_REQ + D2D_RX_CRD_SHARED + EARLY_HEADERS;
  localparam int LINE_DEPTH    = (D2D_RX_CRD_REQ + D2D_RX_CRD_RSP + D2D_RX_CRD_SHARED + EARLY_HEADERS
                                  + EARLY_BEATS) / 2;

  logic [1:0] beats_left;

  // PORT REGISTERS
  logic              rx_valid;
  logic [1:0]        rx_vc;
  logic [FLIT_W-1:0] rx_flit;
  d2d_hdr_t          rx_hdr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= d2d_rx_flitv;
    end
  end

  always_ff @(posedge clk) begin
    rx_vc   <= d2d_rx_vc;
    rx_flit <= d2d_rx_flit;
  end

  assign rx_hdr = rx_flit[D2D_HDR_W-1:0];

  // POOL MIRROR
  // The adapter takes every credit of a message when it starts it, from the message's channel
  // pool while that holds one, else from the shared pool. It can use a grant from the cycle
  // after the grant is on the pins, so the mirror counts a grant two cycles after driving it,
  // which is when a flit sent on it arrives here. The pools of a message's beats are therefore
  // fixed at its header, from the count then, since a grant counted between the header and a
  // beat came too late for the message.
  logic [5:0] held [4];
  logic [3:0] crd_seen;
  logic       accept;
  logic [5:0] own_held;
  logic [1:0] header_pool;
  logic [3:0] beat_pools;            // pools of the beats still due, the next in bits 1:0
  logic [1:0] pool;

  assign accept      = rx_valid && link_up;
  assign own_held    = (rx_vc == 2'd3) ? 6'd0 : held[rx_vc];
  assign header_pool = (own_held != '0) ? rx_vc : 2'd3;
  assign pool        = (beats_left != 2'd0) ? beat_pools[1:0] : header_pool;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_seen <= '0;
    end else begin
      crd_seen <= d2d_rx_crd;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      for (int p = 0; p < 4; p++) begin
        held[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        held[p] <= held[p] + 6'(crd_seen[p]) - 6'(accept && pool == 2'(p));
      end
    end
  end

  // MESSAGE PARSING
  logic       beats_kept;
  logic       header;
  logic       slice_node;
  logic       to_req;
  logic       to_snp;
  logic       to_rsp;
  logic       to_dat;
  logic       drop;
  logic       keep_beat;
  logic       drop_beat;
  logic       early_header;          // a data message's header, its three credits freed as it arrives
  logic       early_beat;            // a beat whose credit its header freed
  logic       beats_early;
  logic [1:0] early_beat_pools [2];
  logic [2:0] headers_ahead;
  logic [3:0] beats_ahead;

  assign header     = accept && beats_left == 2'd0;
  assign slice_node = rx_hdr.node[NODE_W-1:2] == SLICE_NODE_BASE[NODE_W-1:2];

  always_comb begin
    to_req = 1'b0;
    to_snp = 1'b0;
    to_rsp = 1'b0;
    to_dat = 1'b0;
    case (rx_vc)
      VC_REQ: begin
        to_req = rx_hdr.op == OP_RD_SHARED || rx_hdr.op == OP_RD_UNIQUE;
        to_dat = rx_hdr.op == OP_WB_FULL;
      end
      VC_SNP: begin
        to_snp = rx_hdr.op == OP_SNP_SHARED || rx_hdr.op == OP_SNP_UNIQUE;
      end
      VC_RSP: begin
        to_rsp = rx_hdr.op == OP_COMP_WB
                 || (!slice_node && (rx_hdr.op == OP_SNP_RESP || rx_hdr.op == OP_SNP_RESP_ERR
                                     || rx_hdr.op == OP_RETRY));
        to_dat = !slice_node && (rx_hdr.op == OP_COMP_DATA || rx_hdr.op == OP_SNP_RESP_DATA);
      end
      default: begin
      end
    endcase
  end

  assign drop        = header && !(to_req || to_snp || to_rsp || to_dat);
  assign proto_event = drop;
  assign keep_beat   = accept && beats_left != 2'd0 && beats_kept;
  assign drop_beat   = accept && beats_left != 2'd0 && !beats_kept;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      beats_left <= '0;
      beats_kept <= 1'b0;
    end else if (header && has_data(rx_hdr.op)) begin
      beats_left <= 2'd2;
      beats_kept <= to_dat;
    end else if (accept && beats_left != 2'd0) begin
      beats_left <= beats_left - 1'b1;
    end
  end

  assign early_beat_pools[0] = (own_held > 6'd1) ? rx_vc : 2'd3;
  assign early_beat_pools[1] = (own_held > 6'd2) ? rx_vc : 2'd3;

  always_ff @(posedge clk) begin
    if (header) begin
      beat_pools <= {early_beat_pools[1], early_beat_pools[0]};
    end else if (accept) begin
      beat_pools <= {2'd3, beat_pools[3:2]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      beats_early <= 1'b0;
    end else if (header) begin
      beats_early <= early_header;
    end
  end

  // LINE HEADERS
  // A data message's header is queued only when its last beat is kept, a write-back's on both
  // the request and the line queues. A message that a link drop cuts after beat 0 queues a
  // line entry that only discards that beat, so that it leaves neither a header nor half a
  // line behind.
  logic [ADDR_W-1:0]  line_addr;
  logic [TXN_W-1:0]   line_txn_id;
  logic [NODE_W-1:0]  line_node;
  logic [DIE_W-1:0]   line_tgt_die;
  logic [DIE_W-1:0]   line_src_die;
  logic [OP_W-1:0]    line_op;
  logic [STATE_W-1:0] line_state;
  logic [1:0]         line_pool;
  logic               line_early;
  logic               line_rsp;
  logic               line_end;
  logic               line_cut;

  always_ff @(posedge clk) begin
    if (header && to_dat) begin
      line_addr    <= rx_hdr.addr;
      line_txn_id  <= rx_hdr.txn_id;
      line_node    <= rx_hdr.node;
      line_tgt_die <= rx_hdr.tgt_die;
      line_src_die <= rx_hdr.src_die;
      line_op      <= (rx_vc == VC_REQ) ? OP_WB_DATA : rx_hdr.op;
      line_state   <= (rx_vc == VC_REQ) ? 3'd0 : rx_hdr.state;
      line_pool    <= pool;
      line_early   <= early_header;
      line_rsp     <= rx_vc == VC_RSP;
    end
  end

  assign line_end = keep_beat && beats_left == 2'd1;
  assign line_cut = !link_up && beats_kept && beats_left == 2'd1;

  // HEADER QUEUES
  logic [1:0]        req_pool;
  logic              req_early;
  logic [1:0]        snp_pool;
  logic [1:0]        rsp_pool;
  logic [SNP_W-1:0]  snp_word;
  logic              req_head_valid;
  logic              rsp_head_valid;
  logic              snp_head_valid;
  logic [4:0]        req_count;
  logic [4:0]        snp_count;
  logic [4:0]        rsp_count;
  logic [3:0]        req_write;
  logic [3:0]        req_read;
  logic [3:0]        snp_write;
  logic [3:0]        snp_read;
  logic [3:0]        rsp_write;
  logic [3:0]        rsp_read;

  opc_fifo #(.WIDTH(MESH_REQ_W + 3), .DEPTH(REQ_DEPTH)) u_req_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        ((header && to_req) || (line_end && !line_rsp)),
    .push_data   (line_end ? {line_early, line_pool, line_addr, line_txn_id, line_node, line_tgt_die, line_src_die,
                              OP_WB_FULL}
                           : {1'b0, pool, rx_hdr.addr, rx_hdr.txn_id, rx_hdr.node, rx_hdr.tgt_die, rx_hdr.src_die,
                              rx_hdr.op}),
    .pop         (req_pop),
    .head_valid  (req_head_valid),
    .head_data   ({req_early, req_pool, req_flit}),
    .write_index (req_write),
    .read_index  (req_read),
    .count       (req_count)
  );

  // Snoops write through when the queue is empty, to keep the snoop-hit latency
  opc_fifo #(.WIDTH(SNP_W + 2), .DEPTH(D2D_RX_CRD_SNP + D2D_RX_CRD_SHARED), .WRITE_THROUGH(1'b1)) u_snp_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (header && to_snp),
    .push_data   ({pool, rx_hdr.op == OP_SNP_UNIQUE, rx_hdr.src_die, rx_hdr.ret_die, rx_hdr.node,
                   rx_hdr.txn_id, rx_hdr.addr}),
    .pop         (snp_pop),
    .head_valid  (snp_head_valid),
    .head_data   ({snp_pool, snp_word}),
    .write_index (snp_write),
    .read_index  (snp_read),
    .count       (snp_count)
  );

  assign snp_valid = snp_head_valid;
  assign {snp_unique, snp_src_die, snp_ret_die, snp_node, snp_txn_id, snp_addr} = snp_word;

  opc_fifo #(.WIDTH(MESH_RSP_W + 2), .DEPTH(D2D_RX_CRD_RSP + D2D_RX_CRD_SHARED)) u_rsp_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (header && to_rsp),
    .push_data   ({pool, rx_hdr.presence, rx_hdr.state, rx_hdr.txn_id, rx_hdr.node, rx_hdr.tgt_die,
                   rx_hdr.src_die, rx_hdr.op}),
    .pop         (rsp_pop),
    .head_valid  (rsp_head_valid),
    .head_data   ({rsp_pool, rsp_flit}),
    .write_index (rsp_write),
    .read_index  (rsp_read),
    .count       (rsp_count)
  );

  assign req_valid = req_head_valid;
  assign rsp_valid = rsp_head_valid;

  // DATA LINES
  // A write-back's header credit is freed with its request entry, a response's with its line,
  // unless it went back as the header arrived.
  logic [DESC_W-1:0] desc_word;
  logic              desc_cut;
  logic              desc_owned;
  logic              desc_early;
  logic [1:0]        desc_pool;
  logic              desc_valid;
  logic              second_beat;
  logic              line_pop;
  logic              discard;
  logic              desc_pop;
  logic              beat_pop;
  logic [4:0]        desc_count;
  logic [3:0]        desc_write;
  logic [3:0]        desc_read;
  logic              beat_head_valid;
  logic              beat_pair_valid;
  logic [FLIT_W-1:0] beat_head;
  logic              beat_empty;
  logic [1:0]        beat_pool;
  logic              beat_early;
  logic              beat_pool_valid;
  logic [5:0]        beat_pool_count;
  logic [4:0]        beat_pool_write;
  logic [4:0]        beat_pool_read;

  opc_fifo #(.WIDTH(DESC_W + 5), .DEPTH(LINE_DEPTH)) u_desc_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (line_end || line_cut),
    .push_data   ({line_cut, line_rsp, line_early && line_rsp && !line_cut, line_pool, line_op, line_src_die,
                   line_tgt_die, line_node, line_txn_id, line_state}),
    .pop         (desc_pop),
    .head_valid  (desc_valid),
    .head_data   ({desc_cut, desc_owned, desc_early, desc_pool, desc_word}),
    .write_index (desc_write),
    .read_index  (desc_read),
    .count       (desc_count)
  );

  opc_beat_queue u_beat_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (keep_beat),
    .push_data  (rx_flit),
    .pop        (beat_pop),
    .head_valid (beat_head_valid),
    .pair_valid (beat_pair_valid),
    .head_data  (beat_head),
    .empty      (beat_empty)
  );

  opc_fifo #(.WIDTH(3), .DEPTH(32)) u_beat_pool_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (keep_beat),
    .push_data   ({early_beat, pool}),
    .pop         (beat_pop),
    .head_valid  (beat_pool_valid),
    .head_data   ({beat_early, beat_pool}),
    .write_index (beat_pool_write),
    .read_index  (beat_pool_read),
    .count       (beat_pool_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat <= 1'b0;
    end else if (dat_pop) begin
      second_beat <= !second_beat;
    end
  end

  // The beat of a cut message is dropped when it reaches the head
  assign discard   = desc_valid && desc_cut && beat_head_valid;
  assign line_pop  = dat_pop && second_beat;
  assign desc_pop  = line_pop || discard;
  assign beat_pop  = dat_pop || discard;
  assign dat_valid = desc_valid && !desc_cut && (second_beat ? beat_head_valid : beat_pair_valid);

  assign dat_flit.op      = desc_word[DESC_W-1 -: OP_W];
  assign dat_flit.src_die = desc_word[2 * DIE_W + NODE_W + TXN_W + STATE_W - 1 -: DIE_W];
  assign dat_flit.tgt_die = desc_word[DIE_W + NODE_W + TXN_W + STATE_W - 1 -: DIE_W];
  assign dat_flit.node    = desc_word[NODE_W + TXN_W + STATE_W - 1 -: NODE_W];
  assign dat_flit.txn_id  = desc_word[TXN_W + STATE_W - 1 -: TXN_W];
  assign dat_flit.state   = desc_word[STATE_W-1:0];
  assign dat_flit.beat    = second_beat;
  assign dat_flit.data    = beat_head;

  // CREDIT GRANTS
  // Grants start at link-up once every buffer is empty, so that no credit of a flit
  // taken before the link went down is granted twice.
  logic       idle;
  logic       granting;
  logic [5:0] owed [4];
  logic [2:0] freed [4];
  logic [2:0] freed_q [4];           // registered off the path of the queue pops
  logic [1:0] early_freed [4];       // not registered: it comes from the port registers alone
  logic [3:0] grant;

  assign idle = req_count == '0 && snp_count == '0 && rsp_count == '0 && desc_count == '0 && beat_empty
                && beats_left == 2'd0;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      freed[p] = 3'(req_pop && !req_early && req_pool == 2'(p))
                 + 3'(snp_pop && snp_pool == 2'(p))
                 + 3'(rsp_pop && rsp_pool == 2'(p))
                 + 3'(line_pop && desc_owned && !desc_early && desc_pool == 2'(p))
                 + 3'(dat_pop && !beat_early && beat_pool == 2'(p))
                 + 3'((drop || drop_beat) && pool == 2'(p));
      early_freed[p] = 2'(early_header && pool == 2'(p))
                       + 2'(early_header && early_beat_pools[0] == 2'(p))
                       + 2'(early_header && early_beat_pools[1] == 2'(p));
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      freed_q[p] <= freed[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      granting <= 1'b0;
      for (int p = 0; p < 4; p++) begin
        owed[p] <= '0;
      end
    end else if (!granting) begin
      granting <= idle;
      if (idle) begin
        owed[0] <= 6'(D2D_RX_CRD_REQ);
        owed[1] <= 6'(D2D_RX_CRD_SNP);
        owed[2] <= 6'(D2D_RX_CRD_RSP);
        owed[3] <= 6'(D2D_RX_CRD_SHARED);
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        owed[p] <= owed[p] + 6'(freed_q[p]) + 6'(early_freed[p]) - 6'(grant[p]);
      end
    end
  end

  // EARLY CREDITS
  // A data message's header frees its own credit and its two beats' as it arrives, while
  // fewer than EARLY_HEADERS headers and no more than EARLY_BEATS - 2 beats are held that way,
  // so that all three credits are back no later than a single flit's; other messages free
  // theirs as their flits leave. The counts return to zero when grants start again, with
  // every queue empty, which also clears the flits of a message that a link drop cut.
  assign early_header = header && to_dat && headers_ahead < 3'(EARLY_HEADERS)
                        && beats_ahead <= 4'(EARLY_BEATS - 2);
  assign early_beat   = keep_beat && beats_early;

  always_ff @(posedge clk) begin
    if (!rst_n || (!granting && idle)) begin
      headers_ahead <= '0;
      beats_ahead   <= '0;
    end else begin
      headers_ahead <= headers_ahead + 3'(early_header) - 3'(req_pop && req_early)
                       - 3'(line_pop && desc_early);
      beats_ahead   <= beats_ahead + (early_header ? 4'd2 : 4'd0) - 4'(dat_pop && beat_early);
    end
  end

  // Credits freed in the last cycle count toward this cycle's grant, so the register on
  // the freed counts adds no cycle to the credit loop. A data message's header frees its
  // three credits toward the grant of its own cycle, since they come from the port
  // registers alone.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      grant[p] = granting && (owed[p] != '0 || freed_q[p] != '0 || early_freed[p] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2d_rx_crd <= '0;
    end else begin
      d2d_rx_crd <= link_up ? grant : '0;
    end
  end

  // verilator lint_off UNUSEDSIGNAL
  logic unused;
  assign unused = ^{req_write, req_read, snp_write, snp_read, rsp_write, rsp_read, desc_write, desc_read,
                    beat_pool_valid, beat_pool_count, beat_pool_write, beat_pool_read};
  // verilator lint_on UNUSEDSIGNAL

endmodule
