// Message formats, opcodes and sizes shared by the bridge and its slices.
package opc_pkg;

  // SIZES
  localparam int ADDR_W  = 42;   // line address, PA[47:6]
  localparam int TXN_W   = 12;
  localparam int NODE_W  = 7;
  localparam int DIE_W   = 2;
  localparam int OP_W    = 4;
  localparam int STATE_W = 3;
  localparam int PRES_W  = 4;    // one bit per die
  localparam int FLIT_W  = 256;
  localparam int LINE_W  = 512;
  localparam int SETS    = 64;
  localparam int WAYS    = 4;
  localparam int FWD_SLOTS = 8;

  // Mesh node identifiers 7C to 7F are the four slices of this bridge
  localparam logic [NODE_W-1:0] SLICE_NODE_BASE = 7'h7C;

  // OPCODES
  typedef enum logic [OP_W-1:0] {
    OP_NONE          = 4'h0,
    OP_RD_SHARED     = 4'h1,
    OP_RD_UNIQUE     = 4'h2,
    OP_WB_FULL       = 4'h3,
    OP_SNP_SHARED    = 4'h4,
    OP_SNP_UNIQUE    = 4'h5,
    OP_COMP_DATA     = 4'h8,
    OP_COMP_WB       = 4'h9,
    OP_SNP_RESP_DATA = 4'hA,
    OP_SNP_RESP      = 4'hB,
    OP_SNP_RESP_ERR  = 4'hC,
    OP_RETRY         = 4'hD,
    OP_WB_DATA       = 4'hE
  } opcode_e;

  // Virtual channels of the adapter link
  typedef enum logic [1:0] {
    VC_REQ = 2'd0,
    VC_SNP = 2'd1,
    VC_RSP = 2'd2
  } vc_e;

  // Line states carried in responses
  typedef enum logic [STATE_W-1:0] {
    ST_I  = 3'd0,
    ST_SC = 3'd1,
    ST_SD = 3'd2,
    ST_UD = 3'd3,
    ST_UC = 3'd4
  } resp_state_e;

  // Stored tag states (MOESI codes; a slice holds only I and O)
  localparam logic [2:0] MOESI_I = 3'd0;
  localparam logic [2:0] MOESI_O = 3'd3;

  // ADAPTER HEADER FLIT, bits 0 to 77; bits 78 to 255 are sent as 0 and ignored
  typedef struct packed {
    logic [DIE_W-1:0]   ret_die;    // 77:76
    logic [PRES_W-1:0]  presence;   // 75:72
    logic [STATE_W-1:0] state;      // 71:69
    logic [ADDR_W-1:0]  addr;       // 68:27
    logic [TXN_W-1:0]   txn_id;     // 26:15
    logic [NODE_W-1:0]  node;       // 14:8
    logic [DIE_W-1:0]   tgt_die;    // 7:6
    logic [DIE_W-1:0]   src_die;    // 5:4
    logic [OP_W-1:0]    op;         // 3:0
  } d2d_hdr_t;
  localparam int D2D_HDR_W = $bits(d2d_hdr_t);

  // MESH FLITS
  typedef struct packed {
    logic [ADDR_W-1:0]  addr;
    logic [TXN_W-1:0]   txn_id;
    logic [NODE_W-1:0]  node;
    logic [DIE_W-1:0]   tgt_die;
    logic [DIE_W-1:0]   src_die;
    logic [OP_W-1:0]    op;
  } mesh_req_t;                     // 69 bits

  typedef struct packed {
    logic [DIE_W-1:0]   ret_die;
    logic [ADDR_W-1:0]  addr;
    logic [TXN_W-1:0]   txn_id;
    logic [NODE_W-1:0]  node;
    logic [DIE_W-1:0]   tgt_die;
    logic [DIE_W-1:0]   src_die;
    logic [OP_W-1:0]    op;
  } mesh_snp_t;                     // 71 bits

  typedef struct packed {
    logic [PRES_W-1:0]  presence;
    logic [STATE_W-1:0] state;
    logic [TXN_W-1:0]   txn_id;
    logic [NODE_W-1:0]  node;
    logic [DIE_W-1:0]   tgt_die;
    logic [DIE_W-1:0]   src_die;
    logic [OP_W-1:0]    op;
  } mesh_rsp_t;                     // 34 bits

  typedef struct packed {
    logic [FLIT_W-1:0]  data;
    logic               beat;
    logic [STATE_W-1:0] state;
    logic [TXN_W-1:0]   txn_id;
    logic [NODE_W-1:0]  node;
    logic [DIE_W-1:0]   tgt_die;
    logic [DIE_W-1:0]   src_die;
    logic [OP_W-1:0]    op;
  } mesh_dat_t;                     // 287 bits

  localparam int MESH_REQ_W = $bits(mesh_req_t);
  localparam int MESH_SNP_W = $bits(mesh_snp_t);
  localparam int MESH_RSP_W = $bits(mesh_rsp_t);
  localparam int MESH_DAT_W = $bits(mesh_dat_t);

  // Slice transaction identifiers: entry or slot, kind and the reset epoch
  localparam int SLICE_TXN_ENTRY_W   = 5;
  localparam int SLICE_TXN_KIND      = 6;   // 0 write-back tracker entry, 1 forward slot
  localparam int SLICE_TXN_EPOCH_LSB = 7;
  localparam int EPOCH_W             = 5;

  // CREDITS
  localparam int D2D_RX_CRD_REQ    = 4;
  localparam int D2D_RX_CRD_SNP    = 8;
  localparam int D2D_RX_CRD_RSP    = 8;
  localparam int D2D_RX_CRD_SHARED = 8;
  localparam int MESH_RX_CRD_REQ   = 8;
  localparam int MESH_RX_CRD_SNP   = 4;
  localparam int MESH_RX_CRD_RSP   = 8;
  localparam int MESH_RX_CRD_DAT   = 8;
  localparam int SLICE_REQ_CRD     = 6;   // top to slice request queue
  localparam int SLICE_SNP_OPEN    = FWD_SLOTS + 1;   // snoops of a slice whose answer has not left
  localparam int MESH_LINES        = 4;   // slice lines for the mesh staged in the top

  function automatic logic has_data(input logic [OP_W-1:0] op);
    return op == OP_WB_FULL || op == OP_COMP_DATA || op == OP_SNP_RESP_DATA;
  endfunction

  // Slice of a line address: XOR fold of PA[47:6] into two bits
  function automatic logic [1:0] slice_hash(input logic [ADDR_W-1:0] addr);
    logic [1:0] h;
    h = '0;
    for (int i = 0; i < ADDR_W; i += 2) begin
      h ^= addr[i +: 2];
    end
    return h;
  endfunction

endpackage
