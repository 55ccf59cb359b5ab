// Credit pools of the adapter egress: three channel pools and a shared pool.
module opc_egress_credits
  import opc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       link_up,
  input  logic [3:0] grant,            // credit returns from the adapter, registered
  input  logic       spend,            // a message starts
  input  logic [1:0] spend_vc,
  input  logic       spend_line,       // header and two beats
  output logic [2:0] ok_single,        // per channel: a one-flit message may start
  output logic [2:0] ok_line           // per channel: a three-flit message may start
);

  logic [5:0] held [4];                // request, snoop, response, shared
  logic [1:0] shared_need [3];
  logic [1:0] take_dedicated [3][2];   // by channel, for one flit and for three
  logic [1:0] take_shared    [3][2];
  logic [1:0] spend_dedicated;
  logic [1:0] spend_shared;
  logic [5:0] next_held   [3][4];      // by channel, less 0 to 3 credits
  logic [5:0] next_shared [4];

  // A flit takes its channel's pool while it holds one, else the shared pool
  always_comb begin
    for (int v = 0; v < 3; v++) begin
      shared_need[v] = (held[v] >= 6'd3) ? 2'd0 : 2'(3 - held[v][1:0]);
      ok_single[v]   = held[v] != '0 || held[3] != '0;
      ok_line[v]     = held[3] >= 6'(shared_need[v]);
    end
  end

  // The debits are worked out for every choice ahead of the arbiter, which then only selects one
  always_comb begin
    for (int v = 0; v < 3; v++) begin
      take_dedicated[v][0] = (held[v] != '0) ? 2'd1 : 2'd0;
      take_shared[v][0]    = (held[v] != '0) ? 2'd0 : 2'd1;
      take_dedicated[v][1] = 2'd3 - shared_need[v];
      take_shared[v][1]    = shared_need[v];
      for (int k = 0; k < 4; k++) begin
        next_held[v][k] = held[v] + 6'(grant[v]) - 6'(k);
      end
    end
    for (int k = 0; k < 4; k++) begin
      next_shared[k] = held[3] + 6'(grant[3]) - 6'(k);
    end
  end

  assign spend_dedicated = spend ? take_dedicated[spend_vc][spend_line] : 2'd0;
  assign spend_shared    = spend ? take_shared[spend_vc][spend_line] : 2'd0;

  // Counts are zero while the link is down
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      for (int p = 0; p < 4; p++) begin
        held[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 3; p++) begin
        held[p] <= next_held[p][(spend_vc == 2'(p)) ? spend_dedicated : 2'd0];
      end
      held[3] <= next_shared[spend_shared];
    end
  end

endmodule
