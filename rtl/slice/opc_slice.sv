// Owned-line proxy cache slice.
module opc_slice
  import opc_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 16
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,          // synchronous, registered in the top

  // CONFIGURATION
  input  logic [DIE_W-1:0]     csr_die_id,
  input  logic [1:0]           csr_slice_id,        // tied per instance in the top
  input  logic                 csr_inject_sbe,      // one-cycle pulses
  input  logic                 csr_inject_dbe,
  input  logic                 csr_epoch,           // write-back reset epoch, from the top
  output logic                 csr_ready,           // tag initialization done
  output logic                 csr_ev_sbe,
  output logic                 csr_ev_dbe,
  output logic                 csr_ev_stale,
  output logic                 csr_ev_retry,
  output logic [7:0]           csr_dbe_set_way,     // {way, set} of the last double-bit error

  // PEER SNOOPS
  input  logic                 snp_in_valid,
  input  logic                 snp_in_unique,
  input  logic [DIE_W-1:0]     snp_in_src_die,      // home die
  input  logic [DIE_W-1:0]     snp_in_ret_die,      // requesting die
  input  logic [NODE_W-1:0]    snp_in_node,
  input  logic [TXN_W-1:0]     snp_in_txn_id,
  input  logic [ADDR_W-1:0]    snp_in_addr,
  output logic                 snp_retry_valid,
  output logic [DIE_W-1:0]     snp_retry_src_die,
  output logic [NODE_W-1:0]    snp_retry_node,
  output logic [TXN_W-1:0]     snp_retry_txn_id,

  // MESH REQUESTS
  input  logic                 req_in_valid,
  input  logic                 req_in_unique,
  input  logic [NODE_W-1:0]    req_in_node,
  input  logic [TXN_W-1:0]     req_in_txn_id,
  input  logic [ADDR_W-1:0]    req_in_addr,
  output logic                 req_in_crd,

  // RESPONSES: home completions and local snoop responses
  input  logic                 rsp_in_valid,
  input  logic [OP_W-1:0]      rsp_in_op,
  input  logic [TXN_W-1:0]     rsp_in_txn_id,
  input  logic [STATE_W-1:0]   rsp_in_state,

  // DATA: local snoop response beats
  input  logic                 dat_in_valid,
  input  logic [OP_W-1:0]      dat_in_op,
  input  logic [TXN_W-1:0]     dat_in_txn_id,
  input  logic [STATE_W-1:0]   dat_in_state,
  input  logic                 dat_in_beat,
  input  logic [FLIT_W-1:0]    dat_in_data,

  // TO THE ADAPTER
  output logic                 d2d_out_valid,
  output logic [1:0]           d2d_out_vc,
  output logic [FLIT_W-1:0]    d2d_out_flit,
  input  logic                 d2d_out_crd,

  // TO THE MESH
  output logic                 mesh_out_valid,
  output logic [1:0]           mesh_out_chan,       // 0 snoop, 1 response, 2 data
  output logic [MESH_DAT_W-1:0] mesh_out_flit,

  // SCAN
  input  logic                 scan_en,
  input  logic [2:0]           scan_in,
  output logic [2:0]           scan_out
);

endmodule
