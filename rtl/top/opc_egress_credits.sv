// Credit pools of the adapter egress: three channel pools and a shared pool.
module opc_egress_credits
  import opc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       link_up,
  input  logic [3:0] grant,            // credit returns from the adapter, registered
  input  logic       spend,            // a flit leaves
  input  logic [1:0] spend_vc,
  output logic [2:0] ok_single,        // per channel: a one-flit message may start
  output logic [2:0] ok_line           // per channel: a three-flit message may start
);

  logic [5:0] held [4];                // request, snoop, response, shared
  logic [1:0] shared_need [3];         // shared credits a line would take
  logic [1:0] pool;

  // A flit takes its channel's pool while it holds one, else the shared pool. Grants only add
  // to the counts, so the beats of a message that started always find their credits.
  always_comb begin
    for (int v = 0; v < 3; v++) begin
      shared_need[v] = (held[v] >= 6'd3) ? 2'd0 : 2'(3 - held[v][1:0]);
      ok_single[v]   = held[v] != '0 || held[3] != '0;
      ok_line[v]     = held[3] >= 6'(shared_need[v]);
    end
  end

  assign pool = (held[spend_vc] != '0) ? spend_vc : 2'd3;

  // Counts are zero while the link is down
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      for (int p = 0; p < 4; p++) begin
        held[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        held[p] <= held[p] + 6'(grant[p]) - 6'(spend && pool == 2'(p));
      end
    end
  end

endmodule
