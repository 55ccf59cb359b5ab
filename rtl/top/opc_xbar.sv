// Slice-bound crossbar: steering by address hash and node, with the reservations behind each slice.
module opc_xbar
  import opc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // PEER SNOOPS
  input  logic                  snp_valid,
  input  logic                  snp_unique,
  input  logic [DIE_W-1:0]      snp_src_die,
  input  logic [DIE_W-1:0]      snp_ret_die,
  input  logic [NODE_W-1:0]     snp_node,
  input  logic [TXN_W-1:0]      snp_txn_id,
  input  logic [ADDR_W-1:0]     snp_addr,
  output logic                  snp_pop,

  // MESH READS
  input  logic                  req_valid,
  input  mesh_req_t             req_flit,
  output logic                  req_pop,

  // COMPLETIONS FROM THE ADAPTER AND SNOOP RESPONSES FROM THE MESH
  input  logic                  home_rsp_valid,
  input  mesh_rsp_t             home_rsp,
  output logic                  home_rsp_pop,
  input  logic                  mesh_rsp_valid,
  input  mesh_rsp_t             mesh_rsp,
  output logic                  mesh_rsp_pop,

  // SNOOP DATA FROM THE MESH
  input  logic                  dat_valid,
  input  mesh_dat_t             dat_flit,

  // RESERVATION EVENTS
  input  logic [3:0]            snoop_done,
  input  logic [3:0]            answers_waiting,    // the slice holds answers that the egress cannot take yet
  input  logic [3:0]            req_credit,

  // SLICE INPUTS, AT THE PARTITION PINS
  output logic [3:0]            snp_in_valid,
  output logic                  snp_in_unique,
  output logic [DIE_W-1:0]      snp_in_src_die,
  output logic [DIE_W-1:0]      snp_in_ret_die,
  output logic [NODE_W-1:0]     snp_in_node,
  output logic [TXN_W-1:0]      snp_in_txn_id,
  output logic [ADDR_W-1:0]     snp_in_addr,
  output logic [3:0]            req_in_valid,
  output logic                  req_in_unique,
  output logic [NODE_W-1:0]     req_in_node,
  output logic [TXN_W-1:0]      req_in_txn_id,
  output logic [ADDR_W-1:0]     req_in_addr,
  output logic [3:0]            rsp_in_valid,
  output logic [OP_W-1:0]       rsp_in_op,
  output logic [TXN_W-1:0]      rsp_in_txn_id,
  output logic [STATE_W-1:0]    rsp_in_state,
  output logic [3:0]            dat_in_valid,
  output logic [OP_W-1:0]       dat_in_op,
  output logic [TXN_W-1:0]      dat_in_txn_id,
  output logic [STATE_W-1:0]    dat_in_state,
  output logic                  dat_in_beat,
  output logic [FLIT_W-1:0]     dat_in_data
);

  // RESERVATIONS
  // A slice holds at most SLICE_SNP_OPEN snoops whose answers have not left for the adapter,
  // so that every forward slot can be used. Snoops for a slice also wait while the slice holds
  // answers back for lack of egress room, so that they wait here with their credits and are
  // not retried for lack of a data credit.
  // Mesh reads need only the slice's request credits, because a slice starts its mesh answers
  // only when the mesh sender has room for them.
  logic [3:0] snoops_open [4];
  logic [2:0] req_room    [4];
  logic [1:0] snp_slice;
  logic [1:0] req_slice;
  logic [3:0] snp_deliver;
  logic [3:0] req_deliver;
  logic [3:0] crd_in;

  assign snp_slice = slice_hash(snp_addr);
  assign req_slice = slice_hash(req_flit.addr);
  assign snp_pop   = snp_valid && snoops_open[snp_slice] != 4'(SLICE_SNP_OPEN) && !answers_waiting[snp_slice];
  assign req_pop   = req_valid && req_room[req_slice] != '0;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      snp_deliver[s] = snp_pop && snp_slice == 2'(s);
      req_deliver[s] = req_pop && req_slice == 2'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_in <= '0;
      for (int s = 0; s < 4; s++) begin
        snoops_open[s] <= '0;
        req_room[s]    <= 3'(SLICE_REQ_CRD);
      end
    end else begin
      crd_in <= req_credit;
      for (int s = 0; s < 4; s++) begin
        snoops_open[s] <= snoops_open[s] + 4'(snp_deliver[s]) - 4'(snoop_done[s]);
        req_room[s]    <= req_room[s] - 3'(req_deliver[s]) + 3'(crd_in[s]);
      end
    end
  end

  // RESPONSE STEERING
  logic [1:0] rsp_grant;
  logic       rsp_fire;
  mesh_rsp_t  rsp_sel;

  opc_rr_arb #(.N(2)) u_rsp_arb (
    .clk     (clk),
    .rst_n   (rst_n),
    .request ({mesh_rsp_valid, home_rsp_valid}),
    .advance (1'b1),
    .grant   (rsp_grant)
  );

  assign rsp_fire     = rsp_grant != '0;
  assign home_rsp_pop = rsp_grant[0];
  assign mesh_rsp_pop = rsp_grant[1];
  assign rsp_sel      = rsp_grant[0] ? home_rsp : mesh_rsp;

  // PARTITION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_in_valid <= '0;
      req_in_valid <= '0;
      rsp_in_valid <= '0;
      dat_in_valid <= '0;
    end else begin
      snp_in_valid <= snp_deliver;
      req_in_valid <= req_deliver;
      for (int s = 0; s < 4; s++) begin
        rsp_in_valid[s] <= rsp_fire && rsp_sel.node[1:0] == 2'(s);
        dat_in_valid[s] <= dat_valid && dat_flit.node[1:0] == 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    snp_in_unique  <= snp_unique;
    snp_in_src_die <= snp_src_die;
    snp_in_ret_die <= snp_ret_die;
    snp_in_node    <= snp_node;
    snp_in_txn_id  <= snp_txn_id;
    snp_in_addr    <= snp_addr;
    req_in_unique  <= req_flit.op == OP_RD_UNIQUE;
    req_in_node    <= req_flit.node;
    req_in_txn_id  <= req_flit.txn_id;
    req_in_addr    <= req_flit.addr;
    rsp_in_op      <= rsp_sel.op;
    rsp_in_txn_id  <= rsp_sel.txn_id;
    rsp_in_state   <= rsp_sel.state;
    dat_in_op      <= dat_flit.op;
    dat_in_txn_id  <= dat_flit.txn_id;
    dat_in_state   <= dat_flit.state;
    dat_in_beat    <= dat_flit.beat;
    dat_in_data    <= dat_flit.data;
  end

  // verilator lint_off UNUSEDSIGNAL
  logic unused;
  assign unused = ^{req_flit.src_die, req_flit.tgt_die, rsp_sel.src_die, rsp_sel.tgt_die, rsp_sel.node[6:2],
                    rsp_sel.presence, dat_flit.src_die, dat_flit.tgt_die, dat_flit.node[6:2]};
  // verilator lint_on UNUSEDSIGNAL

endmodule
