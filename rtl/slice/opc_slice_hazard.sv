// Same-set hazard of one incoming set against the operations still in the slice.
module opc_slice_hazard #(
  parameter int QUEUE_DEPTH = 4,
  parameter int SLOTS       = 8
) (
  input  logic [5:0]                   set,
  input  logic                         s2_valid,
  input  logic [5:0]                   s2_set,
  input  logic                         tw_valid,
  input  logic [5:0]                   tw_set,
  input  logic                         replay_pending,
  input  logic [5:0]                   replay_set,
  input  logic [QUEUE_DEPTH-1:0]       queue_valid,
  input  logic [QUEUE_DEPTH*6-1:0]     queue_set,
  input  logic [SLOTS-1:0]             slot_busy,
  input  logic [SLOTS*6-1:0]           slot_set,
  output logic                         hazard
);

  logic [QUEUE_DEPTH-1:0] queue_hit;
  logic [SLOTS-1:0]       slot_hit;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    assign queue_hit[i] = queue_valid[i] && queue_set[i*6 +: 6] == set;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign slot_hit[s] = slot_busy[s] && slot_set[s*6 +: 6] == set;
  end

  assign hazard = (s2_valid && s2_set == set) ||
                  (tw_valid && tw_set == set) ||
                  (replay_pending && replay_set == set) ||
                  (|queue_hit) ||
                  (|slot_hit);

endmodule
