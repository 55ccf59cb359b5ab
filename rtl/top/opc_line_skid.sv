// Two-line holding buffer for data beats that wait for the egress bank writer.
module opc_line_skid
  import opc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              beat_valid,
  input  logic              beat_first,         // beat 0 of a line
  input  logic [5:0]        beat_slot,          // line slot, taken with beat 0
  input  logic [FLIT_W-1:0] beat_data,
  input  logic              pop,
  output logic              line_valid,
  output logic [5:0]        line_slot,
  output logic [FLIT_W-1:0] line_beat0,
  output logic [FLIT_W-1:0] line_beat1
);

  logic [FLIT_W-1:0] beat0 [2];
  logic [FLIT_W-1:0] beat1 [2];
  logic [5:0]        slot  [2];
  logic [1:0]        have0;
  logic [1:0]        have1;
  logic              fill;               // entry taking beats
  logic              head;               // oldest entry

  assign line_valid = have0[head] && have1[head];
  assign line_slot  = slot[head];
  assign line_beat0 = beat0[head];
  assign line_beat1 = beat1[head];

  always_ff @(posedge clk) begin
    if (beat_valid && beat_first) begin
      beat0[!fill] <= beat_data;
      slot[!fill]  <= beat_slot;
    end
    if (beat_valid && !beat_first) begin
      beat1[fill] <= beat_data;
    end
  end

  // Beat 0 opens the entry after the one last filled, so fill points at the open line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have0 <= '0;
      have1 <= '0;
      fill  <= 1'b1;
      head  <= 1'b0;
    end else begin
      if (pop && line_valid) begin
        have0[head] <= 1'b0;
        have1[head] <= 1'b0;
        head        <= !head;
      end
      if (beat_valid && beat_first) begin
        have0[!fill] <= 1'b1;
        fill         <= !fill;
      end
      if (beat_valid && !beat_first) begin
        have1[fill] <= 1'b1;
      end
    end
  end

  // The bank writer must free an entry before a third line starts
  always_ff @(posedge clk) begin
    if (rst_n && beat_valid && beat_first) begin
      assert (!have0[!fill] || (pop && line_valid && head == !fill))
        else $error("line skid overflow");
    end
  end

endmodule
