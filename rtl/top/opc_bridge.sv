// Die-to-die bridge with four owned-line proxy cache slices.
module opc_bridge
  import opc_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  // ADAPTER EGRESS
  output logic                   d2d_tx_flitv,
  output logic [1:0]             d2d_tx_vc,
  output logic [FLIT_W-1:0]      d2d_tx_flit,
  input  logic [3:0]             d2d_tx_crd,        // request, snoop, response, shared

  // ADAPTER INGRESS
  input  logic                   d2d_rx_flitv,
  input  logic [1:0]             d2d_rx_vc,
  input  logic [FLIT_W-1:0]      d2d_rx_flit,
  output logic [3:0]             d2d_rx_crd,

  // ADAPTER LINK STATE
  output logic                   d2d_link_active,
  input  logic                   d2d_peer_active,

  // MESH, INTO THE BRIDGE
  input  logic                   mesh_rxreq_flitv,
  input  logic [MESH_REQ_W-1:0]  mesh_rxreq_flit,
  output logic                   mesh_rxreq_lcrdv,
  input  logic                   mesh_rxsnp_flitv,
  input  logic [MESH_SNP_W-1:0]  mesh_rxsnp_flit,
  output logic                   mesh_rxsnp_lcrdv,
  input  logic                   mesh_rxrsp_flitv,
  input  logic [MESH_RSP_W-1:0]  mesh_rxrsp_flit,
  output logic                   mesh_rxrsp_lcrdv,
  input  logic                   mesh_rxdat_flitv,
  input  logic [MESH_DAT_W-1:0]  mesh_rxdat_flit,
  output logic                   mesh_rxdat_lcrdv,
  input  logic                   mesh_rxla_req,
  output logic                   mesh_rxla_ack,

  // MESH, OUT OF THE BRIDGE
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
  output logic                   mesh_txla_req,
  input  logic                   mesh_txla_ack,

  // REGISTER RING
  input  logic                   ring_in_valid,
  input  logic [15:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [15:0]            ring_out_data,

  // SCAN
  input  logic                   scan_en,
  input  logic [19:0]            scan_in,
  output logic [19:0]            scan_out
);

  // RESETS
  // Each reset is released in its own domain.
  logic       core_rst_sync_n;
  logic       ring_rst_sync_n;
  logic       rst_n;
  logic [3:0] slice_rst_n;

  opc_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  opc_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_rst_sync_n)
  );

  always_ff @(posedge core_clk) begin
    rst_n       <= core_rst_sync_n;
    slice_rst_n <= {4{core_rst_sync_n}};
  end

  // ASSERTION ENABLE
  // Registers start from random values in simulation, so the overflow checks
  // wait until the reset pin has been seen low and the reset copy is released.
  logic checks_en;
  assign checks_en = core_rst_n && rst_n;

  // RESET EPOCH
  // The slices put the epoch into the identifiers of their write-backs and forwarded snoops,
  // and it counts up at every core reset, with or without the ring reset. It has no reset,
  // because power-up asserts both resets just as a die reset does, and a clear there would
  // bring back the epoch of answers still in flight. Its power-up value is arbitrary, which
  // is harmless because no answer predates power-up. The synchronized reset asserts
  // asynchronously, so it is resynchronized here.
  logic               core_live;
  logic               core_live_q;
  logic [EPOCH_W-1:0] epoch;

  opc_sync u_core_live (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_rst_sync_n),
    .q     (core_live)
  );

  always_ff @(posedge core_clk) begin
    core_live_q <= core_live;
    if (core_live_q && !core_live) begin
      epoch <= epoch + 1'b1;
    end
  end

  // SLICE SIGNALS
  logic                  s_snp_retry_valid   [4];
  logic [DIE_W-1:0]      s_snp_retry_src_die [4];
  logic [NODE_W-1:0]     s_snp_retry_node    [4];
  logic [TXN_W-1:0]      s_snp_retry_txn_id  [4];
  logic                  s_req_in_crd        [4];
  logic                  s_d2d_out_header_valid [4];
  logic [1:0]            s_d2d_out_vc        [4];
  logic [D2D_HDR_W-1:0]  s_d2d_out_header    [4];
  logic                  s_d2d_out_valid     [4];
  logic [FLIT_W-1:0]     s_d2d_out_flit      [4];
  logic [1:0]            s_d2d_out_waiting   [4];
  logic                  s_mesh_out_valid    [4];
  logic [1:0]            s_mesh_out_chan     [4];
  logic [MESH_DAT_W-1:0] s_mesh_out_flit     [4];
  logic [1:0]            s_mesh_out_waiting  [4];
  logic                  s_csr_ready         [4];
  logic                  s_csr_ev_sbe        [4];
  logic                  s_csr_ev_dbe        [4];
  logic                  s_csr_ev_stale      [4];
  logic                  s_csr_ev_retry      [4];
  logic [7:0]            s_csr_dbe_set_way   [4];

  logic [3:0]            d2d_out_header_valid;
  logic [3:0]            d2d_out_valid;
  logic [3:0]            mesh_out_valid;
  logic [3:0]            retry_valid;
  logic [3:0]            req_credit;
  logic [1:0]            d2d_out_start       [4];
  logic [1:0]            mesh_out_start      [4];

  // CSR REGISTERS AT THE PARTITION PINS
  logic [3:0]            ready_q;
  logic [3:0]            ev_sbe_q;
  logic [3:0]            ev_dbe_q;
  logic [3:0]            ev_stale_q;
  logic [3:0]            ev_retry_q;
  logic [7:0]            dbe_set_way_q [4];
  logic                  slices_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready_q      <= '0;
      ev_sbe_q     <= '0;
      ev_dbe_q     <= '0;
      ev_stale_q   <= '0;
      ev_retry_q   <= '0;
      slices_ready <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        ready_q[s]    <= s_csr_ready[s];
        ev_sbe_q[s]   <= s_csr_ev_sbe[s];
        ev_dbe_q[s]   <= s_csr_ev_dbe[s];
        ev_stale_q[s] <= s_csr_ev_stale[s];
        ev_retry_q[s] <= s_csr_ev_retry[s];
      end
      slices_ready <= ready_q == 4'hF;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 4; s++) begin
      dbe_set_way_q[s] <= s_csr_dbe_set_way[s];
    end
  end

  // LINKS
  logic d2d_up;
  logic mesh_tx_up;
  logic mesh_rx_up;

  opc_link u_link (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .slices_ready    (slices_ready),
    .d2d_link_active (d2d_link_active),
    .d2d_peer_active (d2d_peer_active),
    .mesh_txla_req   (mesh_txla_req),
    .mesh_txla_ack   (mesh_txla_ack),
    .mesh_rxla_req   (mesh_rxla_req),
    .mesh_rxla_ack   (mesh_rxla_ack),
    .d2d_up          (d2d_up),
    .mesh_tx_up      (mesh_tx_up),
    .mesh_rx_up      (mesh_rx_up)
  );

  // REGISTER RING
  logic             ring_req;
  logic [7:0]       ring_addr;
  logic             ring_write;
  logic [15:0]      ring_wdata;
  logic             ring_ack;
  logic [15:0]      ring_rdata;
  logic [1:0]       ring_status;
  logic             core_ready;
  logic [DIE_W-1:0] die_id;
  logic [3:0]       inject_sbe;
  logic [3:0]       inject_dbe;
  logic [3:0]       ev_proto_mesh;
  logic             ev_proto_d2d;

  opc_ring_node u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_rst_sync_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_req       (ring_req),
    .core_addr      (ring_addr),
    .core_write     (ring_write),
    .core_wdata     (ring_wdata),
    .core_ack       (ring_ack),
    .core_rdata     (ring_rdata),
    .core_status    (ring_status),
    .core_ready     (core_ready)
  );

  opc_regs u_regs (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .ring_req     (ring_req),
    .ring_addr    (ring_addr),
    .ring_write   (ring_write),
    .ring_wdata   (ring_wdata),
    .ring_ack     (ring_ack),
    .ring_rdata   (ring_rdata),
    .ring_status  (ring_status),
    .core_ready   (core_ready),
    .slices_ready (slices_ready),
    .d2d_up       (d2d_up),
    .mesh_tx_up   (mesh_tx_up),
    .mesh_rx_up   (mesh_rx_up),
    .ev_sbe       (ev_sbe_q),
    .ev_dbe       (ev_dbe_q),
    .ev_stale     (ev_stale_q),
    .ev_retry     (ev_retry_q),
    .ev_proto     ({ev_proto_mesh, ev_proto_d2d}),
    .dbe_set_way  (dbe_set_way_q),
    .die_id       (die_id),
    .inject_sbe   (inject_sbe),
    .inject_dbe   (inject_dbe)
  );

  // ADAPTER INGRESS
  logic              ing_snp_valid;
  logic              ing_snp_unique;
  logic [DIE_W-1:0]  ing_snp_src_die;
  logic [DIE_W-1:0]  ing_snp_ret_die;
  logic [NODE_W-1:0] ing_snp_node;
  logic [TXN_W-1:0]  ing_snp_txn_id;
  logic [ADDR_W-1:0] ing_snp_addr;
  logic              ing_snp_pop;
  logic              ing_req_valid;
  mesh_req_t         ing_req;
  logic              ing_req_pop;
  logic              ing_rsp_valid;
  mesh_rsp_t         ing_rsp;
  logic              ing_rsp_slice;
  logic              ing_rsp_pop_slice;
  logic              ing_rsp_pop_mesh;
  logic              ing_dat_valid;
  mesh_dat_t         ing_dat;
  logic              ing_dat_pop;

  opc_ingress u_ingress (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .link_up      (d2d_up),
    .d2d_rx_flitv (d2d_rx_flitv),
    .d2d_rx_vc    (d2d_rx_vc),
    .d2d_rx_flit  (d2d_rx_flit),
    .d2d_rx_crd   (d2d_rx_crd),
    .snp_valid    (ing_snp_valid),
    .snp_unique   (ing_snp_unique),
    .snp_src_die  (ing_snp_src_die),
    .snp_ret_die  (ing_snp_ret_die),
    .snp_node     (ing_snp_node),
    .snp_txn_id   (ing_snp_txn_id),
    .snp_addr     (ing_snp_addr),
    .snp_pop      (ing_snp_pop),
    .req_valid    (ing_req_valid),
    .req_flit     (ing_req),
    .req_pop      (ing_req_pop),
    .rsp_valid    (ing_rsp_valid),
    .rsp_flit     (ing_rsp),
    .rsp_pop      (ing_rsp_pop_slice || ing_rsp_pop_mesh),
    .dat_valid    (ing_dat_valid),
    .dat_flit     (ing_dat),
    .dat_pop      (ing_dat_pop),
    .proto_event  (ev_proto_d2d)
  );

  assign ing_rsp_slice = ing_rsp.node[NODE_W-1:2] == SLICE_NODE_BASE[NODE_W-1:2];

  // MESH INBOUND
  logic      mrx_req_valid;
  mesh_req_t mrx_req;
  logic      mrx_req_pop;
  logic      mrx_snp_valid;
  mesh_snp_t mrx_snp;
  logic      mrx_snp_pop;
  logic      mrx_rsp_valid;
  logic      mrx_rsp_slice;
  mesh_rsp_t mrx_rsp;
  logic      mrx_rsp_pop_slice;
  logic      mrx_rsp_pop_d2d;
  logic      mrx_dat_slice;
  logic      mrx_dat_d2d;
  mesh_dat_t mrx_dat;
  logic      mrx_dat_sent;

  opc_mesh_rx u_mesh_rx (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .link_up           (mesh_rx_up),
    .die_id            (die_id),
    .mesh_rxreq_flitv  (mesh_rxreq_flitv),
    .mesh_rxreq_flit   (mesh_rxreq_flit),
    .mesh_rxreq_lcrdv  (mesh_rxreq_lcrdv),
    .mesh_rxsnp_flitv  (mesh_rxsnp_flitv),
    .mesh_rxsnp_flit   (mesh_rxsnp_flit),
    .mesh_rxsnp_lcrdv  (mesh_rxsnp_lcrdv),
    .mesh_rxrsp_flitv  (mesh_rxrsp_flitv),
    .mesh_rxrsp_flit   (mesh_rxrsp_flit),
    .mesh_rxrsp_lcrdv  (mesh_rxrsp_lcrdv),
    .mesh_rxdat_flitv  (mesh_rxdat_flitv),
    .mesh_rxdat_flit   (mesh_rxdat_flit),
    .mesh_rxdat_lcrdv  (mesh_rxdat_lcrdv),
    .req_valid         (mrx_req_valid),
    .req_flit          (mrx_req),
    .req_pop           (mrx_req_pop),
    .snp_valid         (mrx_snp_valid),
    .snp_flit          (mrx_snp),
    .snp_pop           (mrx_snp_pop),
    .rsp_valid         (mrx_rsp_valid),
    .rsp_to_slice      (mrx_rsp_slice),
    .rsp_flit          (mrx_rsp),
    .rsp_pop           (mrx_rsp_pop_slice || mrx_rsp_pop_d2d),
    .dat_slice_valid   (mrx_dat_slice),
    .dat_adapter_valid (mrx_dat_d2d),
    .dat_flit          (mrx_dat),
    .dat_line_sent     (mrx_dat_sent),
    .proto_event       (ev_proto_mesh)
  );

  // SLICE-BOUND CROSSBAR
  logic [3:0]        snp_in_valid;
  logic              snp_in_unique;
  logic [DIE_W-1:0]  snp_in_src_die;
  logic [DIE_W-1:0]  snp_in_ret_die;
  logic [NODE_W-1:0] snp_in_node;
  logic [TXN_W-1:0]  snp_in_txn_id;
  logic [ADDR_W-1:0] snp_in_addr;
  logic [3:0]        req_in_valid;
  logic              req_in_unique;
  logic [NODE_W-1:0] req_in_node;
  logic [TXN_W-1:0]  req_in_txn_id;
  logic [ADDR_W-1:0] req_in_addr;
  logic [3:0]        rsp_in_valid;
  logic [OP_W-1:0]   rsp_in_op;
  logic [TXN_W-1:0]  rsp_in_txn_id;
  logic [STATE_W-1:0] rsp_in_state;
  logic [3:0]        dat_in_valid;
  logic [OP_W-1:0]   dat_in_op;
  logic [TXN_W-1:0]  dat_in_txn_id;
  logic [STATE_W-1:0] dat_in_state;
  logic              dat_in_beat;
  logic [FLIT_W-1:0] dat_in_data;
  logic [3:0]        snoop_done;
  logic [3:0]        answers_waiting;

  opc_xbar u_xbar (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .snp_valid      (ing_snp_valid),
    .snp_unique     (ing_snp_unique),
    .snp_src_die    (ing_snp_src_die),
    .snp_ret_die    (ing_snp_ret_die),
    .snp_node       (ing_snp_node),
    .snp_txn_id     (ing_snp_txn_id),
    .snp_addr       (ing_snp_addr),
    .snp_pop        (ing_snp_pop),
    .req_valid      (mrx_req_valid),
    .req_flit       (mrx_req),
    .req_pop        (mrx_req_pop),
    .home_rsp_valid (ing_rsp_valid && ing_rsp_slice),
    .home_rsp       (ing_rsp),
    .home_rsp_pop   (ing_rsp_pop_slice),
    .mesh_rsp_valid (mrx_rsp_valid && mrx_rsp_slice),
    .mesh_rsp       (mrx_rsp),
    .mesh_rsp_pop   (mrx_rsp_pop_slice),
    .dat_valid      (mrx_dat_slice),
    .dat_flit       (mrx_dat),
    .snoop_done     (snoop_done),
    .answers_waiting (answers_waiting),
    .req_credit     (req_credit),
    .snp_in_valid   (snp_in_valid),
    .snp_in_unique  (snp_in_unique),
    .snp_in_src_die (snp_in_src_die),
    .snp_in_ret_die (snp_in_ret_die),
    .snp_in_node    (snp_in_node),
    .snp_in_txn_id  (snp_in_txn_id),
    .snp_in_addr    (snp_in_addr),
    .req_in_valid   (req_in_valid),
    .req_in_unique  (req_in_unique),
    .req_in_node    (req_in_node),
    .req_in_txn_id  (req_in_txn_id),
    .req_in_addr    (req_in_addr),
    .rsp_in_valid   (rsp_in_valid),
    .rsp_in_op      (rsp_in_op),
    .rsp_in_txn_id  (rsp_in_txn_id),
    .rsp_in_state   (rsp_in_state),
    .dat_in_valid   (dat_in_valid),
    .dat_in_op      (dat_in_op),
    .dat_in_txn_id  (dat_in_txn_id),
    .dat_in_state   (dat_in_state),
    .dat_in_beat    (dat_in_beat),
    .dat_in_data    (dat_in_data)
  );

  // ADAPTER EGRESS
  opc_egress u_egress (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .checks_en      (checks_en),
    .link_up        (d2d_up),
    .die_id         (die_id),
    .d2d_tx_flitv   (d2d_tx_flitv),
    .d2d_tx_vc      (d2d_tx_vc),
    .d2d_tx_flit    (d2d_tx_flit),
    .d2d_tx_crd     (d2d_tx_crd),
    .slice_header_valid (d2d_out_header_valid),
    .slice_vc       (s_d2d_out_vc),
    .slice_header   (s_d2d_out_header),
    .slice_beat_valid (d2d_out_valid),
    .slice_beat     (s_d2d_out_flit),
    .slice_waiting  (s_d2d_out_waiting),
    .slice_start    (d2d_out_start),
    .snoop_arrival  (snp_in_valid),
    .retry_valid    (retry_valid),
    .retry_src_die  (s_snp_retry_src_die),
    .retry_node     (s_snp_retry_node),
    .retry_txn_id   (s_snp_retry_txn_id),
    .snoop_done     (snoop_done),
    .answers_waiting (answers_waiting),
    .mesh_snp_valid (mrx_snp_valid),
    .mesh_snp       (mrx_snp),
    .mesh_snp_pop   (mrx_snp_pop),
    .mesh_rsp_valid (mrx_rsp_valid && !mrx_rsp_slice),
    .mesh_rsp       (mrx_rsp),
    .mesh_rsp_pop   (mrx_rsp_pop_d2d),
    .mesh_dat_valid (mrx_dat_d2d),
    .mesh_dat       (mrx_dat),
    .mesh_dat_sent  (mrx_dat_sent)
  );

  // MESH OUTBOUND
  opc_mesh_tx u_mesh_tx (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .checks_en        (checks_en),
    .link_up          (mesh_tx_up),
    .die_id           (die_id),
    .mesh_txreq_flitv (mesh_txreq_flitv),
    .mesh_txreq_flit  (mesh_txreq_flit),
    .mesh_txreq_lcrdv (mesh_txreq_lcrdv),
    .mesh_txsnp_flitv (mesh_txsnp_flitv),
    .mesh_txsnp_flit  (mesh_txsnp_flit),
    .mesh_txsnp_lcrdv (mesh_txsnp_lcrdv),
    .mesh_txrsp_flitv (mesh_txrsp_flitv),
    .mesh_txrsp_flit  (mesh_txrsp_flit),
    .mesh_txrsp_lcrdv (mesh_txrsp_lcrdv),
    .mesh_txdat_flitv (mesh_txdat_flitv),
    .mesh_txdat_flit  (mesh_txdat_flit),
    .mesh_txdat_lcrdv (mesh_txdat_lcrdv),
    .slice_valid      (mesh_out_valid),
    .slice_chan       (s_mesh_out_chan),
    .slice_flit       (s_mesh_out_flit),
    .slice_waiting    (s_mesh_out_waiting),
    .slice_start      (mesh_out_start),
    .request_arrival  (req_in_valid),
    .req_valid        (ing_req_valid),
    .req_flit         (ing_req),
    .req_pop          (ing_req_pop),
    .rsp_valid        (ing_rsp_valid && !ing_rsp_slice),
    .rsp_flit         (ing_rsp),
    .rsp_pop          (ing_rsp_pop_mesh),
    .dat_valid        (ing_dat_valid),
    .dat_flit         (ing_dat),
    .dat_pop          (ing_dat_pop)
  );

  // SLICES
  opc_slice u_slice0 (
    .core_clk          (core_clk),
    .core_rst_n        (slice_rst_n[0]),
    .csr_die_id        (die_id),
    .csr_slice_id      (2'd0),
    .csr_inject_sbe    (inject_sbe[0]),
    .csr_inject_dbe    (inject_dbe[0]),
    .csr_epoch         (epoch),
    .csr_ready         (s_csr_ready[0]),
    .csr_ev_sbe        (s_csr_ev_sbe[0]),
    .csr_ev_dbe        (s_csr_ev_dbe[0]),
    .csr_ev_stale      (s_csr_ev_stale[0]),
    .csr_ev_retry      (s_csr_ev_retry[0]),
    .csr_dbe_set_way   (s_csr_dbe_set_way[0]),
    .snp_in_valid      (snp_in_valid[0]),
    .snp_in_unique     (snp_in_unique),
    .snp_in_src_die    (snp_in_src_die),
    .snp_in_ret_die    (snp_in_ret_die),
    .snp_in_node       (snp_in_node),
    .snp_in_txn_id     (snp_in_txn_id),
    .snp_in_addr       (snp_in_addr),
    .snp_retry_valid   (s_snp_retry_valid[0]),
    .snp_retry_src_die (s_snp_retry_src_die[0]),
    .snp_retry_node    (s_snp_retry_node[0]),
    .snp_retry_txn_id  (s_snp_retry_txn_id[0]),
    .req_in_valid      (req_in_valid[0]),
    .req_in_unique     (req_in_unique),
    .req_in_node       (req_in_node),
    .req_in_txn_id     (req_in_txn_id),
    .req_in_addr       (req_in_addr),
    .req_in_crd        (s_req_in_crd[0]),
    .rsp_in_valid      (rsp_in_valid[0]),
    .rsp_in_op         (rsp_in_op),
    .rsp_in_txn_id     (rsp_in_txn_id),
    .rsp_in_state      (rsp_in_state),
    .dat_in_valid      (dat_in_valid[0]),
    .dat_in_op         (dat_in_op),
    .dat_in_txn_id     (dat_in_txn_id),
    .dat_in_state      (dat_in_state),
    .dat_in_beat       (dat_in_beat),
    .dat_in_data       (dat_in_data),
    .d2d_out_header_valid (s_d2d_out_header_valid[0]),
    .d2d_out_vc        (s_d2d_out_vc[0]),
    .d2d_out_header    (s_d2d_out_header[0]),
    .d2d_out_valid     (s_d2d_out_valid[0]),
    .d2d_out_flit      (s_d2d_out_flit[0]),
    .d2d_out_waiting   (s_d2d_out_waiting[0]),
    .d2d_out_start     (d2d_out_start[0]),
    .mesh_out_valid    (s_mesh_out_valid[0]),
    .mesh_out_chan     (s_mesh_out_chan[0]),
    .mesh_out_flit     (s_mesh_out_flit[0]),
    .mesh_out_waiting  (s_mesh_out_waiting[0]),
    .mesh_out_start    (mesh_out_start[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2:0]),
    .scan_out          (scan_out[2:0])
  );

  opc_slice u_slice1 (
    .core_clk          (core_clk),
    .core_rst_n        (slice_rst_n[1]),
    .csr_die_id        (die_id),
    .csr_slice_id      (2'd1),
    .csr_inject_sbe    (inject_sbe[1]),
    .csr_inject_dbe    (inject_dbe[1]),
    .csr_epoch         (epoch),
    .csr_ready         (s_csr_ready[1]),
    .csr_ev_sbe        (s_csr_ev_sbe[1]),
    .csr_ev_dbe        (s_csr_ev_dbe[1]),
    .csr_ev_stale      (s_csr_ev_stale[1]),
    .csr_ev_retry      (s_csr_ev_retry[1]),
    .csr_dbe_set_way   (s_csr_dbe_set_way[1]),
    .snp_in_valid      (snp_in_valid[1]),
    .snp_in_unique     (snp_in_unique),
    .snp_in_src_die    (snp_in_src_die),
    .snp_in_ret_die    (snp_in_ret_die),
    .snp_in_node       (snp_in_node),
    .snp_in_txn_id     (snp_in_txn_id),
    .snp_in_addr       (snp_in_addr),
    .snp_retry_valid   (s_snp_retry_valid[1]),
    .snp_retry_src_die (s_snp_retry_src_die[1]),
    .snp_retry_node    (s_snp_retry_node[1]),
    .snp_retry_txn_id  (s_snp_retry_txn_id[1]),
    .req_in_valid      (req_in_valid[1]),
    .req_in_unique     (req_in_unique),
    .req_in_node       (req_in_node),
    .req_in_txn_id     (req_in_txn_id),
    .req_in_addr       (req_in_addr),
    .req_in_crd        (s_req_in_crd[1]),
    .rsp_in_valid      (rsp_in_valid[1]),
    .rsp_in_op         (rsp_in_op),
    .rsp_in_txn_id     (rsp_in_txn_id),
    .rsp_in_state      (rsp_in_state),
    .dat_in_valid      (dat_in_valid[1]),
    .dat_in_op         (dat_in_op),
    .dat_in_txn_id     (dat_in_txn_id),
    .dat_in_state      (dat_in_state),
    .dat_in_beat       (dat_in_beat),
    .dat_in_data       (dat_in_data),
    .d2d_out_header_valid (s_d2d_out_header_valid[1]),
    .d2d_out_vc        (s_d2d_out_vc[1]),
    .d2d_out_header    (s_d2d_out_header[1]),
    .d2d_out_valid     (s_d2d_out_valid[1]),
    .d2d_out_flit      (s_d2d_out_flit[1]),
    .d2d_out_waiting   (s_d2d_out_waiting[1]),
    .d2d_out_start     (d2d_out_start[1]),
    .mesh_out_valid    (s_mesh_out_valid[1]),
    .mesh_out_chan     (s_mesh_out_chan[1]),
    .mesh_out_flit     (s_mesh_out_flit[1]),
    .mesh_out_waiting  (s_mesh_out_waiting[1]),
    .mesh_out_start    (mesh_out_start[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5:3]),
    .scan_out          (scan_out[5:3])
  );

  opc_slice u_slice2 (
    .core_clk          (core_clk),
    .core_rst_n        (slice_rst_n[2]),
    .csr_die_id        (die_id),
    .csr_slice_id      (2'd2),
    .csr_inject_sbe    (inject_sbe[2]),
    .csr_inject_dbe    (inject_dbe[2]),
    .csr_epoch         (epoch),
    .csr_ready         (s_csr_ready[2]),
    .csr_ev_sbe        (s_csr_ev_sbe[2]),
    .csr_ev_dbe        (s_csr_ev_dbe[2]),
    .csr_ev_stale      (s_csr_ev_stale[2]),
    .csr_ev_retry      (s_csr_ev_retry[2]),
    .csr_dbe_set_way   (s_csr_dbe_set_way[2]),
    .snp_in_valid      (snp_in_valid[2]),
    .snp_in_unique     (snp_in_unique),
    .snp_in_src_die    (snp_in_src_die),
    .snp_in_ret_die    (snp_in_ret_die),
    .snp_in_node       (snp_in_node),
    .snp_in_txn_id     (snp_in_txn_id),
    .snp_in_addr       (snp_in_addr),
    .snp_retry_valid   (s_snp_retry_valid[2]),
    .snp_retry_src_die (s_snp_retry_src_die[2]),
    .snp_retry_node    (s_snp_retry_node[2]),
    .snp_retry_txn_id  (s_snp_retry_txn_id[2]),
    .req_in_valid      (req_in_valid[2]),
    .req_in_unique     (req_in_unique),
    .req_in_node       (req_in_node),
    .req_in_txn_id     (req_in_txn_id),
    .req_in_addr       (req_in_addr),
    .req_in_crd        (s_req_in_crd[2]),
    .rsp_in_valid      (rsp_in_valid[2]),
    .rsp_in_op         (rsp_in_op),
    .rsp_in_txn_id     (rsp_in_txn_id),
    .rsp_in_state      (rsp_in_state),
    .dat_in_valid      (dat_in_valid[2]),
    .dat_in_op         (dat_in_op),
    .dat_in_txn_id     (dat_in_txn_id),
    .dat_in_state      (dat_in_state),
    .dat_in_beat       (dat_in_beat),
    .dat_in_data       (dat_in_data),
    .d2d_out_header_valid (s_d2d_out_header_valid[2]),
    .d2d_out_vc        (s_d2d_out_vc[2]),
    .d2d_out_header    (s_d2d_out_header[2]),
    .d2d_out_valid     (s_d2d_out_valid[2]),
    .d2d_out_flit      (s_d2d_out_flit[2]),
    .d2d_out_waiting   (s_d2d_out_waiting[2]),
    .d2d_out_start     (d2d_out_start[2]),
    .mesh_out_valid    (s_mesh_out_valid[2]),
    .mesh_out_chan     (s_mesh_out_chan[2]),
    .mesh_out_flit     (s_mesh_out_flit[2]),
    .mesh_out_waiting  (s_mesh_out_waiting[2]),
    .mesh_out_start    (mesh_out_start[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[8:6]),
    .scan_out          (scan_out[8:6])
  );

  opc_slice u_slice3 (
    .core_clk          (core_clk),
    .core_rst_n        (slice_rst_n[3]),
    .csr_die_id        (die_id),
    .csr_slice_id      (2'd3),
    .csr_inject_sbe    (inject_sbe[3]),
    .csr_inject_dbe    (inject_dbe[3]),
    .csr_epoch         (epoch),
    .csr_ready         (s_csr_ready[3]),
    .csr_ev_sbe        (s_csr_ev_sbe[3]),
    .csr_ev_dbe        (s_csr_ev_dbe[3]),
    .csr_ev_stale      (s_csr_ev_stale[3]),
    .csr_ev_retry      (s_csr_ev_retry[3]),
    .csr_dbe_set_way   (s_csr_dbe_set_way[3]),
    .snp_in_valid      (snp_in_valid[3]),
    .snp_in_unique     (snp_in_unique),
    .snp_in_src_die    (snp_in_src_die),
    .snp_in_ret_die    (snp_in_ret_die),
    .snp_in_node       (snp_in_node),
    .snp_in_txn_id     (snp_in_txn_id),
    .snp_in_addr       (snp_in_addr),
    .snp_retry_valid   (s_snp_retry_valid[3]),
    .snp_retry_src_die (s_snp_retry_src_die[3]),
    .snp_retry_node    (s_snp_retry_node[3]),
    .snp_retry_txn_id  (s_snp_retry_txn_id[3]),
    .req_in_valid      (req_in_valid[3]),
    .req_in_unique     (req_in_unique),
    .req_in_node       (req_in_node),
    .req_in_txn_id     (req_in_txn_id),
    .req_in_addr       (req_in_addr),
    .req_in_crd        (s_req_in_crd[3]),
    .rsp_in_valid      (rsp_in_valid[3]),
    .rsp_in_op         (rsp_in_op),
    .rsp_in_txn_id     (rsp_in_txn_id),
    .rsp_in_state      (rsp_in_state),
    .dat_in_valid      (dat_in_valid[3]),
    .dat_in_op         (dat_in_op),
    .dat_in_txn_id     (dat_in_txn_id),
    .dat_in_state      (dat_in_state),
    .dat_in_beat       (dat_in_beat),
    .dat_in_data       (dat_in_data),
    .d2d_out_header_valid (s_d2d_out_header_valid[3]),
    .d2d_out_vc        (s_d2d_out_vc[3]),
    .d2d_out_header    (s_d2d_out_header[3]),
    .d2d_out_valid     (s_d2d_out_valid[3]),
    .d2d_out_flit      (s_d2d_out_flit[3]),
    .d2d_out_waiting   (s_d2d_out_waiting[3]),
    .d2d_out_start     (d2d_out_start[3]),
    .mesh_out_valid    (s_mesh_out_valid[3]),
    .mesh_out_chan     (s_mesh_out_chan[3]),
    .mesh_out_flit     (s_mesh_out_flit[3]),
    .mesh_out_waiting  (s_mesh_out_waiting[3]),
    .mesh_out_start    (mesh_out_start[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:9]),
    .scan_out          (scan_out[11:9])
  );

  for (genvar s = 0; s < 4; s++) begin : g_slice_bits
    assign d2d_out_header_valid[s] = s_d2d_out_header_valid[s];
    assign d2d_out_valid[s]  = s_d2d_out_valid[s];
    assign mesh_out_valid[s] = s_mesh_out_valid[s];
    assign retry_valid[s]    = s_snp_retry_valid[s];
    assign req_credit[s]     = s_req_in_crd[s];
  end

  // SCAN
  // The top's own chains are stitched by the flow; until then they pass straight through.
  assign scan_out[19:12] = scan_in[19:12];

endmodule
