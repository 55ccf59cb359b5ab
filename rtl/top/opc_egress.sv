// Adapter egress: start permits to the slices, header queues, line store, credits and the sender.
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
  input  logic [3:0]            slice_header_valid,
  input  logic [1:0]            slice_vc        [4],
  input  logic [D2D_HDR_W-1:0]  slice_header    [4],
  input  logic [3:0]            slice_beat_valid,
  input  logic [FLIT_W-1:0]     slice_beat      [4],
  input  logic [1:0]            slice_waiting   [4],    // request, response
  output logic [1:0]            slice_start     [4],
  input  logic [3:0]            snoop_arrival,      // a snoop is on the slice's pins
  input  logic [3:0]            retry_valid,
  input  logic [DIE_W-1:0]      retry_src_die   [4],
  input  logic [NODE_W-1:0]     retry_node      [4],
  input  logic [TXN_W-1:0]      retry_txn_id    [4],

  // RESERVATION EVENTS
  output logic [3:0]            snoop_done,         // a snoop answer or retry of the slice has left
  output logic [3:0]            answers_waiting,    // the slice holds answers for want of a start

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

  // Sources by index: slice requests 0, mesh snoops 1, slice answers 2, slice retries 3 to 6,
  // mesh responses 7 and mesh data lines 8
  localparam int SOURCES      = 9;
  localparam int ANSWER_DEPTH = 8;
  localparam int REQUEST_DEPTH = 4;
  localparam int MESH_HDR_W   = OP_W + DIE_W + NODE_W + TXN_W + STATE_W;
  localparam int ENTRY_W      = OP_W + DIE_W + NODE_W + TXN_W + ADDR_W + STATE_W + PRES_W;
  localparam int RETRY_W      = DIE_W + NODE_W + TXN_W;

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
  // A queued line keeps its beats in the row of both banks that its queue entry names:
  // answers in rows 0 to 7, requests in rows 8 to 11 and mesh lines in rows 16 to 19.
  function automatic logic [5:0] answer_slot(input logic [2:0] index);
    return {3'b000, index};
  endfunction

  function automatic logic [5:0] request_slot(input logic [1:0] index);
    return {4'b0010, index};
  endfunction

  function automatic logic [5:0] mesh_slot_of(input logic [1:0] index);
    return {4'b0100, index};
  endfunction

  // PARTITION REGISTERS
  logic [3:0]        part_header_valid;
  logic [1:0]        part_vc      [4];
  d2d_hdr_t          part_header  [4];
  logic [3:0]        part_beat_valid;
  logic [FLIT_W-1:0] part_beat    [4];
  logic [1:0]        part_waiting [4];
  logic [3:0]        retry_q;
  logic [RETRY_W-1:0] retry_word  [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_header_valid <= '0;
      part_beat_valid   <= '0;
      retry_q           <= '0;
      for (int s = 0; s < 4; s++) begin
        part_waiting[s] <= '0;
      end
    end else begin
      part_header_valid <= slice_header_valid;
      part_beat_valid   <= slice_beat_valid;
      retry_q           <= retry_valid;
      for (int s = 0; s < 4; s++) begin
        part_waiting[s] <= slice_waiting[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      part_vc[s]     <= slice_vc[s];
      part_header[s] <= slice_header[s];
      part_beat[s]   <= slice_beat[s];
      retry_word[s]  <= {retry_src_die[s], retry_node[s], retry_txn_id[s]};
    end
  end

  // SLICE BUS MERGE
  // The permits let at most one slice header and one slice beat arrive in a cycle, so the
  // four slice buses merge into one by OR.
  logic              arrival_valid;
  logic [1:0]        arrival_slice;
  logic [1:0]        arrival_vc;
  d2d_hdr_t          arrival_hdr;
  logic              arrival_line;
  logic              arrival_request;
  logic [FLIT_W-1:0] beat_in;

  always_comb begin
    arrival_valid = part_header_valid != '0;
    arrival_slice = '0;
    arrival_vc    = '0;
    arrival_hdr   = '0;
    beat_in       = '0;
    for (int s = 0; s < 4; s++) begin
      if (part_header_valid[s]) begin
        arrival_slice = arrival_slice | 2'(s);
        arrival_vc    = arrival_vc | part_vc[s];
        arrival_hdr   = arrival_hdr | part_header[s];
      end
      if (part_beat_valid[s]) begin
        beat_in = beat_in | part_beat[s];
      end
    end
  end

  assign arrival_line    = arrival_valid && has_data(arrival_hdr.op);
  assign arrival_request = arrival_vc == VC_REQ;

  always_ff @(posedge clk) begin
    if (checks_en) begin
      assert ($onehot0(part_header_valid)) else $error("two slice headers in one cycle");
      assert ($onehot0(part_beat_valid)) else $error("two slice beats in one cycle");
    end
  end

  // START PERMITS
  // A header reaches the partition register three cycles after its permit is chosen, and its
  // beats follow. Permits go to one slice a cycle and never in two cycles in a row, so slice
  // beats never meet. A permit holds a place in its own channel's queue until its header is
  // counted there, so a full request queue never stops answers.
  logic [7:0] permit_want;         // requests of slices 0 to 3, then their responses
  logic [7:0] permit_room;
  logic [7:0] permit_pick;
  logic       permit_last;         // a permit in the last cycle
  logic [2:0] answer_age;          // permits of the last three cycles
  logic [2:0] request_age;
  logic [1:0] answer_open;
  logic [1:0] request_open;
  logic       answer_room;
  logic       request_room;
  logic       permit_any;
  logic [3:0] answer_count;
  logic [2:0] request_count;
  logic       request_sent;        // the queue's entry of a bypassed request drops this cycle

  assign answer_open  = 2'(answer_age[0]) + 2'(answer_age[1]) + 2'(answer_age[2]);
  assign request_open = 2'(request_age[0]) + 2'(request_age[1]) + 2'(request_age[2]);
  assign answer_room  = 4'(answer_count) + 4'(answer_open) < 4'(ANSWER_DEPTH);
  assign request_room = 4'(request_count) - 4'(request_sent) + 4'(request_open) < 4'(REQUEST_DEPTH);

  // PERMIT ORDER
  // A snoop wants a response start for three cycles from the one in which it is on its slice's
  // pins, until its slice has one. A slice that had a snoop's start two cycles ago and asks for
  // a response start now held that snoop behind another job, so the snoop wants one more. A
  // snoop one or two cycles old, or asking again, comes first, because a permit elsewhere ends
  // its early starts, and a new snoop comes next. A waiting bit seen two or three cycles after
  // a permit of its own may be stale and comes last. A waiting bit that snoops passed over
  // comes ahead of new snoops, and after two such permits ahead of every snoop, so snoops never
  // shut out other messages.
  logic [3:0] snoop_new;
  logic [3:0] snoop_late    [2];   // snoops one and two cycles old without a start
  logic [3:0] snoop_older;
  logic [3:0] snoop_ended;         // a second late want ended without a start
  logic [3:0] snoop_started [2];   // snoop permits one and two cycles ago
  logic [3:0] snoop_again;
  logic [7:0] fresh_want;
  logic [7:0] stale_want;
  logic [7:0] picked_before [3];   // permits one, two and three cycles ago
  logic [1:0] fresh_passed;        // permits in a row that went to snoops over a waiting bit
  logic [3:0] snoop_class;
  logic [7:0] waiting_class;
  logic       snoop_rank;
  logic [3:0] snoop_pick;
  logic [7:0] waiting_pick;
  logic [3:0] read_want;
  logic [3:0] read_pick;           // starts for a request without data alone

  for (genvar s = 0; s < 4; s++) begin : g_permit_want
    assign permit_want[s]     = part_waiting[s][0];
    assign permit_want[4 + s] = part_waiting[s][1];
  end

  assign snoop_new   = snoop_arrival & {4{answer_room && !permit_last}};
  assign snoop_again = snoop_started[1] & {part_waiting[3][1], part_waiting[2][1], part_waiting[1][1], part_waiting[0][1]};
  assign snoop_older = (snoop_late[0] | snoop_late[1] | snoop_again) & {4{answer_room && !permit_last}};

  assign permit_room = {{4{answer_room}}, {4{request_room}}} & {8{!permit_last}};
  assign stale_want  = permit_want & (picked_before[1] | picked_before[2]) & permit_room;
  assign fresh_want  = permit_want & ~(picked_before[1] | picked_before[2]) & permit_room;

  // A start that only a stale bit asks for waits for one cycle after a snoop's want has ended,
  // because the next cycle may bring that snoop's own waiting bit.
  always_comb begin
    snoop_rank    = 1'b0;
    snoop_class   = '0;
    waiting_class = '0;
    if (fresh_passed == 2'd2 && fresh_want != '0) begin
      waiting_class = fresh_want;
    end else if (snoop_older != '0) begin
      snoop_rank  = 1'b1;
      snoop_class = snoop_older;
    end else if (fresh_passed == 2'd1 && fresh_want != '0) begin
      waiting_class = fresh_want;
    end else if (snoop_new != '0) begin
      snoop_rank  = 1'b1;
      snoop_class = snoop_new;
    end else if (fresh_want != '0) begin
      waiting_class = fresh_want;
    end else if (snoop_ended == '0) begin
      waiting_class = stale_want;
    end
  end

  // A slice whose answers wait while it is not started at the full rate would soon retry
  // snoops for want of a data credit, so the crossbar holds its snoops back instead.
  logic [1:0] answer_started [4];       // response permits of the last two cycles

  for (genvar s = 0; s < 4; s++) begin : g_answer_hold
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        answer_started[s] <= '0;
      end else begin
        answer_started[s] <= {answer_started[s][0], permit_pick[4 + s]};
      end
    end

    assign answers_waiting[s] = part_waiting[s][1] && answer_started[s] == '0;
  end

  // Snoops and waiting bits keep pointers of their own, so that a snoop's permit does not
  // send the waiting bits' turn back to slice 0.
  opc_rr_arb #(.N(4)) u_snoop_arb (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (snoop_class),
    .advance (1'b1),
    .grant   (snoop_pick)
  );

  opc_rr_arb #(.N(8)) u_permit_arb (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (waiting_class),
    .advance (1'b1),
    .grant   (waiting_pick)
  );

  assign permit_pick = snoop_rank ? {snoop_pick, 4'b0000} : waiting_pick;
  assign permit_any  = permit_pick != '0;

  // READ STARTS
  // In the cycle after a permit, a slice that asks for a request start gets a start that only a
  // request without data can take. Its header meets no other header, and it has no beats, so
  // it may sit between two permits and does not hold back the next one. A fresh request bit
  // comes first; a bit seen within three cycles of the slice's own start may be stale, and a
  // start that finds nothing to send lapses, so one slice's misses leave at one per cycle.
  logic [3:0] read_fresh;
  logic [3:0] read_stale;

  assign read_fresh = permit_want[3:0] & ~(picked_before[0][3:0] | picked_before[1][3:0] | picked_before[2][3:0])
                      & {4{permit_last && request_room}};
  assign read_stale = permit_want[3:0] & {4{permit_last && request_room}};
  assign read_want  = (read_fresh != '0) ? read_fresh : read_stale;

  opc_rr_arb #(.N(4)) u_read_arb (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (read_want),
    .advance (1'b1),
    .grant   (read_pick)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      permit_last  <= 1'b0;
      answer_age   <= '0;
      request_age  <= '0;
      fresh_passed <= '0;
      snoop_ended  <= '0;
      snoop_started[0] <= '0;
      snoop_started[1] <= '0;
      for (int k = 0; k < 3; k++) begin
        picked_before[k] <= '0;
      end
      for (int k = 0; k < 2; k++) begin
        snoop_late[k] <= '0;
      end
      for (int s = 0; s < 4; s++) begin
        slice_start[s] <= '0;
      end
    end else begin
      permit_last      <= permit_any;
      answer_age       <= {answer_age[1:0], permit_pick[7:4] != '0};
      request_age      <= {request_age[1:0], permit_pick[3:0] != '0 || read_pick != '0};
      picked_before[0] <= permit_pick | {4'b0000, read_pick};
      picked_before[1] <= picked_before[0];
      picked_before[2] <= picked_before[1];
      snoop_late[0]    <= snoop_arrival & ~permit_pick[7:4];
      snoop_late[1]    <= snoop_late[0] & ~permit_pick[7:4];
      snoop_ended      <= snoop_late[1] & ~permit_pick[7:4];
      snoop_started[0] <= snoop_rank ? snoop_pick : 4'b0000;
      snoop_started[1] <= snoop_started[0];
      if (permit_any) begin
        if ((permit_pick & fresh_want) != '0 || fresh_want == '0) begin
          fresh_passed <= 2'd0;
        end else begin
          fresh_passed <= fresh_passed + 2'd1;
        end
      end
      for (int s = 0; s < 4; s++) begin
        slice_start[s] <= read_pick[s] ? 2'b11 : {permit_pick[4 + s], permit_pick[s]};
      end
    end
  end

  // HEADER QUEUES
  // An arriving header always enters its queue, so that the queue write does not wait for
  // the arbiter. When it leaves on the bypass, the entry is dropped in the next cycle.
  logic                  bypass_taken;
  logic                  answer_sent;
  logic                  answer_push;
  logic                  request_push;
  logic                  answer_pop;
  logic                  request_pop;
  logic                  answerq_valid;
  logic                  requestq_valid;
  logic [ENTRY_W+1:0]    answerq_head;
  logic [ENTRY_W-1:0]    requestq_head;
  logic [2:0]            answerq_write;
  logic [2:0]            answerq_read;
  logic [1:0]            requestq_write;
  logic [1:0]            requestq_read;
  logic [1:0]            answerq_slice;

  assign answer_push  = arrival_valid && !arrival_request;
  assign request_push = arrival_valid && arrival_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_sent  <= 1'b0;
      request_sent <= 1'b0;
    end else begin
      answer_sent  <= bypass_taken && !arrival_request;
      request_sent <= bypass_taken && arrival_request;
    end
  end

  opc_fifo #(.WIDTH(ENTRY_W + 2), .DEPTH(ANSWER_DEPTH)) u_answer_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (answer_push),
    .push_data   ({arrival_slice, pack(arrival_hdr)}),
    .pop         (answer_pop),
    .head_valid  (answerq_valid),
    .head_data   (answerq_head),
    .write_index (answerq_write),
    .read_index  (answerq_read),
    .count       (answer_count)
  );

  opc_fifo #(.WIDTH(ENTRY_W), .DEPTH(REQUEST_DEPTH)) u_request_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (request_push),
    .push_data   (pack(arrival_hdr)),
    .pop         (request_pop),
    .head_valid  (requestq_valid),
    .head_data   (requestq_head),
    .write_index (requestq_write),
    .read_index  (requestq_read),
    .count       (request_count)
  );

  assign answerq_slice = answerq_head[ENTRY_W +: 2];

  always_ff @(posedge clk) begin
    if (checks_en) begin
      assert (!(answer_push && answer_count == 4'(ANSWER_DEPTH))) else $error("answer queue overflow");
      assert (!(arrival_valid && arrival_vc == VC_SNP)) else $error("slice header on the snoop channel");
      assert (!(request_push && request_count == 3'(REQUEST_DEPTH))) else $error("request queue overflow");
      assert (!(permit_any && read_pick != '0)) else $error("read start in a cycle with a permit");
    end
  end

  // RETRY QUEUES
  // The crossbar keeps at most SLICE_SNP_OPEN snoops of a slice open, so a queue that deep
  // never overflows.
  logic [3:0]          retryq_valid;
  logic [3:0]          retry_pop;
  logic [RETRY_W-1:0]  retryq_head [4];
  d2d_hdr_t            retry_hdr   [4];

  for (genvar s = 0; s < 4; s++) begin : g_retry
    logic [3:0] unused_write;
    logic [3:0] unused_read;
    logic [3:0] count;

    opc_fifo #(.WIDTH(RETRY_W), .DEPTH(SLICE_SNP_OPEN)) u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .push        (retry_q[s]),
      .push_data   (retry_word[s]),
      .pop         (retry_pop[s]),
      .head_valid  (retryq_valid[s]),
      .head_data   (retryq_head[s]),
      .write_index (unused_write),
      .read_index  (unused_read),
      .count       (count)
    );

    always_comb begin
      retry_hdr[s]         = '0;
      retry_hdr[s].op      = OP_RETRY;
      retry_hdr[s].src_die = die_id;
      retry_hdr[s].tgt_die = retryq_head[s][TXN_W + NODE_W +: DIE_W];
      retry_hdr[s].node    = retryq_head[s][TXN_W +: NODE_W];
      retry_hdr[s].txn_id  = retryq_head[s][TXN_W-1:0];
    end

    always_ff @(posedge clk) begin
      if (checks_en) begin
        assert (!(retry_q[s] && count == 4'(SLICE_SNP_OPEN))) else $error("retry queue overflow");
      end
    end
  end

  // BANK PAIRS
  // A line takes bank 0 in one cycle and bank 1 in the next, written or read, so the pair that
  // starts in a cycle has one user: a late line, else a read, else a slice line, else a mesh
  // line. A line that loses is written a cycle late through its source's delay register. A read
  // waits when both new lines arrive, so at most one line is late and the next pair is free.
  logic              slice_due;          // beat 0 of a slice line on the merged bus
  logic              mesh_due;           // beat 0 of a mesh line on its port register
  logic              late_now;           // beat 0 of a late line in a delay register
  logic              slice_late;
  logic              mesh_late;
  logic              read_fire;
  logic [5:0]        read_slot;
  logic              bank_busy;

  // SLICE LINE WRITES
  logic              line_second;        // beat 1 of a slice line on the merged bus
  logic              slice_late_line;
  logic [5:0]        line_slot;
  logic [5:0]        slice_slot;
  logic              slice_held_valid;
  logic              slice_held_beat;
  logic [5:0]        slice_held_slot;
  logic [FLIT_W-1:0] slice_held_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_due   <= 1'b0;
      line_second <= 1'b0;
    end else begin
      slice_due   <= arrival_line;
      line_second <= slice_due;
    end
  end

  always_ff @(posedge clk) begin
    line_slot <= arrival_request ? request_slot(requestq_write) : answer_slot(answerq_write);
    if (slice_due) begin
      slice_slot      <= line_slot;
      slice_late_line <= slice_late;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_held_valid <= 1'b0;
    end else begin
      slice_held_valid <= slice_late || (line_second && slice_late_line);
    end
  end

  always_ff @(posedge clk) begin
    if (slice_late || (line_second && slice_late_line)) begin
      slice_held_beat <= line_second;
      slice_held_slot <= slice_due ? line_slot : slice_slot;
      slice_held_data <= beat_in;
    end
  end

  // MESH DATA
  logic                  mdat_pop;
  logic                  mdatq_valid;
  logic [MESH_HDR_W-1:0] mdatq_head;
  logic [1:0]            mdatq_write;
  logic [1:0]            mdatq_read;
  logic [2:0]            unused_mdat_count;
  logic [5:0]            mesh_slot;
  logic [5:0]            mesh_beat_slot;
  logic                  mesh_late_line;
  logic                  mesh_second;
  logic                  held_valid;
  logic                  held_beat;
  logic [5:0]            held_slot;
  logic [FLIT_W-1:0]     held_data;

  assign mesh_due    = mesh_dat_valid && !mesh_dat.beat;
  assign mesh_second = mesh_dat_valid && mesh_dat.beat;

  opc_fifo #(.WIDTH(MESH_HDR_W), .DEPTH(MESH_RX_CRD_DAT / 2)) u_mdat_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (mesh_due),
    .push_data   ({mesh_dat.op, mesh_dat.tgt_die, mesh_dat.node, mesh_dat.txn_id, mesh_dat.state}),
    .pop         (mdat_pop),
    .head_valid  (mdatq_valid),
    .head_data   (mdatq_head),
    .write_index (mdatq_write),
    .read_index  (mdatq_read),
    .count       (unused_mdat_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_late_line <= 1'b0;
    end else if (mesh_due) begin
      mesh_late_line <= mesh_late;
    end
  end

  always_ff @(posedge clk) begin
    if (mesh_due) begin
      mesh_slot <= mesh_slot_of(mdatq_write);
    end
  end

  assign mesh_beat_slot = mesh_dat.beat ? mesh_slot : mesh_slot_of(mdatq_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= mesh_late || (mesh_second && mesh_late_line);
    end
  end

  always_ff @(posedge clk) begin
    if (mesh_late || (mesh_second && mesh_late_line)) begin
      held_beat <= mesh_dat.beat;
      held_slot <= mesh_beat_slot;
      held_data <= mesh_dat.data;
    end
  end

  // PAIR CLAIMS
  assign late_now   = (slice_held_valid && !slice_held_beat) || (held_valid && !held_beat);
  assign bank_busy  = late_now || (slice_due && mesh_due);
  assign slice_late = slice_due && (late_now || read_fire);
  assign mesh_late  = mesh_due && (late_now || read_fire || slice_due);

  // LINE STORE
  // Bank 1 takes beat 1 of the line whose pair started in the last cycle.
  logic              read_second;
  logic [5:0]        beats_slot;
  logic              bank_write  [2];
  logic [5:0]        bank_slot   [2];
  logic [FLIT_W-1:0] bank_wdata  [2];
  logic [FLIT_W-1:0] bank_rdata  [2];
  logic [3:0]        have        [2];
  logic              mesh_write  [2];
  logic [5:0]        mesh_write_slot [2];

  always_comb begin
    bank_write[0] = 1'b1;
    bank_slot[0]  = slice_held_slot;
    bank_wdata[0] = slice_held_data;
    mesh_write[0] = 1'b0;
    if (slice_held_valid && !slice_held_beat) begin
      bank_write[0] = 1'b1;
    end else if (held_valid && !held_beat) begin
      bank_slot[0]  = held_slot;
      bank_wdata[0] = held_data;
      mesh_write[0] = 1'b1;
    end else if (slice_due && !slice_late) begin
      bank_slot[0]  = line_slot;
      bank_wdata[0] = beat_in;
    end else if (mesh_due && !mesh_late) begin
      bank_slot[0]  = mesh_beat_slot;
      bank_wdata[0] = mesh_dat.data;
      mesh_write[0] = 1'b1;
    end else begin
      bank_write[0] = 1'b0;
    end
    mesh_write_slot[0] = bank_slot[0];
  end

  always_comb begin
    bank_write[1] = 1'b1;
    bank_slot[1]  = slice_held_slot;
    bank_wdata[1] = slice_held_data;
    mesh_write[1] = 1'b0;
    if (slice_held_valid && slice_held_beat) begin
      bank_write[1] = 1'b1;
    end else if (held_valid && held_beat) begin
      bank_slot[1]  = held_slot;
      bank_wdata[1] = held_data;
      mesh_write[1] = 1'b1;
    end else if (line_second && !slice_late_line) begin
      bank_slot[1]  = slice_slot;
      bank_wdata[1] = beat_in;
    end else if (mesh_second && !mesh_late_line) begin
      bank_slot[1]  = mesh_beat_slot;
      bank_wdata[1] = mesh_dat.data;
      mesh_write[1] = 1'b1;
    end else begin
      bank_write[1] = 1'b0;
    end
    mesh_write_slot[1] = bank_slot[1];
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       read;
    logic [5:0] read_row;

    assign read     = (b == 0) ? read_fire : read_second;
    assign read_row = (b == 0) ? read_slot : beats_slot;

    opc_sram_64x256 u_bank (
      .clk   (clk),
      .ce    (bank_write[b] || read),
      .we    (bank_write[b]),
      .addr  (bank_write[b] ? bank_slot[b] : read_row),
      .wdata (bank_wdata[b]),
      .rdata (bank_rdata[b])
    );

    // Mesh lines are known complete by these bits, slice lines by their place in time
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        have[b] <= '0;
      end else begin
        for (int m = 0; m < 4; m++) begin
          if (mesh_write[b] && mesh_write_slot[b] == mesh_slot_of(2'(m))) begin
            have[b][m] <= 1'b1;
          end else if (read_fire && read_slot == mesh_slot_of(2'(m))) begin
            have[b][m] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (checks_en) begin
        assert (!(bank_write[b] && read)) else $error("bank read and write in one cycle");
      end
    end
  end

  always_ff @(posedge clk) begin
    if (checks_en) begin
      assert (!(slice_held_valid && held_valid && slice_held_beat == held_beat)) else $error("two late lines");
    end
  end

  // CANDIDATES
  // A queued slice line can be read once its beat 0 is in bank 0, which is the cycle after
  // the one that writes it.
  logic [SOURCES-1:0] cand_valid;
  d2d_hdr_t           cand_hdr    [SOURCES];
  logic [SOURCES-1:0] cand_line;
  logic [SOURCES-1:0] cand_banked;
  logic [5:0]         cand_slot   [SOURCES];
  logic [SOURCES-1:0] eligible;
  logic [1:0]         beats_out;
  logic               port_free;
  logic [1:0]         answer_source;
  logic               request_direct;     // the request candidate is the arriving header

  assign port_free = beats_out == 2'd0;

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      cand_valid[i]  = 1'b0;
      cand_hdr[i]    = '0;
      cand_banked[i] = 1'b0;
      cand_slot[i]   = '0;
    end

    // slice requests
    cand_slot[0] = request_slot(requestq_read);
    if (!request_direct) begin
      cand_hdr[0]    = unpack(requestq_head, die_id);
      cand_banked[0] = has_data(cand_hdr[0].op);
      cand_valid[0]  = !request_sent && !(cand_banked[0] && slice_due && line_slot == cand_slot[0]);
    end else begin
      cand_hdr[0]    = arrival_hdr;
      cand_valid[0]  = arrival_valid && arrival_request;
    end

    // mesh snoops
    cand_valid[1]          = mesh_snp_valid;
    cand_hdr[1].op         = mesh_snp.op;
    cand_hdr[1].src_die    = die_id;
    cand_hdr[1].tgt_die    = mesh_snp.tgt_die;
    cand_hdr[1].node       = mesh_snp.node;
    cand_hdr[1].txn_id     = mesh_snp.txn_id;
    cand_hdr[1].addr       = mesh_snp.addr;
    cand_hdr[1].ret_die    = mesh_snp.ret_die;

    // slice answers
    cand_slot[2] = answer_slot(answerq_read);
    if (answerq_valid) begin
      cand_hdr[2]    = unpack(answerq_head[ENTRY_W-1:0], die_id);
      cand_banked[2] = has_data(cand_hdr[2].op);
      cand_valid[2]  = !answer_sent && !(cand_banked[2] && slice_due && line_slot == cand_slot[2]);
    end else begin
      cand_hdr[2]    = arrival_hdr;
      cand_valid[2]  = arrival_valid && !arrival_request;
    end

    // slice retries
    for (int s = 0; s < 4; s++) begin
      cand_valid[3 + s] = retryq_valid[s];
      cand_hdr[3 + s]   = retry_hdr[s];
    end

    // mesh responses
    cand_valid[7]          = mesh_rsp_valid;
    cand_hdr[7].op         = mesh_rsp.op;
    cand_hdr[7].src_die    = die_id;
    cand_hdr[7].tgt_die    = mesh_rsp.tgt_die;
    cand_hdr[7].node       = mesh_rsp.node;
    cand_hdr[7].txn_id     = mesh_rsp.txn_id;
    cand_hdr[7].state      = mesh_rsp.state;
    cand_hdr[7].presence   = mesh_rsp.presence;

    // mesh data lines
    cand_slot[8]           = mesh_slot_of(mdatq_read);
    cand_banked[8]         = 1'b1;
    cand_valid[8]          = mdatq_valid && have[0][mdatq_read] && have[1][mdatq_read];
    cand_hdr[8].op         = mdatq_head[MESH_HDR_W-1 -: OP_W];
    cand_hdr[8].src_die    = die_id;
    cand_hdr[8].tgt_die    = mdatq_head[TXN_W + NODE_W + STATE_W +: DIE_W];
    cand_hdr[8].node       = mdatq_head[TXN_W + STATE_W +: NODE_W];
    cand_hdr[8].txn_id     = mdatq_head[STATE_W +: TXN_W];
    cand_hdr[8].state      = mdatq_head[STATE_W-1:0];
  end

  assign answer_source = answerq_valid ? answerq_slice : arrival_slice;

  // A request that arrives as the entry of a bypassed one drops may leave on the bypass too,
  // so that requests arriving every cycle are not held back a cycle after each bypass
  assign request_direct = !requestq_valid || (request_sent && request_count == 3'd1);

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

  // ELIGIBILITY
  // A banked line waits while a write takes the bank pair that its read needs.
  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      logic [1:0] vc;
      vc           = (i == 0) ? VC_REQ : (i == 1) ? VC_SNP : VC_RSP;
      cand_line[i] = has_data(cand_hdr[i].op);
      eligible[i]  = cand_valid[i] && link_up && port_free
                     && !(cand_banked[i] && bank_busy)
                     && (cand_line[i] ? ok_line[vc] : ok_single[vc]);
    end
  end

  // ARBITRATION
  logic [9:0]         rsp_grant;
  logic [2:0]         chan_request;
  logic [2:0]         chan_grant;
  logic               fire;
  logic [SOURCES-1:0] pick;

  assign chan_request = {eligible[8:2] != '0, eligible[1], eligible[0]};
  assign fire         = chan_request != '0;

  opc_rr_arb #(.N(3)) u_chan_arb (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (chan_request),
    .advance (fire),
    .grant   (chan_grant)
  );

  // The slices' answers share one queue but keep four turns of the round robin, so that they
  // take the share of the response channel that four slices of their own would have.
  opc_rr_arb #(.N(10)) u_rsp_arb (
    .clk     (clk),
    .rst_n   (rst_n),
    .request ({eligible[8:3], {4{eligible[2]}}}),
    .advance (fire && chan_grant[2]),
    .grant   (rsp_grant)
  );

  assign pick = {rsp_grant[9:4] & {6{chan_grant[2]}}, rsp_grant[3:0] != '0 && chan_grant[2], chan_grant[1], chan_grant[0]};

  // SELECTED MESSAGE
  d2d_hdr_t   sel_hdr;
  logic       sel_line;
  logic       sel_banked;
  logic [5:0] sel_slot;
  logic [1:0] sel_vc;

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
  end

  assign bypass_taken = (pick[0] && request_direct) || (pick[2] && !answerq_valid);
  assign read_fire    = fire && sel_line && sel_banked;
  assign read_slot    = sel_slot;

  assign request_pop  = (pick[0] && !request_direct) || request_sent;
  assign answer_pop   = (pick[2] && answerq_valid) || answer_sent;
  assign retry_pop    = pick[6:3];
  assign mesh_snp_pop  = pick[1];
  assign mesh_rsp_pop  = pick[7];
  assign mdat_pop      = pick[8];
  assign mesh_dat_sent = pick[8];

  for (genvar s = 0; s < 4; s++) begin : g_done
    assign snoop_done[s] = (pick[2] && answer_source == 2'(s)) || pick[3 + s];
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
  // Beats of a bypassed line come from the merged slice bus, those of a banked line from
  // bank 0 and then bank 1.
  logic              beats_banked;
  logic [FLIT_W-1:0] beat_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_out    <= '0;
      beats_banked <= 1'b0;
      beats_vc     <= '0;
    end else if (fire && sel_line) begin
      beats_out    <= 2'd2;
      beats_banked <= sel_banked;
      beats_vc     <= sel_vc;
    end else if (beats_out != 2'd0) begin
      beats_out <= beats_out - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      beats_slot <= read_slot;
    end
  end

  assign read_second = beats_banked && beats_out == 2'd2;

  always_comb begin
    if (!beats_banked) begin
      beat_out = beat_in;
    end else if (beats_out == 2'd2) begin
      beat_out = bank_rdata[0];
    end else begin
      beat_out = bank_rdata[1];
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
  assign unused = ^{mesh_snp.src_die, mesh_rsp.src_die, mesh_dat.src_die, unused_mdat_count};
  // verilator lint_on UNUSEDSIGNAL

endmodule
