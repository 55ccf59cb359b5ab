// Four-state check that no control output of the bridge is unknown after reset.
`timescale 1ns/1ps
module opc_bridge_xprop_tb;
  import opc_pkg::*;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.588 core_clk = ~core_clk;
  always #5.0 ring_clk = ~ring_clk;

  // IDLE INPUTS
  // Data inputs stay unknown on purpose: only valids, credits and link levels are driven.
  logic [FLIT_W-1:0]     rx_flit;
  logic [MESH_REQ_W-1:0] rxreq_flit;
  logic [MESH_SNP_W-1:0] rxsnp_flit;
  logic [MESH_RSP_W-1:0] rxrsp_flit;
  logic [MESH_DAT_W-1:0] rxdat_flit;
  logic [15:0]           ring_data;
  logic [19:0]           scan_data;

  // OUTPUTS
  logic                  d2d_tx_flitv;
  logic [1:0]            d2d_tx_vc;
  logic [FLIT_W-1:0]     d2d_tx_flit;
  logic [3:0]            d2d_rx_crd;
  logic                  d2d_link_active;
  logic                  mesh_rxreq_lcrdv;
  logic                  mesh_rxsnp_lcrdv;
  logic                  mesh_rxrsp_lcrdv;
  logic                  mesh_rxdat_lcrdv;
  logic                  mesh_rxla_ack;
  logic                  mesh_txreq_flitv;
  logic [MESH_REQ_W-1:0] mesh_txreq_flit;
  logic                  mesh_txsnp_flitv;
  logic [MESH_SNP_W-1:0] mesh_txsnp_flit;
  logic                  mesh_txrsp_flitv;
  logic [MESH_RSP_W-1:0] mesh_txrsp_flit;
  logic                  mesh_txdat_flitv;
  logic [MESH_DAT_W-1:0] mesh_txdat_flit;
  logic                  mesh_txla_req;
  logic                  ring_out_valid;
  logic [15:0]           ring_out_data;
  logic [19:0]           scan_out;

  opc_bridge dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .d2d_tx_flitv     (d2d_tx_flitv),
    .d2d_tx_vc        (d2d_tx_vc),
    .d2d_tx_flit      (d2d_tx_flit),
    .d2d_tx_crd       (4'b0000),
    .d2d_rx_flitv     (1'b0),
    .d2d_rx_vc        (2'd0),
    .d2d_rx_flit      (rx_flit),
    .d2d_rx_crd       (d2d_rx_crd),
    .d2d_link_active  (d2d_link_active),
    .d2d_peer_active  (1'b1),
    .mesh_rxreq_flitv (1'b0),
    .mesh_rxreq_flit  (rxreq_flit),
    .mesh_rxreq_lcrdv (mesh_rxreq_lcrdv),
    .mesh_rxsnp_flitv (1'b0),
    .mesh_rxsnp_flit  (rxsnp_flit),
    .mesh_rxsnp_lcrdv (mesh_rxsnp_lcrdv),
    .mesh_rxrsp_flitv (1'b0),
    .mesh_rxrsp_flit  (rxrsp_flit),
    .mesh_rxrsp_lcrdv (mesh_rxrsp_lcrdv),
    .mesh_rxdat_flitv (1'b0),
    .mesh_rxdat_flit  (rxdat_flit),
    .mesh_rxdat_lcrdv (mesh_rxdat_lcrdv),
    .mesh_rxla_req    (1'b1),
    .mesh_rxla_ack    (mesh_rxla_ack),
    .mesh_txreq_flitv (mesh_txreq_flitv),
    .mesh_txreq_flit  (mesh_txreq_flit),
    .mesh_txreq_lcrdv (1'b0),
    .mesh_txsnp_flitv (mesh_txsnp_flitv),
    .mesh_txsnp_flit  (mesh_txsnp_flit),
    .mesh_txsnp_lcrdv (1'b0),
    .mesh_txrsp_flitv (mesh_txrsp_flitv),
    .mesh_txrsp_flit  (mesh_txrsp_flit),
    .mesh_txrsp_lcrdv (1'b0),
    .mesh_txdat_flitv (mesh_txdat_flitv),
    .mesh_txdat_flit  (mesh_txdat_flit),
    .mesh_txdat_lcrdv (1'b0),
    .mesh_txla_req    (mesh_txla_req),
    .mesh_txla_ack    (1'b1),
    .ring_in_valid    (1'b0),
    .ring_in_data     (ring_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_en          (1'b0),
    .scan_in          (scan_data),
    .scan_out         (scan_out)
  );

  // CONTROL OUTPUTS
  logic [15:0] core_controls;
  logic        ring_controls;
  assign core_controls = {d2d_tx_flitv, d2d_rx_crd, d2d_link_active,
                          mesh_rxreq_lcrdv, mesh_rxsnp_lcrdv, mesh_rxrsp_lcrdv, mesh_rxdat_lcrdv,
                          mesh_rxla_ack, mesh_txreq_flitv, mesh_txsnp_flitv, mesh_txrsp_flitv,
                          mesh_txdat_flitv, mesh_txla_req};
  assign ring_controls = ring_out_valid;

  int unknown_cycles = 0;
  int checked_cycles = 0;
  bit checking = 1'b0;

  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(core_controls) || $isunknown(ring_controls)) begin
        unknown_cycles++;
        if (unknown_cycles <= 5) begin
          $display("unknown control output at %0t: core %b ring %b", $time, core_controls, ring_controls);
        end
      end
    end
  end

  initial begin
    // Checks start ten cycles into reset, once the synchronized core reset
    // and its registered copy in each slice have reached every register.
    repeat (10) @(posedge core_clk);
    checking = 1'b1;
    repeat (190) @(posedge core_clk);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (400) @(posedge core_clk);
    if (unknown_cycles != 0 || checked_cycles == 0) begin
      $error("XPROP FAIL: %0d of %0d cycles had an unknown control output", unknown_cycles, checked_cycles);
    end else begin
      $display("XPROP PASS: %0d cycles, no unknown control output", checked_cycles);
    end
    $finish;
  end

endmodule
