// Link activation of the adapter and of both mesh directions.
module opc_link (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       slices_ready,

  // PINS
  output logic       d2d_link_active,
  input  logic       d2d_peer_active,
  output logic       mesh_txla_req,
  input  logic       mesh_txla_ack,
  input  logic       mesh_rxla_req,
  output logic       mesh_rxla_ack,

  output logic       d2d_up,
  output logic       mesh_tx_up,
  output logic       mesh_rx_up
);

  logic peer_active;
  logic tx_ack;
  logic rx_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peer_active     <= 1'b0;
      tx_ack          <= 1'b0;
      rx_req          <= 1'b0;
      d2d_link_active <= 1'b0;
      mesh_txla_req   <= 1'b0;
      mesh_rxla_ack   <= 1'b0;
    end else begin
      peer_active     <= d2d_peer_active;
      tx_ack          <= mesh_txla_ack;
      rx_req          <= mesh_rxla_req;
      d2d_link_active <= slices_ready;
      mesh_txla_req   <= slices_ready;
      mesh_rxla_ack   <= slices_ready && rx_req;
    end
  end

  assign d2d_up     = d2d_link_active && peer_active;
  assign mesh_tx_up = mesh_txla_req && tx_ack;
  assign mesh_rx_up = mesh_rxla_ack && rx_req;

endmodule
