// Round-robin arbiter whose pointer moves past a grant only when the grant is taken.
module opc_rr_arb #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] above;          // positions after the last grant
  logic [N-1:0] masked;
  logic [N-1:0] pool;

  assign masked = request & above;
  assign pool   = (masked != '0) ? masked : request;
  assign grant  = pool & (~pool + 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '1;
    end else if (advance && grant != '0) begin
      above <= ~(grant | (grant - 1'b1));
    end
  end

endmodule
