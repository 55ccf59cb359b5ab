// Outbound mesh channels: slice mesh collectors, link credits and round-robin senders.
module opc_mesh_tx
  import opc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   checks_en,
  input  logic                   link_up,
  input  logic [DIE_W-1:0]       die_id,

  // MESH PINS
  output logic                   mesh_txreq_flitv,
  output logic [MESH_REQ_W-1:0]  mesh_txreq_flit,
  input  logic                   mesh_txreq_lcrdv,
  output logic                   mesh_txsnp_flitv,
  output logic [MESH_SNP_W-1:0]  mesh_txsnp_flit,
  input  logic                   mesh_txsnp_lcrdv,
  output logic                   mesh_txrsp_flitv,
  output logic [MESH_RSP_W-1:0]  mesh_txrsp_flit,
  input  logic                   mesh_txrsp_lcrdv,
  output logic                   mesh_txdat_flitv,
  output logic [MESH_DAT_W-1:0]  mesh_txdat_flit,
  input  logic                   mesh_txdat_lcrdv,

  // SLICE OUTPUTS, AT THE PARTITION PINS
  input  logic [3:0]             slice_valid,
  input  logic [1:0]             slice_chan     [4],
  input  logic [MESH_DAT_W-1:0]  slice_flit     [4],
  input  logic [1:0]             slice_waiting  [4],    // line, response
  output logic [1:0]             slice_start    [4],
  input  logic [3:0]             request_arrival,       // a mesh read is on the slice's pins

  // ADAPTER PASS-THROUGH
  input  logic                   req_valid,
  input  mesh_req_t              req_flit,
  output logic                   req_pop,
  input  logic                   rsp_valid,          // head bound for the mesh
  input  mesh_rsp_t              rsp_flit,
  output logic                   rsp_pop,
  input  logic                   dat_valid,
  input  mesh_dat_t              dat_flit,
  output logic                   dat_pop
);

  // PARTITION REGISTERS
  logic [3:0]            part_valid;
  logic [1:0]            part_chan    [4];
  logic [MESH_DAT_W-1:0] part_flit    [4];
  logic [1:0]            part_waiting [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= '0;
      for (int s = 0; s < 4; s++) begin
        part_waiting[s] <= '0;
      end
    end else begin
      part_valid <= slice_valid;
      for (int s = 0; s < 4; s++) begin
        part_waiting[s] <= slice_waiting[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      part_chan[s] <= slice_chan[s];
      part_flit[s] <= slice_flit[s];
    end
  end

  // LINK CREDITS
  logic [3:0] crd_in;
  logic [5:0] held [4];
  logic [3:0] spend;
  logic       dat_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_in <= '0;
    end else begin
      crd_in <= {mesh_txdat_lcrdv, mesh_txrsp_lcrdv, mesh_txsnp_lcrdv, mesh_txreq_lcrdv};
    end
  end

  // A data line takes both of its credits with its first beat
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      for (int c = 0; c < 4; c++) begin
        held[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 3; c++) begin
        held[c] <= held[c] + 6'(crd_in[c]) - 6'(spend[c]);
      end
      held[3] <= held[3] + 6'(crd_in[3]) - (dat_line ? 6'd2 : 6'd0);
    end
  end

  // SLICE COLLECTORS
  // A forwarded snoop is kept without the fields that every slice fills alike: src_die and
  // tgt_die are die_id and node is the slice node. Room is held for all eight forward slots.
  localparam int SNP_KEEP_W = 1 + TXN_W + ADDR_W + DIE_W;
  localparam int LINE_HDR_W = MESH_DAT_W - FLIT_W - 1;
  localparam int LINES      = MESH_LINES;

  logic [3:0]            snp_push;
  logic [3:0]            snp_head_valid;
  logic [SNP_KEEP_W-1:0] snp_head  [4];
  logic [3:0]            snp_pick;
  logic [3:0]            snp_count [4];
  logic [2:0]            snp_write [4];
  logic [2:0]            snp_read  [4];
  logic [1:0]            rsp_pick;
  mesh_snp_t             part_snp  [4];
  mesh_dat_t             part_dat  [4];

  for (genvar s = 0; s < 4; s++) begin : g_collect
    assign part_snp[s] = part_flit[s][MESH_SNP_W-1:0];
    assign part_dat[s] = part_flit[s];
    assign snp_push[s] = part_valid[s] && part_chan[s] == 2'd0;

    opc_fifo #(.WIDTH(SNP_KEEP_W), .DEPTH(FWD_SLOTS)) u_snp_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .push        (snp_push[s]),
      .push_data   ({part_snp[s].op == OP_SNP_UNIQUE, part_snp[s].txn_id, part_snp[s].addr, part_snp[s].ret_die}),
      .pop         (snp_pick[s]),
      .head_valid  (snp_head_valid[s]),
      .head_data   (snp_head[s]),
      .write_index (snp_write[s]),
      .read_index  (snp_read[s]),
      .count       (snp_count[s])
    );
  end

  // RETRY STAGING
  // The RETRYs of all slices wait in one queue, in order of arrival. A slice sends nothing else
  // on the response channel, and a RETRY carries the slice's die as source and target, so an
  // entry keeps only that die, the node and the transaction.
  localparam int RETRIES  = 4;
  localparam int RETRY_W  = DIE_W + NODE_W + TXN_W;

  logic [3:0]             retry_arrival;
  mesh_rsp_t              retry_in;
  logic                   retryq_valid;
  logic [RETRY_W-1:0]     retryq_head;
  logic [2:0]             retry_count;
  mesh_rsp_t              retry_out;

  always_comb begin
    retry_in = '0;
    for (int s = 0; s < 4; s++) begin
      retry_arrival[s] = part_valid[s] && part_chan[s] == 2'd1;
      if (retry_arrival[s]) begin
        retry_in = retry_in | part_flit[s][MESH_RSP_W-1:0];
      end
    end
  end

  opc_fifo #(.WIDTH(RETRY_W), .DEPTH(RETRIES)) u_retry_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (retry_arrival != '0),
    .push_data   ({retry_in.src_die, retry_in.node, retry_in.txn_id}),
    .pop         (rsp_pick[1]),
    .head_valid  (retryq_valid),
    .head_data   (retryq_head),
    .write_index (),
    .read_index  (),
    .count       (retry_count)
  );

  always_comb begin
    retry_out        = '0;
    retry_out.op     = OP_RETRY;
    {retry_out.src_die, retry_out.node, retry_out.txn_id} = retryq_head;
    retry_out.tgt_die = retry_out.src_die;
  end

  // Every response permit holds room, so an arriving RETRY always finds a free entry
  always_ff @(posedge clk) begin
    if (checks_en) begin
      assert (!(retry_arrival != '0 && retry_count == 3'(RETRIES))) else $error("mesh RETRY staging overflow");
      assert ($onehot0(retry_arrival)) else $error("two slice RETRYs in one cycle");
      assert (retry_arrival == '0 || retry_in.op == OP_RETRY) else $error("slice response other than RETRY");
    end
  end

  // LINE STAGING
  // The data lines of all slices wait in a queue of LINES entries, so that each slice's lines
  // leave in order. A line permit holds room for an entry until its beat 0 takes one, and the
  // entry is freed as beat 1 leaves. Line permits never go out in two cycles in a row, so at
  // most one slice data flit arrives in a cycle and the four slice buses merge into one.
  localparam int LINE_PTR_W = $clog2(LINES);

  logic [3:0]            dat_arrival;
  mesh_dat_t             beat_in;
  logic                  first_in;
  logic                  second_in;
  logic [LINES-1:0]      line_busy;
  logic [LINES-1:0]      line_full;
  logic [LINE_PTR_W-1:0] line_write;
  logic [LINE_PTR_W-1:0] line_read;
  logic [LINE_PTR_W-1:0] line_filling;      // entry of the line whose beat 1 is due
  logic [LINE_HDR_W-1:0] line_hdr    [LINES];
  logic [FLIT_W-1:0]     line_data0  [LINES];
  logic [FLIT_W-1:0]     line_data1  [LINES];
  logic                  line_done;         // beat 1 of the head line leaves this cycle

  always_comb begin
    beat_in = '0;
    for (int s = 0; s < 4; s++) begin
      dat_arrival[s] = part_valid[s] && part_chan[s] == 2'd2;
      if (dat_arrival[s]) begin
        beat_in = beat_in | part_dat[s];
      end
    end
    first_in  = dat_arrival != '0 && !beat_in.beat;
    second_in = dat_arrival != '0 && beat_in.beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_busy  <= '0;
      line_full  <= '0;
      line_write <= '0;
      line_read  <= '0;
    end else begin
      if (first_in) begin
        line_busy[line_write] <= 1'b1;
        line_write            <= line_write + 1'b1;
      end
      if (second_in) begin
        line_full[line_filling] <= 1'b1;
      end
      if (line_done) begin
        line_busy[line_read] <= 1'b0;
        line_full[line_read] <= 1'b0;
        line_read            <= line_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_in) begin
      line_filling           <= line_write;
      line_hdr[line_write]   <= beat_in[LINE_HDR_W-1:0];
      line_data0[line_write] <= beat_in.data;
    end
    if (second_in) begin
      line_data1[line_filling] <= beat_in.data;
    end
  end

  // Every line permit holds room, so a first beat always finds a free entry
  always_ff @(posedge clk) begin
    if (checks_en) begin
      assert (!first_in || !line_busy[line_write]) else $error("mesh line staging overflow");
      assert ($onehot0(dat_arrival)) else $error("two slice data flits in one cycle");
    end
  end

  // START PERMITS
  // A slice starts a mesh line or a RETRY only in a cycle that this sender permits. A line's
  // beat 0 reaches the partition register four cycles after its permit is chosen and a RETRY
  // three cycles after, so a permit holds its room until then and lapses if nothing comes.
  // A mesh read gets a line permit on its own two cycles after it is on its slice's pins, the
  // cycle before a read hit can first leave the hit queue, so an uncontended hit does not wait.
  // One response permit goes out a cycle, and one line permit every other cycle.
  localparam int LINE_DELAY = 4;

  logic [3:0]            arrival_age [2];    // mesh reads on the slice's pins one and two cycles ago
  logic [3:0]            line_want;
  logic [3:0]            line_pick;
  logic [LINE_DELAY-1:0] line_age;           // line permits of the last four cycles
  logic                  line_room;
  logic [3:0]            rsp_want;
  logic [3:0]            rsp_permit;
  logic [2:0]            rsp_age;            // response permits of the last three cycles
  logic                  retry_room;

  always_comb begin
    logic [3:0] held_entries;
    held_entries = '0;
    for (int k = 0; k < LINES; k++) begin
      held_entries = held_entries + 4'(line_busy[k]);
    end
    for (int k = 0; k < LINE_DELAY; k++) begin
      held_entries = held_entries + 4'(line_age[k]);
    end
    line_room = held_entries - 4'(line_done) < 4'(LINES);
  end

  assign retry_room = retry_count + 3'(rsp_age[0]) + 3'(rsp_age[1]) + 3'(rsp_age[2]) - 3'(rsp_pick[1])
                      < 3'(RETRIES);

  for (genvar s = 0; s < 4; s++) begin : g_permit_want
    assign line_want[s] = (arrival_age[1][s] || part_waiting[s][0]) && !line_age[0] && line_room;
    assign rsp_want[s]  = part_waiting[s][1] && retry_room;
  end

  opc_rr_arb #(.N(4)) u_line_arb (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (line_want),
    .advance (1'b1),
    .grant   (line_pick)
  );

  opc_rr_arb #(.N(4)) u_retry_arb (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (rsp_want),
    .advance (1'b1),
    .grant   (rsp_permit)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_age[0] <= '0;
      arrival_age[1] <= '0;
      line_age       <= '0;
      rsp_age        <= '0;
      for (int s = 0; s < 4; s++) begin
        slice_start[s] <= '0;
      end
    end else begin
      arrival_age[0] <= request_arrival;
      arrival_age[1] <= arrival_age[0];
      line_age       <= {line_age[LINE_DELAY-2:0], line_pick != '0};
      rsp_age        <= {rsp_age[1:0], rsp_permit != '0};
      for (int s = 0; s < 4; s++) begin
        slice_start[s] <= {rsp_permit[s], line_pick[s]};
      end
    end
  end

  // REQUEST CHANNEL
  assign req_pop  = req_valid && link_up && held[0] != '0;
  assign spend[0] = req_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_txreq_flitv <= 1'b0;
    end else begin
      mesh_txreq_flitv <= req_pop;
    end
  end

  always_ff @(posedge clk) begin
    mesh_txreq_flit <= req_flit;
  end

  // SNOOP CHANNEL
  logic [3:0] snp_grant;
  logic       snp_fire;
  mesh_snp_t  snp_sel;

  assign snp_fire = snp_head_valid != '0 && link_up && held[1] != '0;
  assign spend[1] = snp_fire;

  opc_rr_arb #(.N(4)) u_snp_arb (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (snp_head_valid),
    .advance (snp_fire),
    .grant   (snp_grant)
  );

  assign snp_pick = snp_fire ? snp_grant : 4'b0000;

  always_comb begin
    logic [SNP_KEEP_W-1:0] kept;
    logic [1:0]            slice;
    kept  = '0;
    slice = '0;
    for (int s = 0; s < 4; s++) begin
      if (snp_grant[s]) begin
        kept  = kept | snp_head[s];
        slice = slice | 2'(s);
      end
    end
    snp_sel         = '0;
    snp_sel.op      = kept[SNP_KEEP_W-1] ? OP_SNP_UNIQUE : OP_SNP_SHARED;
    snp_sel.src_die = die_id;
    snp_sel.tgt_die = die_id;
    snp_sel.node    = SLICE_NODE_BASE + NODE_W'(slice);
    {snp_sel.txn_id, snp_sel.addr, snp_sel.ret_die} = kept[SNP_KEEP_W-2:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_txsnp_flitv <= 1'b0;
    end else begin
      mesh_txsnp_flitv <= snp_fire;
    end
  end

  always_ff @(posedge clk) begin
    mesh_txsnp_flit <= snp_sel;
  end

  // RESPONSE CHANNEL
  logic [1:0] rsp_request;
  logic [1:0] rsp_grant;
  logic       rsp_fire;
  mesh_rsp_t  rsp_sel;

  assign rsp_request = {retryq_valid, rsp_valid};
  assign rsp_fire    = rsp_request != '0 && link_up && held[2] != '0;
  assign spend[2]    = rsp_fire;
  assign spend[3]    = 1'b0;

  opc_rr_arb #(.N(2)) u_rsp_arb (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (rsp_request),
    .advance (rsp_fire),
    .grant   (rsp_grant)
  );

  assign rsp_pick = rsp_fire ? rsp_grant : 2'b00;
  assign rsp_pop  = rsp_pick[0];

  assign rsp_sel = rsp_grant[0] ? rsp_flit : retry_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_txrsp_flitv <= 1'b0;
    end else begin
      mesh_txrsp_flitv <= rsp_fire;
    end
  end

  always_ff @(posedge clk) begin
    mesh_txrsp_flit <= rsp_sel;
  end

  // DATA CHANNEL
  // A line is granted with its first beat, and its second beat follows in the next cycle. Lines
  // from the adapter and the head of the slice line queue take turns.
  logic [1:0] dat_request;
  logic [1:0] dat_grant;
  logic [1:0] dat_pick;
  logic       dat_busy;           // second beat due
  logic [1:0] dat_owner;
  mesh_dat_t  dat_sel;

  assign dat_request = {line_full[line_read], dat_valid};
  assign dat_line    = dat_request != '0 && !dat_busy && link_up && held[3] >= 6'd2;

  opc_rr_arb #(.N(2)) u_dat_arb (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (dat_request),
    .advance (dat_line),
    .grant   (dat_grant)
  );

  assign dat_pick = dat_line ? dat_grant : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dat_busy  <= 1'b0;
      dat_owner <= '0;
    end else begin
      dat_busy  <= dat_line;
      dat_owner <= dat_pick;
    end
  end

  assign dat_pop   = dat_pick[0] || (dat_busy && dat_owner[0]);
  assign line_done = dat_busy && dat_owner[1];

  always_comb begin
    logic [1:0] owner;
    owner   = dat_busy ? dat_owner : dat_grant;
    dat_sel = owner[0] ? dat_flit : '0;
    if (owner[1]) begin
      dat_sel = dat_sel | {dat_busy ? line_data1[line_read] : line_data0[line_read], dat_busy, line_hdr[line_read]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_txdat_flitv <= 1'b0;
    end else begin
      mesh_txdat_flitv <= dat_line || dat_busy;
    end
  end

  always_ff @(posedge clk) begin
    mesh_txdat_flit <= dat_sel;
  end

  // verilator lint_off UNUSEDSIGNAL
  logic unused;
  assign unused = ^{snp_count[0], snp_count[1], snp_count[2], snp_count[3],
                    snp_write[0], snp_write[1], snp_write[2], snp_write[3],
                    snp_read[0], snp_read[1], snp_read[2], snp_read[3], spend[3],
                    part_snp[0], part_snp[1], part_snp[2], part_snp[3]};
  // verilator lint_on UNUSEDSIGNAL

endmodule
