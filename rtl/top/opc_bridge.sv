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

endmodule
