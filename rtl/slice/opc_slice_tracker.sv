// Write-back conflict tracker holding the line addresses of write-backs that await COMP_WB.
module opc_slice_tracker
  import opc_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic                clk,
  input  logic                rst_n,

  // LOOKUP AND RESERVATION IN S1
  input  logic [ADDR_W-1:0]   lookup_addr,      // snoop at the pins
  output logic                lookup_match,
  input  logic [ADDR_W-1:0]   request_addr,     // head of the request queue
  output logic                request_match,
  output logic                free_any,
  output logic [4:0]          free_index,
  input  logic                reserve,

  // OUTCOME IN S2
  input  logic                arm,
  input  logic [4:0]          arm_index,
  input  logic [ADDR_W-1:0]   arm_addr,
  input  logic [PRES_W-1:0]   arm_presence,
  input  logic                arm_commit,
  input  logic                release_s2,
  input  logic [4:0]          release_s2_index,

  // FORWARD SLOT DECISIONS
  input  logic                commit,
  input  logic [4:0]          commit_index,
  input  logic                release_slot,
  input  logic [4:0]          release_slot_index,

  // BUFFER ROWS
  input  logic                rows_done,
  input  logic [4:0]          rows_index,
  input  logic                read_queue,
  input  logic [4:0]          read_queue_index,
  input  logic                read_done,
  input  logic [4:0]          read_index,

  // WRITE-BACK SEND
  input  logic [DIE_W-1:0]    die_id,
  input  logic [NODE_W-1:0]   slice_node,
  input  logic [EPOCH_W-1:0]  epoch,
  output logic                wb_valid,
  output logic [4:0]          wb_index,
  output d2d_hdr_t            wb_hdr,
  input  logic                wb_grant,

  // HOME COMPLETION
  input  logic                comp_valid,
  input  logic [TXN_W-1:0]    comp_txn_id,
  output logic                comp_stale
);

  logic [ENTRIES-1:0] reserved;     // held from S1 until freed
  logic [ENTRIES-1:0] armed;        // address valid, seen by the match
  logic [ENTRIES-1:0] committed;    // write-back must be sent
  logic [ENTRIES-1:0] rows_written; // both buffer rows hold the line
  logic [ENTRIES-1:0] sent;         // WB_FULL sent, waiting for COMP_WB
  logic [ENTRIES-1:0] reading;      // a read of the rows is under way
  logic [ENTRIES-1:0] completed;    // COMP_WB taken
  logic [ADDR_W-1:0]  line_addr [ENTRIES];
  logic [PRES_W-1:0]  presence [ENTRIES];

  logic [ENTRIES-1:0] match_vector;
  logic [ENTRIES-1:0] request_vector;
  logic [ENTRIES-1:0] send_ready;
  logic [ADDR_W-1:0]  wb_addr;
  logic [PRES_W-1:0]  wb_presence;
  logic [4:0]         comp_index;
  logic               comp_ok;

  // MATCH
  // The queued request has comparators of its own, so the snoop's compare takes no source mux.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_match
    assign match_vector[e]   = armed[e] && (line_addr[e] == lookup_addr);
    assign request_vector[e] = armed[e] && (line_addr[e] == request_addr);
  end

  assign lookup_match  = |match_vector;
  assign request_match = |request_vector;

  // FREE ENTRY
  always_comb begin
    free_any   = 1'b0;
    free_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!reserved[e]) begin
        free_any   = 1'b1;
        free_index = 5'(e);
      end
    end
  end

  // WRITE-BACK CHOICE
  assign send_ready = committed & rows_written & ~sent;

  always_comb begin
    wb_valid = 1'b0;
    wb_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (send_ready[e]) begin
        wb_valid = 1'b1;
        wb_index = 5'(e);
      end
    end
  end

  always_comb begin
    wb_addr     = '0;
    wb_presence = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (wb_index == 5'(e)) begin
        wb_addr     = line_addr[e];
        wb_presence = presence[e];
      end
    end
  end

  always_comb begin
    wb_hdr          = '0;
    wb_hdr.op       = OP_WB_FULL;
    wb_hdr.src_die  = die_id;
    wb_hdr.tgt_die  = wb_addr[ADDR_W-1 -: DIE_W];
    wb_hdr.node     = slice_node;
    wb_hdr.txn_id   = '0;
    wb_hdr.txn_id[SLICE_TXN_ENTRY_W-1:0] = wb_index;
    wb_hdr.txn_id[SLICE_TXN_EPOCH_LSB +: EPOCH_W] = epoch;
    wb_hdr.addr     = wb_addr;
    wb_hdr.presence = wb_presence;
  end

  // COMPLETION CHECK
  assign comp_index = comp_txn_id[SLICE_TXN_ENTRY_W-1:0];

  // The epoch cannot change while an entry is in use, because every core reset clears the slice.
  always_comb begin
    comp_ok = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (comp_index == 5'(e)) begin
        comp_ok = sent[e] && !completed[e];
      end
    end
    if (comp_txn_id[SLICE_TXN_KIND] || comp_txn_id[SLICE_TXN_EPOCH_LSB +: EPOCH_W] != epoch) begin
      comp_ok = 1'b0;
    end
  end

  assign comp_stale = comp_valid && !comp_ok;

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved     <= '0;
      armed        <= '0;
      committed    <= '0;
      rows_written <= '0;
      sent         <= '0;
      reading      <= '0;
      completed    <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (reserve && free_index == 5'(e)) begin
          reserved[e] <= 1'b1;
        end
        if (arm && arm_index == 5'(e)) begin
          armed[e]     <= 1'b1;
          committed[e] <= arm_commit;
        end
        if (commit && commit_index == 5'(e)) begin
          committed[e] <= 1'b1;
        end
        if (rows_done && rows_index == 5'(e)) begin
          rows_written[e] <= 1'b1;
        end
        if (wb_grant && wb_index == 5'(e)) begin
          sent[e] <= 1'b1;
        end
        if (read_done && read_index == 5'(e)) begin
          reading[e] <= 1'b0;
        end
        if (read_queue && read_queue_index == 5'(e)) begin
          reading[e] <= 1'b1;
        end
        if (comp_valid && comp_ok && comp_index == 5'(e)) begin
          completed[e] <= 1'b1;
        end

        // An entry is freed only once no read of its rows is left.
        if ((release_s2 && release_s2_index == 5'(e)) ||
            (release_slot && release_slot_index == 5'(e)) ||
            (completed[e] && !reading[e])) begin
          reserved[e]     <= 1'b0;
          armed[e]        <= 1'b0;
          committed[e]    <= 1'b0;
          rows_written[e] <= 1'b0;
          sent[e]         <= 1'b0;
          completed[e]    <= 1'b0;
        end
      end
    end
  end

  // ADDRESS AND PRESENCE
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (arm && arm_index == 5'(e)) begin
        line_addr[e] <= arm_addr;
        presence[e]  <= arm_presence;
      end
    end
  end

endmodule
