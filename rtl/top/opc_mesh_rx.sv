// Inbound mesh channels: port registers, queues and link credit grants.
module opc_mesh_rx
  import opc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  link_up,
  input  logic [DIE_W-1:0]      die_id,

  // MESH PINS
  input  logic                  mesh_rxreq_flitv,
  input  logic [MESH_REQ_W-1:0] mesh_rxreq_flit,
  output logic                  mesh_rxreq_lcrdv,
  input  logic                  mesh_rxsnp_flitv,
  input  logic [MESH_SNP_W-1:0] mesh_rxsnp_flit,
  output logic                  mesh_rxsnp_lcrdv,
  input  logic                  mesh_rxrsp_flitv,
  input  logic [MESH_RSP_W-1:0] mesh_rxrsp_flit,
  output logic                  mesh_rxrsp_lcrdv,
  input  logic                  mesh_rxdat_flitv,
  input  logic [MESH_DAT_W-1:0] mesh_rxdat_flit,
  output logic                  mesh_rxdat_lcrdv,

  // REQUESTS, TO THE SLICES
  output logic                  req_valid,
  output mesh_req_t             req_flit,
  input  logic                  req_pop,

  // SNOOPS, TO THE ADAPTER
  output logic                  snp_valid,
  output mesh_snp_t             snp_flit,
  input  logic                  snp_pop,

  // RESPONSES, TO A SLICE OR THE ADAPTER
  output logic                  rsp_valid,
  output logic                  rsp_to_slice,
  output mesh_rsp_t             rsp_flit,
  input  logic                  rsp_pop,

  // DATA BEATS
  output logic                  dat_slice_valid,
  output logic                  dat_adapter_valid,
  output mesh_dat_t             dat_flit,
  input  logic                  dat_line_sent,      // a line to the adapter has left

  output logic [3:0]            proto_event
);

  // PORT REGISTERS
  logic      req_in_valid;
  logic      snp_in_valid;
  logic      rsp_in_valid;
  logic      dat_in_valid;
  mesh_req_t req_in;
  mesh_snp_t snp_in;
  mesh_rsp_t rsp_in;
  mesh_dat_t dat_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_in_valid <= 1'b0;
      snp_in_valid <= 1'b0;
      rsp_in_valid <= 1'b0;
      dat_in_valid <= 1'b0;
    end else begin
      req_in_valid <= mesh_rxreq_flitv;
      snp_in_valid <= mesh_rxsnp_flitv;
      rsp_in_valid <= mesh_rxrsp_flitv;
      dat_in_valid <= mesh_rxdat_flitv;
    end
  end

  always_ff @(posedge clk) begin
    req_in <= mesh_rxreq_flit;
    snp_in <= mesh_rxsnp_flit;
    rsp_in <= mesh_rxrsp_flit;
    dat_in <= mesh_rxdat_flit;
  end

  // ROUTING
  // A slice node of another die belongs to a peer's slice, such as the writer of a
  // write-back homed here, so its responses and lines go to the adapter.
  logic req_good;
  logic snp_good;
  logic rsp_good;
  logic rsp_in_slice;
  logic dat_in_slice;
  logic dat_slice;
  logic dat_adapter;

  assign req_good     = req_in.op == OP_RD_SHARED || req_in.op == OP_RD_UNIQUE;
  assign snp_good     = snp_in.op == OP_SNP_SHARED || snp_in.op == OP_SNP_UNIQUE;
  assign rsp_in_slice = rsp_in.node[NODE_W-1:2] == SLICE_NODE_BASE[NODE_W-1:2] && rsp_in.tgt_die == die_id;
  assign rsp_good     = rsp_in_slice ? rsp_in.op == OP_SNP_RESP
                                     : (rsp_in.op == OP_COMP_WB || rsp_in.op == OP_SNP_RESP
                                        || rsp_in.op == OP_SNP_RESP_ERR || rsp_in.op == OP_RETRY);
  assign dat_in_slice = dat_in.node[NODE_W-1:2] == SLICE_NODE_BASE[NODE_W-1:2] && dat_in.tgt_die == die_id;
  assign dat_slice    = dat_in_slice && dat_in.op == OP_SNP_RESP_DATA;
  assign dat_adapter  = !dat_in_slice && (dat_in.op == OP_COMP_DATA || dat_in.op == OP_SNP_RESP_DATA);

  logic req_take;
  logic snp_take;
  logic rsp_take;
  logic dat_take;

  assign req_take = req_in_valid && link_up;
  assign snp_take = snp_in_valid && link_up;
  assign rsp_take = rsp_in_valid && link_up;
  assign dat_take = dat_in_valid && link_up;

  assign proto_event[0] = req_take && !req_good;
  assign proto_event[1] = snp_take && !snp_good;
  assign proto_event[2] = rsp_take && !rsp_good;
  assign proto_event[3] = dat_take && !dat_in.beat && !(dat_slice || dat_adapter);

  // LINE STAGE
  // A line goes on one cycle late, and beat 0 only once beat 1 has arrived behind it, so
  // that a line cut by a link drop reaches neither a slice nor the egress.
  mesh_dat_t line_flit;
  logic      line_slice;
  logic      line_adapter;
  logic      line_first;             // the stage holds a beat 0 to pass on
  logic      line_start;
  logic      line_second;

  always_ff @(posedge clk) begin
    if (dat_take) begin
      line_flit    <= dat_in;
      line_slice   <= dat_slice;
      line_adapter <= dat_adapter;
    end
  end

  assign line_start = line_first && dat_take && dat_in.beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_first  <= 1'b0;
      line_second <= 1'b0;
    end else begin
      line_first  <= dat_take && !dat_in.beat && (dat_slice || dat_adapter);
      line_second <= line_start;
    end
  end

  assign dat_slice_valid   = (line_start || line_second) && line_slice;
  assign dat_adapter_valid = (line_start || line_second) && line_adapter;
  assign dat_flit          = line_flit;

  // QUEUES
  logic [3:0] req_count;
  logic [2:0] snp_count;
  logic [3:0] rsp_count;
  logic [2:0] req_write;
  logic [2:0] req_read;
  logic [1:0] snp_write;
  logic [1:0] snp_read;
  logic [2:0] rsp_write;
  logic [2:0] rsp_read;

  opc_fifo #(.WIDTH(MESH_REQ_W), .DEPTH(MESH_RX_CRD_REQ)) u_req_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (req_take && req_good),
    .push_data   (req_in),
    .pop         (req_pop),
    .head_valid  (req_valid),
    .head_data   (req_flit),
    .write_index (req_write),
    .read_index  (req_read),
    .count       (req_count)
  );

  opc_fifo #(.WIDTH(MESH_SNP_W), .DEPTH(MESH_RX_CRD_SNP)) u_snp_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (snp_take && snp_good),
    .push_data   (snp_in),
    .pop         (snp_pop),
    .head_valid  (snp_valid),
    .head_data   (snp_flit),
    .write_index (snp_write),
    .read_index  (snp_read),
    .count       (snp_count)
  );

  opc_fifo #(.WIDTH(MESH_RSP_W), .DEPTH(MESH_RX_CRD_RSP)) u_rsp_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (rsp_take && rsp_good),
    .push_data   (rsp_in),
    .pop         (rsp_pop),
    .head_valid  (rsp_valid),
    .head_data   (rsp_flit),
    .write_index (rsp_write),
    .read_index  (rsp_read),
    .count       (rsp_count)
  );

  assign rsp_to_slice = rsp_flit.node[NODE_W-1:2] == SLICE_NODE_BASE[NODE_W-1:2] && rsp_flit.tgt_die == die_id;

  // LINK CREDITS
  // Beats for the adapter keep their credits until their line has left.
  logic [2:0] lines_out;             // lines held in the egress
  logic       idle;
  logic       granting;
  logic [4:0] owed  [4];
  logic [1:0] freed [4];
  logic [1:0] freed_q [4];           // registered off the path of the queue pops
  logic [3:0] grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lines_out <= '0;
    end else begin
      lines_out <= lines_out + 3'(line_start && line_adapter) - 3'(dat_line_sent);
    end
  end

  assign idle = req_count == '0 && snp_count == '0 && rsp_count == '0 && lines_out == '0;

  always_comb begin
    freed[0] = 2'(req_pop) + 2'(req_take && !req_good);
    freed[1] = 2'(snp_pop) + 2'(snp_take && !snp_good);
    freed[2] = 2'(rsp_pop) + 2'(rsp_take && !rsp_good);
    freed[3] = (dat_line_sent ? 2'd2 : 2'd0) + 2'(dat_take && !dat_adapter);
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      freed_q[c] <= freed[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      granting <= 1'b0;
      for (int c = 0; c < 4; c++) begin
        owed[c] <= '0;
      end
    end else if (!granting) begin
      granting <= idle;
      if (idle) begin
        owed[0] <= 5'(MESH_RX_CRD_REQ);
        owed[1] <= 5'(MESH_RX_CRD_SNP);
        owed[2] <= 5'(MESH_RX_CRD_RSP);
        owed[3] <= 5'(MESH_RX_CRD_DAT);
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        owed[c] <= owed[c] + 5'(freed_q[c]) - 5'(grant[c]);
      end
    end
  end

  // Credits freed in the last cycle count toward this cycle's grant, so the register on
  // the freed counts adds no cycle to the credit loop
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      grant[c] = granting && link_up && (owed[c] != '0 || freed_q[c] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_rxreq_lcrdv <= 1'b0;
      mesh_rxsnp_lcrdv <= 1'b0;
      mesh_rxrsp_lcrdv <= 1'b0;
      mesh_rxdat_lcrdv <= 1'b0;
    end else begin
      mesh_rxreq_lcrdv <= grant[0];
      mesh_rxsnp_lcrdv <= grant[1];
      mesh_rxrsp_lcrdv <= grant[2];
      mesh_rxdat_lcrdv <= grant[3];
    end
  end

  // verilator lint_off UNUSEDSIGNAL
  logic unused;
  assign unused = ^{req_write, req_read, snp_write, snp_read, rsp_write, rsp_read};
  // verilator lint_on UNUSEDSIGNAL

endmodule
