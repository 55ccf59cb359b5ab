// Forward slots for snoops sent to the mesh, their answers and line allocation.
module opc_slice_forward
  import opc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [DIE_W-1:0]            die_id,
  input  logic [NODE_W-1:0]           slice_node,
  input  logic [EPOCH_W-1:0]          epoch,

  // RESERVATION IN S1
  output logic                        free_any,
  output logic [2:0]                  free_index,
  input  logic                        reserve,

  // OUTCOME IN S2
  input  logic                        setup,
  input  logic [2:0]                  setup_index,
  input  logic                        setup_hit_own,   // hit, SNP_UNIQUE, own die's presence bit set
  input  logic                        setup_unique,
  input  logic [DIE_W-1:0]            setup_home,
  input  logic [DIE_W-1:0]            setup_ret_die,
  input  logic [NODE_W-1:0]           setup_node,
  input  logic [TXN_W-1:0]            setup_txn_id,
  input  logic [ADDR_W-1:0]           setup_addr,
  input  logic [PRES_W-1:0]           setup_presence,
  input  logic [1:0]                  setup_victim_way,
  input  logic                        setup_victim_owned,
  input  logic                        setup_has_entry,
  input  logic [4:0]                  setup_entry,
  input  logic                        release_s2,
  input  logic [2:0]                  release_s2_index,

  // MESH ANSWERS
  input  logic                        rsp_valid,
  input  logic [2:0]                  rsp_slot,
  input  logic [STATE_W-1:0]          rsp_state,
  input  logic                        dat_valid,
  input  logic [2:0]                  dat_slot,
  input  logic [STATE_W-1:0]          dat_state,
  input  logic                        beat_written,
  input  logic [2:0]                  beat_slot,
  input  logic                        beat_index,
  input  logic                        rows_done,
  input  logic [4:0]                  rows_index,
  output logic [FWD_SLOTS-1:0]        waiting,

  // JOBS
  input  logic [7:0]                  issue_ok,
  output logic                        job_valid,
  output logic [2:0]                  job_kind,
  output logic [5:0]                  job_set,
  output logic [1:0]                  job_way,
  output logic [4:0]                  job_rowpair,
  output d2d_hdr_t                    job_hdr,
  input  logic                        job_grant,

  // TRACKER ENTRIES
  output logic                        entry_commit,
  output logic [4:0]                  entry_commit_index,
  output logic                        entry_release,
  output logic [4:0]                  entry_release_index,

  // ALLOCATING TAG WRITE
  output logic                        tag_want,
  output logic [5:0]                  tag_set,
  output logic [1:0]                  tag_way,
  output logic [42:0]                 tag_word,
  input  logic                        tag_grant,

  // SAME-SET HAZARD
  output logic [FWD_SLOTS-1:0]        busy,
  output logic [FWD_SLOTS*6-1:0]      busy_set,

  // ADAPTER DEMAND
  output logic                        adapter_want     // a slot has a message for the adapter
);

  localparam logic [2:0] KIND_ARR_BUF  = 3'd2;
  localparam logic [2:0] KIND_BUF_D2D  = 3'd3;
  localparam logic [2:0] KIND_HDR_D2D  = 3'd4;
  localparam logic [2:0] KIND_HDR_MESH = 3'd5;
  localparam logic [2:0] KIND_BUF_FILL = 3'd6;

  typedef enum logic [3:0] {
    SLOT_FREE,
    SLOT_RESERVED,
    SLOT_COPY,      // waiting for the Owned line to reach the slot rows
    SLOT_FORWARD,   // snoop to send on the mesh
    SLOT_WAIT,      // waiting for the mesh answer
    SLOT_READY,
    SLOT_EVICT,
    SLOT_FILL,
    SLOT_TAG
  } slot_state_e;

  slot_state_e        state [FWD_SLOTS];
  logic               hit_own [FWD_SLOTS];
  logic               snoop_unique [FWD_SLOTS];
  logic [DIE_W-1:0]   home [FWD_SLOTS];
  logic [DIE_W-1:0]   ret_die [FWD_SLOTS];
  logic [NODE_W-1:0]  node [FWD_SLOTS];
  logic [TXN_W-1:0]   txn_id [FWD_SLOTS];
  logic [ADDR_W-1:0]  addr [FWD_SLOTS];
  logic [PRES_W-1:0]  presence [FWD_SLOTS];
  logic [1:0]         victim_way [FWD_SLOTS];
  logic               victim_owned [FWD_SLOTS];
  logic               has_entry [FWD_SLOTS];
  logic [4:0]         entry [FWD_SLOTS];
  logic               with_data [FWD_SLOTS];
  logic [STATE_W-1:0] answer_state [FWD_SLOTS];
  logic [1:0]         beats [FWD_SLOTS];

  logic [FWD_SLOTS-1:0] want;
  logic [2:0]           kind [FWD_SLOTS];
  d2d_hdr_t             hdr [FWD_SLOTS];
  logic [PRES_W-1:0]    fill_presence [FWD_SLOTS];
  logic [FWD_SLOTS-1:0] allocate;
  logic [FWD_SLOTS-1:0] ready_done;
  logic [FWD_SLOTS-1:0] tag_ready;
  logic [2:0]           job_index;
  logic [2:0]           tag_index;
  logic [2:0]           ready_index;
  logic                 ready_any;

  // FREE SLOT
  always_comb begin
    free_any   = 1'b0;
    free_index = '0;
    for (int s = FWD_SLOTS - 1; s >= 0; s--) begin
      if (state[s] == SLOT_FREE) begin
        free_any   = 1'b1;
        free_index = 3'(s);
      end
    end
  end

  // PER-SLOT JOB
  for (genvar s = 0; s < FWD_SLOTS; s++) begin : g_slot
    logic dirty;
    logic [PRES_W-1:0] ret_bit;
    logic [PRES_W-1:0] own_bit;

    assign dirty    = answer_state[s] == ST_SD || answer_state[s] == ST_UD;
    assign ret_bit  = PRES_W'(1) << ret_die[s];
    assign own_bit  = PRES_W'(1) << die_id;
    assign allocate[s] = with_data[s] && dirty && !snoop_unique[s] && !hit_own[s];
    assign fill_presence[s] = ret_bit | (answer_state[s] == ST_SD ? own_bit : '0);

    // A READY slot that allocates moves on without a job.
    assign ready_done[s] = state[s] == SLOT_READY && allocate[s];
    assign tag_ready[s]  = state[s] == SLOT_TAG;
    assign waiting[s]    = state[s] == SLOT_WAIT;
    // A reserved slot still holds the set of its last use, and its operation is covered by S2 or the replay.
    assign busy[s]       = state[s] != SLOT_FREE && state[s] != SLOT_RESERVED;
    assign busy_set[s*6 +: 6] = addr[s][5:0];

    always_comb begin
      kind[s]             = KIND_HDR_D2D;
      hdr[s]              = '0;
      hdr[s].src_die      = die_id;
      hdr[s].tgt_die      = home[s];
      hdr[s].node         = node[s];
      hdr[s].txn_id       = txn_id[s];
      hdr[s].addr         = addr[s];
      hdr[s].op           = OP_SNP_RESP_DATA;
      want[s]             = 1'b0;
      case (state[s])
        SLOT_FORWARD: begin
          want[s]             = 1'b1;
          kind[s]             = KIND_HDR_MESH;
          hdr[s].op           = snoop_unique[s] ? OP_SNP_UNIQUE : OP_SNP_SHARED;
          hdr[s].tgt_die      = die_id;
          hdr[s].node         = slice_node;
          hdr[s].txn_id       = '0;
          hdr[s].txn_id[SLICE_TXN_KIND] = 1'b1;
          hdr[s].txn_id[2:0]  = 3'(s);
          hdr[s].txn_id[SLICE_TXN_EPOCH_LSB +: EPOCH_W] = epoch;
          hdr[s].ret_die      = ret_die[s];
        end
        SLOT_READY: begin
          want[s] = !allocate[s];
          if (hit_own[s]) begin
            kind[s]           = KIND_BUF_D2D;
            hdr[s].state      = ST_UD;
            hdr[s].presence   = presence[s];
          end else if (!with_data[s]) begin
            kind[s]           = KIND_HDR_D2D;
            hdr[s].op         = OP_SNP_RESP;
            hdr[s].state      = answer_state[s];
          end else begin
            kind[s]           = KIND_BUF_D2D;
            hdr[s].state      = dirty ? ST_UD : answer_state[s];
          end
        end
        SLOT_EVICT: begin
          want[s] = 1'b1;
          kind[s] = KIND_ARR_BUF;
        end
        SLOT_FILL: begin
          want[s]         = 1'b1;
          kind[s]         = KIND_BUF_FILL;
          hdr[s].state    = ST_SD;
          hdr[s].presence = fill_presence[s];
        end
        default: begin
          want[s] = 1'b0;
        end
      endcase
    end
  end

  // JOB CHOICE
  // The lowest slot whose job can start now is taken, so a blocked kind never holds up the others.
  always_comb begin
    job_valid = 1'b0;
    job_index = '0;
    for (int s = FWD_SLOTS - 1; s >= 0; s--) begin
      if (want[s] && issue_ok[kind[s]]) begin
        job_valid = 1'b1;
        job_index = 3'(s);
      end
    end
  end

  assign job_kind    = kind[job_index];
  assign job_set     = addr[job_index][5:0];
  assign job_way     = victim_way[job_index];
  assign job_rowpair = (state[job_index] == SLOT_EVICT) ? entry[job_index] : {2'b11, job_index};
  assign job_hdr     = hdr[job_index];

  // ADAPTER DEMAND
  always_comb begin
    adapter_want = 1'b0;
    for (int s = 0; s < FWD_SLOTS; s++) begin
      if (want[s] && (kind[s] == KIND_HDR_D2D || kind[s] == KIND_BUF_D2D || kind[s] == KIND_BUF_FILL)) begin
        adapter_want = 1'b1;
      end
    end
  end

  // ALLOCATION DECISION
  always_comb begin
    ready_any   = 1'b0;
    ready_index = '0;
    for (int s = FWD_SLOTS - 1; s >= 0; s--) begin
      if (ready_done[s]) begin
        ready_any   = 1'b1;
        ready_index = 3'(s);
      end
    end
  end

  assign entry_commit       = ready_any && victim_owned[ready_index];
  assign entry_commit_index = entry[ready_index];

  // A slot that answers without allocating gives its tracker entry back.
  assign entry_release       = job_grant && state[job_index] == SLOT_READY && has_entry[job_index];
  assign entry_release_index = entry[job_index];

  // TAG WRITE
  always_comb begin
    tag_want  = 1'b0;
    tag_index = '0;
    for (int s = FWD_SLOTS - 1; s >= 0; s--) begin
      if (tag_ready[s]) begin
        tag_want  = 1'b1;
        tag_index = 3'(s);
      end
    end
  end

  assign tag_set  = addr[tag_index][5:0];
  assign tag_way  = victim_way[tag_index];
  assign tag_word = {fill_presence[tag_index], MOESI_O, addr[tag_index][ADDR_W-1:6]};

  // SLOT STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < FWD_SLOTS; s++) begin
        state[s] <= SLOT_FREE;
      end
    end else begin
      for (int s = 0; s < FWD_SLOTS; s++) begin
        case (state[s])
          SLOT_FREE: begin
            if (reserve && free_index == 3'(s)) begin
              state[s] <= SLOT_RESERVED;
            end
          end
          SLOT_RESERVED: begin
            if (release_s2 && release_s2_index == 3'(s)) begin
              state[s] <= SLOT_FREE;
            end else if (setup && setup_index == 3'(s)) begin
              state[s] <= setup_hit_own ? SLOT_COPY : SLOT_FORWARD;
            end
          end
          SLOT_COPY: begin
            if (rows_done && rows_index == {2'b11, 3'(s)}) begin
              state[s] <= SLOT_FORWARD;
            end
          end
          SLOT_FORWARD: begin
            if (job_grant && job_index == 3'(s)) begin
              state[s] <= SLOT_WAIT;
            end
          end
          SLOT_WAIT: begin
            if (rsp_valid && rsp_slot == 3'(s)) begin
              state[s] <= SLOT_READY;
            end else if (beat_written && beat_slot == 3'(s) && (beats[s] | (2'b01 << beat_index)) == 2'b11) begin
              state[s] <= SLOT_READY;
            end
          end
          SLOT_READY: begin
            if (ready_done[s] && ready_index == 3'(s)) begin
              state[s] <= victim_owned[s] ? SLOT_EVICT : SLOT_FILL;
            end else if (job_grant && job_index == 3'(s)) begin
              state[s] <= SLOT_FREE;
            end
          end
          SLOT_EVICT: begin
            if (job_grant && job_index == 3'(s)) begin
              state[s] <= SLOT_FILL;
            end
          end
          SLOT_FILL: begin
            if (job_grant && job_index == 3'(s)) begin
              state[s] <= SLOT_TAG;
            end
          end
          SLOT_TAG: begin
            if (tag_grant && tag_index == 3'(s)) begin
              state[s] <= SLOT_FREE;
            end
          end
          default: begin
            state[s] <= SLOT_FREE;
          end
        endcase
      end
    end
  end

  // SLOT CONTENTS
  always_ff @(posedge clk) begin
    for (int s = 0; s < FWD_SLOTS; s++) begin
      if (setup && setup_index == 3'(s)) begin
        hit_own[s]      <= setup_hit_own;
        snoop_unique[s]       <= setup_unique;
        home[s]         <= setup_home;
        ret_die[s]      <= setup_ret_die;
        node[s]         <= setup_node;
        txn_id[s]       <= setup_txn_id;
        addr[s]         <= setup_addr;
        presence[s]     <= setup_presence;
        victim_way[s]   <= setup_victim_way;
        victim_owned[s] <= setup_victim_owned;
        has_entry[s]    <= setup_has_entry;
        entry[s]        <= setup_entry;
        with_data[s]    <= 1'b0;
        beats[s]        <= 2'b00;
      end
      if (state[s] == SLOT_WAIT && rsp_valid && rsp_slot == 3'(s)) begin
        with_data[s]    <= 1'b0;
        answer_state[s] <= rsp_state;
      end
      if (state[s] == SLOT_WAIT && dat_valid && dat_slot == 3'(s)) begin
        with_data[s]    <= 1'b1;
        answer_state[s] <= dat_state;
      end
      if (beat_written && beat_slot == 3'(s)) begin
        beats[s][beat_index] <= 1'b1;
      end
    end
  end

endmodule
