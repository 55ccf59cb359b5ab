package opc_tb_pkg;
  import opc_pkg::*;

  // REVISION
  // The bench checks revision A's behaviour, or that of the revision B changes that it is built
  // with: OPC_CHANGE_A (slice) and OPC_CHANGE_B (top)
`ifdef OPC_CHANGE_A
  localparam bit CHANGE_A = 1'b1;
`else
  localparam bit CHANGE_A = 1'b0;
`endif
`ifdef OPC_CHANGE_B
  localparam bit CHANGE_B = 1'b1;
`else
  localparam bit CHANGE_B = 1'b0;
`endif

  // MESSAGES
  typedef struct {
    logic [3:0]   op;
    logic [1:0]   src_die;
    logic [1:0]   tgt_die;
    logic [6:0]   node;
    logic [11:0]  txn_id;
    logic [41:0]  addr;
    logic [2:0]   state;
    logic [3:0]   presence;
    logic [1:0]   ret_die;
    logic [1:0]   vc;
    logic [511:0] line;
    longint       cycle;        // header at the port
    longint       not_before;   // earliest send cycle
    longint       beat_cycle;   // first data beat at the port
    bit           stale;        // mesh answer kept from before a core reset
  } msg_t;

  localparam int CH_REQ = 0;
  localparam int CH_SNP = 1;
  localparam int CH_RSP = 2;
  localparam int CH_DAT = 3;

  localparam int D2D_CREDITS [4]  = '{D2D_RX_CRD_REQ, D2D_RX_CRD_SNP, D2D_RX_CRD_RSP, D2D_RX_CRD_SHARED};
  localparam int MESH_CREDITS [4] = '{MESH_RX_CRD_REQ, MESH_RX_CRD_SNP, MESH_RX_CRD_RSP, MESH_RX_CRD_DAT};

  // Transaction identifiers with bit 11 set are pass-through traffic
  localparam int PASS_BASE = 2048;

  // Mesh answers to a forwarded snoop
  typedef enum int {
    ANS_RSP_I,
    ANS_RSP_SC,
    ANS_DATA_SC,
    ANS_DATA_UC,
    ANS_DATA_SD,
    ANS_DATA_UD
  } answer_e;

  typedef enum int {
    K_SNOOP,
    K_REQUEST
  } op_kind_e;

  // RANDOM NUMBERS
  // One xorshift generator for the whole bench, seeded from +seed, so that a run repeats
  // in every simulator whatever order its processes wake in.
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic void random_seed(int seed);
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    if (random_state == 0) random_state = 64'h1;
  endfunction

  function automatic int unsigned random_word();
    longint unsigned x;
    x = random_state;
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    random_state = x;
    x = x * 64'h2545F4914F6CDD1D;
    return x[63:32];
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + random_word() % (high - low + 1);
  endfunction

  function automatic msg_t msg_new();
    msg_t m;
    m.op = '0;
    m.src_die = '0;
    m.tgt_die = '0;
    m.node = '0;
    m.txn_id = '0;
    m.addr = '0;
    m.state = '0;
    m.presence = '0;
    m.ret_die = '0;
    m.vc = '0;
    m.line = '0;
    m.cycle = 0;
    m.not_before = 0;
    m.beat_cycle = 0;
    m.stale = 0;
    return m;
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int i = 0; i < 16; i++) begin
      line[32*i +: 32] = random_word();
    end
    return line;
  endfunction

  function automatic logic [3:0] die_bit(logic [1:0] die);
    return 4'b0001 << die;
  endfunction

  function automatic int set_index(logic [41:0] addr);
    return int'(slice_hash(addr)) * 64 + int'(addr[5:0]);
  endfunction

  function automatic bit is_slice_node(logic [6:0] node);
    return node >= SLICE_NODE_BASE;
  endfunction

  // FLIT PACKING
  function automatic logic [255:0] header_flit(msg_t m);
    d2d_hdr_t h;
    h.op = m.op;
    h.src_die = m.src_die;
    h.tgt_die = m.tgt_die;
    h.node = m.node;
    h.txn_id = m.txn_id;
    h.addr = m.addr;
    h.state = m.state;
    h.presence = m.presence;
    h.ret_die = m.ret_die;
    return {{(FLIT_W - D2D_HDR_W){1'b0}}, h};
  endfunction

  function automatic msg_t header_fields(logic [255:0] flit, logic [1:0] vc);
    d2d_hdr_t h;
    msg_t m;
    m = msg_new();
    h = flit[D2D_HDR_W-1:0];
    m.op = h.op;
    m.src_die = h.src_die;
    m.tgt_die = h.tgt_die;
    m.node = h.node;
    m.txn_id = h.txn_id;
    m.addr = h.addr;
    m.state = h.state;
    m.presence = h.presence;
    m.ret_die = h.ret_die;
    m.vc = vc;
    return m;
  endfunction

  function automatic logic [MESH_DAT_W-1:0] mesh_flit(int chan, msg_t m, bit beat);
    mesh_req_t req;
    mesh_snp_t snp;
    mesh_rsp_t rsp;
    mesh_dat_t dat;
    case (chan)
      CH_REQ: begin
        req = '{addr: m.addr, txn_id: m.txn_id, node: m.node, tgt_die: m.tgt_die, src_die: m.src_die, op: m.op};
        return MESH_DAT_W'(req);
      end
      CH_SNP: begin
        snp = '{ret_die: m.ret_die, addr: m.addr, txn_id: m.txn_id, node: m.node, tgt_die: m.tgt_die,
                src_die: m.src_die, op: m.op};
        return MESH_DAT_W'(snp);
      end
      CH_RSP: begin
        rsp = '{presence: m.presence, state: m.state, txn_id: m.txn_id, node: m.node, tgt_die: m.tgt_die,
                src_die: m.src_die, op: m.op};
        return MESH_DAT_W'(rsp);
      end
      default: begin
        dat = '{data: beat ? m.line[511:256] : m.line[255:0], beat: beat, state: m.state, txn_id: m.txn_id,
                node: m.node, tgt_die: m.tgt_die, src_die: m.src_die, op: m.op};
        return dat;
      end
    endcase
  endfunction

  function automatic msg_t mesh_fields(int chan, logic [MESH_DAT_W-1:0] flit);
    mesh_req_t req;
    mesh_snp_t snp;
    mesh_rsp_t rsp;
    mesh_dat_t dat;
    msg_t m;
    m = msg_new();
    case (chan)
      CH_REQ: begin
        req = flit[MESH_REQ_W-1:0];
        m.op = req.op;
        m.src_die = req.src_die;
        m.tgt_die = req.tgt_die;
        m.node = req.node;
        m.txn_id = req.txn_id;
        m.addr = req.addr;
      end
      CH_SNP: begin
        snp = flit[MESH_SNP_W-1:0];
        m.op = snp.op;
        m.src_die = snp.src_die;
        m.tgt_die = snp.tgt_die;
        m.node = snp.node;
        m.txn_id = snp.txn_id;
        m.addr = snp.addr;
        m.ret_die = snp.ret_die;
      end
      CH_RSP: begin
        rsp = flit[MESH_RSP_W-1:0];
        m.op = rsp.op;
        m.src_die = rsp.src_die;
        m.tgt_die = rsp.tgt_die;
        m.node = rsp.node;
        m.txn_id = rsp.txn_id;
        m.state = rsp.state;
        m.presence = rsp.presence;
      end
      default: begin
        dat = flit;
        m.op = dat.op;
        m.src_die = dat.src_die;
        m.tgt_die = dat.tgt_die;
        m.node = dat.node;
        m.txn_id = dat.txn_id;
        m.state = dat.state;
        m.line[255:0] = dat.data;
      end
    endcase
    return m;
  endfunction

  function automatic logic mesh_beat(logic [MESH_DAT_W-1:0] flit);
    mesh_dat_t dat;
    dat = flit;
    return dat.beat;
  endfunction

  function automatic string show(msg_t m);
    return $sformatf("op %h src %0d tgt %0d node %h txn %h addr %h state %0d pres %b ret %0d vc %0d",
                     m.op, m.src_die, m.tgt_die, m.node, m.txn_id, m.addr, m.state, m.presence,
                     m.ret_die, m.vc);
  endfunction

  // Field-by-field comparison; returns the names of the fields that differ
  function automatic string differ(msg_t seen, msg_t want, bit with_line);
    string text;
    text = "";
    if (seen.op !== want.op) text = {text, " op"};
    if (seen.src_die !== want.src_die) text = {text, " src_die"};
    if (seen.tgt_die !== want.tgt_die) text = {text, " tgt_die"};
    if (seen.node !== want.node) text = {text, " node"};
    if (seen.txn_id !== want.txn_id) text = {text, " txn_id"};
    if (seen.addr !== want.addr) text = {text, " addr"};
    if (seen.state !== want.state) text = {text, " state"};
    if (seen.presence !== want.presence) text = {text, " presence"};
    if (seen.ret_die !== want.ret_die) text = {text, " ret_die"};
    if (with_line && seen.line[255:0] !== want.line[255:0]) text = {text, " beat0"};
    if (with_line && seen.line[511:256] !== want.line[511:256]) text = {text, " beat1"};
    return text;
  endfunction

  // REFERENCE MODEL RECORDS
  typedef struct {
    logic [3:0]   presence;
    logic [511:0] data;
  } line_t;

  typedef struct {
    int           slice;
    logic [11:0]  txn;
    logic [4:0]   epoch;
    logic [511:0] data;
  } writeback_t;

  class opc_op;
    op_kind_e     kind;
    msg_t         msg;
    int           slice;
    int           index;            // slice * 64 + set
    bit           sent;
    longint       sent_cycle;
    longint       issue_cycle;
    bit           forwarded;
    int           forward_key;
    bit           answer_sent;       // mesh answer on the mesh port
    answer_e      answer;
    logic [511:0] answer_line;
    bit           hit_unique;        // SNP_UNIQUE hit with a local copy, invalidated through the mesh
    logic [3:0]   hit_presence;
    logic [511:0] hit_data;
    bit           expect_evict;
    bit           evict_seen;
    bit           responded;         // final answer seen
    bit           wb_expected;       // RD_UNIQUE hit
    bit           wb_seen;
    bit           retry_seen;
    bit           shared_hit;
    bit           race;              // may meet the write-back of its own line
    bit           race_with_data;
    bit           done;
    bit           auto_resend;
    bit           hold_answer;       // the mesh answer waits for release_answers
    bit           patient;           // may wait for resources without an age limit
    int           retries;
    bit           retried_last;
    bit           wb_answer;         // answered from the rows of its line's write-back (change a)
    int           seq;               // order of arrival at its slice
    bit           overlapped;        // shared its set with another operation in flight
    int           alloc_way;
    bit           alloc_way_known;
    bit           place_pending;
    logic [41:0]  place_line;
    int           forced_answer;     // -1 for the scoreboard's choice
  endclass

  // SCOREBOARD AND REFERENCE MODEL
  class opc_scoreboard;
    longint     cycle;
    int         errors;
    bit         armed;
    bit         flushing;
    logic [1:0] die_id;
    logic [4:0] epoch;

    // reference state of the slices
    line_t      lines [logic [41:0]];
    int         occupancy [256];
    logic [41:0] mru [256];
    bit         mru_valid [256];
    logic [41:0] way_line [256][4];
    bit         way_used [256][4];
    int         way_of [logic [41:0]];
    bit [2:0]   plru [256];           // tree pseudo-LRU bits of each set
    bit [2:0]   plru_known [256];     // bits last set by a touch of certain order
    int         request_seq [4];
    int         last_miss_seq [4];
    int         last_retry_seq [4];
    writeback_t wbs [logic [41:0]];
    longint     wb_freed [logic [41:0]];
    logic [511:0] wb_freed_data [logic [41:0]];
    logic [41:0] wb_line_of [int];       // slice * 4096 + txn
    int         evict_due [256];
    opc_op      evict_op [256];
    int         poison [logic [41:0]];  // 1 single-bit, 2 double-bit
    int         inject_armed [4];
    bit          pending_victim [logic [41:0]];   // eviction decided, WB_FULL not yet at the adapter
    longint      wb_port_cycle [logic [41:0]];
    longint      miss_port_cycle [logic [41:0]];
    logic [41:0] stale_lines [$];
    logic [11:0] stale_txns [$];
    int          stale_slices [$];

    // operations in flight
    opc_op      ops [int];
    opc_op      forwards [int];
    opc_op      line_op [logic [41:0]];
    int         busy [256];
    int         busy_exclusive [256];
    bit         txn_used [4096];
    int         txn_next [2];

    // pass-through expectations, one queue per source and output channel
    msg_t       exp_mesh_req [$];
    msg_t       exp_mesh_wbdata [$];
    msg_t       exp_mesh_dat [$];
    msg_t       exp_mesh_rsp [$];
    msg_t       exp_d2d_snp [$];
    msg_t       exp_d2d_rsp [$];
    msg_t       exp_d2d_dat [$];

    // send queues of the adapter (by virtual channel) and the mesh (by channel)
    msg_t       adapter_q [4][$];
    msg_t       mesh_q [4][$];

    // knobs
    int         comp_delay_min;
    int         comp_delay_max;
    bit         comp_hold;
    msg_t       comp_held [$];
    int         mesh_delay_min;
    int         mesh_delay_max;
    int         answer_mode;          // 0 random, 1 always dirty unique data
    int         answer_for [logic [41:0]];
    opc_op      held_answers [$];
    int         retry_delay_max;
    bit         route_by_die;         // mesh answers for a slice node of another die go to the adapter
    bit         epoch_unknown;        // the next write-back gives the epoch

    // expected register values
    int         cnt_retry;
    int         cnt_proto;
    int         cnt_stale;
    int         cnt_sbe;
    int         cnt_dbe;
    logic [15:0] lost_way;
    bit          lost_way_any_way;

    // latency of the last snoop hit (header in to first beat out) and of the last answered
    // mesh request (request in to its data, its retry or its header at the adapter)
    int         hit_latency;
    int         request_latency;

    // statistics
    int         n_hit;
    int         n_miss;
    int         n_alloc;
    int         n_evict;
    int         n_writeback;
    int         n_retry;
    int         n_request_hit;
    int         n_request_miss;
    int         n_request_retry;
    int         n_pass;
    int         n_error_resp;
    int         n_stale_answers;
    int         n_wb_answer;

    function new();
      errors = 0;
      armed = 0;
      flushing = 0;
      die_id = 2'd1;
      epoch = 0;
      comp_delay_min = 8;
      comp_delay_max = 40;
      comp_hold = 0;
      mesh_delay_min = 2;
      mesh_delay_max = 20;
      answer_mode = 0;
      retry_delay_max = 16;
      route_by_die = 1;
      epoch_unknown = 1;    // the epoch's power-up value is arbitrary
      txn_next[0] = 0;
      txn_next[1] = 0;
      clear_model();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 20) $display("BENCH ERROR cycle %0d: %s", cycle, text);
    endfunction

    function void clear_model();
      lines.delete();
      wbs.delete();
      wb_freed.delete();
      wb_freed_data.delete();
      wb_line_of.delete();
      pending_victim.delete();
      wb_port_cycle.delete();
      miss_port_cycle.delete();
      poison.delete();
      answer_for.delete();
      ops.delete();
      forwards.delete();
      line_op.delete();
      for (int i = 0; i < 256; i++) begin
        occupancy[i] = 0;
        mru_valid[i] = 0;
        evict_due[i] = 0;
        evict_op[i] = null;
        busy[i] = 0;
        busy_exclusive[i] = 0;
        plru[i] = '0;
        plru_known[i] = '1;
        for (int w = 0; w < 4; w++) way_used[i][w] = 0;
      end
      way_of.delete();
      for (int s = 0; s < 4; s++) begin
        request_seq[s] = 0;
        last_miss_seq[s] = 0;
        last_retry_seq[s] = 0;
      end
      for (int i = 0; i < 4; i++) begin
        inject_armed[i] = 0;
        adapter_q[i].delete();
        mesh_q[i].delete();
      end
      for (int i = 0; i < 4096; i++) txn_used[i] = 0;
      exp_mesh_req.delete();
      exp_mesh_wbdata.delete();
      exp_mesh_dat.delete();
      exp_mesh_rsp.delete();
      exp_d2d_snp.delete();
      exp_d2d_rsp.delete();
      exp_d2d_dat.delete();
      held_answers.delete();
      comp_held.delete();
      cnt_retry = 0;
      cnt_proto = 0;
      cnt_stale = 0;
      cnt_sbe = 0;
      cnt_dbe = 0;
      lost_way = '0;
      lost_way_any_way = 0;
    endfunction

    // Core reset: the slices lose every line, queues empty and the epoch counts up
    function void core_reset();
      foreach (wbs[addr]) begin
        stale_lines.push_back(addr);
        stale_txns.push_back(wbs[addr].txn);
        stale_slices.push_back(wbs[addr].slice);
      end
      flushing = 1;
      clear_model();
      die_id = 2'd0;
      epoch = epoch + 5'd1;
    endfunction

    // IDENTIFIERS AND ADDRESSES
    function logic [11:0] new_txn(bit pass);
      int t;
      for (int i = 0; i < 2048; i++) begin
        t = (pass ? PASS_BASE : 0) + txn_next[pass];
        txn_next[pass] = (txn_next[pass] + 1) % 2048;
        if (!txn_used[t]) begin
          txn_used[t] = 1;
          return 12'(t);
        end
      end
      fail("no free transaction identifier");
      return '0;
    endfunction

    function void free_txn(logic [11:0] txn);
      txn_used[txn] = 0;
    endfunction

    function logic [1:0] other_die();
      logic [1:0] d;
      d = 2'(random_range(0, 3));
      while (d == die_id) d = 2'(random_range(0, 3));
      return d;
    endfunction

    function logic [6:0] local_node();
      return 7'(random_range(0, 'h7B));
    endfunction

    // A line of a given slice and set, homed on another die
    function logic [41:0] line_in(int slice, int set);
      logic [41:0] a;
      logic [1:0] h;
      a = {10'(random_word()), random_word()};
      a[41:40] = other_die();
      a[5:0] = 6'(set);
      h = slice_hash(a);
      a[7:6] = a[7:6] ^ h ^ 2'(slice);
      return a;
    endfunction

    function logic [41:0] fresh_line(int slice, int set);
      logic [41:0] a;
      do a = line_in(slice, set);
      while (lines.exists(a) || wbs.exists(a) || line_op.exists(a) || wb_freed.exists(a));
      return a;
    endfunction

    function bit owned(logic [41:0] addr);
      return lines.exists(addr);
    endfunction

    // An operation may start on a line when nothing else is in flight in its set,
    // or when it and everything in flight there are shared hits on other lines.
    function bit can_start(logic [41:0] addr, bit shared_hit);
      int si;
      si = set_index(addr);
      if (line_op.exists(addr)) return 0;
      if (evict_due[si] != 0) return 0;
      if (busy[si] == 0) return 1;
      return shared_hit && busy_exclusive[si] == 0 && !poison.exists(addr);
    endfunction

    function bit idle();
      if (ops.num() != 0) return 0;
      for (int i = 0; i < 4; i++) begin
        if (adapter_q[i].size() != 0 || mesh_q[i].size() != 0) return 0;
      end
      if (exp_mesh_req.size() || exp_mesh_wbdata.size() || exp_mesh_dat.size() || exp_mesh_rsp.size()) return 0;
      if (exp_d2d_snp.size() || exp_d2d_rsp.size() || exp_d2d_dat.size()) return 0;
      if (wbs.num() != 0 && !comp_hold) return 0;
      return 1;
    endfunction

    function void start_op(opc_op o);
      o.slice = slice_hash(o.msg.addr);
      o.index = set_index(o.msg.addr);
      o.issue_cycle = cycle;
      o.forced_answer = -1;
      o.auto_resend = 1;
      if (busy[o.index] != 0) begin
        o.overlapped = 1;
        foreach (ops[t]) if (ops[t].index == o.index) ops[t].overlapped = 1;
      end
      busy[o.index]++;
      if (!o.shared_hit) busy_exclusive[o.index]++;
      if (!o.race) line_op[o.msg.addr] = o;
      ops[o.msg.txn_id] = o;
    endfunction

    function void end_op(opc_op o);
      if (o.done) return;
      o.done = 1;
      busy[o.index]--;
      if (!o.shared_hit) busy_exclusive[o.index]--;
      if (line_op.exists(o.msg.addr) && line_op[o.msg.addr] == o) line_op.delete(o.msg.addr);
      forward_done(o);
      ops.delete(o.msg.txn_id);
      free_txn(o.msg.txn_id);
    endfunction

    // A retried operation is sent again with the same identifier
    function void resend(opc_op o);
      o.retries++;
      if (o.retries > 400) begin
        fail($sformatf("no progress after %0d retries: %s", o.retries, show(o.msg)));
        end_op(o);
        return;
      end
      o.sent = 0;
      o.forwarded = 0;
      o.answer_sent = 0;
      o.hit_unique = 0;
      o.expect_evict = 0;
      o.evict_seen = 0;
      o.responded = 0;
      o.wb_expected = 0;
      o.wb_seen = 0;
      o.retry_seen = 0;
      o.race_with_data = 0;
      o.retried_last = 1;
      o.msg.not_before = cycle + random_range(2, retry_delay_max);
      if (o.kind == K_SNOOP) adapter_q[VC_SNP].push_back(o.msg);
      else mesh_q[CH_REQ].push_back(o.msg);
    endfunction

    // STIMULUS
    function opc_op peer_snoop(logic [41:0] addr, bit ownership, logic [1:0] ret_die);
      opc_op o;
      o = new;
      o.kind = K_SNOOP;
      o.msg = msg_new();
      o.msg.op = ownership ? OP_SNP_UNIQUE : OP_SNP_SHARED;
      o.msg.src_die = addr[41:40];
      o.msg.tgt_die = die_id;
      o.msg.node = local_node();
      o.msg.txn_id = new_txn(0);
      o.msg.addr = addr;
      o.msg.ret_die = ret_die;
      o.msg.vc = VC_SNP;
      o.shared_hit = !ownership && owned(addr);
      start_op(o);
      adapter_q[VC_SNP].push_back(o.msg);
      return o;
    endfunction

    // A snoop sent while the RD_UNIQUE hit of its line may be in flight
    function opc_op race_snoop(logic [41:0] addr, logic [1:0] ret_die);
      opc_op o;
      o = new;
      o.kind = K_SNOOP;
      o.race = 1;
      o.msg = msg_new();
      o.msg.op = OP_SNP_SHARED;
      o.msg.src_die = addr[41:40];
      o.msg.tgt_die = die_id;
      o.msg.node = local_node();
      o.msg.txn_id = new_txn(0);
      o.msg.addr = addr;
      o.msg.ret_die = ret_die;
      o.msg.vc = VC_SNP;
      o.shared_hit = 1;
      start_op(o);
      o.auto_resend = 0;
      adapter_q[VC_SNP].push_back(o.msg);
      return o;
    endfunction

    function opc_op mesh_request(logic [41:0] addr, bit ownership);
      opc_op o;
      o = new;
      o.kind = K_REQUEST;
      o.msg = msg_new();
      o.msg.op = ownership ? OP_RD_UNIQUE : OP_RD_SHARED;
      o.msg.src_die = die_id;
      o.msg.tgt_die = addr[41:40];
      o.msg.node = local_node();
      o.msg.txn_id = new_txn(0);
      o.msg.addr = addr;
      o.shared_hit = !ownership && owned(addr);
      start_op(o);
      mesh_q[CH_REQ].push_back(o.msg);
      return o;
    endfunction

    // Pass-through traffic: peer requests and responses, local snoops, responses and data
    function void pass_peer_request(int kind);
      msg_t m;
      m = msg_new();
      m.op = kind == 0 ? OP_RD_SHARED : kind == 1 ? OP_RD_UNIQUE : OP_WB_FULL;
      m.src_die = other_die();
      m.tgt_die = die_id;
      m.node = local_node();
      m.txn_id = new_txn(1);
      m.addr = {10'(random_word()), random_word()};
      m.addr[41:40] = die_id;
      m.vc = VC_REQ;
      if (m.op == OP_WB_FULL) m.line = random_line();
      adapter_q[VC_REQ].push_back(m);
    endfunction

    function void pass_peer_response(int kind);
      msg_t m;
      logic [3:0] codes [6];
      codes = '{OP_COMP_DATA, OP_SNP_RESP_DATA, OP_COMP_WB, OP_SNP_RESP, OP_SNP_RESP_ERR, OP_RETRY};
      m = msg_new();
      m.op = codes[kind];
      m.src_die = other_die();
      m.tgt_die = die_id;
      m.node = local_node();
      m.txn_id = new_txn(1);
      m.state = 3'(random_range(0, 4));
      m.vc = VC_RSP;
      if (has_data(m.op)) m.line = random_line();
      else m.presence = 4'(random_word());
      adapter_q[VC_RSP].push_back(m);
    endfunction

    function void pass_mesh_snoop();
      msg_t m;
      m = msg_new();
      m.op = random_range(0, 1) ? OP_SNP_UNIQUE : OP_SNP_SHARED;
      m.src_die = die_id;
      m.tgt_die = other_die();
      m.node = local_node();
      m.txn_id = new_txn(1);
      m.addr = {10'(random_word()), random_word()};
      m.addr[41:40] = die_id;
      m.ret_die = 2'(random_word());
      mesh_q[CH_SNP].push_back(m);
    endfunction

    function void pass_mesh_response();
      msg_t m;
      logic [3:0] codes [4];
      codes = '{OP_COMP_WB, OP_SNP_RESP, OP_SNP_RESP_ERR, OP_RETRY};
      m = msg_new();
      m.op = codes[random_range(0, 3)];
      m.src_die = die_id;
      m.tgt_die = other_die();
      m.node = local_node();
      m.txn_id = new_txn(1);
      m.state = 3'(random_range(0, 4));
      m.presence = 4'(random_word());
      mesh_q[CH_RSP].push_back(m);
    endfunction

    function void pass_mesh_data();
      msg_t m;
      m = msg_new();
      m.op = random_range(0, 1) ? OP_COMP_DATA : OP_SNP_RESP_DATA;
      m.src_die = die_id;
      m.tgt_die = other_die();
      m.node = local_node();
      m.txn_id = new_txn(1);
      m.state = 3'(random_range(0, 4));
      m.line = random_line();
      mesh_q[CH_DAT].push_back(m);
    endfunction

    function void random_pass();
      case (random_range(0, 5))
        0: pass_peer_request(random_range(0, 2));
        1, 2: pass_peer_response(random_range(0, 5));
        3: pass_mesh_snoop();
        4: pass_mesh_response();
        default: pass_mesh_data();
      endcase
    endfunction

    // Flits that the bridge must drop and count
    function void bad_adapter_flit(logic [1:0] vc, logic [3:0] op);
      msg_t m;
      m = msg_new();
      m.op = op;
      m.src_die = other_die();
      m.tgt_die = die_id;
      m.node = local_node();
      m.txn_id = new_txn(1);
      m.vc = vc;
      adapter_q[vc].push_back(m);
    endfunction

    function void bad_mesh_request(logic [3:0] op);
      msg_t m;
      m = msg_new();
      m.op = op;
      m.src_die = die_id;
      m.tgt_die = other_die();
      m.node = local_node();
      m.txn_id = new_txn(1);
      m.addr = {10'(random_word()), random_word()};
      mesh_q[CH_REQ].push_back(m);
    endfunction

    function void bad_mesh_response(logic [6:0] node, logic [3:0] op);
      msg_t m;
      m = msg_new();
      m.op = op;
      m.src_die = die_id;
      // a slice node of another die is a peer's slice, whose responses pass to the adapter
      m.tgt_die = (node[6:2] == SLICE_NODE_BASE[6:2]) ? die_id : other_die();
      m.node = node;
      m.txn_id = new_txn(1);
      mesh_q[CH_RSP].push_back(m);
    endfunction

    // Home data for a request that the bridge forwarded; it goes to the mesh data channel
    function void home_data(logic [6:0] node, logic [11:0] txn, logic [1:0] home, logic [2:0] state);
      msg_t m;
      m = msg_new();
      m.op = OP_COMP_DATA;
      m.src_die = home;
      m.tgt_die = die_id;
      m.node = node;
      m.txn_id = txn;
      m.state = state;
      m.vc = VC_RSP;
      m.line = random_line();
      adapter_q[VC_RSP].push_back(m);
    endfunction

    // A mesh response that the routing table does not know (COMP_ACK among them)
    function void mesh_response_to(logic [6:0] node, logic [11:0] txn, logic [3:0] op);
      msg_t m;
      m = msg_new();
      m.op = op;
      m.src_die = die_id;
      m.tgt_die = other_die();
      m.node = node;
      m.txn_id = txn;
      mesh_q[CH_RSP].push_back(m);
    endfunction

    function void comp_wb(int slice, logic [11:0] txn, logic [1:0] home, int delay);
      msg_t m;
      m = msg_new();
      m.op = OP_COMP_WB;
      m.src_die = home;
      m.tgt_die = die_id;
      m.node = SLICE_NODE_BASE + 7'(slice);
      m.txn_id = txn;
      m.vc = VC_RSP;
      m.not_before = cycle + delay;
      adapter_q[VC_RSP].push_back(m);
    endfunction

    function void release_completions();
      comp_hold = 0;
      foreach (comp_held[i]) begin
        comp_held[i].not_before = cycle;
        adapter_q[VC_RSP].push_back(comp_held[i]);
      end
      comp_held.delete();
    endfunction

    function void release_answers();
      foreach (held_answers[i]) begin
        held_answers[i].hold_answer = 0;
        queue_answer(held_answers[i], 0);
      end
      held_answers.delete();
    endfunction

    // SENT BY THE ADAPTER MODEL
    function void adapter_sent(msg_t m);
      msg_t e;
      int key;
      if (!armed || flushing) return;
      if (m.vc == 3) begin
        cnt_proto++;
        free_txn(m.txn_id);
        return;
      end
      case (m.vc)
        VC_REQ: begin
          if (m.txn_id >= PASS_BASE && (m.op == OP_RD_SHARED || m.op == OP_RD_UNIQUE || m.op == OP_WB_FULL)) begin
            e = m;
            e.vc = 0;
            e.state = 0;
            e.presence = 0;
            e.ret_die = 0;
            e.line = 0;
            exp_mesh_req.push_back(e);
            if (m.op == OP_WB_FULL) begin
              e = m;
              e.op = OP_WB_DATA;
              e.addr = 0;
              e.state = 0;
              e.presence = 0;
              e.ret_die = 0;
              exp_mesh_wbdata.push_back(e);
            end
            n_pass++;
          end else begin
            cnt_proto++;
            free_txn(m.txn_id);
          end
        end
        VC_SNP: begin
          if (m.op == OP_SNP_SHARED || m.op == OP_SNP_UNIQUE) begin
            if (ops.exists(m.txn_id)) begin
              ops[m.txn_id].sent = 1;
              ops[m.txn_id].sent_cycle = m.cycle;
            end
          end else begin
            cnt_proto++;
            free_txn(m.txn_id);
          end
        end
        default: begin
          if (m.op == OP_COMP_WB && is_slice_node(m.node)) begin
            completion_sent(m);
          end else if (m.op == OP_COMP_DATA || m.op == OP_SNP_RESP_DATA) begin
            e = m;
            e.vc = 0;
            e.addr = 0;
            e.presence = 0;
            e.ret_die = 0;
            exp_mesh_dat.push_back(e);
            n_pass++;
          end else if (m.op == OP_COMP_WB || m.op == OP_SNP_RESP || m.op == OP_SNP_RESP_ERR || m.op == OP_RETRY) begin
            e = m;
            e.vc = 0;
            e.addr = 0;
            e.ret_die = 0;
            e.line = 0;
            exp_mesh_rsp.push_back(e);
            n_pass++;
          end else begin
            cnt_proto++;
            free_txn(m.txn_id);
          end
        end
      endcase
    endfunction

    function void completion_sent(msg_t m);
      int slice;
      int key;
      logic [41:0] addr;
      slice = int'(m.node - SLICE_NODE_BASE);
      key = slice * 4096 + int'(m.txn_id);
      if (!m.stale && m.txn_id[SLICE_TXN_EPOCH_LSB +: EPOCH_W] == epoch && wb_line_of.exists(key)) begin
        addr = wb_line_of[key];
        wb_line_of.delete(key);
        wb_freed_data[addr] = wbs[addr].data;
        wbs.delete(addr);
        wb_freed[addr] = cycle;
      end else begin
        cnt_stale++;
      end
    endfunction

    // SENT BY THE MESH AGENTS
    function void mesh_sent(int chan, msg_t m);
      msg_t e;
      int key;
      if (!armed || flushing) return;
      case (chan)
        CH_REQ: begin
          if (m.txn_id < PASS_BASE && ops.exists(m.txn_id)) begin
            ops[m.txn_id].sent = 1;
            ops[m.txn_id].sent_cycle = m.cycle;
            request_seq[ops[m.txn_id].slice]++;
            ops[m.txn_id].seq = request_seq[ops[m.txn_id].slice];
          end else begin
            cnt_proto++;
            free_txn(m.txn_id);
          end
        end
        CH_SNP: begin
          e = m;
          e.vc = VC_SNP;
          e.src_die = die_id;
          e.state = 0;
          e.presence = 0;
          exp_d2d_snp.push_back(e);
          n_pass++;
        end
        CH_RSP, CH_DAT: begin
          if (chan == CH_RSP && !mesh_response_routed(m)) begin
            cnt_proto++;
            if (m.txn_id >= PASS_BASE) free_txn(m.txn_id);
          end else if (for_slice(m)) begin
            key = int'(m.node - SLICE_NODE_BASE) * 4096 + int'(m.txn_id);
            if (m.stale) n_stale_answers++;
            else if (forwards.exists(key)) forwards[key].answer_sent = 1;
          end else begin
            e = m;
            e.vc = VC_RSP;
            e.src_die = die_id;
            e.addr = 0;
            e.ret_die = 0;
            if (chan == CH_DAT) begin
              e.presence = 0;
              exp_d2d_dat.push_back(e);
            end else begin
              e.line = 0;
              exp_d2d_rsp.push_back(e);
            end
            n_pass++;
          end
        end
      endcase
    endfunction

    function bit for_slice(msg_t m);
      return is_slice_node(m.node) && (!route_by_die || m.tgt_die == die_id);
    endfunction

    function bit mesh_response_routed(msg_t m);
      if (for_slice(m)) return m.op == OP_SNP_RESP;
      return m.op == OP_COMP_WB || m.op == OP_SNP_RESP || m.op == OP_SNP_RESP_ERR || m.op == OP_RETRY;
    endfunction

    // SEEN ON THE ADAPTER EGRESS
    function void adapter_seen(msg_t m);
      if (!armed || flushing) return;
      if (m.src_die !== die_id) fail($sformatf("egress header src_die %0d, die_id is %0d: %s", m.src_die, die_id, show(m)));
      case (m.vc)
        VC_REQ: begin
          if (m.op == OP_WB_FULL) writeback_seen(m);
          else if (m.op == OP_RD_SHARED || m.op == OP_RD_UNIQUE) request_miss_seen(m);
          else fail($sformatf("opcode not allowed on the request channel: %s", show(m)));
        end
        VC_SNP: expect_head(exp_d2d_snp, m, 0, "egress snoop pass-through");
        VC_RSP: begin
          if (m.txn_id >= PASS_BASE) begin
            if (has_data(m.op)) expect_head(exp_d2d_dat, m, 1, "egress data pass-through");
            else expect_head(exp_d2d_rsp, m, 0, "egress response pass-through");
          end else begin
            snoop_answer_seen(m);
          end
        end
        default: fail($sformatf("flit on virtual channel 3: %s", show(m)));
      endcase
    endfunction

    function void expect_head(ref msg_t q [$], input msg_t m, input bit with_line, input string where);
      string d;
      if (q.size() == 0) begin
        fail($sformatf("%s: unexpected %s", where, show(m)));
        return;
      end
      d = differ(m, q[0], with_line);
      if (d != "") begin
        fail($sformatf("%s: fields%s differ\n  seen %s\n  want %s", where, d, show(m), show(q[0])));
      end
      free_txn(q[0].txn_id);
      void'(q.pop_front());
    endfunction

    function opc_op find_op(msg_t m, op_kind_e kind, string where);
      opc_op o;
      if (!ops.exists(m.txn_id)) begin
        fail($sformatf("%s: no operation waits for %s", where, show(m)));
        return null;
      end
      o = ops[m.txn_id];
      if (o.kind != kind || !o.sent) begin
        fail($sformatf("%s: %s does not answer %s", where, show(m), show(o.msg)));
        return null;
      end
      return o;
    endfunction

    // Snoop answers to the home die
    function void snoop_answer_seen(msg_t m);
      opc_op o;
      msg_t e;
      bit with_line;
      logic [41:0] a;
      o = find_op(m, K_SNOOP, "snoop answer");
      if (o == null) return;
      a = o.msg.addr;
      e = msg_new();
      e.vc = VC_RSP;
      e.src_die = die_id;
      e.tgt_die = o.msg.src_die;
      e.node = o.msg.node;
      e.txn_id = o.msg.txn_id;
      e.addr = a;
      with_line = 0;

      // retry: no state changes
      if (m.op == OP_RETRY) begin
        e.op = OP_RETRY;
        e.addr = 0;
        if (o.forwarded) fail($sformatf("snoop retried after it was forwarded to the mesh: %s", show(o.msg)));
        check(m, e, 0, "snoop retry");
        cnt_retry++;
        n_retry++;
        if (o.race) begin
          o.retry_seen = 1;
          if (o.wb_seen && o.race_with_data) fail($sformatf("write-back carried the snoop's presence bit but the snoop was retried: %s", show(o.msg)));
        end
        if (o.auto_resend) resend(o);
        else end_op(o);
        return;
      end

      if (CHANGE_A && m.op == OP_SNP_RESP_DATA && m.state == ST_SC && !o.forwarded) begin
        writeback_answer_seen(o, m, e);
        return;
      end

      if (o.race && o.wb_seen) begin
        if (!o.race_with_data) fail($sformatf("snoop answered after a write-back that did not include it: %s", show(m)));
      end

      if (!o.forwarded) begin
        if (o.race && o.wb_seen) begin
          // the write-back already took the line out of the model
          e.op = OP_SNP_RESP_DATA;
          e.state = ST_SD;
          e.presence = o.hit_presence;
          e.line = o.hit_data;
          check(m, e, 1, "snoop answer ahead of a write-back");
          plru_known[o.index] = '0;
          n_hit++;
          end_op(o);
          return;
        end
        if (!owned(a)) begin
          fail($sformatf("snoop answered without the mesh for a line that is not Owned: %s", show(m)));
          end_op(o);
          return;
        end
        if (poison.exists(a) && poison[a] == 2) begin
          e.op = OP_SNP_RESP_ERR;
          check(m, e, 0, "snoop meeting a double-bit tag error");
          double_bit_loss(a);
          n_error_resp++;
          end_op(o);
          return;
        end
        if (poison.exists(a)) begin
          cnt_sbe++;
          poison.delete(a);
        end
        e.op = OP_SNP_RESP_DATA;
        e.line = lines[a].data;
        with_line = 1;
        if (o.msg.op == OP_SNP_SHARED) begin
          e.state = ST_SD;
          e.presence = lines[a].presence | die_bit(o.msg.ret_die);
          lines[a].presence = e.presence;
          touch(a, !o.overlapped);
          if (o.race) begin
            o.race_with_data = 1;
            o.hit_presence = e.presence;
            o.hit_data = e.line;
          end
        end else begin
          if (lines[a].presence[die_id]) fail($sformatf("SNP_UNIQUE hit on a line with a local copy answered without a mesh snoop: %s", show(o.msg)));
          e.state = ST_UD;
          e.presence = lines[a].presence;
          remove_line(a);
        end
        check(m, e, with_line, "snoop hit answer");
        hit_latency = int'(m.beat_cycle - o.sent_cycle);
        n_hit++;
        end_op(o);
        return;
      end

      // forwarded snoop: answer follows the mesh
      if (!o.answer_sent) begin
        fail($sformatf("snoop answered before the mesh answered the forwarded snoop: %s", show(m)));
        end_op(o);
        return;
      end
      if (o.hit_unique) begin
        e.op = OP_SNP_RESP_DATA;
        e.state = ST_UD;
        e.line = o.hit_data;
        e.presence = m.presence;
        if (m.presence !== o.hit_presence && m.presence !== (o.hit_presence & ~die_bit(die_id)))
          fail($sformatf("SNP_UNIQUE hit answer presence %b, line had %b", m.presence, o.hit_presence));
        check(m, e, 1, "SNP_UNIQUE hit after local invalidation");
        remove_line(a);
        n_hit++;
        end_op(o);
        return;
      end
      case (o.answer)
        ANS_RSP_I, ANS_RSP_SC: begin
          e.op = OP_SNP_RESP;
          e.state = o.answer == ANS_RSP_I ? ST_I : ST_SC;
          check(m, e, 0, "snoop miss answered without data");
        end
        ANS_DATA_SC, ANS_DATA_UC: begin
          e.op = OP_SNP_RESP_DATA;
          e.state = o.answer == ANS_DATA_SC ? ST_SC : ST_UC;
          e.line = o.answer_line;
          check(m, e, 1, "snoop miss answered with clean data");
        end
        default: begin
          e.op = OP_SNP_RESP_DATA;
          e.line = o.answer_line;
          if (o.msg.op == OP_SNP_UNIQUE) begin
            e.state = ST_UD;
            check(m, e, 1, "SNP_UNIQUE miss answered with dirty data");
          end else begin
            e.state = ST_SD;
            e.presence = die_bit(o.msg.ret_die) | (o.answer == ANS_DATA_SD ? die_bit(die_id) : 4'b0);
            check(m, e, 1, "SNP_SHARED miss allocating the line");
            allocate(o, a, e.presence, o.answer_line);
          end
        end
      endcase
      n_miss++;
      o.responded = 1;
      if (!o.expect_evict || o.evict_seen) end_op(o);
    endfunction

    // Change a answers a snoop that meets a write-back whose two rows are written from those
    // rows. The model cannot tell when the rows are written, so it takes the answer wherever the
    // line has a write-back in flight, before or after WB_FULL reaches the adapter, and for a
    // snoop sent up to 16 cycles after the home's COMP_WB, which may reach the slice first.
    function void writeback_answer_seen(opc_op o, msg_t m, msg_t e);
      logic [41:0] a;
      a = o.msg.addr;
      e.op = OP_SNP_RESP_DATA;
      e.state = ST_SC;
      if (wbs.exists(a)) begin
        e.line = wbs[a].data;
      end else if (wb_freed.exists(a) && o.sent_cycle < wb_freed[a] + 16) begin
        e.line = wb_freed_data[a];
      end else if (owned(a) && (pending_victim.exists(a) || o.race || unique_pending(a))) begin
        e.line = lines[a].data;
      end else begin
        fail($sformatf("snoop answered with state SC from the buffer, but no write-back of its line is in flight: %s", show(m)));
        end_op(o);
        return;
      end
      check(m, e, 1, "snoop answered from a write-back's rows");
      o.wb_answer = 1;
      n_wb_answer++;
      end_op(o);
    endfunction

    function bit unique_pending(logic [41:0] addr);
      return line_op.exists(addr) && line_op[addr].kind == K_REQUEST && line_op[addr].msg.op == OP_RD_UNIQUE;
    endfunction

    function void check(msg_t seen, msg_t want, bit with_line, string where);
      string d;
      d = differ(seen, want, with_line);
      if (d != "") fail($sformatf("%s: fields%s differ\n  seen %s\n  want %s", where, d, show(seen), show(want)));
    endfunction

    function void touch(logic [41:0] addr, bit certain);
      int si;
      si = set_index(addr);
      mru[si] = addr;
      mru_valid[si] = 1;
      if (way_of.exists(addr)) plru_touch(si, way_of[addr], certain);
      else plru_known[si] = '0;
    endfunction

    // Tree pseudo-LRU: bit 0 picks the half, bits 1 and 2 the way within it
    function void plru_touch(int si, int w, bit certain);
      logic [1:0] way;
      way = 2'(w);
      plru[si][0] = !way[1];
      plru_known[si][0] = certain;
      if (way[1]) begin
        plru[si][2] = !way[0];
        plru_known[si][2] = certain;
      end else begin
        plru[si][1] = !way[0];
        plru_known[si][1] = certain;
      end
    endfunction

    // Way that an allocation takes now: the lowest invalid way, else the tree's choice
    function int next_way(int si, output bit known);
      known = 1;
      for (int w = 0; w < 4; w++) if (!way_used[si][w]) return w;
      known = plru_known[si][0] && (plru[si][0] ? plru_known[si][2] : plru_known[si][1]);
      return plru[si][0] ? 2 + int'(plru[si][2]) : int'(plru[si][1]);
    endfunction

    function void remove_line(logic [41:0] addr);
      int si;
      si = set_index(addr);
      lines.delete(addr);
      occupancy[si]--;
      if (mru_valid[si] && mru[si] == addr) mru_valid[si] = 0;
      if (way_of.exists(addr)) begin
        if (way_used[si][way_of[addr]] && way_line[si][way_of[addr]] == addr) way_used[si][way_of[addr]] = 0;
        way_of.delete(addr);
      end
    endfunction

    function void allocate(opc_op o, logic [41:0] addr, logic [3:0] presence, logic [511:0] data);
      int si;
      int s;
      si = set_index(addr);
      s = slice_hash(addr);
      if (owned(addr)) fail($sformatf("allocation of a line already Owned: %h", addr));
      lines[addr] = '{presence: presence, data: data};
      occupancy[si]++;
      // A line whose victim has not been written back yet takes the victim's way then
      if (way_used[si][o.alloc_way]) begin
        o.place_pending = 1;
        o.place_line = addr;
        if (!o.alloc_way_known) plru_known[si] = '0;
        else plru_touch(si, o.alloc_way, !o.overlapped);
        mru[si] = addr;
        mru_valid[si] = 1;
      end else begin
        way_line[si][o.alloc_way] = addr;
        way_used[si][o.alloc_way] = 1;
        way_of[addr] = o.alloc_way;
        touch(addr, !o.overlapped);
      end
      n_alloc++;
      if (inject_armed[s] != 0) begin
        poison[addr] = inject_armed[s];
        inject_armed[s] = 0;
      end
    endfunction

    function void double_bit_loss(logic [41:0] addr);
      int s;
      s = slice_hash(addr);
      remove_line(addr);
      poison.delete(addr);
      cnt_dbe++;
      lost_way = 16'h8000 | (16'(s) << 8) | 16'(addr[5:0]);
      lost_way_any_way = 1;
    endfunction

    // Write-backs from the slices
    function void writeback_seen(msg_t m);
      int s;
      int si;
      int key;
      int victim_way;
      opc_op o;
      opc_op placed;
      msg_t e;
      logic [41:0] a;
      a = m.addr;
      placed = null;
      victim_way = way_of.exists(a) ? way_of[a] : -1;
      s = slice_hash(a);
      si = set_index(a);
      if (m.node != SLICE_NODE_BASE + 7'(s)) fail($sformatf("write-back from node %h for a line of slice %0d", m.node, s));
      if (epoch_unknown) begin
        epoch = m.txn_id[SLICE_TXN_EPOCH_LSB +: EPOCH_W];
        epoch_unknown = 0;
      end
      if (m.txn_id[SLICE_TXN_KIND] !== 1'b0 || m.txn_id[SLICE_TXN_EPOCH_LSB +: EPOCH_W] !== epoch || m.txn_id[5] !== 0)
        fail($sformatf("write-back txn_id %h: kind must be 0, epoch %0d in bits 11:7, bit 5 zero", m.txn_id, epoch));
      key = s * 4096 + int'(m.txn_id);
      if (wb_line_of.exists(key)) fail($sformatf("write-back txn_id %h of slice %0d already waits for COMP_WB", m.txn_id, s));
      o = line_op.exists(a) ? line_op[a] : null;
      e = msg_new();
      e.op = OP_WB_FULL;
      e.src_die = die_id;
      e.tgt_die = a[41:40];
      e.node = SLICE_NODE_BASE + 7'(s);
      e.txn_id = m.txn_id;
      e.addr = a;
      if (!owned(a)) begin
        fail($sformatf("write-back of a line that is not Owned: %s", show(m)));
        return;
      end
      e.line = lines[a].data;
      e.presence = lines[a].presence;
      if (o != null && o.kind == K_REQUEST && o.msg.op == OP_RD_UNIQUE) begin
        o.wb_seen = 1;
        o.wb_expected = 1;
        if (o.race) race_writeback(o, m, e);
        check(m, e, 1, "write-back for RD_UNIQUE hit");
        if (o.retry_seen) end_op(o);
      end else if (evict_due[si] != 0) begin
        if (mru_valid[si] && mru[si] == a) fail($sformatf("eviction chose the most recently used line %h", a));
        if (evict_op[si] != null && evict_op[si].alloc_way_known &&
            !(way_of.exists(a) && way_of[a] == evict_op[si].alloc_way))
          fail($sformatf("eviction of %h from way %0d of set %0d in slice %0d, pseudo-LRU names way %0d", a,
                         way_of.exists(a) ? way_of[a] : -1, si % 64, s, evict_op[si].alloc_way));
        if (occupancy[si] < 4) fail($sformatf("eviction from set %0d of slice %0d with a free way", si % 64, s));
        check(m, e, 1, "write-back of an evicted line");
        evict_due[si]--;
        n_evict++;
        if (evict_op[si] != null) begin
          if (victim_way >= 0) evict_op[si].alloc_way = victim_way;
          if (evict_op[si].place_pending) placed = evict_op[si];
          evict_op[si].evict_seen = 1;
          if (evict_op[si].responded) end_op(evict_op[si]);
          evict_op[si] = null;
        end
      end else begin
        fail($sformatf("write-back nobody asked for: %s", show(m)));
      end
      remove_line(a);
      poison.delete(a);
      pending_victim.delete(a);
      wb_port_cycle[a] = m.cycle;
      if (placed != null && victim_way >= 0) begin
        placed.place_pending = 0;
        way_line[si][victim_way] = placed.place_line;
        way_used[si][victim_way] = 1;
        way_of[placed.place_line] = victim_way;
      end
      wbs[a] = '{slice: s, txn: m.txn_id, epoch: epoch, data: e.line};
      wb_line_of[key] = a;
      wb_freed.delete(a);
      n_writeback++;
      if (comp_hold) begin
        msg_t c;
        c = msg_new();
        c.op = OP_COMP_WB;
        c.src_die = a[41:40];
        c.tgt_die = die_id;
        c.node = SLICE_NODE_BASE + 7'(s);
        c.txn_id = m.txn_id;
        c.vc = VC_RSP;
        comp_held.push_back(c);
      end else begin
        comp_wb(s, m.txn_id, a[41:40], random_range(comp_delay_min, comp_delay_max));
      end
    endfunction

    // A snoop racing the RD_UNIQUE hit of its line: the write-back presence tells which went first
    function void race_writeback(opc_op request, msg_t m, ref msg_t e);
      opc_op snoop;
      snoop = null;
      foreach (ops[t]) begin
        if (ops[t].kind == K_SNOOP && ops[t].race && ops[t].msg.addr == m.addr && ops[t].sent) snoop = ops[t];
      end
      if (snoop == null) return;
      snoop.wb_seen = 1;
      if (snoop.race_with_data) return;
      if (m.presence === (e.presence | die_bit(snoop.msg.ret_die)) && m.presence !== e.presence) begin
        // the snoop went first; its answer is still to come
        snoop.race_with_data = 1;
        snoop.hit_presence = m.presence;
        snoop.hit_data = e.line;
        e.presence = m.presence;
        if (snoop.retry_seen) fail($sformatf("write-back includes a retried snoop's presence bit: %s", show(m)));
      end
    endfunction

    function void request_miss_seen(msg_t m);
      opc_op o;
      msg_t e;
      logic [41:0] a;
      o = find_op(m, K_REQUEST, "request to the home die");
      if (o == null) return;
      a = o.msg.addr;
      e = o.msg;
      e.vc = VC_REQ;
      e.src_die = die_id;
      e.tgt_die = a[41:40];
      e.not_before = 0;
      e.cycle = 0;
      m.cycle = 0;
      m.not_before = 0;
      check(m, e, 0, "request miss to the home die");
      miss_port_cycle[a] = cycle;
      request_latency = int'(cycle - o.sent_cycle);
      if (pending_victim.exists(a))
        fail($sformatf("request for line %h reached the adapter ahead of the line's WB_FULL: %s", a, show(m)));
      if (o.seq <= last_miss_seq[o.slice])
        fail($sformatf("slice %0d sent request misses out of arrival order: %s", o.slice, show(m)));
      last_miss_seq[o.slice] = o.seq;
      if (owned(a)) begin
        if (poison.exists(a) && poison[a] == 2) double_bit_loss(a);
        else fail($sformatf("request for an Owned line sent to the home die: %s", show(m)));
      end
      if (wbs.exists(a)) fail($sformatf("request for a line with a pending write-back was not retried: %s", show(m)));
      n_request_miss++;
      end_op(o);
    endfunction

    // SEEN ON THE MESH
    function void mesh_seen(int chan, msg_t m);
      if (!armed || flushing) return;
      case (chan)
        CH_REQ: expect_head(exp_mesh_req, m, 0, "mesh request pass-through");
        CH_SNP: forward_seen(m);
        CH_RSP: begin
          if (m.txn_id >= PASS_BASE) expect_head(exp_mesh_rsp, m, 0, "mesh response pass-through");
          else request_retry_seen(m);
        end
        default: begin
          if (m.op == OP_WB_DATA) expect_head(exp_mesh_wbdata, m, 1, "write-back data to the mesh");
          else if (m.txn_id >= PASS_BASE || (exp_mesh_dat.size() != 0 && exp_mesh_dat[0].txn_id == m.txn_id && !ops.exists(m.txn_id)))
            expect_head(exp_mesh_dat, m, 1, "mesh data pass-through");
          else request_hit_seen(m);
        end
      endcase
    endfunction

    function void forward_seen(msg_t m);
      opc_op o;
      int s;
      int key;
      int waiting;
      logic [41:0] a;
      a = m.addr;
      s = slice_hash(a);
      if (m.node != SLICE_NODE_BASE + 7'(s) || m.src_die != die_id || m.tgt_die != die_id) begin
        fail($sformatf("forwarded snoop header: %s", show(m)));
      end
      o = line_op.exists(a) ? line_op[a] : null;
      if (o == null || o.kind != K_SNOOP || !o.sent || o.forwarded) begin
        fail($sformatf("mesh snoop that no peer snoop asked for: %s", show(m)));
        return;
      end
      if (m.op != o.msg.op || m.ret_die != o.msg.ret_die) fail($sformatf("forwarded snoop fields: %s for %s", show(m), show(o.msg)));
      if (owned(a)) begin
        if (poison.exists(a) && poison[a] == 2) fail($sformatf("snoop meeting a double-bit error forwarded: %s", show(m)));
        if (o.msg.op == OP_SNP_UNIQUE && lines[a].presence[die_id]) begin
          o.hit_unique = 1;
          o.hit_presence = lines[a].presence;
          o.hit_data = lines[a].data;
          if (poison.exists(a)) begin
            cnt_sbe++;
            poison.delete(a);
          end
        end else begin
          fail($sformatf("snoop of an Owned line forwarded to the mesh: %s", show(o.msg)));
        end
      end
      if (wbs.exists(a)) fail($sformatf("snoop matching a pending write-back forwarded: %s", show(o.msg)));
      if (wb_freed.exists(a) && o.sent_cycle + 16 < wb_freed[a])
        fail($sformatf("snoop sent %0d cycles before COMP_WB forwarded: %s", wb_freed[a] - o.sent_cycle, show(o.msg)));
      // The bits above the kind bit are taken as the bridge sends them
      if (m.txn_id[SLICE_TXN_KIND] !== 1'b1 || m.txn_id[5:3] !== 3'd0)
        fail($sformatf("forwarded snoop txn_id %h: kind must be 1 and bits 5:3 zero", m.txn_id));
      key = s * 4096 + int'(m.txn_id);
      // A slot is free again once the mesh has answered, which can be before the home sees the answer
      if (forwards.exists(key) && !forwards[key].answer_sent)
        fail($sformatf("forwarded snoop txn_id %h reused before the mesh answered it", m.txn_id));
      waiting = 0;
      foreach (forwards[k]) if (k / 4096 == s && !forwards[k].answer_sent) waiting++;
      if (waiting >= FWD_SLOTS) fail($sformatf("slice %0d forwarded a snoop with %0d forwards waiting for the mesh", s, waiting));
      o.forwarded = 1;
      o.forward_key = key;
      forwards[key] = o;
      o.answer_line = random_line();
      o.answer = choose_answer(o);
      if (!o.hit_unique && o.msg.op == OP_SNP_SHARED && (o.answer == ANS_DATA_SD || o.answer == ANS_DATA_UD)) begin
        o.alloc_way = next_way(o.index, o.alloc_way_known);
        o.expect_evict = occupancy[o.index] >= 4;
        if (o.expect_evict) begin
          evict_due[o.index]++;
          evict_op[o.index] = o;
          if (o.alloc_way_known && way_used[o.index][o.alloc_way]) pending_victim[way_line[o.index][o.alloc_way]] = 1;
        end
      end
      if (o.hold_answer) held_answers.push_back(o);
      else queue_answer(o, random_range(mesh_delay_min, mesh_delay_max));
    endfunction

    function answer_e choose_answer(opc_op o);
      int r;
      if (o.hit_unique && (o.forced_answer == ANS_RSP_I || o.forced_answer == ANS_DATA_SC)) return answer_e'(o.forced_answer);
      if (o.hit_unique) return random_range(0, 1) ? ANS_RSP_I : ANS_DATA_SC;
      if (o.forced_answer >= 0) return answer_e'(o.forced_answer);
      if (answer_for.exists(o.msg.addr)) return answer_e'(answer_for[o.msg.addr]);
      if (answer_mode == 1) return ANS_DATA_UD;
      r = random_range(0, 9);
      if (r < 2) return ANS_RSP_I;
      if (r < 3) return ANS_RSP_SC;
      if (r < 4) return ANS_DATA_SC;
      if (r < 5) return ANS_DATA_UC;
      if (r < 7) return ANS_DATA_SD;
      return ANS_DATA_UD;
    endfunction

    function void queue_answer(opc_op o, int delay);
      msg_t m;
      int s;
      s = slice_hash(o.msg.addr);
      m = msg_new();
      m.src_die = die_id;
      m.tgt_die = die_id;
      m.node = SLICE_NODE_BASE + 7'(s);
      m.txn_id = 12'(o.forward_key % 4096);
      m.not_before = cycle + delay;
      if (o.answer == ANS_RSP_I || o.answer == ANS_RSP_SC) begin
        m.op = OP_SNP_RESP;
        m.state = o.answer == ANS_RSP_I ? ST_I : ST_SC;
        mesh_q[CH_RSP].push_back(m);
      end else begin
        m.op = OP_SNP_RESP_DATA;
        case (o.answer)
          ANS_DATA_SC: m.state = ST_SC;
          ANS_DATA_UC: m.state = ST_UC;
          ANS_DATA_SD: m.state = ST_SD;
          default: m.state = ST_UD;
        endcase
        m.line = o.hit_unique ? o.hit_data : o.answer_line;
        if (o.hit_unique) o.answer_line = o.hit_data;
        mesh_q[CH_DAT].push_back(m);
      end
    endfunction

    function void forward_done(opc_op o);
      if (o.forwarded && forwards.exists(o.forward_key) && forwards[o.forward_key] == o) forwards.delete(o.forward_key);
    endfunction

    function void request_retry_seen(msg_t m);
      opc_op o;
      msg_t e;
      logic [41:0] a;
      o = find_op(m, K_REQUEST, "retry to a mesh requester");
      if (o == null) return;
      a = o.msg.addr;
      e = msg_new();
      e.op = OP_RETRY;
      e.src_die = die_id;
      e.tgt_die = die_id;
      e.node = o.msg.node;
      e.txn_id = o.msg.txn_id;
      check(m, e, 0, "retry to a mesh requester");
      request_latency = int'(m.cycle - o.sent_cycle);
      if (o.seq <= last_retry_seq[o.slice])
        fail($sformatf("slice %0d sent retries to mesh requesters out of arrival order: %s", o.slice, show(m)));
      last_retry_seq[o.slice] = o.seq;
      if (o.msg.op == OP_RD_UNIQUE && (owned(a) || o.wb_seen)) begin
        o.retry_seen = 1;
        o.wb_expected = 1;
        n_request_retry++;
        if (o.wb_seen) end_op(o);
        return;
      end
      if (!wbs.exists(a) && !pending_victim.exists(a) && !(wb_freed.exists(a) && o.sent_cycle < wb_freed[a] + 32))
        fail($sformatf("request retried without a pending write-back of its line: %s", show(o.msg)));
      n_request_retry++;
      if (o.auto_resend) resend(o);
      else end_op(o);
    endfunction

    function void request_hit_seen(msg_t m);
      opc_op o;
      msg_t e;
      logic [41:0] a;
      o = find_op(m, K_REQUEST, "data to a mesh requester");
      if (o == null) return;
      a = o.msg.addr;
      e = msg_new();
      e.op = OP_COMP_DATA;
      e.src_die = die_id;
      e.tgt_die = die_id;
      e.node = o.msg.node;
      e.txn_id = o.msg.txn_id;
      e.state = ST_SC;
      if (o.msg.op != OP_RD_SHARED || !owned(a)) begin
        fail($sformatf("COMP_DATA from a slice for %s, line Owned %0d", show(o.msg), owned(a)));
        end_op(o);
        return;
      end
      if (poison.exists(a) && poison[a] == 2) fail($sformatf("request met a double-bit error and still hit: %s", show(o.msg)));
      if (poison.exists(a)) begin
        cnt_sbe++;
        poison.delete(a);
      end
      e.line = lines[a].data;
      check(m, e, 1, "RD_SHARED hit data");
      lines[a].presence[die_id] = 1'b1;
      touch(a, !o.overlapped);
      request_latency = int'(m.cycle - o.sent_cycle);
      n_request_hit++;
      end_op(o);
    endfunction

    // Operations older than the limit have lost a message
    function void check_ages(int limit);
      foreach (ops[t]) begin
        if (ops[t].sent && !ops[t].hold_answer && !ops[t].patient && cycle - ops[t].sent_cycle > limit) begin
          fail($sformatf("no answer %0d cycles after %s (forwarded %0d, mesh answered %0d)", limit, show(ops[t].msg),
                         ops[t].forwarded, ops[t].answer_sent));
          ops[t].sent_cycle = cycle;
        end
      end
    endfunction

    function void report();
      $display("scoreboard: %0d snoop hits, %0d snoop misses, %0d allocations, %0d evictions, %0d write-backs, %0d snoop retries",
               n_hit, n_miss, n_alloc, n_evict, n_writeback, n_retry);
      $display("scoreboard: %0d request hits, %0d request misses, %0d request retries, %0d pass-through, %0d error answers",
               n_request_hit, n_request_miss, n_request_retry, n_pass, n_error_resp);
      if (CHANGE_A) $display("scoreboard: %0d snoops answered from write-back rows", n_wb_answer);
    endfunction
  endclass

  opc_scoreboard sb = new();

endpackage
