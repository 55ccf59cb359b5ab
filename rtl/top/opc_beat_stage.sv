// One-beat holding register in front of an egress bank, passed through when the bank is free.
module opc_beat_stage
  import opc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              checks_en,      // overflow check, off until every register is reset
  input  logic              in_valid,
  input  logic [5:0]        in_slot,
  input  logic [FLIT_W-1:0] in_data,
  input  logic              grant,          // the bank takes the candidate this cycle
  output logic              request,
  output logic              urgent,         // the held beat must go this cycle
  output logic              occupied,
  output logic [5:0]        out_slot,
  output logic [FLIT_W-1:0] out_data
);

  logic              held;
  logic [5:0]        held_slot;
  logic [FLIT_W-1:0] held_data;
  logic              load;

  assign request  = held || in_valid;
  assign urgent   = held && in_valid;
  assign occupied = held;
  assign out_slot = held ? held_slot : in_slot;
  assign out_data = held ? held_data : in_data;

  // A new beat is kept when it does not go straight to the bank
  assign load = in_valid && (held ? grant : !grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (held) begin
      held <= !grant || in_valid;
    end else begin
      held <= in_valid && !grant;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      held_slot <= in_slot;
      held_data <= in_data;
    end
  end

  // The bank writer must take the held beat before the next one arrives
  always_ff @(posedge clk) begin
    if (checks_en) begin
      assert (!(held && in_valid && !grant)) else $error("beat stage overflow");
    end
  end

endmodule
