// Outbound mesh channels: slice mesh collectors, link credits and round-robin senders.
module opc_mesh_tx
  import opc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   link_up,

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
  output logic [3:0]             read_answered,      // the answer to a mesh read of the slice has left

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
  logic [1:0]            part_chan [4];
  logic [MESH_DAT_W-1:0] part_flit [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= '0;
    end else begin
      part_valid <= slice_valid;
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
  // The top admits one mesh read per slice until its answer has left, and holds
  // room for every snoop that a slice may forward, so these never overflow.
  logic [3:0]            snp_push;
  logic [3:0]            snp_head_valid;
  mesh_snp_t             snp_head  [4];
  logic [3:0]            snp_pick;
  logic [2:0]            snp_count [4];
  logic [1:0]            snp_write [4];
  logic [1:0]            snp_read  [4];
  logic [3:0]            rsp_held;
  mesh_rsp_t             rsp_word  [4];
  logic [4:0]            rsp_pick;
  logic [3:0]            line_beat0;
  logic [3:0]            line_beat1;
  mesh_dat_t             line_flit0 [4];
  mesh_dat_t             line_flit1 [4];
  logic [4:0]            dat_pick;
  logic [3:0]            dat_second;      // second beat of a slice line goes out this cycle

  for (genvar s = 0; s < 4; s++) begin : g_collect
    assign snp_push[s] = part_valid[s] && part_chan[s] == 2'd0;

    opc_fifo #(.WIDTH(MESH_SNP_W), .DEPTH(4)) u_snp_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .push        (snp_push[s]),
      .push_data   (part_flit[s][MESH_SNP_W-1:0]),
      .pop         (snp_pick[s]),
      .head_valid  (snp_head_valid[s]),
      .head_data   (snp_head[s]),
      .write_index (snp_write[s]),
      .read_index  (snp_read[s]),
      .count       (snp_count[s])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rsp_held[s]   <= 1'b0;
        line_beat0[s] <= 1'b0;
        line_beat1[s] <= 1'b0;
      end else begin
        if (part_valid[s] && part_chan[s] == 2'd1) begin
          rsp_held[s] <= 1'b1;
        end else if (rsp_pick[1 + s]) begin
          rsp_held[s] <= 1'b0;
        end
        if (part_valid[s] && part_chan[s] == 2'd2 && !part_flit[s][NODE_W + TXN_W + STATE_W + OP_W + 2 * DIE_W]) begin
          line_beat0[s] <= 1'b1;
        end else if (dat_second[s]) begin
          line_beat0[s] <= 1'b0;
        end
        if (part_valid[s] && part_chan[s] == 2'd2 && part_flit[s][NODE_W + TXN_W + STATE_W + OP_W + 2 * DIE_W]) begin
          line_beat1[s] <= 1'b1;
        end else if (dat_second[s]) begin
          line_beat1[s] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (part_valid[s] && part_chan[s] == 2'd1) begin
        rsp_word[s] <= part_flit[s][MESH_RSP_W-1:0];
      end
      if (part_valid[s] && part_chan[s] == 2'd2 && !part_flit[s][NODE_W + TXN_W + STATE_W + OP_W + 2 * DIE_W]) begin
        line_flit0[s] <= part_flit[s];
      end
      if (part_valid[s] && part_chan[s] == 2'd2 && part_flit[s][NODE_W + TXN_W + STATE_W + OP_W + 2 * DIE_W]) begin
        line_flit1[s] <= part_flit[s];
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
    snp_sel = '0;
    for (int s = 0; s < 4; s++) begin
      if (snp_grant[s]) begin
        snp_sel = snp_sel | snp_head[s];
      end
    end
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
  logic [4:0] rsp_request;
  logic [4:0] rsp_grant;
  logic       rsp_fire;
  mesh_rsp_t  rsp_sel;

  assign rsp_request = {rsp_held, rsp_valid};
  assign rsp_fire    = rsp_request != '0 && link_up && held[2] != '0;
  assign spend[2]    = rsp_fire;
  assign spend[3]    = 1'b0;

  opc_rr_arb #(.N(5)) u_rsp_arb (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (rsp_request),
    .advance (rsp_fire),
    .grant   (rsp_grant)
  );

  assign rsp_pick = rsp_fire ? rsp_grant : 5'b00000;
  assign rsp_pop  = rsp_pick[0];

  always_comb begin
    rsp_sel = rsp_grant[0] ? rsp_flit : '0;
    for (int s = 0; s < 4; s++) begin
      if (rsp_grant[1 + s]) begin
        rsp_sel = rsp_sel | rsp_word[s];
      end
    end
  end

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
  // A line is granted with its first beat, and its second beat follows in the next cycle.
  logic [4:0] dat_request;
  logic [4:0] dat_grant;
  logic       dat_busy;           // second beat due
  logic [4:0] dat_owner;
  mesh_dat_t  dat_sel;

  assign dat_request = {line_beat0 & line_beat1, dat_valid};
  assign dat_line    = dat_request != '0 && !dat_busy && link_up && held[3] >= 6'd2;

  opc_rr_arb #(.N(5)) u_dat_arb (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (dat_request),
    .advance (dat_line),
    .grant   (dat_grant)
  );

  assign dat_pick = dat_line ? dat_grant : 5'b00000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dat_busy  <= 1'b0;
      dat_owner <= '0;
    end else begin
      dat_busy  <= dat_line;
      dat_owner <= dat_pick;
    end
  end

  assign dat_pop    = dat_pick[0] || (dat_busy && dat_owner[0]);
  assign dat_second = dat_busy ? dat_owner[4:1] : 4'b0000;

  always_comb begin
    dat_sel = '0;
    if (dat_busy) begin
      if (dat_owner[0]) begin
        dat_sel = dat_flit;
      end
      for (int s = 0; s < 4; s++) begin
        if (dat_owner[1 + s]) begin
          dat_sel = dat_sel | line_flit1[s];
        end
      end
    end else begin
      if (dat_grant[0]) begin
        dat_sel = dat_flit;
      end
      for (int s = 0; s < 4; s++) begin
        if (dat_grant[1 + s]) begin
          dat_sel = dat_sel | line_flit0[s];
        end
      end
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

  // ANSWERS TO MESH READS
  for (genvar s = 0; s < 4; s++) begin : g_answered
    assign read_answered[s] = rsp_pick[1 + s] || dat_second[s];
  end

  // verilator lint_off UNUSEDSIGNAL
  logic unused;
  assign unused = ^{snp_count[0], snp_count[1], snp_count[2], snp_count[3],
                    snp_write[0], snp_write[1], snp_write[2], snp_write[3],
                    snp_read[0], snp_read[1], snp_read[2], snp_read[3], spend[3]};
  // verilator lint_on UNUSEDSIGNAL

endmodule
